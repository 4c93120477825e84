# Power recovery on the global routes

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/global_route.tcl
source $flow_dir/settings/recover.tcl
source $flow_dir/netlist.tcl
if {$corner ne "slow"} {
    error "recover: run this stage with CORNER=slow"
}
load_tree_stage 8_1_global_route global_routing
set block [ord::get_db_block]

# Print cell area, memories aside, with the worst slacks
proc figures {title} {
    wire_values global_routing
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "recover: %s, cell area %.0f um2, %d instances, setup WNS %.3f TNS %.3f, hold WNS %.3f (slow corner)" \
        $title $area [llength [[ord::get_db_block] getInsts]] \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    return $area
}

# Count the input pins and output ports on a net
proc direct_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr count
        }
    }
    return $count
}

# Drive strength of a cell from its name's last number (sg13g2_nand2_4 is
# 4), or 0 where the name has none
proc drive_strength {master} {
    if {[regexp {_(\d+)$} [$master getName] -> strength]} {
        return $strength
    }
    return 0
}

# Take the master of every instance, by name
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set area_before [figures "before recovery"]
set before [instance_masters]

# Note what drives each cell, so that a cell that recovery removes can be
# put in the group of the path through its driver
set drivers [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL" && ![is_port $driver]} {
            dict set drivers [$inst getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
        }
        break
    }
}
global_route -start_incremental

# Take out the buffers of setup repair on timed paths with slack whose
# driver feeds them alone and is at least as strong, since the driver then
# takes the buffer's load within every limit that the buffer met. Buffers
# behind a memory output or a port stay, as do clock buffers and cells kept
# on purpose. remove_buffers without names strips every buffer, so it is
# only called with some.
set removable {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_\d+$} $master] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set repair_buffer 0
    foreach pattern $recover_buffer_names {
        if {[string match $pattern [$inst getName]]} {
            set repair_buffer 1
        }
    }
    if {!$repair_buffer} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [direct_loads $input_net] != 1} continue
    set driver [net_driver $input_net]
    if {$driver eq "NULL" || [is_port $driver] || [[[$driver getInst] getMaster] isBlock]} continue
    if {[drive_strength [[$driver getInst] getMaster]] < [drive_strength [$inst getMaster]]} continue
    set pin [sta::find_pin [$inst getName]/X]
    if {$pin eq "NULL" || $pin eq ""} continue
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {$setup_slack > 1e20 || $setup_slack < $recover_buffer_slack || $hold_slack < $recover_hold_keep} continue
    lappend removable [$inst getName]
}
puts "recover: [llength $removable] buffers with over $recover_buffer_slack ns of setup slack to take out"
if {[llength $removable]} {
    remove_buffers {*}$removable
}
figures "after buffer removal"

# Mend the limits and paths that the removal broke
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
figures "after repair of the removal"

# Downsize on the paths with slack, keeping logic and pins as they are
repair_timing -recover_power $recover_share -setup_margin $route_setup_margin -skip_remap -skip_pin_swap
figures "after downsizing"

# Limits first, then setup and hold as the global route stage repairs them
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
set area_after [figures "after repair"]

# What recovery changed, by the group of the worst path through each cell
set handle [open $report_dir/recover_changes.txt w]
set counts [dict create]
dict for {name master} $before {
    if {[$block findInst $name] ne "NULL"} continue
    set group unconnected
    if {[dict exists $drivers $name]} {
        lassign [dict get $drivers $name] driver_name driver_pin
        set group "driver also removed"
        if {[$block findInst $driver_name] ne "NULL"} {
            set group [path_group [sta::find_pin $driver_name/$driver_pin]]
        }
    }
    dict update counts $group entry {
        dict incr entry removed
    }
    puts $handle [format "%-8s %-40s %s (%s)" removed $name $master $group]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        set kind added
    } elseif {[dict get $before $name] ne $master} {
        set kind resized
    } else {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set group unconnected
    if {$output ne ""} {
        set group [path_group [sta::find_pin $name/[[$output getMTerm] getName]]]
    }
    dict update counts $group entry {
        dict incr entry $kind
    }
    puts $handle [format "%-8s %-40s %s%s (%s)" $kind $name \
        [expr {$kind eq "resized" ? "[dict get $before $name] to " : ""}] $master $group]
}
puts $handle ""
puts $handle [format "%-24s %8s %8s %8s" group resized removed added]
foreach group [lsort [dict keys $counts]] {
    set entry [dict get $counts $group]
    set line [format "%-24s %8d %8d %8d" $group \
        [expr {[dict exists $entry resized] ? [dict get $entry resized] : 0}] \
        [expr {[dict exists $entry removed] ? [dict get $entry removed] : 0}] \
        [expr {[dict exists $entry added] ? [dict get $entry added] : 0}]]
    puts $line
    puts $handle $line
}
puts $handle [format "cell area %.0f um2 before, %.0f um2 after (%+.2f%%)" $area_before $area_after \
    [expr {100.0 * ($area_after - $area_before) / $area_before}]]
close $handle
puts "recover: changes in $report_dir/recover_changes.txt"

# Reports
wire_values global_routing
report_design_area
report_design_area > $report_dir/recover_area.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/recover_electrical.txt

save_stage 8_2_recover
