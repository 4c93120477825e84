Integration notes
=================

The deskew engine ``vcat_deskew`` is one flat hard block in IHP SG13G2. It
holds 63,799 placed cells besides filler (run ``release_1_8``, flow) and
14 SRAM macros: the eight 2048x64 deskew banks B0 to B7, four 512x32
two-port write-state memories WS0 to WS3 and two read-state memories RS0
and RS1. It takes the byte stream of the TU pointer processor at its west
edge, serves the GFP demapper and the transmit-side VCAT block at its east
edge, and has an APB3 slave on its own clock at its south edge. Its core
clock is shared with the pointer processor and the demapper.

Two layouts are delivered: the base, for a core clock of 11.690 ns
(85.54 MHz), and one ECO stepping, for 11.183 ns (89.42 MHz) as the ECO
revision and for 10.716 ns (93.31 MHz) as the speed grade. In release 1.8
the stepping is the routed base with three cells resized by ECO round 1,
as Revisions explains. No revision of release 1.8 is signed off. The
sign-off runs in run ``release_1_8`` caught 24 of 30 mutants over all
modules against a bar of 26, and failed the coverage check at 89.2% of
branches against 90%, which the sign-off bench has met since without a
change of layout. The base of release 1.5 (commit a4fed0d) is the last one
signed off.

Measured figures name their run. Run ``release_1_8`` is the finished layout
of the release run, built from commit beb4424. Figures of run
``release_1_6`` are of the layout of release 1.6, commit 3c09fe3, and are
given where this release has not measured them again. Figures come from
the flow's reports (flow) or from the sign-off command (sign-off).

Outline
-------

The outline is derived in Floorplan, section Outline, for 52% utilization
at 1.6:1. The die adds 9.60 um at the west and east and 7.56 um at the
south and north for the pins' wires. The banks stand in two rows flush with
the core's south and north edges, pins facing a central band that holds the
state memories and all logic. No memory is rotated by 90 degrees.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 4,271.04 x 2,668.68 um (8,898 sites by 706 rows)
   * - Die
     - 4,290.24 x 2,683.80 um, 11,514,146 um2
   * - Cell area of the finished block
     - 1,072,394 um2, 52% with the memories' 4,836,970 um2 (run ``release_1_6``, flow)

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, on Metal3
at the west and east and on Metal4 at the south and north. Each edge has one
open stretch, which its groups share in proportion to their pin counts, in
the order of the table. Within a group the pins follow their names in
dictionary order (``dm_credit``, then ``dm_credit_group[0]`` to ``[5]``,
then ``dm_data``), at least four routing tracks apart. The pin placer puts
each group where its wires are shortest within its share.

The west and east stretch is the logic channel between the state memories,
and the south and north stretches are the B1/B2 and B5/B6 gaps less their
halos (Floorplan, section Memories and channels). Positions are pin centers
in die coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Stretch in um
     - Pins in run ``release_1_6`` (flow), in um
   * - West
     - ``pp_*``
     - y 1,014.03 to 1,669.77
     - y 1,100.40 to 1,134.00
   * - East
     - ``dm_*`` from the south, then ``lr_*``
     - y 1,014.03 to 1,669.77, ``dm_*`` share up to 1,265.40
     - ``dm_*`` y 1,228.08 to 1,265.04, ``lr_*`` 1,266.72 to 1,327.20
   * - South
     - ``apb_*`` (``apb_clk`` and ``apb_rst_n`` included) from the west, then ``core_clk`` and ``core_rst_n``
     - x 1,966.16 to 2,323.76, ``apb_*`` share up to 2,315.44
     - ``apb_*`` x 2,154.24 to 2,313.60, ``core_clk`` 2,321.28, ``core_rst_n`` 2,323.20
   * - North
     - ``scan_*``
     - x 1,966.16 to 2,323.76
     - x 2,112.00 to 2,148.48

Neighboring pins stand at least 1.68 um apart on Metal3 and 1.92 um on
Metal4 in run ``release_1_6``.

The supply pins ``VDD`` and ``VSS`` are the block's upright TopMetal1
straps, 4.0 um wide, one of each net every 80.64 um. The first ``VSS``
strap is centered 20.16 um inside the core's west edge (x 29.76 um), and
each ``VDD`` strap 40.32 um east of a ``VSS`` strap. Run ``release_1_6``
has 53 straps of each net. They run to within 7.34 um of the die's lower
and upper edges, and the 14 ``VSS`` straps over the gaps between banks to
within 6.93 um.

The abstract covers the whole die with obstructions from Metal1 to
TopMetal1. You reach the signal pins from outside the die only.
TopMetal2 belongs to the chip and is free over the whole block.

Clocks
------

``core_clk`` enters at the south edge through the B1/B2 gap, and the first
buffer of its tree stands in the band straight above the gap. The tree is
built to the specification's limits at the slow corner: insertion at most
3.0 ns and skew at most 0.6 ns, over the registers and the memory clock
pins, judged on the midpoint of early and late arrival. It is also balanced
to the neighbors, with a mean arrival at the registers of about 2.7 ns and
every register between 2.4 and 3.0 ns. ``apb_clk`` has a short tree of its
own.

.. list-table:: Clock arrivals in ns, run ``release_1_6`` (flow)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``core_clk`` mean at the registers
     - 2.625
     - 1.143
   * - ``core_clk`` earliest and latest clock pin, midpoint of early and late, and skew
     - 2.478 and 2.706, skew 0.228
     - 1.062 and 1.208, skew 0.146
   * - ``core_clk`` latest register, late edge with 5% OCV
     - 2.841
     - 1.268
   * - ``core_clk`` memory clock pins
     - 2.478 to 2.570
     - 1.062 to 1.142
   * - Mean at the port registers: ``pp_`` inputs, ``dm_`` inputs, ``dm_`` outputs, ``lr_`` outputs
     - 2.589, 2.604, 2.613, 2.603
     - 1.139, 1.146, 1.114, 1.105
   * - ``apb_clk`` registers
     - 0.931 to 0.979, mean 0.967
     - 0.360 to 0.406, mean 0.389
   * - ``core_clk`` tree in the base's timing views, least and most, at zero input slew
     - 2.332 and 2.560
     - 1.021 and 1.166

The flow's arrivals include the ``sg13g2_buf_4`` that the constraints put
at each input port. The timing views leave that driver out and give the
tree as a function of the slew at the ``core_clk`` pin, which is why their
figures lie about 0.15 ns lower at the slow corner.

Port timing and the neighbors
-----------------------------

Port budgets count from the mean clock arrival at this block's registers,
not from the clock pin. The constraints assume that the chip brings
``core_clk`` to the clock pins of this block, the pointer processor and the
demapper at the same time.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - At 11.690, 11.183 and 10.716 ns
   * - ``pp_*`` inputs
     - 40% of the period, plus the neighbor offset
     - 4.676, 4.473 and 4.286 ns
   * - ``dm_credit``, ``dm_credit_group`` inputs
     - 45%, plus the neighbor offset
     - 5.261, 5.032 and 4.822 ns
   * - ``dm_*`` outputs
     - 45%, output hold of the neighbor offset
     - 5.261, 5.032 and 4.822 ns
   * - ``lr_*`` outputs
     - 55%, no offset
     - 6.430, 6.151 and 5.894 ns
   * - ``apb_*``
     - 10 ns in and out on ``apb_clk``
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - 40% of the period of the chain's clock
     - 4.676, 4.473 and 4.286 ns, chain 8 8 ns

The pointer processor and the demapper clock their port registers at
3.0 ns of insertion at the slow corner, later than this block's mean. The
difference is the neighbor offset, ``3.0 ns`` less the block's mean at the
slow corner (0.375 ns in run ``release_1_6``, flow). At another corner the
constraints take the offset as the block's mean there times
``3.0 / 2.4 - 1``, which assumes that the neighbors' trees scale across
corners no worse than this block's would with its earliest allowed mean of
2.4 ns. At the fast corner of run ``release_1_6`` that is 0.29 ns.

The offset lengthens the input delay of ``pp_*`` and ``dm_credit*``, so
that the neighbor keeps its full 40% or 45% from its own register clock,
and sets an output hold requirement on ``dm_*``, whose output setup takes
no credit for it. For the neighbors this means:

- Their insertion at their port registers must lie between this block's
  mean and 3.0 ns at the slow corner, and between the mean and 1.25 times
  the mean at the fast corner (2.625 to 3.0 ns and 1.143 to 1.43 ns in run
  ``release_1_6``). A later clock costs setup time at the block's inputs
  and hold time at the demapper, and an earlier one hold time at the
  block's input registers.
- The demapper must meet its input hold with no time from the block,
  counted from its register clock.
- The ``lr_*`` outputs carry no offset, so a later transmit-side clock
  gains setup time and loses hold time. Time these nets flat in the chip
  with the real arrival at the transmit-side block.
- ``apb_clk`` carries no offset either. The APB master's register clock is
  taken to arrive with this block's mean on ``apb_clk``.

Power and the chip's straps
---------------------------

The grid is laid out in Floorplan, section Power grid, and ``VDDARRAY!`` of
every memory is on ``VDD``. The static IR drop of the sign-off run is fed
only where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
You must give the block TopMetal2 straps at least as dense as those assumed
in Floorplan, section Chip supply, or the block's drop does not hold. With
the 53 TopMetal1 straps of each net in run ``release_1_6`` they give 689
``VDD`` and 689 ``VSS`` feed points. Denser straps only lower the drop. The
drop in your TopMetal2 straps, vias and bumps up to the feed points is not
part of the block's figure and adds to it, and the specification's limit is
shared between the block and the chip.

Resets
------

Each clock domain has one reset, asserted low and released through a
synchronizer. Hold each reset for at least 160 ns in functional mode and
320 ns in scan shift, with both clocks running (Interface specification,
section Clocks and resets). No order is required. At power-up, start both
clocks and release the resets. Wait until ``STATUS.core_ready`` reads 1
before you configure through the mailbox, because the core first walks the
512 records of the state memories and a mailbox command before the walk
ends fails with ``mb_error``. The demapper may send credits once
``dm_ready`` rises at the end of the walk, and bytes from the pointer
processor are taken from then on. ``apb_ready`` stays low in the first
cycles after ``apb_rst_n`` rises, until the synchronizer has released the
APB logic.

Scan
----

Every flop is a scan flop, stitched by position after the first placement
into nine chains that stay within their clock domain and need no lockup
latches (Floorplan, section Scan). Chains 0 to 7 run from ``scan_in[0]`` to
``[7]`` to the same bits of ``scan_out`` on ``core_clk``, with 1,221 or
1,222 flops each, and chain 8 from ``scan_in[8]`` to ``scan_out[8]`` on
``apb_clk``, with 137 flops (run ``release_1_6``, flow). Each chain ends at
its ``scan_out`` port through a buffer and does not invert.

.. list-table:: Test control
   :header-rows: 1

   * - Mode
     - ``scan_mode``, ``scan_en``
     - ``core_clk``, ``apb_clk``
     - ``core_rst_n``, ``apb_rst_n``
   * - Functional
     - 0, 0
     - 11.690, 11.183 or 10.716 ns, 20 ns
     - As in Resets
   * - Shift
     - 1, 1
     - At most 25 MHz, both may toggle together
     - 1
   * - Capture
     - 1, 0
     - At most 25 MHz
     - 1, or as the pattern asks

``scan_mode`` hands each domain its port reset directly, past the
synchronizer, and holds every memory disabled. A reset port that falls in
scan mode therefore clears its whole domain at once. ``scan_en`` opens
every clock gate during shift. In functional mode the ``scan_in`` ports
are unused, and each ``scan_out`` carries the value of its chain's last
flop.

Capture is not a mode of its own in the constraints. Its paths are those of
``func``, apart from the reset paths that ``scan_mode`` switches, which
``shift`` bounds at 40 ns. Run capture at the shift clock. The constraints
check no hold between the two clocks, so pulse one domain's clock in a
capture cycle, or mask the flops that receive a crossing (the first stages
of the synchronizers and the mailbox registers).

The memories get no test from the block, since their BIST inputs are tied
off. Test them from the chip with functional patterns.

Hand-off views
--------------

``make views`` writes the views of both layouts from their finished
databases: the base's to ``build/vcat_deskew/views`` and the ECO
stepping's to ``build/vcat_deskew_stepping/views``. Each text view opens
with a comment that names its layout (with the checksum of the layout's
DEF), its corner and its clock, and ``vcat_deskew_views.txt`` in each
folder lists every view, the GDS included, with the same fields and a
checksum. Each folder is checked against its layout: files and labels,
outline, pins and layers, the corners of the timing views, and each
mode's clocks, case values and ``dm_`` output delays.

.. list-table::
   :header-rows: 1

   * - View
     - Carries
     - Leaves out
   * - ``vcat_deskew.gds``
     - The routed block with filler cells, streamed with the kit's cell and memory layouts
     - Metal fill for the density rules, which were not run
   * - ``vcat_deskew.lef``
     - Size, every signal pin with its antenna figures, ``VDD`` and ``VSS`` as their TopMetal1 straps, obstructions over the whole die from Metal1 to TopMetal1
     - Anything inside the block. The chip's router sees no free track below TopMetal2
   * - ``vcat_deskew_slow.lib``, ``vcat_deskew_typ.lib``, ``vcat_deskew_fast.lib``
     - One cell at 1.08 V, 125 C, at 1.20 V, 25 C and at 1.32 V, -40 C, in ``func``: setup and hold of each input, clock to output of each output, the clock tree path of each clock, a minimum period, pin capacitances
     - The constraints' 5% derates and input drivers, scan shift, and exceptions with ``-through`` or ``-to`` (the crossing bounds and the hold exceptions into the synchronizers), so the views are stricter than the block on those paths
   * - ``vcat_deskew.v``
     - The routed netlist with scan chains, filler and antenna cells
     - Supply connections
   * - ``vcat_deskew_slow.spef``, ``vcat_deskew_typ.spef``, ``vcat_deskew_fast.spef``
     - Parasitics of every net, extracted by the flow at nominal resistance with the capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast), the first and last as sign-off scales them
     - The sign-off run extracts parasitics afresh and does not read these
   * - ``vcat_deskew_func.sdc``, ``vcat_deskew_shift.sdc`` (base); ``vcat_deskew_eco_func.sdc``, ``vcat_deskew_eco_shift.sdc``, ``vcat_deskew_eco93_func.sdc``, ``vcat_deskew_eco93_shift.sdc`` (stepping)
     - Each mode's constraints at one clock, as read at the slow corner after the tree: both clocks, propagated, their uncertainties, 5% derates, port delays, drivers and loads, case analysis, the reset and crossing exceptions. ``func`` sets ``core_clk`` to the revision's period, ``shift`` both clocks to 40 ns
     - The offset of the other corners. The port delays refer to one register's clock pin inside the block that stands for the mean arrival (``-reference_pin``), with the neighbor offset fixed at the slow corner's

The stepping's Liberty views serve both of its clocks. Only their
``minimum_period`` depends on the constraints, through the setup
uncertainty, and it is written with the 89.42 MHz revision's larger
uncertainty of 0.336 ns, so it is the longer figure of the two. In run
``release_1_6`` the view check reads a clock to output of ``dm_valid`` of
4.267 ns slow, 2.708 ns typical and 1.843 ns fast on both layouts (flow),
since the stepping is the base.

Timing figures in the views are the flow's own, from its extraction and
timing, and sign-off's figures stay those of the sign-off command. The
timing views carry no factors of the layout tool's own, since no stage
aims at sign-off (Tools, section Hand-off views). For flat chip timing,
read ``constraints/func.sdc`` (``func_eco.sdc`` or ``func_eco93.sdc`` for
the stepping) and ``constraints/shift.sdc`` instead of the written files,
since they measure the mean arrival and the offset afresh at each corner.

Figures that rest on the memory models
--------------------------------------

The kit's memory views are used as they come. Their Liberty files give
each access's power as one number and no leakage, and the kit's datasheet
states that the pin locations and power rails of its LEF are approximated.
A figure that rests on those parts counts as an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Memory model
     - Standing
   * - Setup and hold slack of the paths through the memories
     - Slow Liberty, and fast Liberty at -55 C against cells at -40 C
     - Measured on the kit's timing model, with the memories colder than the cells at the fast corner
   * - Memory clock pin arrivals and wires, power in the workload run, static IR drop, bank current (Floorplan, section Power grid)
     - The LEF's pin locations and supply pins, Liberty power per access without leakage, datasheet power at the typical corner
     - Estimate
   * - DRC, LVS and the equivalence of netlist and RTL
     - Memories as black boxes, compared at their pins
     - Inside of the memories not checked

Revisions
---------

The ECO stepping is made from the routed base database by scripted timing
ECO rounds. Each round is a settings file ``eco/rounds/round_N.tcl``, and
its netlist is proved equivalent to the frozen RTL. The rounds aim at the
faster bin, 10.716 ns, and a chip bins the one stepping at 89.42 MHz or
93.31 MHz. Each revision's constraints set ``core_clk`` to its period and
keep every other constraint of the base. The base is closed and
power-recovered at 11.690 ns alone. With no round, the stepping is the
routed base itself.

Round 0, sign-off of the routed base at a revision's period, decides which
rounds are needed. On the base of release 1.8 (run ``release_1_8``) it
finds 11.183 ns met and 10.716 ns missed at 6 ends, the read stage's
output register ``dm_data`` behind the byte lanes from the banks. Round 1
(``eco/rounds/round_1.tcl``) repairs those paths by resizing three cells,
none moved or added, and the stepping meets 10.716 ns. On the trial base
of release 1.7 (run ``trial_1_7``) the same round resized 14 cells and
moved 5 behind read-state memory RS0.

.. list-table:: Rounds 0 and 1 of run ``release_1_8`` (sign-off)
   :header-rows: 1

   * - Figure
     - Round 0, 11.183 ns
     - Round 0, 10.716 ns
     - Round 1, 10.716 ns
   * - Setup slack, ``func``, slow corner
     - +0.066 ns
     - -0.387 ns
     - +0.110 ns
   * - Hold slack, ``func``, fast corner
     - +0.055 ns
     - +0.055 ns
     - +0.055 ns

In run ``release_1_6`` round 0 found that release's base meeting both
clocks (+0.954 ns and +0.501 ns), so its stepping was the base itself.
The base of releases 1.1 to 1.4 missed 10.716 ns at 24 of the scheduler's ``blocked`` flags, reached from
a read-state memory's data output, and round 1 of release 1.4 (commit
a02f685) resized two gates on their paths (run record ``speed_grade``).
That round is kept in ``eco/release_1_4/round_1.tcl``, and make runs it
only when asked (``make eco ECO_ROUND_DIR=eco/release_1_4``).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
     - Speed grade
   * - ``core_clk`` period and setup uncertainty
     - 11.690 ns (85.54 MHz), 0.351 ns
     - 11.183 ns (89.42 MHz), 0.336 ns
     - 10.716 ns (93.31 MHz), 0.322 ns
   * - Sign-off configuration
     - ``vcat_deskew``
     - ``vcat_deskew_eco``
     - ``vcat_deskew_eco93``
   * - Layout: netlist, GDS, SPEF, LEF and Liberty
     - Base, ``build/vcat_deskew/views``
     - ECO stepping, ``build/vcat_deskew_stepping/views``
     - ECO stepping, ``build/vcat_deskew_stepping/views``
   * - Constraints
     - ``vcat_deskew_func.sdc``, ``vcat_deskew_shift.sdc``
     - ``vcat_deskew_eco_func.sdc``, ``vcat_deskew_eco_shift.sdc``
     - ``vcat_deskew_eco93_func.sdc``, ``vcat_deskew_eco93_shift.sdc``

The stepping differs from the base by three resized logic cells. In run
``release_1_8`` ``make eco-bounds`` finds none of the 63,799 cells moved,
added or removed and no clock cell changed (flow), and ``frozen`` finds no
change of ports, pins, pin order, outline, logic or clock tree
(sign-off). Its clock tree, pins, outline and grid are therefore the
base's.

Take the base for 85.54 MHz, and the stepping with the ECO revision's
constraints for 89.42 MHz or with the speed grade's for 93.31 MHz. A
faster revision also meets a slower clock, since the time left to the
neighbors only grows. You integrate both layouts in the same place with
the same straps. Take the neighbor offset and the timing views from the
layout's own folder, because its insertion and mean arrival would move if
a round resized clock buffers. The APB clock, the resets and their
lengths, scan shift and the neighbors' 3.0 ns are the same in every
revision.
