Regression judgement
====================

Run ``regression_judgement`` ran ``make -j 3 regression-seeds`` on the RTL
and testbench of release 1.4 (commit 37a0add) to give each listed run its
row in ``signoff/pending``, and the rewritten judgement was then applied to
its logs with those rows. The runs took 33 min on a machine shared with
other runs.

Before, a listed case passed as its miss on any failure: a run that
crashed, timed out, ended without a ``BENCH`` line or failed on another
output counted the same as the fault its row describes, and for seeds 2 to
8 the rows named no output at all. Now each listed run has a row of its
own with its first ``ERROR`` line, and ``scripts/judge_regression.sh``
counts it as a miss only when the run exits normally, ends with ``BENCH
FAIL`` and a count of errors, and prints exactly that line first.

The 112 runs gave the verdicts of run ``release_1_4``: 77 passed, with
8,568 bytes a frame at full VC-12 load and 8,400 at full VC-11 load from
every seed, and the 35 listed runs failed, each on the first ``ERROR`` line
that its new row gives:

.. list-table::
   :header-rows: 1

   * - Case
     - Seeds
     - First error, seed 1 (cycle)
   * - ``return_path_vc12``
     - 1 to 8
     - member 140's first byte of string 33 out of place (900,167)
   * - ``return_path_vc11``
     - 1 to 8
     - member 140's first byte of string 34 out of place (1,339,293)
   * - ``join_35_vc11``
     - 1 to 8
     - member 334 reported FAIL for string 64 (8,741,998)
   * - ``first_crc_vc12``
     - 1 to 8
     - group 5 sent no checked string within 140 frames (244,543)
   * - ``catch_up_pair_vc12``
     - 1
     - ``GROUP_STATUS`` of group 22 not active (958,376)
   * - ``return_vc12``, ``return_vc11``
     - 7
     - (seed 7) member 234 and member 300 reported FAIL (457,748 and 283,382)

.. code-block:: text

   regression-seeds: seed 7 MISS join_35_vc11: ERROR cycle 8741998: member 334: lr_status 1, expected 0 (report of string 64), listed
   regression-seeds: seed 8 MISS first_crc_vc12: ERROR cycle 244543: group 5 sent no checked string within 140 frames (0 bytes out), listed
   regression-seeds: OPEN, 35 listed misses of 112 runs

The judgement was then seen to fail on bad inputs, from the logs of this
run:

.. list-table::
   :header-rows: 1

   * - Input
     - Verdict
   * - The list with one cycle of the ``join_35_vc11`` row changed
     - ``FAIL join_35_vc11: listed as a miss, but its first error is ...``
   * - The list with a row that names no first error
     - ``FAIL ...: 36 rows of key regression, of which 35 name a case, a seed and a first error``
   * - ``make regression-bad``: ``full_vc11`` listed as a miss and killed by SIGSEGV after 20 s
     - ``FAIL full_vc11: listed as a miss, but it ended as exit 139 (no BENCH line)``

The step script also counts an open step apart from a passed one now; its
last line in run ``release_1_4`` counted the two open regression steps
among the passed.
