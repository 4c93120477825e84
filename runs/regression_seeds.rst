Regression cases from eight seeds
=================================

The five regression cases had run from seed 1 alone. The seed of the
testbench draws the member order, the SQ order and delays of the groups that
the case does not plan, the points of the APB resets, the groups whose
credits are held back and the values on idle inputs, so each seed gives the
engine other traffic for the same checks. ``make regression-seeds`` runs every
case from seeds 1 to 8 and judges each run by the verdict rule of ``make
regression`` (Testbench, section Regression seeds).

Run
---

Run ``regression_seeds``: ``make -j 4 regression-seeds`` on commit 8ab7661,
with a working tree that held only the new target in the regression make
file. Its 40 runs went four at a time and took 565 s in all, the build
included. Every run passed, so the list of seeds holds no miss. The table
gives each run's verdict and, in the full-load cases, its figure
``payload_bytes_per_frame`` in bytes a frame, which from every seed is that
of run ``regression_first``:

.. list-table::
   :header-rows: 1

   * - Case
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Seed 6
     - Seed 7
     - Seed 8
   * - ``full_vc12``
     - PASS, 8,568
     - PASS, 8,568
     - PASS, 8,568
     - PASS, 8,568
     - PASS, 8,568
     - PASS, 8,568
     - PASS, 8,568
     - PASS, 8,568
   * - ``full_vc11``
     - PASS, 8,400
     - PASS, 8,400
     - PASS, 8,400
     - PASS, 8,400
     - PASS, 8,400
     - PASS, 8,400
     - PASS, 8,400
     - PASS, 8,400
   * - ``skew_vc12``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``skew_vc11``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``late_join_vc12``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

Each case runs a fixed number of frames, so its core cycles are the same from
every seed. The bytes checked show that the seeds change the traffic in four
of the cases. In ``late_join_vc12`` the plan fixes every delay and SQ, and its
log from every seed holds the same reports at the same cycles and the same
115,129 checked bytes, so its eight runs test the late join no better than
one.

.. list-table::
   :header-rows: 1

   * - Case
     - Core cycles
     - Bytes checked over the seeds
     - Wall time
   * - ``full_vc12``
     - 2,844,972
     - 1,137,238 to 1,137,922
     - 47 to 49 s
   * - ``full_vc11``
     - 2,847,985
     - 1,112,870 to 1,113,578
     - 46 to 48 s
   * - ``skew_vc12``
     - 5,670,632
     - 939,884 to 939,950
     - 78 to 81 s
   * - ``skew_vc11``
     - 5,670,632
     - 690,789 to 690,845
     - 75 to 77 s
   * - ``late_join_vc12``
     - 1,245,611
     - 115,129
     - 16 to 17 s

The summary was also seen to fail. Seed 2 of ``full_vc11`` run through it
against the VC-12 figure (``REGRESSION_SEEDS_ARGS=+expect_payload=8568``, logs
in a folder of their own) ended the target with exit status 2:

.. code-block:: text

   regression-seeds: seed 2 FAIL full_vc11: BENCH FAIL 6 errors
   regression-seeds: seed 2 full_vc11 FIGURE payload_bytes_per_frame 8400
   regression-seeds: seed 2 full_vc11 FIGURE cycles 2847985
   regression-seeds: seed 2 full_vc11 ERROR cycle 1628719: window of 1 frame(s) from frame 134 delivered 8400 bytes, expected 8568
   ...
   regression-seeds: FAIL, 1 of 1 runs failed

Branch of the late-join fix
---------------------------

No seed reaches the branch of commit c7d15cf that keeps the reader catching
up after a switch that does not move the count back. A probe bound to
``group_state`` in a separate build (``make -j 4 regression-probe``, same
commit, with the probe and its target added to the working tree) counts four
events in each group:

.. list-table::
   :header-rows: 1

   * - Count
     - Cycles counted
   * - taken
     - A judgement of a reader that waits at its boundary for its pending
       list, with a fill of 33 or more, which takes the new branch of
       ``catching_q``
   * - raised
     - Those in which ``catching_q`` was low, so the branch sets it
   * - kept
     - A later judgement with a fill of 33 or more, outside the wait, that
       uses the catch-up rule only because the branch set ``catching_q``
   * - spared
     - Those kept in which the group would otherwise have flagged an overrun

The probe follows ``catching_q`` with its own flag and counts a mismatch
between the two, which stayed at 0 in every run. Its 40 runs took 578 s, and
each log equals that of the plain build apart from the probe's lines. In
every seed of ``late_join_vc12`` group 17 took the branch in 37 judgements
and raised ``catching_q`` once, at 10,801.157 us. The flag cleared at
10,832.205 us, half a microsecond after the engine reported member 111's
string 31, the report that closes the epoch and makes the pending list ready.
The switch made member 111 the reference, which moved the count back below
the lag limit, so kept and spared stayed at 0. The other four cases never
took the branch from any seed. The setting of ``catching_q`` in the wait is
thus reached, and its use after the switch is not.

The zero is a decision, because the probe was seen to count. With
``+probe_hold_reference`` the probe holds ``reference_change`` of
``group_state`` low for 20,000 cycles after the first raise, so the switch of
group 17 keeps the old count. Seed 1 of ``late_join_vc12`` then counted 74 taken, 2 raised,
5 kept and 5 spared, and the case failed with 5 errors because the engine
ran with a forced input. The branch stays unreached, and a case that reaches
it needs a reader that waits for a list held open by a later member whose
switch keeps the reference. The seeds cannot make one, because they do not
move the plan of ``late_join_vc12``.

Not run
-------

``make regression`` and ``make regression-bad`` were not run. Compared with
``make -n``, their commands are those of the previous make file, except that
the build's three commands are now one.
The sign-off bench check was not run. Seeds beyond 8 and other join delays
were not tried.
