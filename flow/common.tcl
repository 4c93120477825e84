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
proc hook {name} {
    if {[info procs ::hook_$name] ne ""} {
        ::hook_$name
    }
}

proc read_libraries {} {
    foreach lib $::slow_libs {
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
