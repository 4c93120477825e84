# Power grid, derived in the floorplan note

# Metal1 rails along the rows, as wide as the cells' own
set rail_width 0.44

# TopMetal1 straps across the core, upright, carrying the block's supply pins
set strap_width 4.0
set strap_pitch 80.64
set strap_offset 20.16

# Metal5 straps across the core, level. Each must lie between two rails:
# over a rail of the other net it blocks that rail's vias up to TopMetal1.
# The pitch is 32 rows and the offset eight and a half rows.
set mesh_width 2.0
set mesh_pitch 120.96
set mesh_offset 32.13

# Metal5 straps over every memory, crossing its upright Metal4 supply pins.
# An offset of 10 um and a pitch of 40 um put a VDD strap over the
# periphery pins and over the array pins of every memory in both R0 and MX.
set memory_strap_width 2.0
set memory_strap_pitch 40.0
set memory_strap_offset 10.0
