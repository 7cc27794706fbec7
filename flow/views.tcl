# Hand-off views

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set views_dir $::env(VIEWS_DIR)
set stage $::env(VIEW_STAGE)
set spef $::env(VIEW_SPEF)
file mkdir $views_dir

# Read LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Timing model and abstract
# The session holds one corner alone. With a second one loaded, the written model takes
# the slow clock-to-output at every corner, which hides hold at the chip top.
if {$::env(VIEW_STEP) eq "model"} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    puts "views: reading [file tail $stage] and [file tail $spef] at $corner for $mode mode"
    define_corners $corner
    foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
    read_db $stage
    read_spef -corner $corner $spef

    # The constraints have no driving cell. A driver on the clock port would count its
    # delay into every arc of the model, and the chip top brings its own drivers.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    set model $views_dir/${design_top}_${mode}_$corner.lib
    write_timing_model -corner $corner -library_name ${design_top}_${mode}_$corner -cell_name $design_top $model
    puts "views: timing model written to $model"

    # Pins and obstructions are the same at every corner, so one session writes them.
    # Each layer in use is blocked over the whole die, because the top crosses the block
    # only on M8 and M9. The abstract then does not follow the cells and wires inside,
    # and an ECO keeps the frozen block's abstract.
    if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) ne ""} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
        puts "views: abstract written to $::env(VIEW_ABSTRACT)"
    }
}

# Constraints with the port reference resolved
# Both flow corners are loaded, as the flow reads them, so the reference pin is the one
# the flow timed against. The written file names that pin and needs no sign-off procedures.
if {$::env(VIEW_STEP) eq "constraints"} {
    set source_sdc $::env(VIEW_SOURCE_SDC)
    set written_sdc $::env(VIEW_WRITTEN_SDC)
    puts "views: resolving [file tail $source_sdc] on [file tail $stage]"
    define_corners slow fast
    foreach scene {slow fast} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
        foreach lib [concat $libs $::env(MACRO_LIBS)] {
            read_liberty -corner $scene $lib
        }
    }
    read_db $stage
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
    set ::clock_tree_built 1
    read_sdc $source_sdc
    set_propagated_clock [all_clocks]
    write_sdc $written_sdc.raw

    # Drop the library from each driving cell
    # The writer names the slow library there, which a session at another corner lacks.
    set raw [open $written_sdc.raw]
    set text [read $raw]
    close $raw
    set driving_cells [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    set written [open $written_sdc w]
    puts -nonewline $written $text
    close $written
    file delete $written_sdc.raw
    puts "views: [file tail $source_sdc] written to $written_sdc ($driving_cells driving cells)"
}
