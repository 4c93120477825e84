First regression run
====================

The sign-off testbench had dropped the VC-11 full load and shortened three
design review cases to stay within its time budget. They now run as four
long cases of the same testbench, selected by ``+test=``, in ``make -j 4
regression`` (``tests/regression.mk``), outside CI. Each case prints its
progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. The target fails a case that exits with an error, runs past
its time-out of 900 s, prints an ``ERROR`` line or ends without the pass
line.

Run ``regression_first``: ``make -j 4 regression`` on commit 9127932, four
cases side by side on 4 cores, 88 s in all.

.. code-block:: text

   regression: PASS full_vc12
   regression: full_vc12 FIGURE payload_bytes_per_frame 8568
   regression: PASS full_vc11
   regression: full_vc11 FIGURE payload_bytes_per_frame 8400
   regression: PASS skew_vc12
   regression: PASS skew_vc11
   regression: PASS, 4 cases

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
     - Measured
     - Core cycles
     - Wall time
   * - ``full_vc12``
     - DR5 and DR10 at VC-12
     - 252 members in 24 groups, 10,692-cycle frames. Windows of 1, 2 and 3
       frames with regular credits and with gapped and held-back credits each
       delivered 8,568 payload bytes a frame. All 252 members reported their
       new SQ of string 30, and 250 of 250 a new MST (two members draw the
       same MST in strings 29 and 30). 1,137,367 bytes checked, 504 strings
       reported, three APB resets with 1,409 configuration reads.
     - 2,844,972
     - 54 s
   * - ``full_vc11``
     - VC-11 full load, DR5 and DR7 at VC-11
     - 336 members in 24 groups, 10,692-cycle frames. Every window delivered
       8,400 payload bytes a frame, the specification's 100 payload bytes a
       multiframe for each of 336 members. All 336 members reported their
       new SQ, and 334 of 334 a new MST. 1,113,578 bytes checked, 672
       strings reported, three APB resets with 1,099 configuration reads.
     - 2,847,985
     - 53 s
   * - ``skew_vc12``
     - DR1 at VC-12
     - Groups of 2 at 0, 2, 5 and 12 frames and a group of 63 over 0 to 12
       frames read across the boundaries of strings 31, 32 and 33, 15
       boundaries in all, each through the stall check. 939,886 bytes checked.
     - 5,670,632
     - 88 s
   * - ``skew_vc11``
     - DR1 at VC-11
     - The same groups at VC-11, 15 boundaries. 690,845 bytes checked.
     - 5,670,632
     - 85 s

The first run of the skew cases used the shortest frame that the controller
allows (2,811 cycles), and the group of 63 overran and aligned again in
every string. That was a fault of the case: a group is read at most every
second cycle, and 63 members bring 2,142 payload bytes a frame, which needs
4,284 cycles. The skew cases now use the 10,692-cycle frame of full load.

``make regression-bad`` runs ``full_vc11`` against the VC-12 figure
(``+expect_payload=8568``) and passes only when the target's check fails and
names the throughput window. It did:

.. code-block:: text

   full_vc11: ERROR cycle 1628719: window of 1 frame(s) from frame 134 delivered 8400 bytes, expected 8568
   regression-bad: the check gives FAIL full_vc11: BENCH FAIL 6 errors
   regression-bad: PASS, the check failed on the wrong expected figure

The specification states the VC-12 figure (8,568 bytes a frame) but no
VC-11 full-load figure. The case takes it from the table of line types (100
payload bytes of a member in a 500 us multiframe of four frames). The cases
run from the default start state with seed 1 only. The full-load cases check
no boundary stall, because their credits are gapped and held back.
