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

# Buffer every port that meets logic bare
# Sign-off wants a buffer or inverter between every port and its logic; a hold delay
# cell serves as one. An input gets one in front of all its loads, an output one in
# front of the port alone, so that the other loads of its driver keep their timing.
# Returns the ports that got one.
proc buffer_bare_ports {} {
    global port_buffer
    set block [ord::get_db_block]
    set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
    set buffered_ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set bare 0
        foreach iterm [$net getITerms] {
            if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal]) &&
                ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set name [string map {[ _ ] _} [$bterm getName]]_port
        if {$input} {
            insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name $name -net_name $name
        } else {
            insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -buffer_name $name -net_name $name
        }
        lappend buffered_ports [$bterm getName]
    }
    return $buffered_ports
}
