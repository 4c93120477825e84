# Hand-off views of the finished layout

source [file join [file dirname [info script]] common.tcl]
set view $::env(VIEW)
if {$view ni {timing abstract constraints}} {
    error "views: VIEW is '$view', want timing, abstract or constraints"
}
set views_dir $build_dir/views
file mkdir $views_dir

# Constraints of the view's mode. Each ECO revision names its own
# functional constraints, and the shift view names the shift mode's.
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set func_sdc $::env(VIEW_SDC)
}
if {![file exists $func_sdc]} {
    error "views: constraints $func_sdc are missing"
}
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
    error "views: VIEW_MODE is '$mode', want func or shift"
}
if {$view ne "constraints" && $mode ne "func"} {
    error "views: the $view view is written in the func mode only"
}

# Copy the constraints without their input drivers. write_timing_model
# counts the clock port's driving cell into every arc, and that cell
# names the slow library, so the timing views read this copy.
if {$view eq "timing"} {
    set sdc_dir $build_dir/views_sdc/$corner
    file mkdir $sdc_dir
    foreach sdc_file [glob [file dirname $func_sdc]/*.sdc] {
        set handle [open $sdc_file]
        set kept {}
        foreach line [split [read $handle] \n] {
            if {![regexp {^\s*set_driving_cell\M} $line]} {
                lappend kept $line
            } elseif {[string index $line end] eq "\\"} {
                error "views: $sdc_file continues a set_driving_cell line"
            } else {
                puts "views: left out of [file tail $sdc_file]: [string trim $line]"
            }
        }
        close $handle
        set handle [open $sdc_dir/[file tail $sdc_file] w]
        puts -nonewline $handle [join $kept \n]
        close $handle
    }
    set func_sdc $sdc_dir/[file tail $func_sdc]
}

# Load the layout at one corner with its extracted wires. The constraints
# measure the tree's mean arrival as they are read, so the wires come first.
puts "views: $view view of $build_dir at the $corner corner, $mode mode from $func_sdc"
read_libraries
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef
set ::clock_tree_built 1
read_timing
report_checks -path_delay min_max -to [get_ports dm_valid] -format end

# Timing view of this corner alone
if {$view eq "timing"} {
    set liberty $views_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
    puts "views: wrote $liberty"
} elseif {$view eq "abstract"} {
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "views: wrote $lef"
} else {
    # Constraints of one mode, under the revision's stem
    set stem $design
    if {[info exists ::env(VIEW_STEM)] && $::env(VIEW_STEM) ne ""} {
        set stem $::env(VIEW_STEM)
    }
    set sdc $views_dir/${stem}_$mode.sdc
    write_sdc -digits 4 $sdc
    puts "views: wrote $sdc"
}
