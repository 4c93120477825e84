# Layout picture

source [file join [file dirname [info script]] settings common.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Label the memories of one master whose names match a pattern, with
# their role and the pattern's number, as the floorplan note names them
proc label_memories {master_name pattern role} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set labels {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp $pattern [$inst getName] -> number]} {
            continue
        }
        set text $role[scan $number %d]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        add_label -position [list $x $y] -anchor center -color black -size 16 $text
        puts [format "picture: %-4s %s (%s) at %.1f %.1f um" $text [$inst getName] [$inst getOrient] $x $y]
        lappend labels [list $text [$inst getName]]
    }
    return $labels
}
set labels [concat \
    [label_memories $bank_master $bank_pattern B] \
    [label_memories $state_master $write_state_pattern WS] \
    [label_memories $state_master $read_state_pattern RS]]

# Stop on a memory without a label, or on a label given twice
set texts [lmap label $labels { lindex $label 0 }]
set names [lmap label $labels { lindex $label 1 }]
set memories 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr memories
    set count [llength [lsearch -exact -all $names [$inst getName]]]
    if {$count != 1} {
        error "picture: memory [$inst getName] has $count labels, want 1"
    }
}
if {[llength [lsort -unique $texts]] != [llength $texts]} {
    error "picture: a label is given twice in [lsort $texts]"
}
puts "picture: $memories memories labelled"

# Hide the power grid and Metal5, because their shapes cover the state
# memories, which then can't be told apart. The routes below Metal5 stay.
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer [list $top_signal_layer $top_supply_layer] {
    gui::set_display_controls "Layers/$layer" visible false
}

# Save the whole die at the width asked for
set die [$block getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die_box [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($edge) / $units}
}]
save_image -area $die_box -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
