# Routed netlist

source [file join [file dirname [info script]] setup.tcl]
read_stage final

# Write the netlist without fill and decap cells
# They carry no logic, and the simulation models of the kit have none of them.
set physical_masters {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[string match {FILLER*} $master] || [string match {DECAP*} $master] || [string match {TAPCELL*} $master]} {
        lappend physical_masters $master
    }
}
write_verilog -remove_cells $physical_masters $layout_dir/final.v
puts "routed netlist written without [llength $physical_masters] physical masters"
