Regression of release 1.8's RTL
===============================

Run ``regression_1_8`` checked the mends of three faults that cases at the
ports of commit 4dcb3b4 (release 1.7, not released) showed. Seven
regression cases and a scenario of the sign-off bench's ``stops`` run were
added for them from the specification and the interface specification.
Each case was first run on commit 4dcb3b4, where it must fail, and then on
the mended RTL, where it must pass. The layout and the sign-off of the
mended RTL are run ``release_1_8``.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Fault and cause
     - Change
   * - Controller
     - A member that fell silent before its first string, or whose last report lay 16 or more epochs back after a disable, owed a report in every epoch. The missed-report rule needed a string taken since the member aligned and a report tag within 15 epochs of the closed one. Each first epoch of the group therefore closed only at the 142-frame timer, which the stale rule then refused, and the group never formed.
     - A visit in an open epoch dates the report tag of a member that reported neither to the closed epoch nor to the open one to the MFI before the open epoch, and marks it dated in bit 0 of ``last_ptr`` while no string is taken. Such a member misses its report at the close and owes none after it. A member that returns after a loss of alignment keeps its old tag until it is dated. The timer of a forming group runs out at 139 frames, in time to activate it, unless the current or last sweep found a member that owes a report within four K4 bytes of its string's end.
   * - Controller, write stage
     - The epoch kept the times of its two latest members. When both lost their alignment after their reports, the close found no reference and stopped the group, though a member was OK at the close.
     - The close walks the pending list, reads each member's write pointer on write-state port A, and takes the member with the least fill against the reader as the reference. The count's hint comes from the same measurement, the pace is marked unknown until the next close measures again, and the delay is the spread of the listed members' fill. The write stage's copy of a record that the controller takes from its own write now carries the write pointer.
   * - Scheduler, bank port, group state
     - The scheduler granted a bank with a queued word only while the read in R1 went to another bank, so two members of a group in one bank lost three reads for every two words and reached a fill of 24 at the VC-12 delay limit, fill plus delay 504. With bursts of five bytes of one member the pace alone brought such a group to 24.
     - A bank is granted when its queued words fit into the cycles before the read that the reads in R2 and R1 leave free, so each word costs one read. The read margin is 15 instead of 16, since words, arrival order and stamp need 14 and the count's four cycles one more, and the second overrun limit follows it to 50 and 41.

The specification (Member status, Group epoch, Sequence lists, Reading,
Sizes and margins), the interface specification (the service time of a
close), the microarchitecture description, the design review (rows R7 and
R8), the reference model and its cases changed with these rules.

Two steps of the work failed first. A trial layout of the close by fill met
11.690 ns by only +0.31 ns and missed 11.183 ns by -0.19 ns in the flow's
timing, on the path from the write-state memory's data through the fill to
``least_fill``; the pointer is now registered before the compare, and the
next trial met 11.690 ns by +1.37 ns. The first 139-frame timer of a
forming group closed the first epoch before the visit of a member at the
delay limit, and the sign-off bench's ``vc12`` run failed:

.. code-block:: text

   ERROR cycle 344493: member 45: lr_status 1, expected 0 (report of string 29)
   ERROR cycle 706445: GROUP_STATUS of group 20: state 1, expected active

The timer now waits while a member that owes its report is near its
string's end, and the run passes.

New cases on commit 4dcb3b4
---------------------------

Each new case from seed 1, with the final testbench, on commit 4dcb3b4,
with its first error:

.. list-table::
   :header-rows: 1

   * - Case
     - First error on commit 4dcb3b4
   * - ``silent_first_vc12``
     - group 4: no string read within 414 frames of the start of traffic, with the member silent from frame 51 of its first string (0 bytes out, GROUP_STATUS 00000001, aligning)
   * - ``silent_first_vc11``
     - the same
   * - ``silent_long_disable_vc12``
     - no string read within 296 frames of its enable in string 47 (21,722 bytes out)
   * - ``lost_two_latest_vc12``
     - GROUP_STATUS of group 4: state 1, expected active; then reference 0 instead of 40, and strings 31 and 32 not read
   * - ``lost_two_latest_vc11``
     - the same
   * - ``shared_bank_limit_vc12``
     - group 4 stopped while it read string 30 at byte 7,707, GROUP_STATUS 01ee0009 (aligning, overrun alarm)
   * - ``shared_bank_limit_vc11``
     - passes: none of 27 draws overran on commit 4dcb3b4, so the case checks the rule but shows no fault

The ``stops`` run's new group 22 has a member fall silent between the
earliest member and the reference, so its reader waits at the boundary of
string 31 until fill plus delay reaches 470 and the epoch closes. It passes
on commit 4dcb3b4 too. A copy of the RTL that never sets group entry 22's
wait-full mark fails it (``no byte of string 31 within 30 frames of the
boundary``). Four cases were tightened with the mends:
``silent_first_vc12`` and ``_vc11`` now require string 30, the string after
the first epoch, and ``silent_reenable_vc12`` and
``silent_long_disable_vc12`` string ``e + 1`` after the enable, where they
accepted a string more while a first close at the timer came too late.

Bank probe
----------

A probe bench, not committed, ran one LCAS group of two members of one
bank alone on the line, the lower number at 0 and the other at the delay
limit, each frame's bytes back to back, and printed the largest fill:

.. list-table::
   :header-rows: 1

   * - Arrival order
     - Commit 4dcb3b4
     - Bank grant, margin 16
     - Bank grant, margin 15 (final)
   * - VC-12, in turn
     - 3 of 24 draws overran, fill 24
     - 0 of 24, fill 22
     - 0 of 8, fill 21
   * - VC-11, in turn
     - not run
     - 0 of 24, fill 21
     - 0 of 8, fill 20
   * - VC-12, bursts of five
     - fill 26, overran
     - 4 of 4 overran, fill 24
     - 0 of 8, fill 23

Port B took at most one of the group's reads in any frame of these runs.
With VC-11 bursts of five the probe's group read the wrong string at its
first boundary (``byte f5 starts no string``, fill 393) on commit 4dcb3b4
and on the mended RTL alike; whether the engine or the probe's use of the
bench's stream is at fault was not found.

Mended RTL
----------

On the RTL of commit ca5de69, ``make -j 4 regression``, the fifty-three
cases of the default bench from seed 1 (run in a work tree before that
commit changed the ``stops`` run's limit to 50 columns, which no regression
case uses):

.. code-block:: text

   regression: PASS, 53 runs

``make bench`` passed all nine items of the sign-off bench on the same
commit. The seeds, ``regression-check-bad`` and the whole sign-off runs ran
in run ``release_1_8``.

Sign-off bench
--------------

The whole runs of run ``release_1_8`` failed the coverage check at 89.2%
of branches: the sign-off bench then ran the close by fill in no run. The
``stops`` run now adds three groups (commit c5d1264). In group 8 a silent
member holds epoch 30 open while the two latest members lose their
alignment after their reports, so the close walks a list of three. A third
loss in string 31 makes the next close change the reference while the pace
is unknown, so that close measures its hint, and the members come back in
string 32. In groups 19 and 20, with and without LCAS, a member falls
silent in its first string. The ``stops`` run grew from 2.0 to 5.0 s. A
CI run of main at commit 9399671 from a clean clone with an empty HOME
gave:

.. code-block:: text

   coverage pass, lines 94.839 % (at least 90), 1764 of 1860 covered
   coverage pass, branches 93.056 % (at least 90), 737 of 792 covered
   mutants open, all 80 % (at least 85), 24 of 30 caught
   mutants open, control 70 % (at least 70), 14 of 20 caught

The new groups killed no mutant. Copies of the RTL with survivors 31, 100
and 106 made by hand still passed the ``stops`` run and, for 31, the
regression case ``shared_bank_limit_vc12`` with two members of bank 7.

Weaknesses found
----------------

- A lost latest member that stops sending altogether stops its count, so
  the close at the waiting reader's limit never comes. The epoch runs to
  its timer and the group stops with the overrun alarm, after about 66
  wrong bytes (probe).
- A listed member more than 8 bytes behind the reader reads as the
  earliest, not the latest, in a close by fill. That needs a member that
  joined later than the old reference in the epoch of the double loss.
- After a close by fill the delay leaves out earlier members that are not
  listed, and is off by the arrival order and the bytes that come during
  the walk.
- A group of two in one bank that sends bursts of five at the VC-12 delay
  limit has no room for a port B write during the burst that brings it to
  a fill of 23.
- A forming group whose member falls silent within four K4 bytes of its
  string's end holds the timer to 142 frames once and forms a string later.
- The bench's GROUP_STATUS check skips the reference member when the
  expected reference lies at delay 0; the new cases read that field
  directly.
