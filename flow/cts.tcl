# Clock tree and repair after it

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/netlist.tcl
source $flow_dir/clock.tcl
load_stage 6_place
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the buffer that stands alone on each port's net through every later
# repair. Setup repair after the tree took the buffer of pp_member[2] out,
# which sign-off's port buffer check fails.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch $port_buffers
puts "cts: [llength $port_buffers] port buffers kept"

# Clock wires are estimated as the upper layers that the router gives them
wire_values placement

proc center_of {objects} {
    set x 0.0
    set y 0.0
    foreach object $objects {
        set box [$object getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($x / [llength $objects])}] [expr {round($y / [llength $objects])}]
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name master_name input output location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Build each bank's sub-tree by hand: leaves over the capture registers in
# order along the pin edge, two mid buffers, and the bank's own buffer
# beside its clock pin
set banks [numbered $bank_master $bank_pattern]
set bank_cells {}
set bank_nets {}
for {set index 0} {$index < [llength $banks]} {incr index} {
    set bank [lindex $banks $index]
    set prefix [bank_tree_prefix $index]
    set registers [capture_registers $bank]
    if {[llength $registers] != $bank_capture_count} {
        error "cts: bank $index has [llength $registers] capture registers, want $bank_capture_count"
    }
    set clock_pin [$bank findITerm A_CLK]
    set source_net [$clock_pin getNet]
    foreach register $registers {
        if {[[$register findITerm CLK] getNet] ne $source_net} {
            error "cts: [$register getName] is not on the clock net of bank $index"
        }
    }
    set registers [lsort -real -index 1 [lmap register $registers {
        list $register [lindex [center_of [list $register]] 0]
    }]]
    set registers [lmap item $registers { lindex $item 0 }]

    set root_net [clock_net ${prefix}_root]
    set leaves {}
    for {set leaf 0} {$leaf < $bank_capture_count / $clock_leaf_size} {incr leaf} {
        set group [lrange $registers [expr {$leaf * $clock_leaf_size}] [expr {($leaf + 1) * $clock_leaf_size - 1}]]
        set net [clock_net ${prefix}_leaf_$leaf]
        foreach register $group {
            set iterm [$register findITerm CLK]
            $iterm disconnect
            $iterm connect $net
        }
        lappend leaves [list $net [center_of [lmap register $group { $register findITerm CLK }]]]
    }
    set half [expr {[llength $leaves] / 2}]
    foreach mid {0 1} part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] {
        set mid_net [clock_net ${prefix}_mid_$mid]
        set leaf_cells {}
        foreach item $part {
            lassign $item net location
            lappend leaf_cells [add_buffer [$net getName]_buffer $bank_leaf_buffer $mid_net $net $location]
        }
        lappend bank_cells {*}$leaf_cells
        lappend bank_cells [add_buffer ${mid_net}_buffer $bank_mid_buffer $root_net $mid_net [center_of $leaf_cells]]
    }

    set feed_net [clock_net ${prefix}_feed]
    set pin_net [clock_net ${prefix}_pin]
    $clock_pin disconnect
    $clock_pin connect $pin_net
    set pin_location [center_of [list $clock_pin]]
    lassign [lindex $bank_pin_sizes 0] feed_master pin_master
    lappend bank_cells [add_buffer ${prefix}_pin_buffer $pin_master $feed_net $pin_net $pin_location]
    lappend bank_cells [add_buffer ${prefix}_feed_buffer $feed_master $root_net $feed_net $pin_location]
    lappend bank_cells [add_buffer ${prefix}_root_buffer $bank_root_buffer $source_net $root_net $pin_location]
    foreach net [$block getNets] {
        if {[string match ${prefix}_* [$net getName]]} {
            lappend bank_nets [$net getName]
        }
    }
    puts "cts: bank $index, [llength $registers] capture registers on eight leaves below [[lindex $bank_cells end] getName]"
}
detailed_placement

# Keep the sub-trees as built, so that the tree builder balances the rest
# against them and later repairs leave them alone
set_dont_touch [lmap inst $bank_cells { $inst getName }]
set_dont_touch $bank_nets

# Trees of both clocks
wire_values placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_size {*}[hook clock_tree_options]
detailed_placement
wire_values placement

# The first buffer of the core_clk tree must stand in the band above the
# B1/B2 gap, within reach of the gap's sides
set gap_left [expr {[[[lindex $banks 1] getBBox] xMax] - [dbu $clock_root_reach]}]
set gap_right [expr {[[[lindex $banks 2] getBBox] xMin] + [dbu $clock_root_reach]}]
set band_bottom [[[lindex $banks 1] getBBox] yMax]
set root [first_clock_buffer core_clk]
lassign [center_of [list $root]] root_x root_y
puts [format "cts: first buffer %s at (%.1f, %.1f) um" [$root getName] [microns $root_x] [microns $root_y]]
if {$root_x < $gap_left || $root_x > $gap_right || $root_y < $band_bottom || $root_y > $band_bottom + [dbu $clock_root_reach]} {
    error "cts: the first buffer of core_clk is not in the band above the B1/B2 gap"
}

# The mean arrival is set at global route, where the wires come out
# nearer to extraction; this one is an estimate
puts [format "cts: core_clk mean register arrival %.3f ns, estimated" [register_mean core_clk]]

# Size the two buffers ahead of each bank clock pin so that the pin is
# clocked nearest its capture registers
for {set index 0} {$index < [llength $banks]} {incr index} {
    set bank [lindex $banks $index]
    set prefix [bank_tree_prefix $index]
    set feed [$block findInst ${prefix}_feed_buffer]
    set pin_buffer [$block findInst ${prefix}_pin_buffer]
    set pin [get_pins [$bank getName]/A_CLK]
    set captures [get_pins -of_objects [get_nets ${prefix}_leaf_*] -filter "direction == input"]
    unset_dont_touch [list [$feed getName] [$pin_buffer getName]]
    set best {}
    foreach sizes $bank_pin_sizes {
        lassign $sizes feed_master pin_master
        $feed swapMaster [$db findMaster $feed_master]
        $pin_buffer swapMaster [$db findMaster $pin_master]
        wire_values placement
        set gap [expr {abs([arrival_of $pin] - [mean_of [lmap capture $captures { arrival_of $capture }]])}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $sizes]
        }
    }
    lassign [lindex $best 1] feed_master pin_master
    $feed swapMaster [$db findMaster $feed_master]
    $pin_buffer swapMaster [$db findMaster $pin_master]
    set_dont_touch [list [$feed getName] [$pin_buffer getName]]
    puts [format "cts: bank %d pin %.3f ns from its capture registers with %s and %s" $index [lindex $best 0] $feed_master $pin_master]
}
detailed_placement
wire_values placement

# Count port budgets from the tree's mean arrival from now on
set ::clock_tree_built 1
read_timing
wire_values placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $post_tree_hold_margin
detailed_placement
check_placement -verbose
global_connect

# Reports
wire_values placement
report_design_area
report_design_area > $report_dir/cts_area.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

save_stage 7_1_cts
