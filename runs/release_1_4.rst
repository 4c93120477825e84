Release 1.4
===========

Release 1.4 is commit a02f685, rebuilt unchanged by run ``release_1_4``.
Against release 1.3 it changes the testbench, the reference model and
their documents only: nine more regression cases, seeded joins and losses,
and the five misses that the new cases find, listed in ``signoff/pending``
(run record ``regression_returns``). The RTL, constraints, flow and both
layouts are those of release 1.3.

Run release_1_4
---------------

Run ``release_1_4`` rebuilt commit a02f685 from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=5``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, with no commit applied to
the clone, from 04:41 to 08:49 (4 h 8 min). Every step passed but the
two regression steps, which ended OPEN because only their listed misses
failed. The script's last line counts those two among the 29 passed; they
are open, not passed. The lines that the two OPEN steps print after
theirs are left out here and stand in parentheses:

.. code-block:: text

   signoff: pass layout (212 s)
   signoff: pass power_sources (0 s)
   signoff: pass parasitics (124 s)
   signoff: pass eco_round_0 (189 s)
   signoff: pass eco93_round_0 (194 s)
   signoff: pass eco (35 s)
   signoff: pass eco_equivalence (9 s)
   signoff: pass eco_reports (122 s)
   signoff: pass eco93_reports (6 s)
   signoff: pass views (82 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (4 s)
   signoff: pass clock (41 s)
   signoff: pass scan_shift (154 s)
   signoff: pass equivalence (16 s)
   signoff: pass equivalence_fault (43 s)
   signoff: pass timing_fault (19 s)
   signoff: OPEN regression (274 s), only its listed misses failed:
   (its four rows of signoff/pending, five MISS lines and "regression: OPEN, 5 listed misses of 14 cases")
   signoff: pass regression_fault (61 s)
   signoff: OPEN regression_seeds (1495 s), only its listed misses failed:
   (its row of signoff/pending, 35 MISS lines and "regression-seeds: OPEN, 35 listed misses of 14 cases from 8 seeds")
   signoff: pass signoff (6483 s)
   signoff: pass signoff_eco93 (6801 s)
   signoff: pass release (2093 s)
   signoff: pass eco93_endpoints (82 s)
   signoff: pass signoff_eco (5521 s)
   signoff: pass eco_endpoints (61 s)
   signoff: pass release_eco93 (4444 s)
   signoff: pass release_eco (1538 s)
   signoff: pass record (0 s)
   signoff: failed steps: none
   29 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS vcat_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew_eco93: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_deskew_eco93: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS vcat_deskew_eco: 31 passed; not applicable: rebuilt, levels, faults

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
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - ``vcat_deskew_eco93`` (ECO stepping at 10.716 ns)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

The project's own rows of ``signoff/pending`` (keys ``regression`` and
``regression_seeds``, without a colon) name no check of the command, so
they left every verdict of the command as it was, release bars included.

Layouts and figures
~~~~~~~~~~~~~~~~~~~

The base's ``final.def`` is again md5 c3620bba and the stepping's
9c8bf34e, the files of release 1.3. Every sign-off figure of release 1.3
came out the same (setup, hold, power, IR drop, cell area, coverage, the
``frozen`` figures of 0 changes, 2 cells resized and 4 nets rerouted),
and ``runs/signoff.csv`` is unchanged by this run; the only figures that
differ from run ``release_1_3_final`` are the simulator's run times and
the mutant count below. The endpoint steps gave the stepping's
slow-corner setup WNS as +0.7533 ns at 11.183 ns and +0.3003 ns at
10.716 ns, and fast-corner hold WNS +0.0243 ns. The view check passed 104
items on the base and 127 on the stepping and caught all five spoiled
sets. ``make eco-equivalence`` proved round 1's netlist equal to the RTL
(4,438 of 4,438 points), and ``make eco-bounds`` found 2 cells resized,
none added or moved, no clock cell changed, and caught its two spoiled
layouts.

Mutant 21 again had different verdicts in different runs. It inverts bit 2
of ``anchor_sum`` in the compare ``anchor_sum >= 384``, which that bit
cannot change, since 384 has its low seven bits at zero:

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - ``release_1_3_final``
     - ``release_1_4``
   * - ``vcat_deskew``, whole run / release bars
     - equivalent / survivor
     - survivor / survivor
   * - ``vcat_deskew_eco``, whole run / release bars
     - equivalent / survivor
     - equivalent / survivor
   * - ``vcat_deskew_eco93``, whole run / release bars
     - survivor / survivor
     - survivor / survivor

Where it counts as a survivor, the check catches 26 of 30 over all modules
(86.7%, against a bar of 85%) and still passes; in control logic it
catches 19 of 20 in every run. The other survivors are 24, 25 and 27 over
all modules and 90 in control logic, as before.

Regression
~~~~~~~~~~

Both regression steps gave the verdicts of run ``regression_returns``.
``make -j 4 regression`` ran the 14 cases from seed 1 in 274 s: nine
passed and the five listed misses failed (``return_path_vc12``,
``return_path_vc11``, ``join_35_vc11``, ``catch_up_pair_vc12``,
``first_crc_vc12``). ``make -j 4 regression-seeds`` ran the 112 runs of the
14 cases from seeds 1 to 8 in 1,495 s: the 35 listed misses failed, as the
list has them (the path, join and first-CRC cases from every seed,
``catch_up_pair_vc12`` from seed 1, ``return_vc12`` and ``return_vc11``
from seed 7), and the other 77 runs passed, with 8,568 bytes a frame at
full VC-12 load and 8,400 at full VC-11 load from every seed. ``make
regression-bad`` passed: the check failed ``full_vc11`` when it was given a
wrong expected throughput figure.

What this run did not do: the catch-up probe (``make regression-probe``)
and the coverage with the regression cases as a second bench (``make
regression-coverage``) are not steps of ``make signoff``; their figures
are those of run ``regression_returns`` on commit 1ea4868, whose RTL and
testbench are those of the release commit.

Not checked: metal density, the inside of the memories and glitch power,
as in release 1.3.
