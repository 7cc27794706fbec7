# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The block's supply pins are its M9 straps, where the chip grid lands.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins

# Add the straps
# The settings give offsets from the die's edges, and the grid counts them from the
# core's, which starts a row above the die's south edge. The M5 straps run on to the
# die's edges, so that they still cross the lowest supply pins of the macros, which
# stand below the first row.
set block [ord::get_db_block]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / [$block getDefUnits]}]
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set offset [expr {$offset - $core_bottom}]
    }
    set extend [expr {$layer eq "M5" ? "-extend_to_boundary" : ""}]
    add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$extend
}

# Connect the core grid
# The V6 and V8 cut pitches keep the default via arrays clear of the deck's cut spacing.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the macros
# The core M5 straps cross every macro and drop onto its M4 supply pins.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# Check both nets
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_power_grid
