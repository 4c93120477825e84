# Clock tree queries and padding

# The registers that capture a bank's read data, found from its data pins
# through buffers and inverters
proc capture_registers {bank} {
    set registers {}
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [net_sinks $net] {
            if {[is_port $sink]} continue
            if {[[$sink getMTerm] getName] eq "D" && [is_scan_flop [$sink getInst]]} {
                lappend registers [$sink getInst]
            }
        }
    }
    lsort -unique $registers
}

# Midway between the early and late arrival of a rising clock edge at a pin
proc arrival_of {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

# Clock pins of a clock's registers and memories, each as {pin arrival late
# kind}, kind register or macro; clock gates are no sinks
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match sg13g2_slgcp* $cell]} continue
        set arrival [arrival_of $pin]
        if {$arrival eq ""} continue
        set kind register
        if {[[[ord::get_db] findMaster $cell] isBlock]} {
            set kind macro
        }
        lappend sinks [list [get_full_name $pin] $arrival [get_property $pin arrival_max_rise] $kind]
    }
    return $sinks
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at the registers of a clock
proc register_mean {clock} {
    set arrivals {}
    foreach sink [clock_sinks $clock] {
        if {[lindex $sink 3] eq "register"} {
            lappend arrivals [lindex $sink 1]
        }
    }
    mean_of $arrivals
}

# The buffer that a clock port drives
proc first_clock_buffer {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock: $port drives no buffer"
}

# Raise a whole tree by buffers between its port and its first buffer,
# each beside the first buffer, until the registers' mean arrival reaches
# the target
proc pad_clock {port target buffer limit wires} {
    set mean [register_mean $port]
    set count 0
    while {$mean < $target && $count < $limit} {
        set box [[first_clock_buffer $port] getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {$wires eq "global_routing"} {
            global_route -start_incremental
        }
        insert_buffer -net $port -buffer_cell $buffer -location $location \
            -buffer_name ${port}_padding -net_name ${port}_padding
        incr count
        detailed_placement
        if {$wires eq "global_routing"} {
            global_route -end_incremental
        }
        wire_values $wires
        set mean [register_mean $port]
        puts [format "clock: %d padding buffers on %s, mean register arrival %.3f ns" $count $port $mean]
    }
    return $count
}

# Names of the sub-tree cells and nets of a bank
proc bank_tree_prefix {index} {
    return clock_bank_$index
}
