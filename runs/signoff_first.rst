First whole sign-off run
========================

``make signoff`` was run on a clean clone of commit f224168, with an empty
home folder, 8 threads for the layout and 8 jobs for the sign-off command.
It rebuilt synthesis, the layout to GDS (3.7 minutes) and the hand-off
views, passed every own check, and then ran every check of the sign-off
command in both modes at the slow, typical and fast corners. The whole
script took 1 hour 36 minutes, of which the sign-off command took 88
minutes, most of them in the kit's DRC deck with its extra rules.

.. image:: images/final_signoff_first.png
   :alt: Routed layout of run signoff_first

Own checks
----------

.. code-block:: text

   signoff: pass layout (219 s)
   signoff: pass views (28 s)
   signoff: pass power_sources (1 s)
   signoff: pass xcheck (0 s)
   signoff: pass floorplan (2 s)
   signoff: pass clock (49 s)
   signoff: pass scan_shift (160 s)
   signoff: pass equivalence (11 s)
   signoff: pass equivalence_fault (39 s)

The floorplan check passes with its one listed miss, the core scan chains
of 1,183 and 1,184 flops against the bound of 999.

Sign-off command
----------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 212 s
   FAIL  crossings    1 of 2 items passed, 225 s
           fail unlisted/func: 66 crossings with no [[crossing]] entry: ...
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  rtl          6 of 6 items passed, 490 s
   PASS  gatesim      8 of 8 items passed, 625 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  routing      6 of 6 items passed, 758 s
   PASS  ir           2 of 2 items passed, 1030 s
           note: static, with ideal supplies: VDD at the 742 points of power.sources; VSS at the 702 points of power.sources
   PASS  lvs          11 of 11 items passed, 1175 s
   OPEN  mutants      1 of 2 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 5251 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vcat_deskew: run once with --record, and commit it
   SIGNOFF FAIL vcat_deskew (not signed off): 27 passed; failed: crossings, record; open: mutants

The verdict was FAIL on two classes of check, both of the configuration
rather than the layout:

- ``crossings``: no crossing was listed. The six entries now in the
  configuration (four synchronized signals, two reset synchronizers, the
  mailbox command and result as qualified data) pass the check on the same
  netlist, 7 of 7 items, in a run of that check alone.
- ``record``: no figures had been recorded. ``make signoff`` now takes
  ``SIGNOFF_RECORD=1``, and the next whole run writes ``runs/signoff.csv``.

``mutants`` stayed open on the testbench of that commit (19 of 30 over all
modules). The testbench of commit 978b258 catches 25 of 30 (run record
:doc:`mutants_first`).

.. list-table:: Figures of run signoff_first
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 4,349.76 x 2,721.6 um, 11,838,307 um2
   * - Core
     - 4,330.56 x 2,706.48 um (1.60:1), 11,720,574 um2
   * - Utilization (cells and memories over the core)
     - 50.57%
   * - Cells after synthesis, logic cells, placed cells
     - 43,832, 40,028, 62,941
   * - Setup slack, func, slow / typical / fast
     - +1.452 / +3.883 / +4.287 ns
   * - Hold slack, func, slow / typical / fast
     - +0.310 / +0.173 / +0.086 ns
   * - Setup slack, shift, slow / fast
     - +15.060 / +16.177 ns
   * - Hold slack, shift, slow / fast
     - +0.310 / +0.086 ns
   * - Clock latency (mean at the registers) and skew, slow
     - 2.725 ns, 0.401 ns
   * - Port skew
     - 0.164 ns
   * - Power at 11.690 ns, workload run
     - 47.25 mW (memories 21.01, clock 5.51, leakage 0.03)
   * - Static IR drop, worst rail
     - 0.457 mV, 0.038% of 1.2 V
   * - Router, DRC and LVS
     - 0 violations, 0, clean
   * - Coverage, lines and branches
     - 94.8%, 93.4%
   * - Wire length
     - 5,083,762 um, 509,875 vias

The flow's own reports on this layout: setup +0.684 ns at 11.690 ns and
+0.192 ns at 11.183 ns (slow, own extraction), hold +0.201 ns slow and
+0.059 ns fast. The own clock report gives, at the slow corner, insertion
2.880 ns at the latest register (midpoint of early and late arrival; the
late edge with 5% OCV reaches 3.024 ns), skew 0.406 ns over registers and
memory clock pins, mean 2.739 ns at the registers, and port register means
of 2.625 (pointer processor inputs), 2.659 (demapper inputs), 2.704
(demapper outputs) and 2.665 ns (LCAS reports). At the fast corner the
arrivals lie between 1.010 and 1.217 ns, mean 1.143 ns.

Not checked in this run: metal density, because the block carries no
metal fill and density is checked on the chip after its fill; the inside of
the memories, which DRC and LVS take as black boxes from the kit's
abstracts; glitch power; and the ECO revision at 11.183 ns, whose
configuration is not written.

Second whole run
----------------

``make signoff SIGNOFF_RECORD=1`` on a clean clone of commit eee3b6c, with
the crossings listed and the testbench of commit 978b258, rebuilt the same
layout (identical DEF) and gave SIGNOFF OPEN: 28 checks passed, crossings
7 of 7, DRC clean again, and only ``mutants`` open at 25 of 30, as listed.
It wrote ``runs/signoff.csv`` (15 figures), which later whole runs compare.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 152 s
   OPEN  mutants      1 of 2 items passed, 995 s
   PASS  drc          3 of 3 items passed, 4994 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vcat_deskew (not signed off): 28 passed; open: mutants
