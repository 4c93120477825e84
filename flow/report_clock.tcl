# Clock tree report at one corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/netlist.tcl
source $flow_dir/clock.tcl
set stage $::env(CLOCK_STAGE)
set wires $::env(CLOCK_WIRES)

# Bounds may be tightened by variable, never eased
foreach {name variable} {
    insertion_limit CLOCK_INSERTION_LIMIT
    skew_limit CLOCK_SKEW_LIMIT
    mean_tolerance CLOCK_MEAN_TOLERANCE
    bank_skew_limit CLOCK_BANK_SKEW_LIMIT
} {
    if {[info exists ::env($variable)]} {
        if {$::env($variable) > [set $name]} {
            error "clock: $variable $::env($variable) eases the bound of [set $name]"
        }
        set $name $::env($variable)
    }
}
if {[info exists ::env(CLOCK_REGISTER_WINDOW)]} {
    lassign $::env(CLOCK_REGISTER_WINDOW) low high
    if {$low < [lindex $register_window 0] || $high > [lindex $register_window 1]} {
        error "clock: CLOCK_REGISTER_WINDOW $low to $high eases the window $register_window"
    }
    set register_window [list $low $high]
}

# A routed stage is read from its DEF and extracted as the sign-off
# corners are, the slow one with maximum RC and the fast one with minimum,
# which OpenROAD can do and the layout tool can't
if {$wires eq "extracted"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_libraries
    read_def $build_dir/$stage.def
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set scale [dict get $corner_cap_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef $build_dir/${stage}_$corner.spef
    write_spef $spef
    read_spef $spef
    set ::clock_tree_built 1
    read_timing
} else {
    load_tree_stage $stage $wires
}
set block [ord::get_db_block]

set report_name $report_dir/${stage}_clock_$corner.txt
if {[info exists ::env(CLOCK_REPORT)]} {
    set report_name $::env(CLOCK_REPORT)
}
set report [open $report_name w]
proc say {line} {
    puts "clock: $line"
    puts $::report $line
}
set misses {}
proc judge {ok text} {
    if {$ok} {
        say "PASS $text"
    } else {
        say "FAIL $text"
        lappend ::misses $text
    }
}
say "$stage at the $corner corner, $wires wires; arrivals midway between early and late, in ns"
if {$wires eq "extracted"} {
    say "wires extracted at nominal resistance and capacitance times $scale"
}

# Sinks of core_clk
set sinks [clock_sinks core_clk]
set registers [lmap sink $sinks { if {[lindex $sink 3] ne "register"} continue; set sink }]
set macros [lmap sink $sinks { if {[lindex $sink 3] ne "macro"} continue; set sink }]
set arrivals [lmap sink $sinks { lindex $sink 1 }]
set register_arrivals [lmap sink $registers { lindex $sink 1 }]
set ordered [lsort -real -index 1 $sinks]
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]
set insertion [lindex $latest 1]
set late_insertion [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
set skew [expr {$insertion - [lindex $earliest 1]}]
set mean [mean_of $register_arrivals]
say [format "core_clk: %d registers, %d memory clock pins" [llength $registers] [llength $macros]]
say [format "  earliest %.3f at %s" [lindex $earliest 1] [lindex $earliest 0]]
say [format "  latest   %.3f at %s (late edge %.3f)" $insertion [lindex $latest 0] $late_insertion]
say [format "  memory clock pins %.3f to %.3f" \
    [tcl::mathfunc::min {*}[lmap sink $macros { lindex $sink 1 }]] \
    [tcl::mathfunc::max {*}[lmap sink $macros { lindex $sink 1 }]]]
say [format "  mean at the registers %.3f" $mean]
set slews [lmap sink $sinks { get_property [get_pins [lindex $sink 0]] slew_max_rise }]
say [format "  slowest rising edge at a clock pin %.3f" [tcl::mathfunc::max {*}$slews]]

# Mean at the port registers, by interface
set interfaces {
    "pointer processor inputs" input {pp_valid pp_data[*] pp_member[*] pp_fs pp_ovh pp_k4}
    "demapper inputs" input {dm_credit dm_credit_group[*]}
    "demapper outputs" output {dm_ready dm_valid dm_data[*] dm_group[*]}
    "LCAS report outputs" output {lr_*}
}
foreach {label direction patterns} $interfaces {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set ends [get_fanout -from $ports -endpoints_only -flat]
        set pins {}
        foreach end $ends {
            if {[get_property $end is_port]} continue
            foreach pin [get_pins -of_objects [$end instance]] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    lappend pins $pin
                }
            }
        }
    } else {
        set pins [lmap pin [get_fanin -to $ports -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set pin
        }]
    }
    set times [lmap pin [lsort -unique $pins] { arrival_of $pin }]
    if {![llength $times]} {
        judge 0 "$label: no port registers found"
        continue
    }
    say [format "  %-26s %4d registers, mean %.3f, %.3f to %.3f" $label [llength $times] [mean_of $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Targets of the slow corner
if {$corner eq "slow"} {
    judge [expr {$insertion <= $insertion_limit}] [format "insertion %.3f, at most %.3f" $insertion $insertion_limit]
    judge [expr {$skew <= $skew_limit}] [format "skew %.3f, at most %.3f" $skew $skew_limit]
    lassign $register_window low high
    set outside [lmap sink $registers {
        if {[lindex $sink 1] >= $low && [lindex $sink 1] <= $high} continue
        lindex $sink 0
    }]
    judge [expr {![llength $outside]}] [format "%d registers outside %.3f to %.3f%s" [llength $outside] $low $high \
        [expr {[llength $outside] ? ", first [lindex $outside 0]" : ""}]]
    judge [expr {abs($mean - $mean_target) <= $mean_tolerance}] \
        [format "mean %.3f within %.3f of %.3f" $mean $mean_tolerance $mean_target]
}

# Root of the tree in the band above the B1/B2 gap
set banks [numbered $bank_master $bank_pattern]
set root NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set root [$iterm getInst]
    }
}
if {$root eq "NULL"} {
    judge 0 "core_clk drives no buffer"
} else {
    set box [$root getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set gap_left [expr {[microns [[[lindex $banks 1] getBBox] xMax]] - $clock_root_reach}]
    set gap_right [expr {[microns [[[lindex $banks 2] getBBox] xMin]] + $clock_root_reach}]
    set band_bottom [microns [[[lindex $banks 1] getBBox] yMax]]
    judge [expr {$x >= $gap_left && $x <= $gap_right && $y >= $band_bottom && $y <= $band_bottom + $clock_root_reach}] \
        [format "first buffer %s at (%.1f, %.1f) um, above the B1/B2 gap" [$root getName] $x $y]
}

# Bank sub-trees: one buffer, three stages to the pin and to each capture
# register, and the capture registers clocked near the pin
for {set index 0} {$index < [llength $banks]} {incr index} {
    set bank [lindex $banks $index]
    set prefix [bank_tree_prefix $index]
    set pin [get_pins [$bank getName]/A_CLK]
    set problems {}
    set captures [capture_registers $bank]
    set feeds {}
    foreach register $captures {
        set leaf_net [[$register findITerm CLK] getNet]
        set leaf [net_driver $leaf_net]
        set mid [net_driver [[[$leaf getInst] findITerm A] getNet]]
        set top [net_driver [[[$mid getInst] findITerm A] getNet]]
        lappend feeds [$top getInst]
    }
    set pin_driver [net_driver [[$bank findITerm A_CLK] getNet]]
    set pin_feed [net_driver [[[$pin_driver getInst] findITerm A] getNet]]
    set pin_top [net_driver [[[$pin_feed getInst] findITerm A] getNet]]
    lappend feeds [$pin_top getInst]
    set tops [lsort -unique [lmap inst $feeds { $inst getName }]]
    if {[llength $tops] != 1} {
        lappend problems "the pin and the capture registers hang from [llength $tops] buffers"
    }
    set times [lmap register $captures { arrival_of [get_pins [$register getName]/CLK] }]
    set gap [expr {[mean_of $times] - [arrival_of $pin]}]
    set spread [expr {max(abs([tcl::mathfunc::max {*}$times] - [arrival_of $pin]), abs([tcl::mathfunc::min {*}$times] - [arrival_of $pin]))}]
    if {$spread > $bank_skew_limit} {
        lappend problems [format "a capture register is clocked %.3f from the pin" $spread]
    }
    judge [expr {![llength $problems] && [llength $captures] == $bank_capture_count}] \
        [format "bank %d: %d capture registers below %s, pin %.3f, capture mean %+.3f, farthest %.3f, at most %.3f%s" \
            $index [llength $captures] [lindex $tops 0] [arrival_of $pin] $gap $spread $bank_skew_limit \
            [expr {[llength $problems] ? " ([join $problems {, }])" : ""}]]
}

# Fanout of the clock nets
set worst_fanout 0
set worst_net ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $worst_fanout} {
        set worst_fanout $loads
        set worst_net [$net getName]
    }
}
judge [expr {$worst_fanout <= $clock_leaf_size}] "clock net fanout at most $worst_fanout ($worst_net), limit $clock_leaf_size"

# The APB clock's own tree
set apb [clock_sinks apb_clk]
set apb_times [lmap sink $apb { lindex $sink 1 }]
say [format "apb_clk: %d registers, %.3f to %.3f, mean %.3f" [llength $apb] \
    [tcl::mathfunc::min {*}$apb_times] [tcl::mathfunc::max {*}$apb_times] [mean_of $apb_times]]

close $report
puts "clock: wrote $report_name"
if {[llength $misses]} {
    puts "clock: [llength $misses] targets missed"
    exit 1
}
puts "clock: all targets met"
