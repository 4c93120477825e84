# Scan chains, stitched by location

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/scan.tcl
source $flow_dir/netlist.tcl
load_stage 4_global_place
set block [ord::get_db_block]

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_port $inst]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend domains $clock $inst
}

# Keep each plain pair of flops together, the second straight after the
# first, so that no synchronizer stage feeds anything but the next stage
set successor [dict create]
set has_predecessor [dict create]
dict for {clock flops} $domains {
    foreach inst $flops {
        set next [only_successor $inst]
        if {$next ne "NULL" && [clock_port $next] eq $clock} {
            dict set successor $inst $next
            dict set has_predecessor $next 1
        }
    }
}

# A unit is a flop without a predecessor and the pairs that follow it
proc units_of {flops} {
    set units {}
    foreach inst $flops {
        if {[dict exists $::has_predecessor $inst]} continue
        set unit [list $inst]
        while {[dict exists $::successor [lindex $unit end]]} {
            set next [dict get $::successor [lindex $unit end]]
            if {$next in $unit} break
            lappend unit $next
        }
        lappend units $unit
    }
    return $units
}

proc location {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

# Walk units in rows, going down the west half of their stretch and back
# up the east half, so that both ends of a chain lie at the top
proc walk {units} {
    set placed {}
    foreach unit $units {
        lappend placed [list {*}[location [lindex $unit 0]] $unit]
    }
    set middle [lindex [lsort -real -index 0 $placed] [expr {[llength $placed] / 2}] 0]
    set west {}
    set east {}
    foreach item $placed {
        lassign $item x y unit
        set row [expr {int(floor($y / $::stitch_row_height))}]
        if {$x < $middle} {
            lappend west [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $unit]
        } else {
            lappend east [list $row [expr {$row % 2 ? -$x : $x}] $unit]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $half]] {
            lappend order {*}[lindex $item 2]
        }
    }
    return $order
}

# Share a domain's units among its chains in stretches from west to east,
# each with an equal count of flops
proc share {units count} {
    set by_x [lsort -real -index 0 [lmap unit $units { list [lindex [location [lindex $unit 0]] 0] $unit }]]
    set total [flop_count $units]
    set stretches {}
    set current {}
    set done 0
    foreach item $by_x {
        set unit [lindex $item 1]
        set target [expr {double($total) * ([llength $stretches] + 1) / $count}]
        if {[llength $current] && $done + [llength $unit] / 2.0 > $target && [llength $stretches] < $count - 1} {
            lappend stretches $current
            set current {}
        }
        lappend current $unit
        incr done [llength $unit]
    }
    lappend stretches $current
    return $stretches
}

proc bus_bit {name index} {
    format {%s[%d]} $name $index
}

# Take a port's net off whatever the synthesis tied it to
proc free_output {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set in_use 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set in_use 1
            }
        }
        if {!$in_use} {
            puts "scan: removed [$inst getName], which drove [$bterm getName]"
            odb::dbInst_destroy $inst
        }
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set report [open $report_dir/scan_chains.txt w]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
dict for {clock ports} $scan_chains {
    set units [units_of [dict get $domains $clock]]
    if {[flop_count $units] != [llength [dict get $domains $clock]]} {
        error "scan: the $clock flops form a ring of plain pairs, which has no first flop"
    }
    set stretches [share $units [llength $ports]]
    foreach index $ports stretch $stretches {
        set chain [walk $stretch]
        if {[llength $chain] > $max_chain_length} {
            puts "scan: warning, chain $index has [llength $chain] flops, over $max_chain_length"
        }

        # Input port to the first flop
        set in_port [$block findBTerm [bus_bit $scan_in_port $index]]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [bus_bit $scan_in_port $index]]
            $in_port connect $net
        }
        [[lindex $chain 0] findITerm SCD] connect $net

        # Each flop to the next
        foreach inst [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            [$next findITerm SCD] connect [output_net $inst]
        }

        # Last flop to the output port, through a buffer beside the flop
        set last [lindex $chain end]
        set out_net [free_output [$block findBTerm [bus_bit $scan_out_port $index]]]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect [output_net $last]
        [$buffer findITerm X] connect $out_net
        set box [$last getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED

        set message [format "chain %d  %-8s %4d flops  from %s  to %s" $index $clock [llength $chain] \
            [[lindex $chain 0] getName] [$last getName]]
        puts "scan: $message"
        puts $report $message
    }
}
close $report
global_connect

save_stage 5_scan_stitch
