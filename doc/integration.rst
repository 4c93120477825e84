Integration notes
=================

The deskew engine ``vcat_deskew`` is one flat hard block in IHP SG13G2. It
holds about 63,000 placed cells (62,941 in run ``signoff_first``) and 14 SRAM
macros: the eight 2048x64 deskew banks B0 to B7, four 512x32 two-port
write-state memories WS0 to WS3 and two read-state memories RS0 and RS1. It
takes the byte stream of the TU pointer processor at its west edge, serves the
GFP demapper and the transmit-side VCAT block at its east edge, and has an
APB3 slave on its own clock at its south edge. Its core clock is shared with
the pointer processor and the demapper.

Two revisions are delivered: the base at 11.690 ns (85.54 MHz) and the ECO
revision at 11.183 ns (89.42 MHz). They differ only as the section Revisions
lists. Every measured figure on this page names the run that made it. Run
``signoff_first`` is the whole sign-off run on the routed base, recorded in
the run record First whole sign-off run. The flow's reports are marked
(flow), and the sign-off command's figures (sign-off).

Outline
-------

The outline is a rectangle of 1.6:1 at 52% utilization, counted as cell and
memory area over core area, with the frozen netlist's finished cells. The
specification's outline goal bounds the die at 11,560,000 um2. The core is
derived from the cell and memory areas (Floorplan, section Outline) and
rounded to whole rows (3.78 um) and sites (0.48 um). The die adds 9.60 um at
the west and east and 7.56 um at the south and north for the pins' wires.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - Cell area of the finished block
     - Routed cells of the frozen netlist
     - 1,090,400 um2 (run ``signoff_first``)
   * - Memory area
     - 8 x 784.48 x 626.70 um and 6 x 685.49 x 219.77 um
     - 4,836,970 um2
   * - Core
     - 52% utilization at 1.6:1, whole rows and sites
     - 4,271.04 x 2,668.68 um (8,898 sites by 706 rows)
   * - Die
     - Core and its margins
     - 4,290.24 x 2,683.80 um, 11,514,146 um2

Run ``signoff_first`` was made at an earlier outline with a core of
4,330.56 x 2,706.48 um and a die of 4,349.76 x 2,721.60 um (11,838,307 um2,
over the goal). Every position given below for that run is at that outline.
The rules that place the pins and straps stay the same at the new one.

The banks stand in two rows flush with the core's south and north edges, pins
facing a central band. The state memories and all logic sit in that band.
No memory is rotated by 90 degrees.

.. image:: ../runs/images/final_signoff_first.png
   :alt: Routed layout of run signoff_first: B0 to B3 along the south edge, B4 to B7 along the north edge, the write-state memories at the west and the read-state memories at the east of the band

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, on Metal3 at
the west and east and on Metal4 at the south and north. Each edge has one open
stretch, which its groups share in proportion to their pin counts, in the order
of the table. Within a group the pins follow their names in dictionary order
(``dm_credit``, then ``dm_credit_group[0]`` to ``[5]``, then ``dm_data``), at
least four routing tracks apart. The pin placer puts each group where its
wires are shortest within its share, and the pins lie much closer together
than the stretch would allow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Stretch
     - Pins in run ``signoff_first``
   * - West
     - ``pp_*``
     - Metal3
     - The logic channel between the state memories: from the core's lower edge plus a bank (626.70 um), the capture rows (150 um), a state memory (219.77 um) and its halo (10 um), to the same distance below the core's upper edge
     - y 1,122.24 to 1,155.84 um (stretch 1,014.03 to 1,707.57 um)
   * - East
     - ``dm_*`` from the south, then ``lr_*``
     - Metal3
     - As the west edge
     - ``dm_*`` y 1,241.52 to 1,278.48 um, ``lr_*`` 1,280.16 to 1,340.64 um
   * - South
     - ``apb_*`` (``apb_clk`` and ``apb_rst_n`` included) from the west, then ``core_clk`` and ``core_rst_n``
     - Metal4
     - The gap between B1 and B2 less the two 10 um halos
     - ``apb_*`` x 2,194.56 to 2,353.92 um, ``core_clk`` 2,355.84 um, ``core_rst_n`` 2,357.76 um (stretch 1,986.32 to 2,363.60 um)
   * - North
     - ``scan_*``
     - Metal4
     - The gap between B5 and B6 less the two halos, directly above the south stretch
     - x 2,142.72 to 2,179.20 um

The supply pins ``VDD`` and ``VSS`` are the block's upright TopMetal1 straps,
4.0 um wide, one of each net every 80.64 um. The first ``VSS`` strap is centered
20.16 um inside the core's west edge and each ``VDD`` strap 40.32 um east of a
``VSS`` strap. They run from 7.34 um above the die's lower edge to 7.34 um
below its upper edge. Run ``signoff_first`` has 53 ``VDD`` and 54 ``VSS``
straps.

The abstract covers the whole die with obstructions from Metal1 to
TopMetal1. You reach the signal pins from outside the die only. TopMetal2
belongs to the chip and is free over the whole block.

Clocks
------

``core_clk`` enters at the south edge through the B1/B2 gap, and the first
buffer of its tree stands in the band straight above the gap. The tree is
built to the specification's limits at the slow corner: insertion at most
3.0 ns and skew at most 0.6 ns, over the registers and the memory clock pins.
It is also balanced to the neighbors, with a mean arrival at the registers
of about 2.7 ns and every register between 2.4 and 3.0 ns. ``apb_clk`` has a
short tree of its own.

.. list-table:: Clock arrivals in ns, run ``signoff_first``
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``core_clk`` mean at the registers
     - 2.725 (sign-off), 2.739 (flow)
     - 1.143 (flow)
   * - ``core_clk`` earliest and latest register, midpoint of early and late (flow)
     - 2.474 and 2.880
     - 1.010 and 1.217
   * - ``core_clk`` latest register, late edge with 5% OCV (flow)
     - 3.024
     - 1.278
   * - ``core_clk`` memory clock pins (flow)
     - 2.522 to 2.745
     - 1.033 to 1.158
   * - ``core_clk`` skew
     - 0.401 (sign-off), 0.406 with the memory clock pins (flow)
     -
   * - Mean at the port registers: ``pp_`` inputs, ``dm_`` inputs, ``dm_`` outputs, ``lr_`` outputs (flow)
     - 2.625, 2.659, 2.704, 2.665
     - 1.081, 1.093, 1.119, 1.100
   * - ``apb_clk`` registers (flow)
     - 0.939 to 0.973, mean 0.958
     - 0.367 to 0.386, mean 0.378
   * - ``core_clk`` tree in the timing views, least and most, at zero input slew
     - 2.324 and 2.730
     - 0.966 and 1.173

The flow's arrivals include the ``sg13g2_buf_4`` that the constraints put at
each input port. The timing views leave that driver out and give the tree as a
function of the slew at the ``core_clk`` pin, which is why their figures lie
about 0.15 ns lower at the slow corner.

The latest register's late edge with OCV passes 3.0 ns by 24 ps, while the
block's clock check judges the midpoint of early and late arrival against the
limit.

Port timing and the neighbors
------------------------------

Port budgets count from the mean clock arrival at this block's registers, not
from the clock pin. The constraints assume that the chip brings ``core_clk``
to the clock pins of this block, the pointer processor and the demapper at the
same time.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - At 11.690 ns
     - At 11.183 ns
   * - ``pp_*`` inputs
     - 40% of the period, plus the neighbor offset
     - 4.676 ns
     - 4.473 ns
   * - ``dm_credit``, ``dm_credit_group`` inputs
     - 45%, plus the neighbor offset
     - 5.261 ns
     - 5.032 ns
   * - ``dm_*`` outputs
     - 45%, output hold of the neighbor offset
     - 5.261 ns
     - 5.032 ns
   * - ``lr_*`` outputs
     - 55%, no offset
     - 6.430 ns
     - 6.151 ns
   * - ``apb_*``
     - 10 ns in and out on ``apb_clk``
     - 10 ns
     - 10 ns
   * - ``scan_in``, ``scan_out``
     - 40% of the period of the chain's clock
     - 4.676 ns (chain 8: 8 ns)
     - 4.473 ns (chain 8: 8 ns)

The pointer processor and the demapper clock their port registers at 3.0 ns of
insertion at the slow corner, later than this block's mean. The difference is
the neighbor offset, ``3.0 ns`` less the block's mean at the slow corner
(0.275 ns by the sign-off mean of run ``signoff_first``, 0.261 ns by the
flow's). At another corner the constraints take the offset as the block's
mean there times ``3.0 / 2.4 - 1``, which assumes that the neighbors' trees
scale across corners no worse than this block's would with its earliest
allowed mean of 2.4 ns. At the fast corner of run ``signoff_first`` that is
0.286 ns.

The offset is added only where it makes the block's paths harder. It
lengthens the input delay of ``pp_*`` and ``dm_credit*``, so the neighbor
keeps its full 40% or 45% counted from its own register clock. It also sets
an output hold requirement on ``dm_*``, so that those outputs do not change
before the demapper's register clock. The output setup of ``dm_*`` takes no
credit for it. For the neighbors this means:

- At the slow corner the insertion at their port registers must lie between
  this block's mean and 3.0 ns (2.725 to 3.0 ns in run ``signoff_first``).
  A later clock costs setup time at the block's ``pp_*`` and ``dm_credit*``
  inputs and hold time at the demapper, beyond what the block is closed for.
  An earlier one costs hold time at the block's input registers.
- At the fast corner their insertion must lie between this block's mean and
  1.25 times that mean (1.143 to 1.429 ns in run ``signoff_first``).
- The demapper must meet its input hold with no time from the block,
  counted from its register clock.
- The ``lr_*`` outputs carry no offset. Their budget counts from this block's
  mean, so a transmit-side clock later by some time gains it in setup and
  loses it in hold. Time these nets flat in the chip with the real arrival
  at the transmit-side block.
- ``apb_clk`` carries no offset either. The APB master's register clock is
  taken to arrive with this block's mean on ``apb_clk``.

Power and the chip's straps
---------------------------

Cells take Metal1 rails. Level Metal5 straps cross the core and every memory,
and the upright TopMetal1 straps above them are the block's supply pins.
``VDDARRAY!`` of every memory is on ``VDD``. The block leaves TopMetal2 to
the chip.

The static IR drop of the sign-off run is fed only where the chip's
TopMetal2 straps cross the block's TopMetal1 straps, not along the whole of
each TopMetal1 pin. Give the block TopMetal2 straps at least as dense as
these, or the block's figure does not hold:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - Direction
     - Level, across the upright TopMetal1 straps
   * - Pitch of the straps of one net
     - 200 um
   * - First ``VDD`` strap
     - 100 um above the die's lower edge
   * - ``VSS`` straps
     - 100 um above each ``VDD`` strap
   * - Via
     - TopVia2 at every crossing of two straps of one net

The feed points are each net's TopMetal2 straps that cross the die times its
TopMetal1 straps, 742 for ``VDD`` and 702 for ``VSS`` in run
``signoff_first``. ``scripts/power_sources.py`` writes them from the routed
DEF for the sign-off run. Denser straps only lower the drop. The drop in your
TopMetal2 straps, vias and bumps up to the feed points is not part of the
block's figure and adds to it.

Resets
------

Each clock domain has one reset, asserted low. Assertion is asynchronous and
release passes through a two-stage synchronizer in the domain. Hold each reset
for at least 160 ns in functional mode and 320 ns in scan shift, with both
clocks running, since the minimum counts eight cycles of the slower clock and
the release needs clock edges (interface specification, Clocks and resets).

No order is required. Either reset may come alone, in mid-traffic, and the
interface specification gives what each side sees. At power-up:

#. Start both clocks and hold both resets.
#. Release them in any order.
#. Before you write the configuration through the mailbox, wait until
   ``STATUS.core_ready`` reads 1. The core runs its initialization walk over
   the 512 records of the state memories after its release, and a mailbox
   command before the walk ends fails with ``mb_error``.
#. The demapper may send credits once ``dm_ready`` rises, which it does when
   the walk ends. Bytes from the pointer processor are taken from then on.

An APB access in the first cycles after ``apb_rst_n`` rises waits, because
``apb_ready`` stays low until the synchronizer has released the APB logic.

Scan
----

Every flop is a scan flop. The chains are stitched by position after the
first placement. They stay within their clock domain and need no lockup
latches. Each chain ends at its ``scan_out`` port through a buffer and does
not invert.

.. list-table:: Scan chains, run ``signoff_first``
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``core_clk``
     - 1,183 or 1,184
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 135

.. list-table:: Test control
   :header-rows: 1

   * - Signal
     - Functional
     - Shift
     - Capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``core_clk``, ``apb_clk``
     - 11.690 ns (11.183 ns) and 20 ns
     - at most 25 MHz, both may toggle together
     - at most 25 MHz
   * - ``core_rst_n``, ``apb_rst_n``
     - as in Resets
     - 1
     - 1, or as the pattern asks

``scan_mode`` hands each domain its port reset directly, past the
synchronizer, and holds every memory disabled. A reset port that falls in
scan mode therefore clears its whole domain at once. ``scan_en`` opens every
clock gate during shift. In functional mode tie ``scan_en`` and ``scan_mode``
to 0. The ``scan_in`` ports are then unused, and each ``scan_out`` carries the
value of its chain's last flop.

Capture is not a mode of its own in the constraints. Its paths are those of
``func``, which close at 11.690 ns, apart from the reset paths that
``scan_mode`` switches, which ``shift`` bounds at 40 ns. Run capture at the
shift clock. The constraints check no hold between the two clocks, so pulse
one domain's clock in a capture cycle, or mask the flops that receive a
crossing (the first stages of the synchronizers and the mailbox registers).

The memories get no test from the block. Their BIST inputs are tied off and
scan mode holds them disabled. Test them from the chip with functional
patterns.

Hand-off views
--------------

``make views`` writes the views of the finished layout to
``build/vcat_deskew/views`` and checks them (files, outline, pins and layers,
the corners of the timing views, the clocks and ``dm_`` output delays of the
constraints).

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
   * - ``vcat_deskew_slow.lib``, ``vcat_deskew_fast.lib``
     - One cell at 1.08 V, 125 C and at 1.32 V, -40 C: setup and hold of each input, clock to output of each output, the clock tree path of each clock, a minimum period, pin capacitances. Slow clock to output of ``dm_valid`` is 5.046 ns, fast 2.081 ns (run ``signoff_first``)
     - The constraints' 5% derates and input drivers, the typical corner, scan shift, and exceptions with ``-through`` or ``-to`` (the crossing bounds and the hold exceptions into the synchronizers), so the views are stricter than the block on those paths
   * - ``vcat_deskew.v``
     - The routed netlist with scan chains, filler and antenna cells
     - Supply connections
   * - ``vcat_deskew_slow.spef``, ``vcat_deskew_fast.spef``
     - Parasitics of every net, extracted by the flow at nominal RC and scaled by 1.11 (slow) and 0.89 (fast)
     - The typical corner. The sign-off run extracts parasitics afresh and does not read these
   * - ``vcat_deskew.sdc``
     - The functional constraints as read at the slow corner after the tree: both clocks, propagated, their uncertainties, 5% derates, port delays, drivers and loads, case analysis, the reset and crossing exceptions
     - Scan shift, and the offset of the fast corner. Its port delays refer to one register's clock pin inside the block that stands for the mean arrival (``-reference_pin``), with the neighbor offset fixed at the slow corner's 0.261 ns (run ``signoff_first``)

The timing views also carry the factors with which the layout tool aims at
sign-off (Tools, section Hand-off views). For flat chip timing with the
block's constraints, read ``constraints/func.sdc`` and
``constraints/shift.sdc`` instead of the written SDC. They measure the mean
arrival and the offset afresh at each corner, with the ``sdc.tcl`` of the
sign-off command.

Figures that rest on the memory models
--------------------------------------

The kit's memory views are used as they come. Their Liberty files are
characterized at the slow, typical and fast corners, but give each access's
power as one number and no leakage. The kit's datasheet states that the pin
locations and the power rails of its LEF are approximated. The table marks a
figure as an estimate where it rests on those parts.

.. list-table:: Run ``signoff_first``
   :header-rows: 1

   * - Figure
     - Memory model
     - Standing
   * - Setup slack of the paths through the memories (+1.452 ns worst of all paths, ``func``, slow), bank read 9.0 to 9.1 ns, state memory read 6.6 ns
     - Slow Liberty
     - Measured on the kit's timing model
   * - Hold slack of the paths into the memories (+0.086 ns worst of all paths, fast)
     - Fast Liberty at -55 C, against cells at -40 C
     - Measured, with the memories at a colder corner than the cells
   * - Memory clock pins 2.522 to 2.745 ns, wires to memory pins
     - LEF pin locations
     - Estimate
   * - Power 47.25 mW at 11.690 ns in the workload run, 21.01 mW of it in the memories
     - Liberty power per access, no memory leakage
     - Estimate
   * - Static IR drop 0.457 mV (0.038% of 1.2 V) on the worst rail
     - Liberty power and the LEF's supply pins
     - Estimate
   * - Bank current of about 11 mA (Floorplan, section Power grid)
     - Datasheet power at the typical corner only
     - Estimate
   * - DRC and LVS clean
     - Memories as black boxes
     - Inside of the memories not checked
   * - Equivalence of netlist and RTL
     - Memories compared at their pins
     - Inside of the memories not checked

Revisions
---------

The ECO revision is made from the routed base database by scripted timing
ECO rounds. Each round may resize cells and add buffers, within 3% more cell
area and 5% of the cells moved, and each is proved equivalent to the frozen
RTL. Clock buffers may only be resized. The ECO revision's views are built as
the base's, from constraints that set ``core_clk`` to 11.183 ns and keep every
other constraint of the base.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO revision
   * - ``core_clk`` period
     - 11.690 ns (85.54 MHz)
     - 11.183 ns (89.42 MHz)
   * - Setup uncertainty on ``core_clk``
     - 0.351 ns
     - 0.336 ns
   * - Port budgets in ns
     - Percentages of 11.690 ns
     - Percentages of 11.183 ns (table above)
   * - Sign-off configuration
     - ``vcat_deskew``
     - ``vcat_deskew_eco``
   * - Outline, pins, memories and their places, power grid
     - As above
     - Unchanged
   * - Clock tree
     - As built
     - Same topology, clock buffers resized at most
   * - Scan chains
     - As stitched
     - Not stitched again: same chains and order
   * - Netlist, GDS, timing views, SPEF
     - Base layout
     - Resized cells and added buffers
   * - Pin antenna figures in the LEF
     - Base layout
     - May change where a round resized a port buffer

You integrate the two revisions in the same place with the same straps. Take
the neighbor offset and the timing views from the ECO revision itself,
because its insertion and mean arrival may move a little as its clock buffers
are resized. The APB clock, the resets and their lengths, scan shift
and the neighbors' 3.0 ns are the same in both.

At run ``signoff_first`` no ECO round had been run. The base layout gave a
setup slack of +0.192 ns at 11.183 ns by the flow's extraction, which is
no sign-off figure of the ECO revision.
