# Antenna check of the finished layout

source [file join [file dirname [info script]] settings common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antennas: $violations violations in $::env(ANTENNA_DEF), report in $::env(ANTENNA_REPORT)"
if {$violations} {
    exit 1
}
