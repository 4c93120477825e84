Floorplan
=========

The deskew engine is one flat block of about 49,000 cells and 14 memories
(48,844 cells after synthesis in run ``release_1_8``, flow).
The eight deskew banks stand in two rows along the bottom and top edges of
the core, with their pin edges facing a central band that holds all the
logic and the six state memories. Every wire between units runs in that
band, because the banks block Metal1 to Metal4 and carry their own supply
straps on Metal5. This page derives the outline, the channels, the pins and
the power grid, and tells you how to build and check the layout through
placement.

.. code-block:: text

   north  scan_*  (gap B5/B6)
   +----------------------------------------------------------------+
   | B4 (R0)        B5 (R0)     :     B6 (R0)         B7 (R0)      |
   |........ capture rows along the bank pin edges ..................|
   | WS0   WS1 (R0)                                      RS0 (R0)   |
   | pp_*  write stage      group state, controller      dm_*, lr_* |
   | WS2   WS3 (MX)         APB, scheduler, read mux     RS1 (MX)   |
   |........ capture rows along the bank pin edges ..................|
   | B0 (MX)        B1 (MX)     :     B2 (MX)         B3 (MX)      |
   +----------------------------------------------------------------+
   south  apb_*, core_clk, core_rst_n  (gap B1/B2)

Outline
-------

The outline is sized for 52% utilization at a ratio of 1.6:1. Utilization
is counted as the finished block's cells and memories over the core area,
with no filler cells counted. The finished cell area is the one that the
routed block of run ``signoff_first`` has, on the RTL that is frozen at
commit 7f3a6d3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (43,832 cells, 9,604 registers)
     - 781,328 um2
   * - Placed, with scan, port buffers and repairs
     - 1,022,228 um2
   * - Routed, with the clock tree, hold buffers and antenna diodes
     - 1,090,400 um2
   * - Memories (8 x 784.48 x 626.70 and 6 x 685.49 x 219.77)
     - 4,836,970 um2
   * - Core area at 52%
     - 11.398 mm2

A core of 11.398 mm2 at 1.6:1 is 2,669.1 um tall and 4,270.6 um wide.
Rounded to whole rows (3.78 um) and sites (0.48 um), it is 706 rows by
8,898 sites, 4,271.04 x 2,668.68 um, which gives 52.00%. The die adds
9.60 um at the sides and 7.56 um at the top and bottom for the pins' wires,
so it is 4,290.24 x 2,683.80 um (11,514,146 um2).

The cells grew by 6.7% from placement to the routed block in that run.
``flow/settings/floorplan.tcl`` holds the outline, and the floorplan check
uses that growth to project the finished utilization of a placed design.
On the finished database it measures the utilization itself, and both must
lie within 1 point of 52%. When a change moves them further, derive the
outline again in the same way. With the layout tool's aim off and power
recovery, the finished cells take 1,072,394 um2 (run ``release_1_6``,
flow), which is 51.85%, after a growth of 5.4% from placement.

Memories and channels
---------------------

The banks are numbered by the bank port that instantiates them. B0 to B3
stand flush with the bottom edge in MX, so that their pins face up, and B4
to B7 flush with the top edge in R0, pins down. B0 and B4 stand at the west
edge and B3 and B7 at the east edge, and the three gaps in each row are
equal. No memory is turned by 90 degrees, because their Metal2 pins are
made for vertical access.

.. list-table::
   :header-rows: 1

   * - Space
     - Size
     - Use
   * - Band between the bank rows
     - 2,668.68 - 2 x 626.70 = 1,415.28 um
     - All logic and the state memories
   * - Capture rows beside each bank row
     - 150 um
     - Each bank port's 64 capture registers, byte select and write queue
   * - Logic channel between the state memories
     - 1,415.28 - 2 x 150 - 2 x 219.77 - 2 x 10 = 655.7 um
     - Write stage at the west, read stage at the east
   * - Gap between two banks of a row
     - (4,271.04 - 4 x 784.48) / 3 = 377.7 um
     - Closed to cells; B1/B2 and B5/B6 carry the pins' wires
   * - Halo of every memory
     - 10 um
     - Room for the pins' vias; no rows and no cells

The four write-state memories stand at the west edge and the two read-state
memories at the east edge, each pair facing across the logic channel: R0
above with pins down, MX below with pins up. Their backs face the capture
rows of the banks.

A hard placement blockage covers every halo and every gap between banks,
and the rows under each memory and its halo are cut. The gaps stay closed
because a cell there is far from everything else, and global routes
crowd at the gaps' mouths. The pins' wires cross them on Metal2 to Metal5,
and the port buffers stand at the mouths.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch
   * - West
     - ``pp_*``
     - The logic channel, y 1,014.0 to 1,669.8 um, on Metal3
   * - East
     - ``dm_*``, then ``lr_*`` above them
     - The logic channel, on Metal3
   * - South
     - ``apb_*``, then ``core_clk`` and ``core_rst_n``
     - The B1/B2 gap less its halos, x 1,966.2 to 2,323.8 um, on Metal4
   * - North
     - ``scan_*``
     - The B5/B6 gap less its halos, on Metal4

Each group shares its edge's stretch in proportion to its pin count, in the
order of the table, with its pins in the order of their names and at least
four tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - Metal1
     - Rails along the rows
     - 0.44 um
     - 3.78 um
   * - Metal5
     - Level straps across the core
     - 2.0 um
     - 120.96 um
   * - Metal5
     - Level straps over every memory
     - 2.0 um
     - 40.0 um
   * - TopMetal1
     - Upright straps across the core, the block's supply pins
     - 4.0 um
     - 80.64 um

The TopMetal1 straps join the rails through via stacks wherever they cross
them, and join both sets of Metal5 straps. Their pitch of 168 sites leaves
a rail at most 40.32 um from a via stack of its net, 12.4 ohm of Metal1 at
0.135 ohm a square. Each strap's via stacks close about nine tracks of
Metal2 and of Metal4 under it, so the two straps of each pitch take about
11% of the upright tracks in the band. The chip joins the straps from
TopMetal2, which the block leaves free.

A Metal5 strap across the core must lie between two rails, because over a
rail of the other net it blocks that rail's via stacks, and the grid then
fails. The straps therefore stand at a pitch of 32 rows, offset by eight
and a half rows.

Each memory has its own grid of Metal5 straps, which cross its upright
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and meet the
TopMetal1 straps above. ``VDD!`` covers only the periphery, the 38.8 um
(banks) or 47.0 um (state memories) along the pin edge, and ``VDDARRAY!``
covers the array. Straps at an offset of 10 um and a pitch of 40 um, VDD
first, put a VDD strap over both regions of every memory in R0 and in MX.
``VDDARRAY!`` is on VDD.

A bank that is accessed every cycle draws about 11 mA (156 uW/MHz at
85.54 MHz and 1.2 V, from its datasheet). Shared by its 16 VDD straps on
Metal5, which are fed every 80.64 um, that is under 1 mV of drop. This is
an estimate. The static drop is measured by the sign-off run on the routed
block.

Chip supply
~~~~~~~~~~~

The sign-off run feeds the static drop analysis only at the points where
the chip's TopMetal2 straps cross the block's TopMetal1 straps, not over
the whole length of the TopMetal1 pins. You must give the block TopMetal2
straps at least as dense as the ones assumed here:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - Direction
     - Level, across the upright TopMetal1 straps
   * - Pitch of the straps of one net
     - 200 um
   * - First VDD strap
     - 100 um above the die's lower edge
   * - VSS straps
     - 100 um above each VDD strap
   * - Via
     - TopVia2 at every crossing of straps of one net

With the 53 VDD and 53 VSS straps on TopMetal1 of the 52% outline, that
gives 689 VDD and 689 VSS feed points (run ``release_1_6``).
``scripts/power_sources.py`` writes them from the routed DEF into
``signoff/vcat_deskew.power.toml``, and ``make signoff`` fails if the
committed file no longer matches the layout. Denser chip straps only
lower the drop. The drop in the chip's own TopMetal2 straps and bumps is
not part of the block's figure.

Scan
----

Every flop becomes the scan flop of the same drive after the power grid is
built, with its scan enable on ``scan_en``. After the first global
placement the flops are stitched by place into nine chains: chains 0 to 7
in the ``core_clk`` domain on ``scan_in[0]`` to ``scan_in[7]``, and chain 8
in the ``apb_clk`` domain on ``scan_in[8]``. The core flops are shared out
in eight stretches from west to east with equal flop counts, and each chain
walks down the west half of its stretch and back up the east half, so that
both of its ends lie near the scan pins. A flop whose output feeds only the
data input of one other flop of its domain, as a synchronizer stage does,
is always followed by that flop in its chain, so no chain feeds anything
else from a synchronizer's first stage. The last flop of each chain drives
``scan_out`` through a buffer.

The placement stage gives ``scan_en`` a buffer tree, although the mode
constraints hold it constant.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Bound
   * - 0 to 7
     - ``core_clk``
     - 1,246 or 1,247
     - at most 1,250, balanced within one flop
   * - 8
     - ``apb_clk``
     - 137
     - at most 1,250

The flop counts are those of run ``release_1_8`` (flow), three flops below
the bound in the longest chains. The bound of 1,250
flops keeps a load at 50 us with the 25 MHz shift clock. It is 25% above
the first estimate of 1,000, which rested on a register count for about
31,000 cells. The design came out about 30% larger at the lowest accepted
group count, with 9,469 core flops in run ``signoff_first``, and the nine
chain ports stay.

Building the layout
-------------------

Each stage reads the database of the stage before it and writes its own
under ``build/vcat_deskew/``, so that a change to a stage's script or
settings rebuilds from that stage on.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Settings
     - Result
   * - ``make synth``
     - ``tools/synth.tcl``
     - ``synthesis.tcl``
     - ``synth.v``
   * - ``make floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.tcl``
     - ``1_floorplan.odb``
   * - ``make power-grid``
     - ``flow/power_grid.tcl``
     - ``power_grid.tcl``
     - ``2_power_grid.odb``
   * - ``make scan-swap``
     - ``flow/scan_swap.tcl``
     - ``scan.tcl``
     - ``3_scan_swap.odb``
   * - ``make global-place``
     - ``flow/global_place.tcl``
     - ``place.tcl``
     - ``4_global_place.odb``
   * - ``make scan-stitch``
     - ``flow/scan_stitch.tcl``
     - ``scan.tcl``
     - ``5_scan_stitch.odb``
   * - ``make place``
     - ``flow/place.tcl``, ``flow/report_timing.tcl``
     - ``place.tcl``
     - ``6_place.odb``, ``.def``, ``.v`` and the timing reports

The settings of all stages stand in ``flow/settings/``, and
``common.tcl`` there names the libraries and layers. ``make place``
reports timing at the slow corner, with 5% derates, ideal clocks and wires
estimated from the placement, once at 11.690 ns and once at 11.183 ns, in
``reports/place_timing_PERIOD.txt``. Set ``FLOW_BUILD`` to build in
another folder. ``make final`` does not ask for those timing reports, so
the release run has none, and the timing rows below are those of the first
placement, on the RTL of that time.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - 11.690 ns
     - 11.183 ns
   * - Cells after synthesis, run ``release_1_8``
     - 48,844 and the 14 memories, 847,518 um2
     -
   * - Registers, run ``release_1_8``
     - 10,108
     -
   * - Placed cells, run ``release_1_8``
     - 1,056,028 um2
     -
   * - Utilization, placed and projected, run ``release_1_8``
     - 51.70% and 52.32%
     -
   * - Setup WNS, run ``place_first``
     - +0.700 ns
     - +0.208 ns
   * - Setup TNS, run ``place_first``
     - 0
     - 0
   * - Hold WNS before the tree, run ``place_first``
     - -0.699 ns
     - -0.699 ns

In run ``place_first`` the setup paths that bind end at the scheduler's
blocked registers. The hold misses are the data and address pins of the
memories, which ask for about 1 ns of hold at the slow corner. Hold is
repaired after the clock tree is built.

Timing closure
--------------

After placement the layout is built at the slow corner, with each hold
repair at the fast corner in a session of its own, and every stage repairs
setup for the base clock of 11.690 ns. The ECO stepping's 11.183 and
10.716 ns are left to the ECO rounds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Work
   * - ``7_1_cts``, ``7_cts``
     - Placement estimate
     - Clock tree, limits, setup and slow hold repair, then fast hold repair
   * - ``8_1_global_route``
     - Global routes
     - Clock padding to the planned mean, limits, setup and slow hold repair, antenna diodes
   * - ``8_2_recover``
     - Global routes
     - Power recovery, then limits, setup and slow hold repair
   * - ``8_global_route``
     - Global routes
     - Fast hold repair
   * - ``9_route``, ``final``
     - Extracted
     - Detailed route, fill, reports

Buffers between the ``core_clk`` port and the tree's first buffer raise
the whole tree until its mean arrival on the global routes reaches 2.7 ns,
about 0.1 ns a buffer. The routed tree has come out from 0.13 ns earlier
than that estimate (run ``release_1_6``) to 0.05 ns later. Its spread of
0.228 ns in run ``release_1_6`` fits the window of 2.4 to 3.0 ns for a
routed mean from about 2.55 to 2.92 ns, so the padding stops only at or
above 2.7 ns. In run ``release_1_6`` eight buffers gave an estimate of
2.753 ns and a routed mean of 2.625 ns, with the clock pins from 2.478 to
2.706 ns (flow), 0.078 ns inside the window at its lower end.

Every stage times by tables alone, as the sign-off command does, with 5%
derates from the constraints, and estimates wires from the platform's
extraction rules. The layout tool's own aim at sign-off is turned off,
because it read setup 0.77 ns worse than sign-off on the release 1.0
layout (run record ``timing_correlation``).

Sign-off extracts the slow corner with 1.12 times the nominal capacitance,
which no estimate carries, so every repair of slew and capacitance keeps
15% of each limit in hand, and runs again after setup repair, which keeps
only the limits themselves. The buffer that stands alone on each port's
net is kept from the tree stage on, since sign-off fails a port that meets
logic directly.

Power recovery first takes out the buffers of setup repair whose output
has over 1 ns of setup slack and whose driver feeds them alone and is at
least as strong, so that the driver takes their load within every limit
that they met. Buffers behind a memory output or a port stay. Limits and
setup are repaired again, cells on paths with slack are downsized or taken
out, and limits, setup and hold are repaired once more.
``reports/recover_changes.txt`` lists every cell that the stage resized,
removed or added, and counts them by the group of each cell's worst path
(for a removed cell, the path through its driver).

Timing margins
~~~~~~~~~~~~~~

A stage's setup margin is the most that its estimate read above sign-off
at any endpoint of the finished layout, so that a path repaired to the
margin still meets the clock in sign-off. The residual of an endpoint is
its slack in the stage's report less its slack on sign-off's parasitics.
Measure it as follows, where the sign-off folder holds the parasitics of
the same layout:

.. code-block:: text

   make stage-timing REPORT_STAGE=8_2_recover REPORT_WIRES=global_routing
   make signoff-timing TIMING_SIGNOFF=build/signoff/vcat_deskew TIMING_MODES=func
   python3 scripts/timing_residual.py build/vcat_deskew/reports/8_2_recover_timing_slow_endpoints.txt \
       build/vcat_deskew/reports/signoff_timing_func_slow_endpoints.txt --near 1.0

The tree and global route margins come from the release 1.0 layout timed
again with the aim off (run ``aim_off`` in the run record ``recovery``),
whose later stages changed little. The recovery's reading and the fast
hold margin were measured on the release 1.1 flow itself. The residual is
positive where the stage reads an endpoint better than sign-off.

.. list-table::
   :header-rows: 1

   * - Stage, check
     - Endpoints compared
     - Residual, 95th percentile and largest (ns)
     - Margin (ns)
   * - Tree, setup
     - 537 under 2.5 ns (``aim_off``)
     - +0.013, +0.091
     - 0.10
   * - Global routes, setup
     - 537 under 2.5 ns (``aim_off``)
     - +0.015, +0.143
     - 0.15
   * - Recovery, setup
     - 24 under 1.0 ns (``recovery_sixth``)
     - -0.118, -0.118
     - 0.15, as on the global routes
   * - Global routes, hold at the fast corner
     - 1,548 under 0.15 ns (``recovery_first``)
     - +0.052, +0.149 at a memory input, +0.276 at one input register
     - 0.15

The fast hold margin covers the memory inputs, where a margin of 0.10 ns
left ``u_read_state_0.u_macro/B_DIN[30]`` 14 ps short in run
``recovery_first``. It does not cover the input register
``in_member[2]``, which kept 0.111 ns of hold slack at sign-off, because a
margin of 0.28 ns would add hold buffers at every one of the 1,548
endpoints under 0.15 ns. With wire estimates from the extraction rules
(run ``recovery_sixth``) the largest residual of 1,033 such endpoints was
+0.113 ns, and sign-off read +0.024 ns of fast hold. The hold margins at the slow corner stay at
0.1 ns, since the memories ask about 1 ns of hold there and sign-off reads
at least +0.23 ns.

Floorplan check
---------------

``make check-floorplan`` holds the placed database and the flow's settings
to the targets above, and ``make check-floorplan-final`` holds the finished
database to them. Each fails if any of these do not hold:

- the signal and supply layers of the settings against the locked limits,
  no pin above Metal5, and supply wires on Metal1, Metal5 and TopMetal1
  alone;
- the outline ratio within 0.1 of 1.6, and the utilization within 1 point
  of 52%, projected from the placed cells or, with ``CHECK_STAGE=final``,
  measured on the routed ones;
- the memories' count, rows, edges, orientation and facing pairs;
- a hard blockage over every halo and every gap between banks, and no cell
  in either;
- every pin on its edge and within its stretch;
- nine chains from ``scan_in`` to ``scan_out``, each in one domain, at
  most 1,250 flops and not inverting, the core chains within one flop of
  each other, every scan flop in exactly one, and every plain pair of flops
  kept together.

It prints the first ten problems of each item and writes all of them to
``reports/check_floorplan.txt``. ``make check-floorplan-bad`` runs it on
the placed database spoiled by ``tests/cases/floorplan_spoiled.tcl`` (a
bank turned to R90, ``pp_valid`` moved to the east edge, a register moved
into a halo and one chain cut) and passes only if the check finds all four.
It then runs the check on the placed database with a chain bound of 1,100
flops and a balance of 0, and passes only if the check reports both.
``make check-floorplan-final-bad`` runs it on the finished database against
60% utilization and passes only if the check fails it.
