# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_power_grid

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin
# The twin has more pins, so the flop is rebuilt under its own name rather than
# swapped in place; its scan input stays open until the chains are stitched.
# The reset synchronizers stay unscanned, so that shifting never disturbs the domain resets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    set unscanned 0
    foreach pattern $unscanned_cells {
        if {[string match $pattern [plain_name $inst]]} {
            set unscanned 1
        }
    }
    if {$unscanned} {
        incr kept
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "swapped $swapped flops for scan flops, kept $kept reset synchronizer flops"

# Join supply pins of the new cells
global_connect

write_stage 3_scan_swap
