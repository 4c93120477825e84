Release 1.9
===========

Release 1.9 carries the mends of two faults of release 1.8 in run record
``regression_1_9``, with the specification's changed rules, a new layout
of the base from commit 1233218, and an ECO stepping that rounds 1 and 2
change (commit 079047c).
No revision is signed off: the base's whole run ended OPEN on the listed
mutant miss alone, and the ECO revisions' runs are below.

Run release_1_9
---------------

Run ``release_1_9`` rebuilt commit 1233218 from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=6``, ``SIGNOFF_JOBS=4``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, from 04:16. An earlier
start on commit f420045 was stopped at its floorplan check, whose scan
chains held 1,306 or 1,307 flops against the bound of 1,250 (run record
``regression_1_9``). The steps up to the own checks passed:

.. code-block:: text

   signoff: pass layout (395 s)
   signoff: pass power_sources (1 s)
   signoff: pass parasitics (215 s)
   signoff: pass eco_round_0 (270 s)
   signoff: pass eco93_round_0 (331 s)
   signoff: pass eco (56 s)
   signoff: pass eco_equivalence (15 s)
   signoff: pass eco_reports (201 s)
   signoff: pass eco93_reports (15 s)
   signoff: pass views (130 s)
   signoff: pass xcheck (2 s)
   signoff: pass floorplan (6 s)
   signoff: pass clock (86 s)
   signoff: pass scan_shift (281 s)
   signoff: pass equivalence (23 s)
   signoff: pass equivalence_fault (197 s)
   signoff: pass timing_fault (29 s)
   signoff: FAIL regression (696 s)
   signoff: pass regression_fault (96 s)
   signoff: pass regression_check_fault (8 s)
   signoff: pass bench_check_fault (27 s)
   signoff: pass regression_seeds (4679 s)

The whole run of the speed grade on round 1's stepping found one end
short at 10.716 ns, and the run was stopped there:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 2964 s
           fail setup/func/slow_1p08V_125C: -0.003252 ns (at least 0), u_read_state_0.u_macro/A_DOUT[17] to u_scheduler.blocked[2]$_DFF_PP0_/D; 1 of 21452 endpoints miss, by 0.003252 ns in all

A second whole run of the ECO revision, started beside the two others on
the same stepping, was ended by the kernel for memory at 137 after its
``frozen`` check had passed; the script's note that at most two whole runs
go at once had been passed over. The same lack of memory ended
``make -j 4 regression``, whose processes had been marked first to go, so
the release run's ``regression`` step failed as killed, and it was run
again (below).

The run's script was then stopped, so that no third whole run would
start, and the base's whole run went on alone to its end:

.. code-block:: text

   SIGNOFF OPEN vcat_deskew (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

``make -j 4 regression`` ran again on the same clone after the base's run,
with the bench binary that the step had built, and passed:

.. code-block:: text

   regression: PASS, 56 runs
   regression-seeds: PASS, 448 runs

Round 2 (``eco/rounds/round_2.tcl``, commit 079047c) repaired that end on
sign-off's parasitics of round 1. It ran in a second clone of commit
079047c with an empty HOME, run ``release_1_9_eco``, into which the first
clone's layout folders and the base's sign-off parasitics were copied.
Make rebuilt the base there from synthesis, because the clone's sources
were newer than the copies, to the same ``synth.v`` (md5 cef81a25) and
``final.def`` (md5 8abb382d), then ran both rounds, their bounds and
equivalence, the stepping's reports at both clocks and the views, and the
whole runs of both ECO revisions on the new stepping, two at a time with
the base's.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_8``
     - ``release_1_9``
   * - Cells after synthesis, logic cells, registers
     - 48,830, 44,837, 10,108
     - 49,234, 45,389, 10,132
   * - Placed cells, cell area (memories and fill aside)
     - 63,799, 1,115,357 um2
     - 64,103, 1,118,474 um2
   * - Utilization, finished; scan chains (flow)
     - 52.22%; 1,246 or 1,247 flops
     - 52.25%; 1,249 or 1,250 flops
   * - Global route overflow; router violations
     - 1,607 tracks on 1,030 edges, none short of tracks; 0
     - 1,509 tracks on 937 edges, none short of tracks; 0
   * - Setup, func, slow / fast, 11.690 ns
     - +0.558 / +4.074 ns
     - +0.348 / +4.176 ns
   * - Setup, func, slow, 11.183 ns and 10.716 ns (round 0 on the base)
     - +0.066 and -0.387 ns
     - -0.144 and -0.597 ns
   * - Hold, func, slow / fast
     - +0.313 / +0.055 ns
     - +0.322 / +0.058 ns
   * - Setup and hold, shift, slow / fast
     - +14.385 / +15.964, +0.367 / +0.098 ns
     - +14.914 / +16.066, +0.369 / +0.058 ns
   * - Clock latency, skew, port skew (sign-off)
     - 2.673, 0.366, 0.166 ns
     - 2.733, 0.378, 0.150 ns
   * - Clock pins, earliest to latest (flow)
     - 2.408 to 2.787 ns
     - 2.471 to 2.849 ns
   * - Power, base workload at 11.690 ns
     - 47.45 mW
     - 47.76 mW
   * - Static IR drop, base workload
     - 0.542 mV (0.045%)
     - 0.701 mV (0.058%)
   * - Coverage, lines / branches
     - 90.7% / 89.2%
     - 94.9% / 93.2%

The worst paths at the base clock and at both ECO clocks leave the data
output of read-state memory RS0 for the scheduler's ``blocked`` flags and
the memory's own read enable, whose pick now also weighs the group of the
latest reference byte.

ECO rounds
~~~~~~~~~~

Round 0 timed the routed base on sign-off's parasitics. At 11.183 ns 23
ends missed, worst -0.144 ns; at 10.716 ns 41, worst -0.597 ns, total
-13.68 ns: 24 at ``u_scheduler.blocked``, the read enable of RS0, nine of
the scheduler's R1 registers and seven of the controller's epoch
registers. Round 1 (``eco/rounds/round_1.tcl``) resized 51 cells on them
and moved 17:

.. code-block:: text

   eco round 1, slow corner, as sign-off extracted it: setup WNS -0.606 TNS -13.681 (42 ends), hold WNS 0.322 TNS 0.000 (0 ends)
   eco round 1, slow corner, after setup repair: setup WNS 0.084 TNS 0.000 (0 ends), hold WNS 0.322 TNS 0.000 (0 ends)
   eco round 1, slow corner, routed, own extraction: setup WNS 0.216 TNS 0.000 (0 ends), hold WNS 0.276 TNS 0.000 (0 ends)

On sign-off's extraction of round 1 one end still missed by 0.003 ns
(above). Round 2 resized four more cells on sign-off's parasitics of
round 1:

.. code-block:: text

   eco round 2, slow corner, as sign-off extracted it: setup WNS -0.003 TNS -0.003 (1 ends), hold WNS 0.322 TNS 0.000 (0 ends)
   resized _050495_ sg13g2_inv_2 sg13g2_inv_4
   resized rebuffer5968 sg13g2_buf_2 sg13g2_buf_4
   resized rebuffer15164 sg13g2_buf_4 sg13g2_buf_8
   resized remap22804 sg13g2_nor2_1 sg13g2_nor2_2
   eco round 2, slow corner, after setup repair: setup WNS 0.083 TNS 0.000 (0 ends), hold WNS 0.322 TNS 0.000 (0 ends)

``make eco-bounds`` counted +0.021% cell area, 17 of 64,103 cells moved,
53 resized, none added or removed and no clock cell changed, and
``make eco-equivalence`` proved both rounds' netlists equal to the RTL,
4,438 of 4,438 points each.

Whole runs of the stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade's whole run (``vcat_deskew_eco93``) on round 2's stepping
passed lock, design, size, structure, crossings, equiv, ``frozen``,
antenna, grid, placement, electrical, parasitics, slack, corners, rtl,
LVS, coverage, clocks, exceptions, constrained, sdc, power, ir, routing,
bench, macros and gatesim, with setup +0.082 ns slow and +3.767 ns fast at
10.716 ns and hold +0.059 ns fast. Its DRC and mutant checks had not ended
when this release landed.

The ECO revision's whole run (``vcat_deskew_eco``) was ended by the kernel
for memory (exit 137) after its ``rtl`` check, while the speed grade's run,
a CI run and the regression ran beside it. A run of the same configuration
with ``--only parasitics,slack,corners,electrical,clocks,sdc,constrained,exceptions,power,ir,routing,macros,frozen,equiv,gatesim``
passed all 15 checks:

.. code-block:: text

   SIGNOFF PARTIAL vcat_deskew_eco (not signed off): 15 passed; not run: lock, design, bench, coverage, mutants, size, rtl, structure, crossings, placement, grid, antenna, drc, lvs, rebuilt, levels, goals, faults, record

It measured setup +0.535 ns slow and +3.963 ns fast at 11.183 ns, hold
+0.059 ns fast, 49.91 mW and 0.732 mV of IR drop. Its GDS, netlist and RTL
are the speed grade's. Neither ECO run recorded its figures, so the ECO
rows of ``runs/signoff.csv`` are still those of earlier releases, and the
base's rows are this run's. ``make eco-endpoints`` was not run.

Not run: the release bars, which allow no open item; a whole run with
main's bench.

