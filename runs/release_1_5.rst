Release 1.5
===========

Release 1.5 is commit a4fed0d. It carries the RTL mends of run record
``regression_mends``, with the specification's changed rules and figures,
and the first new layout since release 1.1. Its base is signed off. Its
two ECO revisions are not, because the mended base meets both ECO clocks
as routed and the ``frozen`` check cannot judge a stepping that is the
base itself.

Run release_1_5
---------------

Run ``release_1_5`` rebuilt commit a4fed0d from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=5``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, from 02:23 to 07:36. Every
step passed but ``views``, whose check of spoiled views failed, and the
two ECO whole runs, which ended open on their ``signoff/pending`` rows.
The release bars of the two ECO revisions were not run, because they allow
no open item:

.. code-block:: text

   signoff: pass layout (288 s)
   signoff: pass power_sources (1 s)
   signoff: pass parasitics (176 s)
   signoff: pass eco_round_0 (269 s)
   signoff: pass eco93_round_0 (286 s)
   signoff: pass eco (15 s)
   signoff: pass eco_equivalence (17 s)
   signoff: pass eco_reports (187 s)
   signoff: pass eco93_reports (9 s)
   signoff: FAIL views (110 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (4 s)
   signoff: pass clock (66 s)
   signoff: pass scan_shift (211 s)
   signoff: pass equivalence (18 s)
   signoff: pass equivalence_fault (41 s)
   signoff: pass timing_fault (24 s)
   signoff: pass regression (336 s)
   signoff: pass regression_fault (86 s)
   signoff: pass regression_seeds (2314 s)
   signoff: pass signoff (7906 s)
   signoff: OPEN signoff_eco93 (8208 s)
   signoff: pass release (2823 s)
   signoff: not run release_eco93 (a row of signoff/pending names its configuration)
   signoff: pass eco93_endpoints (122 s)
   signoff: OPEN signoff_eco (9036 s)
   signoff: pass eco_endpoints (102 s)
   signoff: not run release_eco (a row of signoff/pending names its configuration)
   signoff: pass record (0 s)
   signoff: steps not run: release_eco93 release_eco
   signoff: failed steps: views
   24 passed, 2 open, 1 failed

.. code-block:: text

   SIGNOFF PASS vcat_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN vcat_deskew_eco93 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN vcat_deskew_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run wrote ``runs/signoff.csv``, which is committed with this record,
and ``make signoff`` exited with an error because of the ``views`` step.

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
     - SIGNOFF OPEN, 29 passed, ``frozen`` open (``tool:`` row)
     - not run, since the bars allow no open item
   * - ``vcat_deskew_eco93`` (ECO stepping at 10.716 ns)
     - SIGNOFF OPEN, 29 passed, ``frozen`` open (``tool:`` row)
     - not run, since the bars allow no open item

Both ECO runs stop in ``frozen`` as ``signoff/pending`` says:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself [open: tool: ...]

``make eco-bounds`` stands in. It measured the stepping against the base
as +0.000% cell area (1,052,380.5 um2 from the slow Liberty's areas), 0 of
59,441 cells moved, none added, removed or resized, and no clock cell
changed, and ``make eco-bounds-bad`` failed a copy of the base with 6% of
its cells moved and a clock buffer swapped for an inverter. The
stepping's ``final.def``, ``final.odb``, ``final.v`` and ``final.gds`` are
the base's files. ``make eco-equivalence`` proved the stepping's netlist
equal to the RTL (4,438 of 4,438 points).

The views step
~~~~~~~~~~~~~~

Both view checks passed (104 items on the base, 127 on the stepping), and
``make views-bad`` caught four of its five spoiled sets. It missed the
fifth, the base's typical Liberty put in the stepping's folder, because
with no round that Liberty names the stepping's own ``final.def``; the
check failed the set only on the list's checksum:

.. code-block:: text

   views: FAIL vcat_deskew_views.txt lists vcat_deskew_typ.lib with its checksum
   views-bad: missed 'FAIL vcat_deskew_typ.lib header names layout'

Commit 2210a0c labels that spoiled copy as written from the placed
layout. It changes only the recipe of ``views-bad``. With it, ``make
views views-bad`` caught all five spoiled sets on the same layout
(``final.def`` md5 37335687), built from commit a4fed0d in a scratch
folder:

.. code-block:: text

   views-bad: missed 'FAIL vcat_deskew_typ.lib header names layout'   (run release_1_5, commit a4fed0d)
   views-bad: found 'FAIL vcat_deskew_typ.lib header names layout'    (scratch folder, commit 2210a0c)

Layout
~~~~~~

First attempt
^^^^^^^^^^^^^

Run ``release_1_5_first`` started the same command on commit f8b05c0 and
was stopped after its layout step had failed. The flow's final clock
report found 169 registers below the window of 2.4 to 3.0 ns:

.. code-block:: text

   clock:   earliest 2.323 at u_bank_port_4.tail[1]$_DFFE_PP0P_/CLK
   clock:   latest   2.707 at u_group_state.entry[4].record_q[11]$_DFFE_PP0P_/CLK (late edge 2.842)
   clock:   mean at the registers 2.559
   clock: FAIL 169 registers outside 2.400 to 3.000, first in_member[2]$_DFF_P_/CLK

The global route stage had padded the tree with two buffers to an
estimated mean of 2.658 ns and stopped, since the target lay within half
a buffer's step. The routed tree came out 0.10 ns earlier than that
estimate, where the layouts of releases 1.0 to 1.4 had come out up to
0.05 ns later. The tree's spread of 0.38 ns then left its earliest
registers under 2.4 ns. The trial layout of run record
``regression_mends`` was this same file (``final.def`` md5 847e4c86), and
its clock report had the same miss, which that record left out.

Commit a4fed0d makes the padding stop only once the estimate reaches
2.7 ns. The same stages then added a third buffer:

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner)
     - ``release_1_5_first``
     - ``release_1_5``
   * - Padding buffers, estimated mean on the global routes
     - 2, 2.658 ns
     - 3, 2.760 ns
   * - Routed mean at the registers
     - 2.559 ns
     - 2.656 ns
   * - Earliest and latest register
     - 2.323 and 2.707 ns
     - 2.425 and 2.815 ns
   * - Registers outside 2.4 to 3.0 ns
     - 169
     - 0

The base's ``final.def`` has md5 37335687. The same stages had built the
same file in a scratch folder before the run. Against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_4``
     - ``release_1_5``
   * - Cells after synthesis, logic cells, registers
     - 43,994, 40,135
     - 45,034, 41,030, 9,716
   * - Placed cells, cell area (memories and fill aside)
     - 58,236, 1,038,573 um2
     - 59,441, 1,052,679 um2
   * - Utilization, finished
     - 51.55%
     - 51.67%
   * - Setup, func, slow / fast, 11.690 ns
     - +0.808 / +4.227 ns
     - +1.079 / +4.200 ns
   * - Setup, func, slow, 11.183 ns and 10.716 ns (round 0 on the base)
     - +0.316 and -0.137 ns
     - +0.587 and +0.134 ns
   * - Hold, func, slow / fast
     - +0.305 / +0.024 ns
     - +0.320 / +0.094 ns
   * - Setup and hold, shift, slow / fast
     - +14.938 / +16.118, +0.332 / +0.024 ns
     - +14.915 / +16.090, +0.362 / +0.099 ns
   * - Clock latency, skew, port skew (sign-off)
     - 2.694, 0.376, 0.174 ns
     - 2.656, 0.390, 0.203 ns
   * - Power, base workload at 11.690 ns
     - 46.48 mW
     - 46.72 mW
   * - Static IR drop, base workload
     - 0.677 mV
     - 0.776 mV (0.065%)
   * - Coverage, lines / branches
     - 94.7% / 93.2%
     - 94.7% / 92.7%
   * - Mutants, all modules / control logic
     - 26 of 30 / 19 of 20
     - 26 of 30 / 17 of 20

The worst ends at every clock are still the scheduler's ``blocked``
flags (``u_scheduler.blocked[20]``, +0.134 ns at 10.716 ns), now with
0.27 ns more slack than in release 1.4, so the base meets the speed
grade's clock with no round.

Regression
~~~~~~~~~~

``make -j 4 regression`` ran the thirty cases from seed 1 in 336 s, and
``make -j 4 regression-seeds`` the 240 runs from seeds 1 to 8 in 2,314 s.
Every run passed, with no row of ``signoff/pending`` to judge against,
and ``make regression-bad`` passed: the check failed ``full_vc11`` on a
wrong expected figure, and the judgement failed it when it was listed as
a miss and killed with SIGSEGV. ``join_35_vc11`` took its origin at read
offset 1,408 from every seed. Full VC-12 load gave 8,568 bytes a frame and
full VC-11 load 8,400.

Mutants
~~~~~~~

In every whole run the mutant check caught 26 of 30 mutants over all
modules (86.7%, bar 85%) and 17 of 20 in control logic (85%, bar 70%).
The survivors are 21, 25, 26 and 28, and 90, 91 and 103 in control logic,
as in run record ``regression_mends``.

Not run
~~~~~~~

The release bars of ``vcat_deskew_eco`` and ``vcat_deskew_eco93``, as
above. ``make regression-coverage`` was started on commit a4fed0d beside
the run and stopped in its mutant check, to keep memory for the run, so
it gave no figures. ``make regression-probe`` was not run. Not checked:
metal density, the inside of the memories and glitch power, as in release
1.4.
