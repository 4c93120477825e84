# Scan flops

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/scan.tcl
load_stage 2_power_grid
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Swap every plain flop for its scan twin, with the same name and nets; the
# scan data pin stays open until the chains are stitched
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        [$inst findITerm SCE] connect $scan_enable
        incr kept
        continue
    }
    if {![dict exists $scan_twins $name]} {
        if {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
            error "scan: [$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set instance_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept scan flops already in the netlist"

# Supplies of the new cells
global_connect

save_stage 3_scan_swap
