# Power grid

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/power_grid.tcl
load_stage 1_floorplan

# Supply nets, the memories' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 mesh, TopMetal1 straps with the pins
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grids: Metal5 straps over each memory, joined to its Metal4 pins
# and to the TopMetal1 straps above
foreach master [list $bank_master $state_master] {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width $memory_strap_width \
        -pitch $memory_strap_pitch -offset $memory_strap_offset -starts_with POWER
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power_grid
