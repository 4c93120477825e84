# Timing on sign-off parasitics

source [file join [file dirname [info script]] common.tcl]
set project_dir [file dirname $flow_dir]

# Inputs
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "signoff_timing: $name is not set"
    }
    return $::env($name)
}
proc existing {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "signoff_timing: $path is missing or empty"
    }
    return $path
}
set layout_dir [input TIMING_LAYOUT]
set signoff_dir [input TIMING_SIGNOFF]
set mode [input TIMING_MODE]
set read_from [input TIMING_READ]
if {$read_from ni {odb def}} {
    error "signoff_timing: TIMING_READ is '$read_from', want odb or def"
}
set layout_def [existing $layout_dir/final.def]
set layout_file [existing $layout_dir/final.$read_from]
set sdc [existing $project_dir/constraints/$mode.sdc]
set signoff_report [existing $signoff_dir/report.json]

# Find the one SPEF of this corner, named after its PVT by sign-off
set spef_files [glob -nocomplain -types f $signoff_dir/parasitics/${corner}_*.spef]
if {[llength $spef_files] != 1} {
    error "signoff_timing: want one ${corner}_*.spef in $signoff_dir/parasitics, found [llength $spef_files]"
}
set spef [existing [lindex $spef_files 0]]
set signoff_corner [file rootname [file tail $spef]]

set report $report_dir/signoff_timing_${mode}_$corner.txt
if {[info exists ::env(TIMING_REPORT)] && $::env(TIMING_REPORT) ne ""} {
    set report $::env(TIMING_REPORT)
}
puts "signoff_timing: $mode mode, $signoff_corner, $layout_file, $spef"

# Check that sign-off ran on this very layout
# A SPEF of another layout would annotate only the nets whose names
# survived, so the DEF that the sign-off run hashed must be this one. An
# ECO run also hashes the base's DEF, its frozen start, so the entry is
# taken by this layout's path.
set handle [open $signoff_report r]
set signoff_text [read $handle]
close $handle
set signoff_hash ""
foreach {match path hash} [regexp -all -inline {"([^"]*final\.def)":\s*"([0-9a-f]{64})"} $signoff_text] {
    if {[file normalize $path] eq [file normalize $layout_def]} {
        set signoff_hash $hash
    }
}
if {$signoff_hash eq ""} {
    error "signoff_timing: $signoff_report names no $layout_def among its inputs"
}
set layout_hash [lindex [exec sha256sum $layout_def] 0]
if {$layout_hash ne $signoff_hash} {
    error "signoff_timing: $layout_def is not the DEF that $signoff_dir was run on"
}

# Note constraints that differ from those sign-off read
# A changed file only informs, since a round may time a change of the
# constraints before sign-off has read it.
set sdc_hash [lindex [exec sha256sum $sdc] 0]
if {![regexp "\"constraints/$mode\\.sdc\":\\s*\"$sdc_hash\"" $signoff_text]} {
    puts "signoff_timing: note, $sdc is not the file that $signoff_dir read"
}

# Read the libraries and the layout
puts "signoff_timing: reading the layout"
read_libraries
if {$read_from eq "odb"} {
    read_db $layout_file
    # A routed database keeps the layout tool's own timing factors, which
    # sign-off does not apply; only its hooks can end them.
    if {[info procs ::hook_plain_timing] eq ""} {
        error "signoff_timing: reading an .odb needs the layout tool's hooks (PNR_HOOKS) to time it plainly"
    }
    hook plain_timing
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $layout_file
}

# Read the parasitics
proc read_parasitics {} {
    if {[catch {read_spef $::spef} message]} {
        error "signoff_timing: $::spef failed to read: $message"
    }
}
puts "signoff_timing: reading the parasitics"
read_parasitics

# Check that every routed net with a load got its parasitics
# Drivers with no load (unread ports, spare outputs of memories) are left
# out of the SPEF, so only nets with wires and two pins or more count.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "signoff_timing: no count of unannotated drivers in report_parasitic_annotation"
}
set block [ord::get_db_block]
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
        set net [get_nets -quiet -of_objects $pins]
    } else {
        set net [get_nets -quiet [get_name [get_ports $name]]]
    }
    if {[llength $net] == 0} {
        continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
        continue
    }
    if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] >= 2} {
        lappend missing [$db_net getName]
    }
}
puts "signoff_timing: $unannotated drivers without parasitics, [llength $missing] of them routed with loads"
if {[llength $missing]} {
    error "signoff_timing: $spef lacks [llength $missing] routed nets, such as [lrange $missing 0 2]"
}

# Read the constraints behind the tree
# The constraints measure the mean clock arrival as they are read, so the
# parasitics come first.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $signoff_corner
set ::clock_tree_built 1
puts "signoff_timing: reading the constraints"
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*not found\.$} $messages found]} {
    error "signoff_timing: $sdc names what the design lacks: $found"
}

# Time as sign-off does
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because nets timed for the arrival above keep
# their reduced load, which the constraints' port loads would not reach
read_parasitics

# Write the report
puts "signoff_timing: timing"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set handle [open $report w]
puts $handle "$mode mode, $signoff_corner, sign-off parasitics, 5% derates, propagated clocks"
puts $handle "layout $layout_file"
puts $handle "parasitics $spef"
puts $handle [format "setup WNS %.4f TNS %.4f" $setup_wns $setup_tns]
puts $handle [format "hold WNS %.4f TNS %.4f" $hold_wns $hold_tns]
puts $handle ""
close $handle
set endpoint_count 20
report_checks -path_delay max -group_path_count $endpoint_count -format end -digits 4 >> $report
report_checks -path_delay min -group_path_count $endpoint_count -format end -digits 4 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report

source $flow_dir/settings/place.tcl
write_endpoint_slacks [file rootname $report]_endpoints.txt $endpoint_bound
write_endpoint_slacks [file rootname $report]_hold_endpoints.txt $hold_endpoint_bound min

puts [format "signoff_timing: %s %s setup WNS %.4f TNS %.4f, hold WNS %.4f TNS %.4f" \
    $mode $signoff_corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts "signoff_timing: wrote $report"
