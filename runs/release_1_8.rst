Release 1.8
===========

Release 1.8 is commit beb4424. It carries the mends of three faults of
release 1.7 in run record ``regression_1_8``, with the specification's
changed rules, a new layout of the base, and an ECO stepping that round 1
changes. No revision is signed off: the mutant check misses its bar by two
mutants on this RTL, and ``signoff/pending`` lists that miss for each
revision, so the release bars, which allow no open item, were not run. The
whole runs also failed the coverage check, because the sign-off bench of
commit beb4424 had no case for the close that takes its reference by fill.

Run release_1_8
---------------

Run ``release_1_8`` rebuilt commit beb4424 from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=6``, ``SIGNOFF_JOBS=4``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, from 07:54. Every own
check passed. The whole runs of the base and the speed grade ended
SIGNOFF FAIL on ``coverage``, with ``mutants`` open, and the ECO
revision's had not ended when this release landed (below):

.. code-block:: text

   signoff: pass layout (281 s)
   signoff: pass power_sources (1 s)
   signoff: pass parasitics (152 s)
   signoff: pass eco_round_0 (266 s)
   signoff: pass eco93_round_0 (266 s)
   signoff: pass eco (51 s)
   signoff: pass eco_equivalence (17 s)
   signoff: pass eco_reports (187 s)
   signoff: pass eco93_reports (8 s)
   signoff: pass views (109 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (4 s)
   signoff: pass clock (61 s)
   signoff: pass scan_shift (190 s)
   signoff: pass equivalence (14 s)
   signoff: pass equivalence_fault (128 s)
   signoff: pass timing_fault (23 s)
   signoff: pass regression (458 s)
   signoff: pass regression_fault (78 s)
   signoff: pass regression_check_fault (6 s)
   signoff: pass regression_seeds (3384 s)
   signoff: FAIL signoff (6970 s)
   signoff: FAIL signoff_eco93 (6751 s)
   signoff: start signoff_eco in the background
   signoff: pass eco93_endpoints (129 s)

.. code-block:: text

   SIGNOFF FAIL vcat_deskew (not signed off): 27 passed; failed: coverage; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL vcat_deskew_eco93 (not signed off): 28 passed; failed: coverage; open: mutants; not applicable: rebuilt, levels, faults, record

The whole run of the ECO revision (``vcat_deskew_eco``, 11.183 ns) started
when the base's had ended, at 10:09, and had not ended when this release
landed. Its DRC with the extra rules held all four of its job slots from
10:31, so a second run of the same configuration on the same clone, with
its own output folder, timed the stepping at 11.183 ns alongside from
11:09:

.. code-block:: text

   signoff run signoff/vcat_deskew_eco.toml -j 8 --only parasitics,slack,corners,electrical,clocks,sdc,constrained,exceptions,power,ir,gatesim,routing,macros --out build/signoff/vcat_deskew_eco_parts
   SIGNOFF PARTIAL vcat_deskew_eco (not signed off): 13 passed

It measured setup +0.563 ns slow and +3.861 ns fast, hold +0.055 ns fast,
49.59 mW and 0.566 mV of IR drop. By the landing the whole run had passed
lock, design, size, structure, equiv, ``frozen`` (no change of ports,
pins, pin order, outline, logic or clock tree), placement, crossings,
grid, LVS, antenna, bench, routing, macros, electrical, parasitics, slack,
corners and power. Its DRC, coverage and mutant checks, whose results the
speed grade's run gives for the same GDS and RTL, had not ended, and the
run's ``record`` step could not run. So ``runs/signoff.csv`` holds the
figures of the base and the speed grade from this run, and the ECO
revision's rows are still those of run ``release_1_6``.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Each whole run's coverage check found 90.7% of lines and 89.2% of branches
covered by the sign-off bench, against a bar of 90%:

.. code-block:: text

   FAIL  coverage     2 of 3 items passed, 2608 s
           fail branches: 89.169 % (at least 90), 708 of 794 covered

The uncovered branches were mostly the controller's close that takes its
reference by fill, which only regression cases ran. The ``stops`` run of
the sign-off bench now has a double loss in group 8, a measured close
after it and a member silent before its first string in groups 19 and 20
(commit c5d1264). With that bench the check passes at 94.8% of lines and
93.1% of branches (run ``regression_1_8``); the bench changes no layout.

The mutant check caught 24 of 30 mutants over all modules (80%, bar 85%)
and 14 of 20 in control logic (70%, bar 70%) in each whole run, and the
same with the new bench. The survivors are 20, 23, 26, 27, 30 and 31 over
all modules and 90, 96, 100, 104, 105 and 106 in control logic;
``signoff/pending`` gives what each changes.

Layout
~~~~~~

The layout step built ``synth.v`` md5 3600a91d and ``final.def`` md5
d69bc014; the stepping's ``final.def`` is md5 5e875f2a. Against release
1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_6``
     - ``release_1_8``
   * - Cells after synthesis, logic cells, registers
     - 46,107, 41,949, 9,912
     - 48,830, 44,837, 10,108
   * - Placed cells, cell area (memories and fill aside)
     - 60,400, 1,072,394 um2
     - 63,799, 1,115,357 um2
   * - Utilization, finished; scan chains (flow)
     - 51.85%; 1,221 or 1,222 flops
     - 52.22%; 1,246 or 1,247 flops
   * - Global route overflow; router violations
     - 70 tracks on 39 edges, all with free tracks; 0
     - 1,607 tracks on 1,030 edges, none short of tracks; 0
   * - Setup, func, slow / fast, 11.690 ns
     - +1.446 / +4.321 ns
     - +0.558 / +4.074 ns
   * - Setup, func, slow, 11.183 ns and 10.716 ns (round 0 on the base)
     - +0.954 and +0.501 ns
     - +0.066 and -0.387 ns
   * - Hold, func, slow / fast
     - +0.316 / +0.064 ns
     - +0.313 / +0.055 ns
   * - Setup and hold, shift, slow / fast
     - +15.068 / +16.211, +0.360 / +0.085 ns
     - +14.385 / +15.964, +0.367 / +0.098 ns
   * - Clock latency, skew, port skew (sign-off)
     - 2.625, 0.203, 0.090 ns
     - 2.673, 0.366, 0.166 ns
   * - Clock pins, earliest to latest (flow)
     - 2.478 to 2.706 ns
     - 2.408 to 2.787 ns
   * - Power, base workload at 11.690 ns
     - 47.04 mW
     - 47.45 mW
   * - Static IR drop, base workload
     - 0.470 mV (0.039%)
     - 0.542 mV (0.045%)

The global route's overflow grew with the controller's new inputs, the
group entries' counts and offsets, which run from the group state to the
controller across the band; the router still found room and left no
violation, and DRC with the kit's extra rules found none.

ECO rounds
~~~~~~~~~~

Round 0 timed the routed base at 11.183 ns and at 10.716 ns on sign-off's
parasitics. At 11.183 ns it met by +0.066 ns. At 10.716 ns six ends missed,
worst -0.387 ns, total -1.056 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.38704 ns (at least 0), u_read_stage.r4_lane[2]$_DFF_P_/Q to u_read_stage.dm_data[6]$_DFFE_PP0P_/D; 6 of 21405 endpoints miss, by 1.056 ns in all

Round 1 repaired them on sign-off's parasitics of the base with sizing
alone, an ``or4`` and two inverters from drive 1 to drive 2, to +0.108 ns
by its own estimate:

.. code-block:: text

   eco round 1, slow corner, as sign-off extracted it: setup WNS -0.385 TNS -1.043 (6 ends), hold WNS 0.313 TNS 0.000 (0 ends)
   resized _065502_ sg13g2_or4_1 sg13g2_or4_2
   resized rebuffer23237 sg13g2_inv_1 sg13g2_inv_2
   resized rebuffer23475 sg13g2_inv_1 sg13g2_inv_2
   eco round 1, slow corner, after setup repair: setup WNS 0.108 TNS 0.000 (0 ends)

The whole run of the speed grade measured +0.110 ns at 10.716 ns on the
routed stepping. ``frozen`` passed on the stepping with no change of
ports, pins, pin order, outline, logic or clock tree, ``make eco-bounds``
counted +0.000% cell area, 0 of 63,799 cells moved and 3 resized, and
``make eco-equivalence`` proved the stepping's netlist equal to the RTL.

Regression
~~~~~~~~~~

``make -j 4 regression`` ran the fifty-three cases from seed 1 in 458 s,
and ``make -j 4 regression-seeds`` the 424 runs from seeds 1 to 8 in
3,384 s. Every run passed:

.. code-block:: text

   regression: PASS, 53 runs
   regression-seeds: PASS, 424 runs

``make regression-bad`` and ``make regression-check-bad`` failed their
wrong inputs as they must. A CI run of main at commit 9399671 built the
same ``synth.v`` and placed DEF as this run (md5 3600a91d and 79fadb3c). ``make regression-48`` passed on main outside
the run, and ``regression-probe`` and ``regression-coverage`` were not run.
