# Spoiled floorplan for the floorplan check

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/netlist.tcl
read_db $build_dir/6_place.odb
set block [ord::get_db_block]

# Turn one bank by 90 degrees
set bank [lindex [instances_of $bank_master] 0]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM
puts "spoiled: [$bank getName] turned to R90"

# Move pp_valid to the east edge
set bterm [$block findBTerm pp_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set die [$block getDieArea]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
$bpin setPlacementStatus PLACED
puts "spoiled: pp_valid moved to the east edge"

# Put a register into the halo of a state memory
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set memory [lindex [instances_of $state_master] 0]
        set memory_box [$memory getBBox]
        $inst setLocation [expr {[$memory_box xMin] + [dbu 100]}] [expr {[$memory_box yMax] + [dbu 2]}]
        puts "spoiled: [$inst getName] moved into the halo of [$memory getName]"
        break
    }
}

# Cut one chain between two flops
set cut ""
foreach inst [$block getInsts] {
    if {$cut ne "" || ![is_scan_flop $inst]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            set cut "[$inst getName] and [[$iterm getInst] getName]"
            break
        }
    }
}
puts "spoiled: chain cut between $cut"

write_db $build_dir/floorplan_spoiled.odb
