# Hand-off view checks

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set views_dir $::env(VIEWS_DIR)
set check_dir $views_dir/check
file mkdir $check_dir
set step $::env(CHECK_STEP)

set failures 0
proc judge {passed text} {
    global failures
    puts "[expr {$passed ? {PASS} : {FAIL}}]  $text"
    if {!$passed} {
        incr failures
    }
}

# Read the ports of the routed netlist
# Each port is kept as its declaration and as its bits.
set netlist_file [open $::env(VIEW_NETLIST)]
set netlist [read $netlist_file]
close $netlist_file
set declarations {}
set port_bits {}
foreach {line direction msb lsb name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $netlist] {
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
        dict set port_bits $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set port_bits "$name\[$bit\]" $direction
    }
}
judge [expr {[dict size $port_bits] > 0}] "[dict size $port_bits] port bits read from [file tail $::env(VIEW_NETLIST)]"

# Abstract
if {$step eq "abstract"} {
    set abstract $::env(VIEW_ABSTRACT)
    puts "views check: reading [file tail $abstract] with the technology LEF alone"
    read_lef $::env(TECH_LEF)
    read_lef $abstract
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
        judge 0 "the abstract holds a macro $design_top"
        exit 1
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

    # Compare the size to the nanometre
    lassign $::env(VIEW_BLOCK_SIZE) expected_width expected_height
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    judge [expr {abs($width - $expected_width) < 0.0005 && abs($height - $expected_height) < 0.0005}] \
        [format "size %.3f x %.3f um (expected %.3f x %.3f)" $width $height $expected_width $expected_height]

    # Match the pins to the ports
    set pins {}
    foreach mterm [$master getMTerms] {
        dict set pins [$mterm getName] $mterm
    }
    set missing [lmap port [dict keys $port_bits] {expr {[dict exists $pins $port] ? [continue] : $port}}]
    judge [expr {[llength $missing] == 0}] "every port is a pin ([llength $missing] missing[expr {[llength $missing] ? {: } : {}}][lrange $missing 0 9])"
    set extra [lmap pin [dict keys $pins] {
        expr {[dict exists $port_bits $pin] || $pin in {VDD VSS} ? [continue] : $pin}
    }]
    judge [expr {[llength $extra] == 0}] "no pin without a port ([llength $extra] extra)"

    # Find the supply pins on M8 and M9
    foreach supply {VDD VSS} {
        set layers {}
        if {[dict exists $pins $supply]} {
            foreach mpin [[dict get $pins $supply] getMPins] {
                foreach box [$mpin getGeometry] {
                    dict incr layers [[$box getTechLayer] getName]
                }
            }
        }
        set shapes [lmap layer {M8 M9} {expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0}}]
        judge [expr {[lindex $shapes 0] > 0 && [lindex $shapes 1] > 0}] \
            "$supply pin on M8 ([lindex $shapes 0] shapes) and M9 ([lindex $shapes 1] shapes)"
    }

    # Count the obstructions by layer
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            dict incr obstructed [$layer getName]
        }
    }
    set routing_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {[dict exists $obstructed $layer] ? $layer : [continue]}}]
    judge [expr {[llength $routing_layers] == 7}] "obstructions on M1 to M7 (found on $routing_layers)"
}

# Timing model
if {$step eq "model"} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set model $views_dir/${design_top}_${mode}_$corner.lib
    puts "views check: reading [file tail $model] in a timing session"
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEW_ABSTRACT)
    set failed [catch {read_liberty $model} message]
    judge [expr {!$failed}] "[file tail $model] reads[expr {$failed ? " ([string range $message 0 200])" : {}}]"
    if {$failed} {
        exit 1
    }
    set library ${design_top}_${mode}_$corner
    set cell [get_lib_cells -quiet $library/$design_top]
    judge [expr {[llength $cell] == 1}] "library $library holds the cell $design_top"
    if {[llength $cell] != 1} {
        exit 1
    }

    # Collect the arcs by port
    # Each port gets the roles of its arcs, with the clock they are related to.
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        if {$from eq "NULL" || $to eq "NULL"} {
            continue
        }
        set role [$arc_set role]
        if {$role eq "Reg Clk to Q"} {
            dict lappend arcs [$to name] "clock_to_output [$from name]"
        } elseif {$role in {setup hold}} {
            dict lappend arcs [$to name] "$role [$from name]"
        }
    }

    # Judge each port
    # The ring ports and the ring scan chain are timed on ring_clk and the rest on clk.
    # The resets have a setup bound alone, because their hold is false. The clocks and
    # the scan enable, held by case analysis, are not clocked. Both modes expect the same
    # arcs, because shift.sdc keeps every functional port budget and the reset bound, and
    # the scan ports are budgeted in both.
    set unclocked {clk ring_clk scan_en}
    set setup_only {rst_n ring_rst_n}
    set missing_ports {}
    set missing_arcs {}
    dict for {port direction} $port_bits {
        if {[llength [get_lib_pins -quiet $library/$design_top/$port]] != 1} {
            lappend missing_ports $port
            continue
        }
        if {$port in $unclocked} {
            continue
        }
        set clock [expr {[string match ring_* $port] || $port in {{scan_in[15]} {scan_out[15]}} ? "ring_clk" : "clk"}]
        set have [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
        if {$port in $setup_only} {
            set needed [list "setup $clock"]
        } elseif {$direction eq "input"} {
            set needed [list "setup $clock" "hold $clock"]
        } else {
            set needed [list "clock_to_output $clock"]
        }
        foreach arc $needed {
            if {$arc ni $have} {
                lappend missing_arcs "$port ($arc)"
            }
        }
    }
    judge [expr {[llength $missing_ports] == 0}] "every port is a pin of the cell ([llength $missing_ports] missing[expr {[llength $missing_ports] ? {: } : {}}][lrange $missing_ports 0 9])"
    judge [expr {[llength $missing_arcs] == 0}] "every clocked port has its arcs ([llength $missing_arcs] missing[expr {[llength $missing_arcs] ? {: } : {}}][lrange $missing_arcs 0 9])"

    # Instantiate the block in a shell
    # The shell takes the abstract and the model, as the chip top will. The period cancels
    # out of each figure, so any value serves. The outputs carry 4 fF.
    set shell_file $check_dir/shell_${mode}_$corner.v
    set shell [open $shell_file w]
    puts $shell "module view_shell ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction msb lsb name
        puts $shell [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $shell "  $design_top u_block ([join [lmap declaration $declarations {format {.%1$s(%1$s)} [lindex $declaration 3]}] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $shell_file
    link_design view_shell
    set period 10000
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name ring_clk -period $period [get_ports ring_clk]
    set_load 4 [all_outputs]
    # With ideal clocks the timer takes the block's own insertion delay back out of its
    # arcs, so the clocks are propagated, as at a chip top after its tree.
    set_propagated_clock [all_clocks]

    # Report the arcs
    # With zero port delays, setup is the period less the setup slack, hold is the
    # negated hold slack, and the clock-to-output times are read off the output slacks.
    # Shift mode is reported on the first core chain and the ring chain.
    set reported_inputs(func) {{s_axis_tdata[0]} clk {cam_in_data[0]} clk {ring_in_valid} ring_clk}
    set reported_outputs(func) {m_axis_tvalid clk {cam_out_data[0]} clk ring_out_valid ring_clk}
    set reported_inputs(shift) {{scan_in[0]} clk {scan_in[15]} ring_clk}
    set reported_outputs(shift) {{scan_out[0]} clk {scan_out[15]} ring_clk}
    set figures {}
    foreach {port clock} $reported_inputs($mode) {
        set_input_delay 0 -clock $clock [get_ports $port]
        dict set figures "$port setup" [expr {$period - [get_property [get_ports $port] slack_max]}]
        dict set figures "$port hold" [expr {-[get_property [get_ports $port] slack_min]}]
    }
    foreach {port clock} $reported_outputs($mode) {
        set_output_delay 0 -clock $clock [get_ports $port]
        dict set figures "$port clock_to_output_late" [expr {$period - [get_property [get_ports $port] slack_max]}]
        dict set figures "$port clock_to_output_early" [get_property [get_ports $port] slack_min]
    }
    set report [open $check_dir/arcs_${mode}_$corner.rpt w]
    dict for {figure value} $figures {
        set valid [string is double -strict $value]
        judge $valid [format "%s %-36s %s ps" $corner $figure [expr {$valid ? [format %.1f $value] : $value}]]
        puts $report [format "%s %.3f" [join $figure :] $value]
    }
    close $report
}

# Compare the corners
# Every clock-to-output time must fall from SS through TT to FF.
if {$step eq "compare"} {
    set mode $::env(CHECK_MODE)
    set values {}
    foreach corner {SS TT FF} {
        set report_file $check_dir/arcs_${mode}_$corner.rpt
        if {![file exists $report_file]} {
            judge 0 "arc report of $mode mode at $corner exists"
            continue
        }
        set report [open $report_file]
        foreach line [split [string trim [read $report]] \n] {
            set readable [expr {[llength $line] == 2 && [string is double -strict [lindex $line 1]]}]
            if {!$readable} {
                judge 0 "[file tail $report_file] line reads: $line"
                continue
            }
            lassign $line figure value
            dict set values $figure $corner $value
        }
        close $report
    }
    set compared [llength [lmap figure [dict keys $values] {expr {[string match *clock_to_output* $figure] ? $figure : [continue]}}]]
    judge [expr {$compared > 0}] "$compared clock-to-output figures of $mode mode to compare"
    dict for {figure corners} $values {
        if {![string match *clock_to_output* $figure]} {
            continue
        }
        if {[dict size $corners] != 3} {
            judge 0 "$figure read at all three corners"
            continue
        }
        lassign [lmap corner {SS TT FF} {dict get $corners $corner}] slow typical fast
        judge [expr {$slow > $typical && $typical > $fast}] \
            [format "%-38s SS %.1f > TT %.1f > FF %.1f ps" $figure $slow $typical $fast]
    }
}

# Constraints
# The resolved constraints must read at the fast corner too, with no sign-off procedures.
if {$step eq "constraints"} {
    set sdc_file $::env(CHECK_SDC)
    puts "views check: reading [file tail $sdc_file] on the routed netlist at FF"
    set sdc [open $sdc_file]
    set text [read $sdc]
    close $sdc
    judge [expr {![regexp {(?n)^\s*source\s} $text]}] "[file tail $sdc_file] sources no other file"
    judge [expr {![regexp {(?n)^set_driving_cell .*-library} $text]}] "[file tail $sdc_file] names no library in a driving cell"
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $design_top
    set failed [catch {read_sdc $sdc_file} message]
    judge [expr {!$failed}] "[file tail $sdc_file] reads[expr {$failed ? " ([string range $message 0 200])" : {}}]"
    set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
    judge [expr {$clocks eq {clk ring_clk}}] "clocks $clocks"

    # Find inputs left without a delay
    # Only the resets, bounded by a maximum delay, and the held scan enable may go without.
    with_output_to_variable unconstrained {check_setup -verbose -no_input_delay}
    set open_inputs [lmap line [split $unconstrained \n] {
        expr {[regexp {^\s+(\S+)\s*$} $line -> port] ? $port : [continue]}
    }]
    set stray [lmap port $open_inputs {expr {$port in {rst_n ring_rst_n scan_en} ? [continue] : $port}}]
    judge [expr {[llength $stray] == 0}] "inputs without a delay: [lsort $open_inputs]"
}

if {$failures} {
    puts "views check $step: $failures failed"
    exit 1
}
puts "views check $step: passed"
