# Steps shared by the ECO round stages

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/netlist.tcl
source $flow_dir/clock.tcl
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set func_sdc constraints/func_eco.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
    set func_sdc $::env(ECO_SDC)
}
set round $::env(ECO_ROUND)
set parasitics_dir $::env(ECO_PARASITICS)
set label "eco round $round"

# The round's own choice of fixes
set round_settings $::env(ECO_ROUND_FILE)
if {![file exists $round_settings]} {
    error "$label: $round_settings is missing"
}
source $round_settings

# Load a database at this session's corner. Sign-off's parasitics stand on
# every net that they cover, and placement estimates on the rest, which
# only new nets lack. The constraints measure the tree's mean arrival as
# they are read, so the parasitics come first. Any aim at sign-off that
# the database kept is turned off, since it read setup about 0.77 ns worse
# than sign-off on these parasitics (run timing_correlation).
proc load_round {db} {
    read_libraries
    read_db $db
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    set spef $::parasitics_dir/[dict get $::eco_spef_names $::corner].spef
    if {![file exists $spef]} {
        error "$::label: sign-off's parasitics $spef are missing"
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_timing
    hook plain_timing
}

# Pins over a slew, capacitance or fanout limit, as {cells memories}.
# Memory output pins come apart: the layout tool reads a bank's data
# outputs against a limit near zero that sign-off does not apply, and no
# round can change a memory.
proc limit_misses {} {
    set file $::report_dir/eco_limits_$::corner.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set handle [open $file]
    set cells {}
    set memories {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*(\S+)\s.*VIOLATED} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lappend memories $name
        } else {
            lappend cells $name
        }
    }
    close $handle
    list [lsort -unique $cells] [lsort -unique $memories]
}

# Slack and limit figures, printed and kept in the round's report
proc report_round {title} {
    lassign [limit_misses] cells memories
    set figures [list \
        setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
        hold_wns [worst_slack -min] hold_tns [total_negative_slack -min] \
        setup_ends [sta::endpoint_violation_count max] hold_ends [sta::endpoint_violation_count min] \
        limit_cells [llength $cells] limit_memories [llength $memories]]
    set line [format "%s, %s corner, %s: setup WNS %.3f TNS %.3f (%d ends), hold WNS %.3f TNS %.3f (%d ends), %d cell pins and %d memory pins over a slew, capacitance or fanout limit" \
        $::label $::corner $title \
        [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_ends] \
        [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_ends] \
        [dict get $figures limit_cells] [dict get $figures limit_memories]]
    puts $line
    set handle [open $::report_dir/eco_round.txt a]
    puts $handle $line
    close $handle
    return $figures
}

# Failing setup endpoints by the group of their worst path, with the
# worst few of each group, into the round's report
proc report_failing {title} {
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        set end [get_property $path endpoint]
        dict lappend groups [path_group $end] [list [get_full_name $end] [get_property $path slack]]
    }
    set handle [open $::report_dir/eco_failing.txt a]
    puts $handle "$::label, $::corner corner, $title: failing setup endpoints by group"
    dict for {group ends} $groups {
        set worst [lindex $ends 0 1]
        set total 0.0
        foreach end $ends {
            set total [expr {$total + [lindex $end 1]}]
        }
        set line [format "  %-20s %5d ends, worst %.3f ns, total %.3f ns" $group [llength $ends] $worst $total]
        puts $line
        puts $handle $line
        foreach end [lrange $ends 0 4] {
            puts $handle [format "      %-60s %.3f" {*}$end]
        }
    }
    if {![dict size $groups]} {
        puts $handle "  none"
    }
    close $handle
}

# Master of every cell, by name
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Write the cells added and resized since a snapshot, one a line, and
# return their count
proc write_changes {before file} {
    set handle [open $file w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            puts $handle "added $name $master"
            incr count
        } elseif {[dict get $before $name] ne $master} {
            puts $handle "resized $name [dict get $before $name] $master"
            incr count
        }
    }
    close $handle
    puts "$::label: $count cells added or resized, listed in $file"
    return $count
}

# Run a repair with every placed cell locked, so that it may resize cells
# and add new ones but moves none of those that stand
proc with_cells_locked {script} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    uplevel 1 $script
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
