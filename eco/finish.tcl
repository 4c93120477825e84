# Placement, routing and fill of an ECO round

source [file join [file dirname [info script]] round.tcl]
source $flow_dir/settings/global_route.tcl
if {$corner ne "slow"} {
    error "$label: run the finish stage with CORNER=slow"
}

# Cells that the repairs added or resized
set changed {}
foreach stage {setup hold} {
    set handle [open $report_dir/eco_${stage}_changes.txt]
    foreach line [split [read $handle] \n] {
        if {[llength $line] >= 3} {
            lappend changed [lindex $line 1]
        }
    }
    close $handle
}
set changed [lsort -unique $changed]

proc write_outputs {} {
    save_stage final
    write_def $::build_dir/final.def
    write_verilog $::build_dir/final.v
    report_design_area
    report_design_area > $::report_dir/final_area.txt
}

# With nothing changed, the start database is written as it was read. The
# repairs' own database can't stand in for it: a repair that takes all its
# steps back still leaves the nets that it tried without their wires.
if {![llength $changed]} {
    load_round $::env(ECO_FROM)
    puts "$label: the repairs added or resized no cell, so the round writes the start layout unchanged as its own"
    write_outputs
    exit
}
load_round $build_dir/eco_hold.odb
set block [ord::get_db_block]
puts "$label: [llength $changed] cells added or resized; placing and routing them"

# Routing layers and capacities of the base flow
set layers [join $signal_layers -]
set_routing_layers -signal $layers -clock $layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Legalize new and changed cells alone. Every other cell is locked, so
# that the legalizer moves none of them.
proc legalize_only {free} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
remove_fillers
set free [dict create]
foreach name $changed {
    dict set free $name 1
}
legalize_only $free
check_placement -verbose

# Reconnect the changed cells' pins and take the wires off their nets, so
# that the incremental routes take up every net whose pins changed in the
# earlier stages. Nets that a repair left without wires are taken up alike.
set touched {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        $iterm connect $net
        lappend touched $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$label: [llength $touched] nets rerouted"
global_route -end_incremental

# Detailed route, then antenna repair and routing again while diodes go in
lassign $signal_layers bottom_layer top_layer
proc route_round {} {
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -droute_end_iter $::route_iterations -output_drc $::report_dir/eco_route_drc.rpt -verbose 1
}
route_round
for {set pass 1} {$pass <= $eco_antenna_passes} {incr pass} {
    set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
    puts "$label: antenna pass $pass, $antennas violations"
    if {!$antennas} break
    global_route -start_incremental
    set before [cell_masters]
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set diodes [$inst getName] 1
        }
    }
    legalize_only $diodes
    global_route -end_incremental
    route_round
}

# Stop on what the router left
utl::teeStringBegin
detailed_route -check_only -output_drc $report_dir/eco_route_drc_check.rpt
set messages [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $messages -> violations]} {
    error "$label: the route check printed no count of violations"
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
puts "$label: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
    save_stage eco_failed
    error "$label: the routed round has $violations violations and $antennas antenna violations"
}

# Fill and outputs
filler_placement $fill_cells
global_connect
check_placement -verbose
write_outputs

# Timing on the layout tool's extraction
wire_values extracted
report_round "routed, own extraction"
