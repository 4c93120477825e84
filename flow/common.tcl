# Steps shared by the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/common.tcl
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

# Hooks of the layout tool, if its make include names a file of them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
proc hook {name args} {
    if {[info procs ::hook_$name] ne ""} {
        ::hook_$name {*}$args
    }
}

# One corner a session, slow unless CORNER names another, because
# the constraints count port budgets from the mean clock arrival at a
# single corner
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
if {$corner ni {slow typ fast}} {
    error "flow: CORNER is '$corner', want slow, typ or fast"
}
set ::env(SIGNOFF_ROLE) $corner

proc read_libraries {} {
    foreach lib [set ::${::corner}_libs] {
        read_liberty $lib
    }
}

# Read the functional constraints, the routing layers and the wire values
# for timing at the slow corner. A constraint whose object is not found
# stops the stage, since the timer would only warn and time without it.
proc read_timing {} {
    utl::teeStringBegin
    read_sdc $::func_sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^.*not found\.$} $messages found]} {
        error "flow: $::func_sdc names what the design lacks: $found"
    }
    set ::env(MIN_ROUTING_LAYER) [lindex $::signal_layers 0]
    set ::env(MAX_ROUTING_LAYER) [lindex $::signal_layers 1]
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    hook after_read_timing
}

proc load_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
    read_timing
}

# Wire values: estimated from the placement or the global routes, or
# extracted once the design is routed. Placement estimates take clock wires
# as the tree stage's layer where a stage sets one.
proc wire_values {wires} {
    switch $wires {
        placement {
            if {[info exists ::clock_wire_layer]} {
                set_wire_rc -clock -layer $::clock_wire_layer
            }
            estimate_parasitics -placement
        }
        global_routing { estimate_parasitics -global_routing }
        extracted { extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules }
        default { error "flow: wires '$wires', want placement, global_routing or extracted" }
    }
}

# Load a stage behind the clock tree. The constraints measure the tree's
# mean arrival as they are read, so the wires come first.
proc load_tree_stage {name wires} {
    read_libraries
    read_db $::build_dir/$name.odb
    source $::platform_dir/setRC.tcl
    wire_values $wires
    set ::clock_tree_built 1
    read_timing
    wire_values $wires
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    puts "flow: wrote $::build_dir/$name.odb"
}

# Instances of a master, by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Instances of a master whose names hold a number, in its order
proc numbered {master_name pattern} {
    set found {}
    foreach inst [instances_of $master_name] {
        if {[regexp $pattern [$inst getName] -> number]} {
            lappend found [list [scan $number %d] $inst]
        }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Write the setup (max) or hold (min) slack of every endpoint under a
# bound, one a line, for comparing a stage's reading with sign-off's
proc write_endpoint_slacks {file bound {delay max}} {
    set handle [open $file w]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $bound -sort_by_slack] {
        puts $handle [format "%s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $handle
    puts "flow: wrote $file"
}

# Group of the worst setup path through a pin: memory reads, memory
# inputs, ports and the register paths of each clock
proc path_group {pin} {
    set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {![llength $path]} {
        return unconstrained
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port]} {
        return inputs
    }
    if {[get_property $end is_port]} {
        return outputs
    }
    foreach {end_pin group} [list $start "memory reads" $end "memory inputs"] {
        set inst [[ord::get_db_block] findInst [get_full_name [$end_pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            return $group
        }
    }
    return "[get_name [get_property $path endpoint_clock]] registers"
}
