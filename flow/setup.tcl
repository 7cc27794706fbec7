# Layout setup

source [file join [file dirname [info script]] settings.tcl]
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# Read LEFs
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Read libraries by corner
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Name without escapes
# Flat netlists keep the hierarchy in escaped names (u_ibuf\/u_ram_a0\/u_macro).
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Write one stage
proc write_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
    puts "stage $name written"
}

# Load the previous stage
proc read_stage {name} {
    global layout_dir
    read_db $layout_dir/$name.odb
}

# Set wire parasitics
proc set_wire_values {} {
    global upper_layer_rc signal_layers clock_layers
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
