Regression run with the late join
=================================

The join case of the ``vc12`` run adds member 111 to group 17 from IDLE 24
byte times behind the reference member 113, and it passes. With the join three
frames (105 byte times) behind the reference, well inside the usable delay of
494 byte times, the engine loses string 32 of the group. That join now runs as
the regression case ``late_join_vc12`` (``+test=late_join_vc12``, seed 1),
which is expected to fail until the engine is corrected.

Case
----

Group 17 holds members 110 (delay 5 byte times, SQ 0), 113 (73, SQ 1) and
IDLE members 111 and 112 (178). Member 111 sends ADD with SQ 2 in string 30
and NORM in string 31. Group 18 makes the same join at the delays of ``vc12``
(111 and 112 at 97 byte times), and groups 5 (without LCAS) and 6 change
nothing. The frame of 2,378 cycles and the bursts of five bytes are those of
``vc12``. Every group is read across the boundaries of strings 31, 32 and 33,
and after each the case checks:

- every output byte against the far end's strings in the sink's list order,
- ``GROUP_STATUS``: state, overrun, excess delay, RS-Ack, sequence alarm, and
  from the second boundary on the reference member and differential delay,
- every report at ``lr_`` and every string reported within four frames,
- the stall check at the boundaries of groups 5 and 6,
- three boundaries read by each group, a list change in groups 17 and 18,
  and ``MEMBER_STATUS`` of the joining members and their references.

As in ``vc12``, the status of member 111's ADD string 30, the reference
member and differential delay after epoch 30, the reader's wait at the
boundaries of group 17 and the RS-Ack of member 112's string 31 are not
checked, because they depend on whether the ADD string is late, which the
specification does not settle.

Result
------

Run ``regression_join``: ``make -j 4 regression`` on commit 64098d4, five
cases on 4 cores, 87 s in all. ``late_join_vc12`` fails, the other four
cases pass with the figures and core cycles of ``regression_first``.

.. code-block:: text

   regression: PASS full_vc12
   regression: full_vc12 FIGURE payload_bytes_per_frame 8568
   regression: PASS full_vc11
   regression: full_vc11 FIGURE payload_bytes_per_frame 8400
   regression: PASS skew_vc12
   regression: PASS skew_vc11
   regression: FAIL late_join_vc12: BENCH FAIL 6 errors
   regression: late_join_vc12 ERROR cycle 929708: group 17: byte 31 does not follow string 32 at byte 0 (  string 32 members 110 113 111 expects 2b); ... equals byte 2 of the string; equals payload 0 of member 111
   regression: late_join_vc12 ERROR cycle 929708: group 17: byte 31 starts no string; members are in strings 32 to 32; equals payload 0 of member 111 in string 32
   regression: late_join_vc12 ERROR cycle 957501: group 17 has not read past string 31 (at 32, stopped)
   regression: late_join_vc12 ERROR cycle 964756: GROUP_STATUS of group 17: sequence alarm 1, expected 0
   regression: late_join_vc12 ERROR cycle 964756: GROUP_STATUS of group 17: differential delay 0, expected 173
   regression: late_join_vc12 ERROR cycle 1243018: group 17: 2 string boundaries read, expected 3
   regression: FAIL, 1 of 5 cases failed

.. list-table::
   :header-rows: 1

   * - Case
     - ``regression_first``
     - ``regression_join``
     - Core cycles
     - Wall time
   * - ``full_vc12``
     - PASS
     - PASS
     - 2,844,972
     - 53 s
   * - ``full_vc11``
     - PASS
     - PASS
     - 2,847,985
     - 53 s
   * - ``skew_vc12``
     - PASS
     - PASS
     - 5,670,632
     - 87 s
   * - ``skew_vc11``
     - PASS
     - PASS
     - 5,670,632
     - 84 s
   * - ``late_join_vc12``
     - not run
     - FAIL, 6 errors
     - 1,245,611
     - 18 s

Member 111 reports its ADD string 30 as FAIL (late) and its NORM string 31 as
OK, about three frames after member 113, and the first byte of group 17 in
string 32 follows that report:

.. code-block:: text

   [10748.411 us, cycle 919454] report: member 113 group 17 SQ 1 status 0 in_group 1 rs_ack 0 MST 34 base 7 rx_rs 1
   [10831.527 us, cycle 926564] report: member 111 group 17 SQ 2 status 0 in_group 1 rs_ack 0 MST 22 base 7 rx_rs 1
   ERROR cycle 929708: group 17: byte 31 does not follow string 32 at byte 0 ...
   [14430.235 us, cycle 1234409] group 17: reading string 33 with 3 members
   [14561.198 us, cycle 1245611] group 17: 4303 bytes matched no string

The engine thus takes member 111 into the list of string 32, but its first
byte is member 111's payload 0, which belongs third in the string (SQ 2). No
list that the specification allows puts it first, whether member 111 is in the
list or not. The 4,303 bytes that follow match no string, and group 17 reads
again only from the first byte of string 33, with members 110, 113 and 111.
``GROUP_STATUS`` read between the two shows a sequence alarm and a
differential delay of 0, where the epochs of the group hold no repeated SQ and
members 110 and 111 are 173 byte times apart. After string 33 begins the
group's status is correct again. Group 18, whose member joins 24 byte times
behind, changes its list at string 32 and passes every check, so the fault
depends on how far behind the reference member the new member joins. The case fails exactly as the copy of the ``vc12`` run with
the same delays did, with the same first byte, the same status values and
the same boundary.

The line ``group 17: list of string 33 has 3 members, changed`` at cycle
930,031 comes from the checker's search after the error, in which one byte
matched the start of string 33 by chance. It is not a list change of the
engine.

The four sign-off runs are unchanged. The sign-off bench check with 4 jobs on
the same commit passed 8 of 8 items in 42.5 s, build included, and its runs
gave the core cycles of the testbench guide's table:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time
   * - ``workload``
     - 1,637,623
     - 7.8 s
   * - ``vc11``
     - 645,543
     - 3.2 s
   * - ``vc12``
     - 968,143
     - 5.3 s
   * - ``resets``
     - 325,968
     - 2.9 s

The case runs with seed 1 only, and the delay at which the join starts to
fail was not searched. ``make regression`` now fails on the present engine
because of this case, so a pass of the other four has to be read from its
per-case lines.

After the fix
-------------

The case failed because the group judged its fill as an overrun while its
reader waited at the boundary of string 32 for the list that member 111
held open: the epoch closes only once every counted member has reported,
and the fill, which still followed member 113, passed 33 bytes about a
frame into the wait. The group stopped, aligned again with member 111 alone
and sent its byte first. Commit c7d15cf judges a reader that waits at its
boundary for its pending list by the catch-up rule used after activation,
and keeps it catching up after that switch until its fill first falls below
the lag limit.

On that commit ``make -j 4 regression`` passed all five cases, with the
same payload figures as before (8,568 and 8,400 bytes a frame). With the
join moved 1, 2, 4, 6, 8, 10, 11 and 12 frames behind the reference (local
changes of the case, not committed), every run passed. The new branch that
keeps the reader catching up after a switch that does not move the count
back is reached by no committed case, so a fault in it would go unseen.
