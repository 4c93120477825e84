# Hold repair of an ECO round at the fast corner

source [file join [file dirname [info script]] round.tcl]
if {$corner ne "fast"} {
    error "$label: run the hold stage with CORNER=fast"
}
load_round $build_dir/eco_setup.odb
set start [report_round "after setup repair"]
set before [cell_masters]

# Repair only what misses
set hold_wns [dict get $start hold_wns]
if {$hold_wns >= 0.0} {
    puts [format "%s: hold holds at the fast corner (worst slack %.3f ns), so the stage changes nothing" $label $hold_wns]
} else {
    with_cells_locked {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
    }
}
report_round "after hold repair"

write_changes $before $report_dir/eco_hold_changes.txt
save_stage eco_hold
