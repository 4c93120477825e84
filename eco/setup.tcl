# Setup repair of an ECO round at the slow corner

source [file join [file dirname [info script]] round.tcl]
if {$corner ne "slow"} {
    error "$label: run the setup stage with CORNER=slow"
}
file delete $report_dir/eco_round.txt
load_round $::env(ECO_FROM)
set start [report_round "as sign-off extracted it"]
file delete $report_dir/eco_failing.txt
report_failing "as sign-off extracted it"

# Take the fill out, which leaves the rows' gaps to new and larger cells;
# the finish stage fills again
remove_fillers
set before [cell_masters]
set block [ord::get_db_block]

# The clock pins at both ends of a path, as odb pins, or "" at a port
proc clock_pins_of {path_end} {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set launch ""
    set capture ""
    if {![get_property $start_pin is_port]} {
        set launch [clock_pin_of $start_pin]
    }
    if {![get_property $end_pin is_port]} {
        set capture [clock_pin_of $end_pin]
    }
    list $launch $capture
}

# The clock pin of a register, or of the memory port that a pin belongs to
proc clock_pin_of {pin} {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        return [$inst findITerm [string index [get_property $pin lib_pin_name] 0]_CLK]
    }
    $inst findITerm CLK
}

# The clock pin whose skew may cause a failing path, with the way its
# clock must move: the capture clock of a memory or of a register fed by
# an input port comes later, and the launch clock of a memory or of a
# register that feeds an output port comes earlier
proc skew_candidate {launch capture} {
    if {$capture ne "" && ($launch eq "" || [[[$capture getInst] getMaster] isBlock])} {
        return [list $capture later]
    }
    if {$launch ne "" && ($capture eq "" || [[[$launch getInst] getMaster] isBlock])} {
        return [list $launch earlier]
    }
    return ""
}

# Clock arrival at an odb pin, or the registers' mean at a port
proc clock_arrival {pin mean} {
    if {$pin eq ""} {
        return $mean
    }
    arrival_of [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# The buffers ahead of a clock pin, upward from the pin while each one
# feeds the next alone
proc clock_buffers_ahead {clock_pin} {
    set buffers {}
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_port $driver]} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} break

        # Stop at a buffer that the clock tree fixed, such as a bank's pin buffer
        if {[$inst isDoNotTouch]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    }
    return $buffers
}

# Resize a buffer ahead of a clock pin to another of the same function,
# weaker for a later clock or stronger for an earlier one. A size stays only
# if the end gains and neither the worst setup nor the worst hold slack
# loses.
proc resize_clock_buffer {clock_pin end_pin direction} {
    set end_slack [get_property $end_pin slack_max]
    set setup_worst [worst_slack -max]
    set hold_worst [worst_slack -min]
    foreach buffer [clock_buffers_ahead $clock_pin] {
        set original [[$buffer getMaster] getName]
        regexp {^(sg13g2_buf_)(\d+)$} $original -> family drive
        if {$direction eq "later"} {
            set sizes [lmap size {8 4 2 1} { if {$size >= $drive} continue; set size }]
        } else {
            set sizes [lmap size {2 4 8 16} { if {$size <= $drive} continue; set size }]
        }
        foreach size $sizes {
            replace_cell [$buffer getName] $family$size
            if {[get_property $end_pin slack_max] > $end_slack && [worst_slack -max] >= $setup_worst
                    && [worst_slack -min] >= min($hold_worst, 0.0)} {
                puts [format "%s: clock buffer %s from %s to %s%s, so that the clock at %s comes %s; %s slack %.3f to %.3f ns" \
                    $::label [$buffer getName] $original $family $size [$clock_pin getName] $direction \
                    [get_full_name $end_pin] $end_slack [get_property $end_pin slack_max]]
                return 1
            }
        }
        replace_cell [$buffer getName] $original
    }
    return 0
}

# Repair only what misses
set setup_wns [dict get $start setup_wns]
set electrical [dict get $start limit_cells]
if {$setup_wns >= 0.0 && $electrical == 0} {
    puts [format "%s: setup holds at the slow corner (worst slack %.3f ns) with no cell over a slew, capacitance or fanout limit, so the stage changes nothing" \
        $label $setup_wns]
} else {
    # Buffer or resize the nets that break a limit
    if {$electrical > 0 && $eco_limits} {
        with_cells_locked {
            repair_design -match_cell_footprint
        }
    }

    # Clock buffers ahead of memories and port registers, where the skew
    # between the path's clocks is at least the miss
    set mean [register_mean core_clk]
    set resized 0
    set seen {}
    set skew_ends {}
    if {$eco_clock_buffers} {
        set skew_ends [find_timing_paths -path_delay max -group_path_count $eco_skew_paths -endpoint_path_count 1 -slack_max 0]
    }
    foreach path_end $skew_ends {
        lassign [clock_pins_of $path_end] launch capture
        set candidate [skew_candidate $launch $capture]
        if {![llength $candidate]} continue
        lassign $candidate clock_pin direction
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$clock_pin getNet] in $seen} continue
        set skew [expr {[clock_arrival $launch $mean] - [clock_arrival $capture $mean]}]
        if {$skew <= 0.0 || $skew + [get_property $path_end slack] < 0.0} continue
        lappend seen [$clock_pin getNet]
        incr resized [resize_clock_buffer $clock_pin [get_property $path_end endpoint] $direction]
    }
    puts "$label: $resized clock buffers resized where skew at a memory or port register is the cause"

    # Resize and buffer on the paths that still miss; no cell moves, no
    # buffer comes out and the clock tree is left alone. The cells stay
    # unlocked here, because the repair resizes no locked cell, and the
    # move options keep them where they stand.
    if {[worst_slack -max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves \
            -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_last_gasp \
            -skip_cell_moves -skip_placing_again
    }
}
report_round "after setup repair"
report_failing "after setup repair"

write_changes $before $report_dir/eco_setup_changes.txt
save_stage eco_setup
