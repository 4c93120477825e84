# Floorplan, memories and pins

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl

# Netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_timing
set block [ord::get_db_block]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d instances, cells %.0f um2, memories %.0f um2" \
    [llength [$block getInsts]] $cell_area $macro_area]

# Outline
set core_x $die_margin_x
set core_y $die_margin_y
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $die_margin_x}] [expr {$core_top + $die_margin_y}]] \
    -core_area [list $core_x $core_y $core_right $core_top]
puts [format "floorplan: core %.2f x %.2f um, synthesized utilization %.1f%%" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Find the memories by master, and number them by instance name
set banks [numbered $bank_master $bank_pattern]
set state_memories [instances_of $state_master]
set write_states [numbered $state_master $write_state_pattern]
set read_states [numbered $state_master $read_state_pattern]
if {[llength $banks] != 8 || [llength $write_states] != 4 || [llength $read_states] != 2} {
    error "floorplan: found [llength $banks] banks, [llength $write_states] write-state and [llength $read_states] read-state memories, want 8, 4 and 2"
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# Snap a position to the site grid of the core
proc snap_x {x} {
    expr {$::core_x + $::site_width * round(($x - $::core_x) / $::site_width)}
}

proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Banks: B0 to B3 along the bottom edge with pins up, B4 to B7 along the top
# edge with pins down, in equal gaps between the west and east edges
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set bank_gap [expr {($core_width - 4 * $bank_width) / 3.0}]
for {set column 0} {$column < 4} {incr column} {
    set x [snap_x [expr {$core_x + $column * ($bank_width + $bank_gap)}]]
    if {$column == 3} {
        set x [expr {$core_right - $bank_width}]
    }
    place [lindex $banks $column] $x $core_y MX
    place [lindex $banks [expr {$column + 4}]] $x [expr {$core_top - $bank_height}] R0
}
set band_bottom [expr {$core_y + $bank_height}]
set band_top [expr {$core_top - $bank_height}]

# State memories: facing pairs across a logic channel, write state at the
# west and read state at the east, their backs to the capture rows
set state_width [width_of [lindex $write_states 0]]
set state_height [height_of [lindex $write_states 0]]
set lower_y [expr {$band_bottom + $capture_strip}]
set upper_y [expr {$band_top - $capture_strip - $state_height}]
set pair_step [snap_x [expr {$core_x + $state_width + 2 * $macro_halo}]]
place [lindex $write_states 0] $core_x $upper_y R0
place [lindex $write_states 1] $pair_step $upper_y R0
place [lindex $write_states 2] $core_x $lower_y MX
place [lindex $write_states 3] $pair_step $lower_y MX
set east_x [expr {$core_right - $state_width}]
place [lindex $read_states 0] $east_x $upper_y R0
place [lindex $read_states 1] $east_x $lower_y MX
set channel_bottom [expr {$lower_y + $state_height + $macro_halo}]
set channel_top [expr {$upper_y - $macro_halo}]
puts [format "floorplan: band %.1f um, logic channel %.1f um between the state memories" \
    [expr {$band_top - $band_bottom}] [expr {$channel_top - $channel_bottom}]]

# Halos: no rows under a memory or within its halo, and a hard blockage
# over the halo so that no step moves a cell into it
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
proc clip {x0 y0 x1 y1} {
    list [expr {max($x0, $::core_x)}] [expr {max($y0, $::core_y)}] \
        [expr {min($x1, $::core_right)}] [expr {min($y1, $::core_top)}]
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
foreach inst [concat $banks $state_memories] {
    lassign [box_of $inst] x0 y0 x1 y1
    create_blockage -region [clip [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# Channels between banks, closed to cells; the pins' wires cross them
set gaps {}
for {set column 0} {$column < 3} {incr column} {
    foreach row {0 4} {
        lassign [box_of [lindex $banks [expr {$row + $column}]]] - y0 left
        lassign [box_of [lindex $banks [expr {$row + $column + 1}]]] right - - y1
        set region [list [expr {$left + $macro_halo}] $y0 [expr {$right - $macro_halo}] $y1]
        create_blockage -region $region
        lappend gaps $region
    }
}
lassign [lindex $gaps 2] south_x0 - south_x1
lassign [lindex $gaps 3] north_x0 - north_x1

# Pins: the pointer processor at the west, the demapper and LCAS report at
# the east, both in the logic channel; APB, clock and reset through the
# B1/B2 gap, scan through the B5/B6 gap
set stretch [dict create \
    left [list $channel_bottom $channel_top] \
    right [list $channel_bottom $channel_top] \
    bottom [list $south_x0 $south_x1] \
    top [list $north_x0 $north_x1]]
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    lsort -dictionary $names
}
foreach edge [dict keys $stretch] {
    set groups {}
    foreach {group_edge patterns} $pin_groups {
        if {$group_edge eq $edge} {
            lappend groups $patterns
        }
    }
    lassign [dict get $stretch $edge] from to
    set length [expr {$to - $from}]
    set total 0
    foreach patterns $groups {
        incr total [llength [ports_matching $patterns]]
    }
    foreach patterns $groups {
        set names [ports_matching $patterns]
        if {![llength $names]} {
            error "floorplan: no port matches $patterns"
        }
        set share [expr {$length * [llength $names] / $total}]
        set region [format "%s:%.2f-%.2f" $edge $from [expr {$from + $share}]]
        set_io_pin_constraint -pin_names $names -region $region
        set_io_pin_constraint -pin_names $names -group -order
        puts "floorplan: [llength $names] pins of $patterns at $region"
        set from [expr {$from + $share}]
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

report_design_area
save_stage 1_floorplan
