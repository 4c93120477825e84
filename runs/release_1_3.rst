Release 1.3
===========

Release 1.3 is commit 769a7f7, rebuilt by run ``release_1_3_final``. A
first run, ``release_1_3`` on commit 906a5bb, gave the same verdicts,
layouts and figures, but two of its report steps failed on a fault of
their script; the sections after the final run's record that follows are
that first run's.

Run release_1_3_final
---------------------

Run ``release_1_3_final`` rebuilt commit 769a7f7 from a clean clone with
an empty HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=5``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, with no commit applied to
the clone, from 19:50 to 00:13 (4 h 23 min). Every step passed:

.. code-block:: text

   signoff: pass layout (199 s)
   signoff: pass power_sources (1 s)
   signoff: pass parasitics (119 s)
   signoff: pass eco_round_0 (236 s)
   signoff: pass eco93_round_0 (211 s)
   signoff: pass eco (47 s)
   signoff: pass eco_equivalence (12 s)
   signoff: pass eco_reports (129 s)
   signoff: pass eco93_reports (7 s)
   signoff: pass views (75 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (4 s)
   signoff: pass clock (46 s)
   signoff: pass scan_shift (140 s)
   signoff: pass equivalence (13 s)
   signoff: pass equivalence_fault (38 s)
   signoff: pass timing_fault (19 s)
   signoff: pass regression (93 s)
   signoff: pass regression_fault (51 s)
   signoff: pass regression_seeds (772 s)
   signoff: pass signoff (6118 s)
   signoff: pass signoff_eco93 (5963 s)
   signoff: pass release (2128 s)
   signoff: pass eco93_endpoints (85 s)
   signoff: pass signoff_eco (6369 s)
   signoff: pass eco_endpoints (110 s)
   signoff: pass release_eco93 (4913 s)
   signoff: pass release_eco (2305 s)
   signoff: pass record (0 s)
   signoff: failed steps: none
   29 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS vcat_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew_eco93: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_deskew_eco93: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vcat_deskew_eco: 31 passed; not applicable: rebuilt, levels, faults

The base's ``final.def`` is again md5 c3620bba and the stepping's
9c8bf34e. Every sign-off figure of the tables below came out the same in
this run (setup, hold, power, IR drop, cell area, coverage, the
``frozen`` figures of 0 changes, 2 cells resized and 4 nets rerouted),
and ``runs/signoff.csv`` is unchanged by it. The endpoint steps gave the
stepping's slow-corner setup WNS as +0.7533 ns at 11.183 ns and +0.3003 ns
at 10.716 ns, and the same worst endpoint groups as the table below. The
view check passed 104 items on the base and 127 on the stepping and
caught all five spoiled sets. ``make regression-seeds`` passed its 40
runs, with 8,568 bytes a frame at full VC-12 load and 8,400 at full VC-11
load from every seed. ``make eco-equivalence`` proved round 1's netlist
equal to the RTL, and ``make eco-bounds`` found 2 cells resized, no clock
cell changed.

The one figure that differs is the mutant count. Mutant 21 inverts bit 2
of ``anchor_sum`` in the compare ``anchor_sum >= 384``; since 384 has its
low seven bits at zero, that bit cannot change the compare. The command
decides its equivalence in some runs and not in others:

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - ``release_1_3``
     - ``release_1_3_final``
   * - ``vcat_deskew``, whole run / release bars
     - equivalent / equivalent
     - equivalent / survivor
   * - ``vcat_deskew_eco``, whole run / release bars
     - equivalent / equivalent
     - equivalent / survivor
   * - ``vcat_deskew_eco93``, whole run / release bars
     - equivalent / survivor
     - survivor / survivor

Where it counts as a survivor, the check catches 26 of 30 over all modules
(86.7%, against a bar of 85%) and still passes; in control logic it
catches 19 of 20 in every run. The survivors besides are 24, 25 and 27
over all modules and 90 in control logic, as before.

Run release_1_3
---------------

Run ``release_1_3`` rebuilt commit 906a5bb from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=5``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, with no commit applied to
the clone, in about 4 h. It built the base to GDS, took sign-off's
parasitics of it, ran round 0 at 11.183 and 10.716 ns, built the one ECO
stepping by round 1 with its bounds and equivalence, the stepping's
reports at both clocks, the views of both layouts at three corners, every
own check, the long regression cases from seed 1 and from seeds 1 to 8,
the whole sign-off run of each configuration, and the release bars of all
three. The base's ``final.def`` is the same file as in runs
``release_1_1`` and ``release_1_2`` (md5 c3620bba), and the stepping's is
the speed grade's of run ``release_1_2`` (md5 9c8bf34e).

.. code-block:: text

   signoff: pass layout (196 s)
   signoff: pass power_sources (0 s)
   signoff: pass parasitics (117 s)
   signoff: pass eco_round_0 (187 s)
   signoff: pass eco93_round_0 (188 s)
   signoff: pass eco (44 s)
   signoff: pass eco_equivalence (14 s)
   signoff: pass eco_reports (137 s)
   signoff: pass eco93_reports (7 s)
   signoff: pass views (85 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (4 s)
   signoff: pass clock (50 s)
   signoff: pass scan_shift (156 s)
   signoff: pass equivalence (12 s)
   signoff: pass equivalence_fault (42 s)
   signoff: pass timing_fault (20 s)
   signoff: pass regression (101 s)
   signoff: pass regression_fault (61 s)
   signoff: pass regression_seeds (880 s)
   signoff: pass signoff (5420 s)
   signoff: pass signoff_eco93 (5556 s)
   signoff: pass release (1553 s)
   signoff: FAIL eco93_endpoints (1 s)
   signoff: pass signoff_eco (6417 s)
   signoff: FAIL eco_endpoints (1 s)
   signoff: pass release_eco93 (5663 s)
   signoff: pass release_eco (1588 s)
   signoff: pass record (0 s)
   27 passed, 2 failed

Two report steps failed, ``eco93_endpoints`` and ``eco_endpoints``. They
time the stepping's endpoints on the parasitics of each revision's whole
sign-off run, and the script refused both runs:

.. code-block:: text

   Error: signoff_timing.tcl, 57 signoff_timing: build/vcat_deskew_stepping/final.def is not the DEF that build/signoff/vcat_deskew_eco93 was run on

An ECO run hashes two ``final.def`` files, the base's as its frozen start
and the stepping's, and the script compared the layout with the first one
that it found, the base's. Commit bf0c448 takes the entry by the layout's
path. The endpoint figures below come from that script, run after the
release run on the release run's own layouts and sign-off folders. Every
check of the design passed, but these two steps of the release commit
did not, so this run does not show every own script passing.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release bars
   * - ``vcat_deskew`` (base, 11.690 ns)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``vcat_deskew_eco`` (ECO stepping at 11.183 ns)
     - SIGNOFF PASS, 30 passed, ``frozen`` judged on the stepping
     - SIGNOFF PASS, 31 passed
   * - ``vcat_deskew_eco93`` (ECO stepping at 10.716 ns)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

.. code-block:: text

   SIGNOFF PASS vcat_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew_eco93: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_deskew_eco93: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vcat_deskew_eco: 31 passed; not applicable: rebuilt, levels, faults

The 89.42 MHz revision's ``frozen`` check, from its whole run, now judges
the stepping against the routed base:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 338 s
   ports: 0 changes, pins: 0 changes, pin_order: 0 changes, outline: 0 changes, logic: 0 changes, clock_tree: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=2 cells_moved=0 nets_rerouted=4

Figures
~~~~~~~

Sign-off's slack, with extracted parasitics, 5% OCV and the
specification's uncertainty, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 11.690 ns
     - Stepping at 11.183 ns
     - Stepping at 10.716 ns
   * - Setup, func, slow / fast
     - +0.808 / +4.227
     - +0.753 / +4.014
     - +0.300 / +3.818
   * - Hold, func, slow / fast
     - +0.305 / +0.024
     - +0.305 / +0.024
     - +0.305 / +0.024
   * - Setup, shift, slow / fast
     - +14.938 / +16.118
     - +14.938 / +16.118
     - +14.938 / +16.118
   * - Hold, shift, slow / fast
     - +0.332 / +0.024
     - +0.332 / +0.024
     - +0.332 / +0.024
   * - Setup and hold, func, typical corner
     - +3.802 / +0.130
     - +3.588 / +0.130
     - +3.392 / +0.130
   * - Cell area
     - 1,038,573 um2
     - 1,038,579 um2
     - 1,038,579 um2
   * - Power, workload at the revision's clock
     - 46.48 mW
     - 48.57 mW
     - 50.68 mW
   * - Static IR drop, VDD
     - 0.677 mV (0.056%)
     - 0.707 mV (0.059%)
     - 0.738 mV (0.062%)
   * - Router, DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - Mutants, all / control, whole run
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines / branches
     - 94.7% / 93.2%
     - 94.7% / 93.2%
     - 94.7% / 93.2%

``make eco-bounds`` finds the stepping within the bounds against the base:
2 cells resized, none added, moved or removed, no clock cell changed, and
1,038,579 um2 of cells (+0.0005%). ``make eco-equivalence`` proved round
1's netlist equal to the frozen RTL. ``runs/signoff.csv`` holds the
figures of all three configurations from this run.

Worst endpoints at 11.183 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst endpoint groups of the functional mode at the slow corner, on
sign-off's parasitics: round 0 on the routed base, and the stepping on the
parasitics of its whole run at 11.183 ns (the endpoint script, run after
the release run as above).

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Base (round 0)
     - Stepping
   * - ``u_scheduler.blocked[*]`` (24 ends)
     - +0.316
     - +0.753
   * - ``u_write_stage.w3_record[*]``
     - +0.880
     - +0.880
   * - ``u_bank_port_6.capture[*]``
     - +0.957
     - +0.957
   * - ``u_bank_port_0.capture[*]``
     - +0.958
     - +0.958
   * - ``u_scheduler.r1_head[*]``
     - +0.959
     - +0.959
   * - ``u_bank_port_2.capture[*]``
     - +0.962
     - +0.962

Round 1 was aimed at 10.716 ns, where the ``blocked`` flags missed by
0.137 ns. Its two resized gates lift those flags at 11.183 ns as well,
and the next groups, the write stage's records and the bank captures, are
unchanged, since round 1 touched none of their paths.

Views
~~~~~

Both layouts' views passed the view check: 104 items on the base and 127
on the stepping, with each text view labelled with its layout, corner and
clock, and a list of the views with checksums. The check's bad-input run
caught all five spoiled sets, among them the 93.31 MHz constraints
replaced by the 89.42 MHz ones and a typical Liberty of the other layout.
The clock to output of ``dm_valid`` reads 4.392 ns slow, 2.799 ns typical
and 1.910 ns fast on both layouts (flow).

Regression
~~~~~~~~~~

``make regression`` passed its five cases from seed 1, and ``make
regression-seeds`` passed all 40 runs of the five cases from seeds 1 to 8
in 880 s, with 8,568 bytes a frame at full VC-12 load and 8,400 at full
VC-11 load from every seed (run record ``regression_seeds``).

Not checked: metal density, the inside of the memories and glitch power,
as in release 1.2.
