Release 1.1
===========

Run ``release_1_1`` rebuilt commit 28f12a9 from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=6``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, with no commit applied to
the clone, in about 2 h 25 min. It built the base to GDS, took sign-off's
parasitics of it, ran round 0, made the ECO revision (no round exists),
built both revisions' views, ran every own check and the long regression
cases, the whole sign-off run of both configurations, and then the release
bars of both. Its ``final.def`` is the same file as that of run
``recovery_sixth`` (run record ``recovery``).

.. code-block:: text

   signoff: pass layout (180 s)
   signoff: pass power_sources (1 s)
   signoff: pass parasitics (74 s)
   signoff: pass eco_round_0 (194 s)
   signoff: pass eco (11 s)
   signoff: pass eco_equivalence (9 s)
   signoff: pass views (124 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (3 s)
   signoff: pass clock (40 s)
   signoff: pass scan_shift (158 s)
   signoff: pass equivalence (11 s)
   signoff: pass equivalence_fault (34 s)
   signoff: pass timing_fault (18 s)
   signoff: pass regression (95 s)
   signoff: pass regression_fault (57 s)
   signoff: pass signoff (5735 s)
   signoff: pass signoff_eco (5736 s)
   signoff: pass record (0 s)
   signoff: pass release (1831 s)
   signoff: FAIL release_eco (1833 s)
   20 passed, 1 failed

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
     - SIGNOFF OPEN, 29 passed, ``frozen`` open
     - SIGNOFF FAIL: ``frozen`` failed as an open item, 30 passed

.. code-block:: text

   SIGNOFF PASS vcat_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN vcat_deskew_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL vcat_deskew_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The base revision is signed off. The ECO revision passed every check of
its whole run but ``frozen``, which stops as ``signoff/pending`` says:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself

Round 0 found the routed base meeting 11.183 ns everywhere (setup
+0.316 ns, hold +0.024 ns), so no round exists and the ECO revision is
the base layout. ``make eco-bounds`` measured it against the base:
+0.000% cell area, no cell moved, added, resized or removed. The release
bars fail every open item, so the ECO revision is not signed off.

Against release 1.0
-------------------

Both runs built the same netlist (43,994 cells after synthesis) into the
same outline. Slack is sign-off's; insertion is the flow's clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_1``
   * - Cell area, memories and fill aside
     - 1,096,828 um2
     - 1,038,573 um2 (-5.3%)
   * - Placed cells
     - 63,864
     - 58,236 (-8.8%)
   * - Utilization, finished
     - 52.06%
     - 51.55%
   * - Power, base workload at 11.690 ns (``power_mw``)
     - 47.15 mW
     - 46.48 mW (-1.4%)
   * - Power, ECO workload at 11.183 ns
     - 49.28 mW
     - 48.57 mW (-1.4%)
   * - Setup, func, slow / fast, 11.690 ns
     - +1.448 / +4.313 ns
     - +0.808 / +4.227 ns
   * - Setup, func, slow / fast, 11.183 ns
     - +0.956 / +4.100 ns
     - +0.316 / +4.014 ns
   * - Hold, func, slow / fast
     - +0.303 / +0.062 ns
     - +0.305 / +0.024 ns
   * - Setup, shift, slow / fast
     - +15.203 / +16.203 ns
     - +14.938 / +16.118 ns
   * - Hold, shift, slow / fast
     - +0.303 / +0.062 ns
     - +0.332 / +0.024 ns
   * - Insertion at the latest register, midpoint / late edge
     - 2.825 / 2.966 ns
     - 2.824 / 2.965 ns
   * - Clock latency, skew, port skew (sign-off)
     - 2.719, 0.281, 0.116 ns
     - 2.694, 0.376, 0.174 ns
   * - Static IR drop, base / ECO workload
     - 0.549 / 0.574 mV
     - 0.677 / 0.707 mV
   * - Mutants, all modules (base / ECO run), control logic
     - 26 / 26 of 30, 19 of 20
     - 26 / 27 of 30, 19 of 20
   * - Coverage
     - 94.7% of lines, 93.2% of branches
     - the same

The power fell less than the area, because 21.0 mW is the memories' and
5.4 mW the clock tree's, which the recovery does not touch. The power
check's split of the base figure:

.. code-block:: text

   power_mw=46.479  macro 21.009  internal 39.208  switching 7.244  leakage 0.027
   clock 5.400  sequential 16.002  combinational 4.068

The clock skew and the port skew grew: the tree of this placement spreads
its clock pins, memories included, from 2.435 to 2.824 ns, against 2.516
to 2.825 ns before, and every register stays within the window of 2.4 to
3.0 ns. The static IR drop rose from 0.549
to 0.677 mV on the same grid although the power fell; the run does not
show why, and it stays at 0.056% against the 2% limit. Run record
``recovery``, section Static IR drop, traces it to repair buffers on busier
nets below the write-state memories.

The fast hold slack fell from +0.062 to +0.024 ns. The flow's hold repair
now reads hold as sign-off does, with a margin of 0.15 ns at the fast
corner, where the aim had read hold up to 0.32 ns more pessimistic than
sign-off (run record ``timing_correlation``). ``runs/signoff.csv`` holds the figures of both
configurations from this run.

Not checked: metal density, because the block carries no metal fill and
density is checked on the chip after its fill; the inside of the
memories, which DRC and LVS take as black boxes; glitch power; and views
at the typical corner.
