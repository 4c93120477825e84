# Floorplan and scan check

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/netlist.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check: $::env(CHECK_DB)"

# Every problem goes to the report, the first ten of each check to the screen
set report_name $report_dir/check_floorplan.txt
if {[info exists ::env(CHECK_REPORT)]} {
    set report_name $::env(CHECK_REPORT)
}
set report [open $report_name w]
set failures 0

# Report a check
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failures
        set line "check: FAIL $name: [llength $problems] problems"
    } else {
        set line "check: PASS $name"
    }
    puts $line
    puts $::report $line
    foreach problem $problems {
        puts $::report "check:     $problem"
    }
    foreach problem [lrange $problems 0 9] {
        puts "check:     $problem"
    }
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ox0 <= $ix0 + 0.001 && $oy0 <= $iy0 + 0.001 && $ox1 >= $ix1 - 0.001 && $oy1 >= $iy1 - 0.001}
}
proc grown {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {max($x0 - $margin, $::core_x0)}] [expr {max($y0 - $margin, $::core_y0)}] \
        [expr {min($x1 + $margin, $::core_x1)}] [expr {min($y1 + $margin, $::core_y1)}]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

# Layers of the settings against the locked limits
set problems {}
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
foreach {key value} [list top_layer $top_signal_layer top_supply_layer $top_supply_layer] {
    if {![regexp "\n$key *= *\"(\[^\"\]+)\"" $text -> locked]} {
        lappend problems "the limits name no $key"
    } elseif {$locked ne $value} {
        lappend problems "settings give $key $value, the limits $locked"
    }
}
if {[lindex $signal_layers end] ne $top_signal_layer} {
    lappend problems "signal layers $signal_layers end below or above $top_signal_layer"
}
verdict "layer settings" $problems

# Outline
set ratio [expr {$core_w / $core_h}]
set problems {}
if {abs($ratio - $outline_ratio) > $outline_ratio_tolerance} {
    lappend problems [format "core %.1f x %.1f um is %.2f:1, want %.2f within %.2f" \
        $core_w $core_h $ratio $outline_ratio $outline_ratio_tolerance]
}
verdict [format "outline %.1f x %.1f um, %.2f:1" $core_w $core_h $ratio] $problems

# Utilization: measured on a routed design, fill aside, and projected from
# the placed cells before that
set finished [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {[info exists ::env(CHECK_UTILIZATION)]} {
    set target_utilization $::env(CHECK_UTILIZATION)
}
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isFiller]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {$core_w * $core_h}]
set measured [expr {($cell_area + $macro_area) / $core_area}]
if {$finished} {
    set judged $measured
    set label [format "utilization %.2f%% finished (cells %.0f um2, memories %.0f um2, fill %.0f um2 not counted)" \
        [expr {100 * $measured}] $cell_area $macro_area $fill_area]
} else {
    set judged [expr {($cell_area * (1.0 + $growth_after_placement) + $macro_area) / $core_area}]
    set label [format "utilization %.2f%% placed (cells %.0f um2, memories %.0f um2), %.2f%% projected finished" \
        [expr {100 * $measured}] $cell_area $macro_area [expr {100 * $judged}]]
}
set problems {}
if {abs($judged - $target_utilization) > $utilization_tolerance + 1e-9} {
    lappend problems [format "%.2f%%, want %.0f%% within %.0f point" \
        [expr {100 * $judged}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}
verdict $label $problems

# Memories: masters, orientation, rows and pairs
set banks [numbered $bank_master $bank_pattern]
set write_states [numbered $state_master $write_state_pattern]
set read_states [numbered $state_master $read_state_pattern]
set problems {}
if {[llength $banks] != 8} {
    lappend problems "[llength $banks] banks, want 8"
}
if {[llength $write_states] != 4 || [llength $read_states] != 2} {
    lappend problems "[llength $write_states] write-state and [llength $read_states] read-state memories, want 4 and 2"
}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        lappend problems "[$inst getName] stands in $orient, want R0 or MX"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {![covers [list $core_x0 $core_y0 $core_x1 $core_y1] [box_um [$inst getBBox]]]} {
        lappend problems "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_um [$inst getBBox]] [box_um [$other getBBox]]]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
}
set previous_x {}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    if {$inst eq ""} break
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$index < 4} {
        set want_orient MX
        set flush [expr {abs($y0 - $core_y0) < 0.001}]
        set edge bottom
    } else {
        set want_orient R0
        set flush [expr {abs($y1 - $core_y1) < 0.001}]
        set edge top
    }
    if {[$inst getOrient] ne $want_orient} {
        lappend problems "bank $index [$inst getName] stands in [$inst getOrient], want $want_orient"
    }
    if {!$flush} {
        lappend problems "bank $index is not flush with the core's $edge edge"
    }
    if {$index % 4 && $x0 <= $previous_x} {
        lappend problems "bank $index is not east of bank [expr {$index - 1}]"
    }
    set previous_x $x0
}
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
foreach {kind list side} [list write $write_states west read $read_states east] {
    set upper {}
    set lower {}
    foreach inst $list {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {($side eq "west") != ($x1 < $middle_x)} {
            lappend problems "$kind-state memory [$inst getName] is not in the $side half"
        }
        if {$y0 > $middle_y} {
            set want_orient R0
            lappend upper [list $x0 $x1]
        } else {
            set want_orient MX
            lappend lower [list $x0 $x1]
        }
        if {[$inst getOrient] ne $want_orient} {
            lappend problems "$kind-state memory [$inst getName] stands in [$inst getOrient], want $want_orient to face the channel"
        }
    }
    if {[llength $upper] != [llength $lower]} {
        lappend problems "$kind-state memories are not in facing pairs"
    }
    foreach span $upper {
        set facing 0
        foreach other $lower {
            if {[lindex $span 0] < [lindex $other 1] && [lindex $other 0] < [lindex $span 1]} {
                set facing 1
            }
        }
        if {!$facing} {
            lappend problems "a $kind-state memory at x $span faces none across the channel"
        }
    }
}
verdict "memory placement and orientation" $problems

# Keep-outs: a hard blockage over every halo, channels between banks, and
# no cell where it must not stand
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [box_um [$blockage getBBox]]
    }
}
set problems {}
set halos {}
foreach inst $macros {
    set halo [grown [box_um [$inst getBBox]] $macro_halo]
    lappend halos [list [$inst getName] $halo]
    set covered 0
    foreach box $hard {
        if {[covers $box $halo]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "no hard blockage covers the halo of [$inst getName]"
    }
}
foreach row {0 4} {
    for {set column 0} {$column < 3 && [llength $banks] == 8} {incr column} {
        lassign [box_um [[lindex $banks [expr {$row + $column}]] getBBox]] - y0 left
        lassign [box_um [[lindex $banks [expr {$row + $column + 1}]] getBBox]] right - - y1
        set gap [list [expr {$left + $macro_halo}] $y0 [expr {$right - $macro_halo}] $y1]
        set covered 0
        foreach box $hard {
            if {[covers $box $gap]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend problems "no hard blockage covers the channel between banks [expr {$row + $column}] and [expr {$row + $column + 1}]"
        }
    }
}
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach halo $halos {
        if {[overlaps $box [lindex $halo 1]]} {
            lappend problems "[$inst getName] stands in the halo of [lindex $halo 0]"
        }
    }
    foreach blocked $hard {
        if {[overlaps $box $blocked]} {
            lappend problems "[$inst getName] stands in a hard blockage at $blocked"
            break
        }
    }
}
verdict "keep-outs ([llength $hard] hard blockages)" $problems

# Pins: edge, stretch and layer
set stretch [dict create]
if {[llength $banks] == 8 && [llength $write_states] == 4 && [llength $read_states] == 2} {
    proc span_between {upper lower} {
        set top 1e9
        set bottom -1e9
        foreach inst $upper {
            set top [expr {min($top, [microns [[$inst getBBox] yMin]])}]
        }
        foreach inst $lower {
            set bottom [expr {max($bottom, [microns [[$inst getBBox] yMax]])}]
        }
        list $bottom $top
    }
    dict set stretch left [span_between [lrange $write_states 0 1] [lrange $write_states 2 3]]
    dict set stretch right [span_between [lrange $read_states 0 0] [lrange $read_states 1 1]]
    dict set stretch bottom [list [microns [[[lindex $banks 1] getBBox] xMax]] [microns [[[lindex $banks 2] getBBox] xMin]]]
    dict set stretch top [list [microns [[[lindex $banks 5] getBBox] xMax]] [microns [[[lindex $banks 6] getBBox] xMin]]]
}
set layers [[ord::get_db_tech] getLayers]
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set problems {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    foreach {edge patterns} $pin_groups {
        foreach pattern $patterns {
            if {$want eq "" && [string match $pattern $name]} {
                set want $edge
            }
        }
    }
    if {$want eq ""} {
        lappend problems "$name belongs to no edge of the settings"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_count
            lassign [box_um $box] x0 y0 x1 y1
            set edge ""
            if {abs($x0 - $die_x0) < 0.001} { set edge left }
            if {abs($x1 - $die_x1) < 0.001} { set edge right }
            if {abs($y0 - $die_y0) < 0.001} { set edge bottom }
            if {abs($y1 - $die_y1) < 0.001} { set edge top }
            if {$edge ne $want} {
                lappend problems "$name lies on the '$edge' edge, want $want"
                continue
            }
            if {[dict exists $stretch $want]} {
                lassign [dict get $stretch $want] from to
                set at [expr {$want in {left right} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
                if {$at < $from || $at > $to} {
                    lappend problems [format "%s at %.1f um lies outside its stretch %.1f to %.1f um" $name $at $from $to]
                }
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend problems "$name is on [$layer getName], above $top_signal_layer"
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend problems "$name has no pin"
    }
}
verdict "pin sides ($pin_count pins)" $problems

# Supplies: wires only on the grid's layers, pins on the top one, and every
# cell and memory joined
set problems {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set layer_name [$layer getName]
            if {[$box isVia]} continue
            if {$layer_name ni $supply_layers} {
                lappend problems "[$net getName] has a wire on $layer_name"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [dict get {POWER VDD GROUND VSS} $kind]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
verdict "supplies: every supply pin on its net, wires on $supply_layers" $problems

# Scan chains: port to port, one domain each, within the length, every scan
# flop in exactly one, and each plain pair of flops kept together
# The driver of a net behind buffers, inverters and the hold repair's delay
# cells, and how many inverters it passes
proc back_through_repeaters {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_port $driver]} {
            return [list $driver $inverters]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![is_repeater $master_name] && ![string match sg13g2_dlygate* $master_name]} {
            return [list $driver $inverters]
        }
        incr inverters [is_inverter $master_name]
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list NULL $inverters]
        }
    }
    return [list NULL $inverters]
}
set problems {}
set length_problems {}
set in_chain [dict create]
set chain_report {}
set chain_lengths [dict create]
if {[info exists ::env(CHECK_MAX_CHAIN)]} {
    set max_chain_length $::env(CHECK_MAX_CHAIN)
}
if {[info exists ::env(CHECK_CHAIN_BALANCE)]} {
    set chain_balance $::env(CHECK_CHAIN_BALANCE)
}
dict for {clock ports} $scan_chains {
    foreach index $ports {
        set in_name [format {%s[%d]} $scan_in_port $index]
        set out_name [format {%s[%d]} $scan_out_port $index]
        set out_port [$block findBTerm $out_name]
        if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
            lappend problems "$out_name is missing or open"
            continue
        }
        set chain {}
        set inverted 0
        lassign [back_through_repeaters [$out_port getNet]] driver inverters
        while {1} {
            incr inverted $inverters
            if {$driver eq "NULL"} {
                lappend problems "chain $index breaks after [llength $chain] flops"
                break
            }
            if {[is_port $driver]} {
                if {[$driver getName] ne $in_name} {
                    lappend problems "chain $index starts at [$driver getName], want $in_name"
                }
                break
            }
            set inst [$driver getInst]
            if {![is_scan_flop $inst] || [[$driver getMTerm] getName] ni {Q Q_N}} {
                lappend problems "chain $index runs through [$inst getName]/[[$driver getMTerm] getName]"
                break
            }
            if {[dict exists $in_chain $inst]} {
                lappend problems "[$inst getName] is in chain $index and chain [dict get $in_chain $inst]"
                break
            }
            dict set in_chain $inst $index
            set chain [linsert $chain 0 $inst]
            set scan_net [[$inst findITerm SCD] getNet]
            if {$scan_net eq "NULL"} {
                lappend problems "scan input of [$inst getName] is open"
                break
            }
            lassign [back_through_repeaters $scan_net] driver inverters
        }
        if {$inverted % 2} {
            lappend problems "chain $index inverts the data that it shifts"
        }
        if {[llength $chain] > $max_chain_length} {
            lappend length_problems "chain $index has [llength $chain] flops, over $max_chain_length"
        }
        dict lappend chain_lengths $clock [llength $chain]
        for {set position 0} {$position < [llength $chain]} {incr position} {
            set inst [lindex $chain $position]
            set next [lindex $chain [expr {$position + 1}]]
            if {[clock_port $inst] ne $clock} {
                lappend problems "chain $index ($clock) holds [$inst getName] of '[clock_port $inst]'"
            }
            set pair [only_successor $inst]
            if {$pair ne "NULL" && [clock_port $pair] eq [clock_port $inst] && $pair ne $next} {
                lappend problems "chain $index goes from [$inst getName] to [expr {$next eq "" ? "its output" : [$next getName]}], not to [$pair getName], which it alone feeds"
            }
        }
        lappend chain_report "$index:[llength $chain]"
    }
}
foreach inst $cells {
    if {[is_scan_flop $inst] && ![dict exists $in_chain $inst]} {
        lappend problems "[$inst getName] is in no chain"
    }
    if {[regexp {^sg13g2_(df|dlh|dll)} [[$inst getMaster] getName]]} {
        lappend problems "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
}
verdict "scan chains (chain:flops $chain_report)" $problems

# Chains of one clock balanced within a flop
dict for {clock lengths} $chain_lengths {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {[llength $lengths] > 1 && $spread > $chain_balance} {
        lappend length_problems "chains of $clock differ by $spread flops ([join $lengths {, }]), more than $chain_balance"
    }
}
verdict "scan chain length (at most $max_chain_length flops, balanced within $chain_balance)" $length_problems

close $report
if {$failures} {
    puts "check: $failures checks failed, all problems in $report_name"
    exit 1
}
puts "check: all passed"
