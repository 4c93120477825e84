Release 1.0
===========

Run ``release_1_0`` rebuilt commit 8dcbbf1 from a clean clone with an empty
HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=6``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, in about 2 h 30 min. It
built the base to GDS, took sign-off's parasitics of it, ran ECO round 1,
built both revisions' views, ran every own check and the long regression
cases, the whole sign-off run of both configurations, and then the release
bars of both. The DEF is the same as that of the layout the documents
describe (SHA-256 of ``final.def`` equal to the development build's).

.. code-block:: text

   signoff: pass layout (288 s)
   signoff: pass power_sources (1 s)
   signoff: pass parasitics (135 s)
   signoff: pass eco (45 s)
   signoff: pass eco_equivalence (15 s)
   signoff: pass views (187 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (3 s)
   signoff: pass clock (63 s)
   signoff: pass scan_shift (194 s)
   signoff: pass equivalence (9 s)
   signoff: pass equivalence_fault (32 s)
   signoff: pass timing_fault (19 s)
   signoff: pass regression (118 s)
   signoff: pass regression_fault (75 s)
   signoff: pass signoff (6674 s)
   signoff: FAIL signoff_eco (6577 s)
   signoff: pass record (0 s)
   signoff: pass release (1558 s)
   signoff: FAIL release_eco (1559 s)
   18 passed, 2 failed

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
     - SIGNOFF FAIL: power and ir failed, frozen open
     - SIGNOFF FAIL: frozen and record failed

.. code-block:: text

   SIGNOFF PASS vcat_deskew: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vcat_deskew: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL vcat_deskew_eco (not signed off): 27 passed; failed: power, ir; open: frozen; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL vcat_deskew_eco (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults

The base revision is signed off. The ECO revision is not, for three
reasons:

- The whole run's ``power`` and ``ir`` failed because the ECO
  configuration ran the power workload at the base's 11.690 ns, where the
  command wants the signed-off period. Commit b9e20c9 passes the workload
  11.183 ns. It changes only the ECO configuration, and was applied to the
  clone after the whole runs and before the release runs, which then passed
  both checks (49.28 mW, 0.574 mV or 0.048% of static IR drop).
- ``frozen`` stops with "frozen.start is the final layout itself", because
  round 1 changed nothing and the ECO revision is the base's layout. The
  item stands in ``signoff/pending`` as a fault of the command, and the
  release bars fail every open item. ``make eco-bounds`` stands in for it
  and passed: +0.000% cell area and no cell moved, added, resized or
  removed.
- The release run's ``record`` failed because the whole run, whose power
  check had failed, wrote no ``power_mw`` of the ECO configuration to
  ``runs/signoff.csv``. A run of the mended configuration with
  ``--only power,ir --record`` on the same clone then wrote it.

Figures
-------

Both revisions share the layout, so every figure but the clock's is the
same. Slack is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Period of ``core_clk``
     - 11.690 ns
     - 11.183 ns
   * - Setup, func, slow / fast
     - +1.448 / +4.313 ns
     - +0.956 / +4.100 ns
   * - Hold, func, slow / fast
     - +0.303 / +0.062 ns
     - +0.303 / +0.062 ns
   * - Setup, shift, slow / fast
     - +15.203 / +16.203 ns
     - +15.203 / +16.203 ns
   * - Hold, shift, slow / fast
     - +0.303 / +0.062 ns
     - +0.303 / +0.062 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - Clock latency, skew, port skew (sign-off)
     - 2.719, 0.281, 0.116 ns
     - 2.719, 0.281, 0.116 ns
   * - Insertion at the latest register, midpoint / late edge (flow)
     - 2.825 / 2.966 ns
     - 2.825 / 2.966 ns
   * - Die
     - 4,290.24 x 2,683.80 um, 11,514,146 um2
     - the same
   * - Utilization, finished
     - 52.06%
     - the same
   * - Cells after synthesis, logic, placed
     - 43,994, 40,135, 63,864
     - the same
   * - Power, static IR drop
     - 47.15 mW, 0.549 mV (0.046%)
     - 49.28 mW, 0.574 mV (0.048%)
   * - Router, DRC, LVS
     - 0, clean with the kit's extra rules, clean
     - the same
   * - Coverage, mutants
     - 94.7% lines, 93.2% branches; 26 of 30, 19 of 20
     - the same

The release runs leave out the kit's extra DRC rules above 10,000 cells,
and the whole runs ran them; both passed. ``runs/signoff.csv`` holds the
figures of both configurations from this run.

Not checked: metal density, because the block carries no metal fill and
density is checked on the chip after its fill; the inside of the
memories, which DRC and LVS take as black boxes; glitch power; and views
at the typical corner, since the specification times the slow and fast
ones.
