Release 1.2
===========

Run ``release_1_2`` rebuilt commit 29715bc from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=5``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, with no commit applied to
the clone, in about 3 h. It built the base to GDS, took sign-off's
parasitics of it, ran round 0 of both ECO revisions, the 89.42 MHz
revision (no round) and the speed grade's round 1, their bounds and
equivalence, the views of all three, every own check and the long
regression cases, the whole sign-off run of each configuration, and the
release bars of the base and the speed grade. The base's ``final.def`` is
the same file as in run ``release_1_1``.

.. code-block:: text

   signoff: pass layout (214 s)
   signoff: pass power_sources (1 s)
   signoff: pass parasitics (167 s)
   signoff: pass eco_round_0 (235 s)
   signoff: pass eco93_round_0 (207 s)
   signoff: pass eco (12 s)
   signoff: pass eco_equivalence (12 s)
   signoff: pass eco93 (31 s)
   signoff: pass eco93_equivalence (10 s)
   signoff: pass views (135 s)
   signoff: pass eco93_views (110 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (4 s)
   signoff: pass clock (59 s)
   signoff: pass scan_shift (183 s)
   signoff: pass equivalence (14 s)
   signoff: pass equivalence_fault (39 s)
   signoff: pass timing_fault (21 s)
   signoff: pass regression (135 s)
   signoff: pass regression_fault (61 s)
   signoff: pass signoff (5365 s)
   signoff: pass signoff_eco93 (5256 s)
   signoff: pass release (1392 s)
   signoff: pass signoff_eco (4522 s)
   signoff: pass release_eco93 (3773 s)
   signoff: pass record (0 s)
   26 passed, 0 failed

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release bars
   * - ``vcat_deskew`` (base, 11.690 ns)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``vcat_deskew_eco`` (ECO revision, 11.183 ns)
     - SIGNOFF OPEN, 29 passed, ``frozen`` open (``tool:`` row)
     - not run, since the bars allow no open item
   * - ``vcat_deskew_eco93`` (speed grade, 10.716 ns)
     - SIGNOFF PASS, 30 passed, ``frozen`` judged on the changed layout
     - SIGNOFF PASS, 31 passed

.. code-block:: text

   SIGNOFF PASS vcat_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew_eco93: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN vcat_deskew_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vcat_deskew_eco93: 31 passed; not applicable: rebuilt, levels, faults

The speed grade's ``frozen`` check, from its whole run:

.. code-block:: text

   PASS  frozen  ports: 0 changes, pins: 0 changes, pin_order: 0 changes, outline: 0 changes, logic: 0 changes, clock_tree: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=2 cells_moved=0 nets_rerouted=4

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Speed grade
   * - Setup, func, slow / fast
     - +0.808 / +4.227 ns
     - +0.300 / +3.818 ns
   * - Hold, func, slow / fast
     - +0.305 / +0.024 ns
     - +0.305 / +0.024 ns
   * - Setup, shift, slow / fast
     - +14.938 / +16.118 ns
     - +14.938 / +16.118 ns
   * - Hold, shift, slow / fast
     - +0.332 / +0.024 ns
     - +0.332 / +0.024 ns
   * - Cell area
     - 1,038,573 um2
     - 1,038,579 um2 (+0.0005%)
   * - Power, workload at the revision's clock
     - 46.48 mW
     - 50.68 mW
   * - Static IR drop, VDD
     - 0.677 mV (0.056%)
     - 0.738 mV (0.062%)
   * - Router, DRC, LVS, antennas
     - clean
     - clean
   * - Mutants, all / control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines / branches
     - 94.7% / 93.2%
     - 94.7% / 93.2%

The 89.42 MHz revision's figures are those of release 1.1, since its
layout and configuration are unchanged. The speed grade's power rises with
its clock: its workload takes 17,560,153 ns against 19,143,808 ns for the
same energy (889,945 nJ against 889,780 nJ). Mutant 21 was proved
equivalent by the command in both runs, where release 1.1 counted it as a
survivor in the base. ``runs/signoff.csv`` holds the figures of all three
configurations from this run.

A first attempt at this release, run ``release_1_2_oom`` on commit
2017cc0, ran the three whole sign-off runs side by side. The machine's
48 GB ran out, and the kernel ended the sign-off processes of the base
and the speed grade, 36 minutes in:

.. code-block:: text

   Out of memory: Killed process 6818 (python3) total-vm:13598828kB, anon-rss:9483288kB
   Out of memory: Killed process 1665 (python3) total-vm:11809264kB, anon-rss:7896980kB
   signoff: FAIL signoff (2187 s)

Commit 29715bc then let ``make signoff`` run at most two sign-off runs at
once. In run ``release_1_2`` the memory in use peaked at 40.6 GB.

Not checked: metal density, the inside of the memories, glitch power, and
views at the typical corner, as in release 1.1.
