# Netlist queries of the scan stages and the floorplan check

# Pass-through cells: input pin and output pin
set pass_pins {
    sg13g2_buf_*    {A X}
    sg13g2_inv_*    {A Y}
    sg13g2_slgcp_1  {CLK GCLK}
    sg13g2_lgcp_1   {CLK GCLK}
}

proc pass_pins_of {master_name} {
    foreach {pattern pins} $::pass_pins {
        if {[string match $pattern $master_name]} {
            return $pins
        }
    }
    return {}
}

# Buffers and inverters, which a data path may pass through
proc is_repeater {master_name} {
    expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]}
}

proc is_inverter {master_name} {
    string match sg13g2_inv_* $master_name
}

proc is_port {object} {
    string match *dbBTerm* $object
}

proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

# The driving output pin of a net, or the port that drives it
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that reaches a register's clock pin, through buffers,
# inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[is_port $driver]} {
            return [$driver getName]
        }
        set pins [pass_pins_of [[[$driver getInst] getMaster] getName]]
        if {![llength $pins]} {
            return ""
        }
        set net [[[$driver getInst] findITerm [lindex $pins 0]] getNet]
    }
    return ""
}

# The input pins and ports that a net reaches, through buffers and inverters
proc net_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend sinks $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_repeater $master_name]} {
            set out [[$inst findITerm [lindex [pass_pins_of $master_name] 1]] getNet]
            if {$out ne "NULL"} {
                lappend sinks {*}[net_sinks $out]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The register whose data pin is the only load of a flop's output, if the
# two are a plain pair, as the stages of a synchronizer are
proc only_successor {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set functional {}
        foreach sink [net_sinks [$iterm getNet]] {
            if {![is_port $sink] && [[$sink getMTerm] getName] eq "SCD"} continue
            lappend functional $sink
        }
        if {[llength $functional] != 1} continue
        set sink [lindex $functional 0]
        if {![is_port $sink] && [[$sink getMTerm] getName] eq "D" && [is_scan_flop [$sink getInst]]} {
            return [$sink getInst]
        }
    }
    return NULL
}
