Outline at 52% utilization
==========================

The first whole run (``signoff_first``) finished at 50.57% utilization on a
core of 4,330.56 x 2,706.48 um, which had been sized from a projection at
placement with 10% growth. The routed block grew only 6.7% from placement
(1,022,228 to 1,090,400 um2 of cells), so the outline was derived again
from the routed cell area: 706 rows by 8,898 sites, 4,271.04 x 2,668.68 um,
on a die of 4,290.24 x 2,683.80 um (11,514,146 um2). The band between the
bank rows shrinks by 37.8 um to 1,415.3 um, the logic channel between the
state memories to 655.7 um, and each gap between banks by 19.8 um to
377.7 um. The pin stretches shrink with the channel and the gaps, and every
group still fits at four tracks a pin.

Run ``outline52a`` took the frozen RTL through every stage at the new
outline. Global routing ended with 124 tracks over the adjusted capacity on
92 gcell edges, all of which still had free tracks, and the router finished
with no violation. Setup and hold held, but the clock tree came out later:
the padding buffers, which aimed 0.07 ns above the planned mean of 2.7 ns,
put nine buffers ahead of the tree, and the latest register read 2.953 ns
at the midpoint and 3.101 ns on its late edge.

.. code-block:: text

   clock: 8 padding buffers on core_clk, mean register arrival 2.690 ns
   clock: 9 padding buffers on core_clk, mean register arrival 2.784 ns
   ...
     latest   2.953 at u_bank_port_4.entry[1].addr_q[10]$_DFF_P_/CLK (late edge 3.101)

The aim above the mean rested on an early run in which sign-off read the
routed tree about 0.07 ns earlier than the global routes. In
``signoff_first`` the routed tree read 0.007 ns later instead, and in
``outline52a`` 0.049 ns later, so the padding now aims at the mean itself.
Run ``outline52b`` rebuilt from global routing with that change and
stopped at eight padding buffers.

Global routing of both runs left 124 tracks over the adjusted capacity on
92 gcell edges, against 1 to 3 edges in ``signoff_first``. Each of those
edges still has free tracks, so none is a real overflow, and the router
finished with no violation. They lie at the corners of the write-state
memories (near x 700, y 780 um) and along the west edge just above the
pointer processor's pins, where the smaller band is busiest.

.. code-block:: text

   [INFO GRT-9010] 92 gcell edges exceed the adjusted capacity by 124 tracks; all have free tracks.
   route: 0 violations, 0 antenna violations

The worst setup paths are the bank read returns into the capture
registers, as before. The flow's own extraction reads them with the layout
tool's aim at sign-off, about 0.7 ns worse than sign-off (run
``timing_correlation``).

.. code-block:: text

   u_bank_port_6.capture[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)   13.69   12.91    0.78 (MET)
   u_bank_port_6.capture[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)   13.69   12.91    0.79 (MET)
   u_bank_port_5.capture[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)   13.70   12.92    0.79 (MET)

The whole sign-off command was run on the layout of ``outline52b`` (commit
b32093a with the feed points of commit 2823702, testbench before the second
mutant round). Every check passed but two: ``record``, because
``runs/signoff.csv`` still held the old outline's figures, and ``mutants``
at 25 of 30, which the testbench of the second mutant round then raised to
26 (run record ``mutants_second``). DRC with the kit's extra rules and LVS
were clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_first``
     - ``outline52b``
   * - Die (um)
     - 4,349.76 x 2,721.60
     - 4,290.24 x 2,683.80
   * - Die area (um2)
     - 11,838,307
     - 11,514,146
   * - Utilization, finished (cells and memories over core)
     - 50.57%
     - 52.13%
   * - Cell area, routed (um2)
     - 1,090,400
     - 1,105,311
   * - Global route edges over the adjusted capacity
     - 3 (3 tracks)
     - 92 (124 tracks), all with free tracks
   * - Router violations
     - 0
     - 0
   * - Setup, func, slow / fast (ns, sign-off)
     - +1.452 / +4.287
     - +1.448 / +4.330
   * - Hold, func, slow / fast (ns, sign-off)
     - +0.310 / +0.086
     - +0.312 / +0.053
   * - Setup, shift, slow / fast (ns, sign-off)
     - +15.060 / +16.177
     - +15.096 / +16.221
   * - Setup at 11.690 / 11.183 ns, slow (ns, flow)
     - +0.684 / +0.192
     - +0.780 / +0.288
   * - Mean clock latency, sign-off (ns)
     - 2.725
     - 2.725
   * - Clock skew / port skew, sign-off (ns)
     - 0.401 / 0.164
     - 0.333 / 0.209
   * - Insertion at the latest register, midpoint / late edge (ns, flow)
     - 2.880 / 3.024
     - 2.854 / 2.997
   * - Skew with the memory clock pins (ns, flow)
     - 0.406
     - 0.359
   * - Registers outside 2.4 to 3.0 ns (flow)
     - 0
     - 0
   * - Bank pin against its capture registers, worst (ns, flow)
     - 0.068
     - 0.070
   * - Static IR drop
     - 0.457 mV (0.038%)
     - 0.573 mV (0.048%)
   * - Power (mW)
     - 47.25
     - 47.25

The flow's clock figures of ``outline52b`` come from its extraction with
resistance and capacitance scaled by 1.11. With the capacitance alone
scaled by 1.12, as sign-off's slow corner does (commit 15815b0), the same
layout reads 2.836 ns at the latest register, 2.977 ns on its late edge,
skew 0.352 ns and mean 2.725 ns, the same mean as sign-off. The IR drop is
higher because the smaller core has 689 feed points of each net instead of
742 and 702.

Not checked in these runs: metal density, because the block carries no
metal fill and density is checked on the chip after its fill, and the
inside of the memories, which DRC and LVS take as black boxes.
