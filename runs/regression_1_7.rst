Regression and trial layout of release 1.7's RTL
================================================

Run ``regression_1_7`` checked the mends of five faults that cases at the
ports of release 1.6 showed. Nine regression cases were added for them,
from the specification and the interface specification. Each was first run
on the RTL of release 1.6 (commit 3c09fe3) with the final testbench, where
it must fail, and then on the mended RTL, where it must pass. Run
``trial_1_7`` laid out the mended RTL and timed it with the sign-off
command. The release run of release 1.7 has not been made.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Fault and cause
     - Change
   * - Controller
     - The epoch kept only the time of its latest member, so a latest member that lost its alignment after its report stopped the group, though other members were OK at the close
     - The epoch keeps its latest and second latest member; the second takes the place of a lost latest, and the close reads the new reference's origin from its record
   * - Controller
     - A bad string's report counted in an epoch that no good string had named, and stayed there when a good string of the next MFI named it, so the group formed with its earliest member alone
     - A string's start frame places it in the epoch of its own string: a string of a later string drops a first epoch that has no list, a bad string of a later string closes the open epoch first, and a bad string of the closed epoch's string counts in no epoch; every fresh opening clears the group's pending close request
   * - Scheduler, group state, bank port
     - A group was read at most every second cycle, so with back-to-back bytes its reader lagged by half a frame's payload bytes and a group near the delay limit overran
     - A group that no other group competes with is read again in the cycle of its R1, for its next member from the late read-state data; the read gives way for a busy bank or a port B write of its record, and a bank with one queued word takes the read while the read in R1 goes elsewhere
   * - Controller, group state
     - A member whose bytes stop stayed aligned and owed a report in every epoch, so every epoch closed at the 16-frame timer: a forming group always aligned again, and an active one overran while its reader waited
     - A member that missed its report owes none until a string of it comes again; the timer runs 142 frames from the string start of the earliest member that starts the close; an epoch closes when its reader waits at its boundary with a fill plus delay of 470 (VC-12) or 351 (VC-11) and the reference has reported
   * - Group state
     - The list switched in the read that reached the boundary with the list ready, or in the write that set ready with the reader waiting, so the two in one cycle switched neither way
     - The write that sets ready also switches when the same cycle's read reaches the boundary

The specification, the interface specification (burst figure), the
microarchitecture description, the reference model and the list switch
model changed with these rules. The group's pace and the start frame of its
epoch first stood in the group entries, which put 1,316 and 1,317 flops in
the core scan chains of a trial layout against the bound of 1,250; they now
stand in half a read-state word of each group (commit 4b9258d), and the
chains hold 1,237 or 1,238 flops.

New cases on release 1.6
------------------------

Each new case from seed 1, with the final testbench, on the RTL of release
1.6, with its first error:

.. list-table::
   :header-rows: 1

   * - Case
     - First error on release 1.6
   * - ``lost_latest_ok_vc12``
     - cycle 471,119: GROUP_STATUS of group 4: state 1, expected active (the reader overran while it waited for the 16-frame timer, which hides the stop of the lost latest member at this frame)
   * - ``lost_latest_ok_vc11``
     - cycle 571,583: GROUP_STATUS of group 4: state 1, expected active (the same)
   * - ``first_strings_bad_vc12``
     - cycle 405,777: group 4: byte 2a starts no string, then member 57: lr_status 1, expected 0, and reference member 40, expected 74
   * - ``first_strings_bad_vc11``
     - cycle 492,585: the same
   * - ``silent_reenable_vc12``
     - cycle 1,090,438: group 4: no string read within 296 frames of its enable in string 32
   * - ``silent_real_frame_vc11``
     - cycle 4,277,876: group 4: 34,702 cycles between the last column of string 31 and the first of the next, at most 823 before; seeds 6 and 7 overran
   * - ``limit_burst_vc12``
     - cycle 232,175: group 4 stopped while it read string 30 at byte 120, members at 0, 232 and 492 byte times, GROUP_STATUS 01ec0009 (aligning, overrun alarm)
   * - ``limit_burst_vc11``
     - cycle 281,567: group 4 stopped while it read string 30 at byte 74, members at 0, 232 and 364 byte times, GROUP_STATUS 016c0009
   * - ``full_48_vc11`` (48-group bench)
     - cycle 2,796,544: group 39 stopped while it read string 12 at byte 0, GROUP_STATUS 00000009

``full_48_vc11`` meets the fault only because the demapper holds group 39's
credits until cycle 5,749 of frame 257, so that the boundary read and the
close of epoch 11 fall in one cycle; a plain full load never brought them
together.

First mends
-----------

The first mend of the silent member (commit 51e3086) timed the close 142
frames from the earliest member's string start, on the reading that the
earliest member has then written 14 frames of the next string. The next
string's payload starts three frames before its string start, so it had
written 17 (578 payload bytes at VC-12), and ``lost_latest_ok_vc12``,
``lost_latest_ok_vc11`` and ``silent_real_frame_vc11`` still overran from
every seed while the reader waited for the timer (fill 224 and delay 280
at frame 273, 3 frames before the timer). The same commit dropped the first
epoch of the bad first strings, but the end-of-sweep close request raised
for it survived and closed the new epoch at its first report, so
``first_strings_bad_vc12`` and ``_vc11`` failed as on release 1.6. Commit
8276276 added the close at the waiting reader's limit and the clearing of
the request at every opening, and the five cases passed.

The seeds then found a third: with the timer based at the string's end,
124 frames after its start, a member whose string completed and was taken
in frame 123 of its start frame read its epoch as 31 frames old, and the
epoch closed at once with its first report. ``provision_vc12`` and
``first_crc_vc12`` failed from seeds 6 and 7 on commit 4b9258d:

.. code-block:: text

   regression-seeds: seed 6 provision_vc12 ERROR cycle 226190: member 161: lr_status 1, expected 0 (report of string 29)
   regression-seeds: seed 7 provision_vc12 ERROR cycle 227516: group 0: byte 18 starts no string; members are in strings 29 to 30; equals payload 0 of member 100 in string 30

Commit 885ab3f bases the timer 122 frames after the string start and fires
it 20 frames later, at 142 frames as before, and both cases pass from both
seeds. The trial layout and the mutant run below are of commit 4b9258d,
before these two constants changed.

Mended RTL
----------

On commit 4b9258d, ``make -j 8 regression``, the forty-four cases of the
default bench from seed 1, 46 runs in 5.6 minutes:

.. code-block:: text

   regression: PASS, 46 runs

``make regression-48`` passed ``full_48_vc11`` (93 s), and ``make
regression-check-bad`` saw the lost-read checker fail first on the copy
with the lost member kept in the list:

.. code-block:: text

   regression-check-bad: first error: ... lost_read_check: read of member 40 of group 4 without a join tag, lost at cycle 419523, from the list closed at cycle 427933
   regression-check-bad: PASS, the checker failed the patched RTL first

On commit 885ab3f, ``make -j 7 regression-seeds`` ran the forty-six cases
of the default bench from each of the seeds 1 to 8, 368 runs in 36
minutes, and every run passed; ``make regression-48`` and ``make
regression-check-bad`` passed again.

.. code-block:: text

   regression-seeds: seed 8 PASS silent_real_frame_vc11
   regression-seeds: PASS, 368 runs

The sign-off bench (``make bench``) passed its five runs with 8,568 bytes
a frame, and the reference model's 87 unit tests passed. A CI dry run of
commit 885ab3f on a clean clone with an empty HOME ended 8 passed, 1 open
(the listed mutant miss, 24 of 30 and 14 of 20 again, 93.4% of lines and
91.8% of branches), 0 failed, in 25 minutes. ``make model``
passed with all 19 variants failing as expected, on the list switch model
of the consecutive read (73,308 states in 3 s).

Review of the consecutive read
------------------------------

The consecutive read changes the read pipeline, so it was reviewed as the
plan was, by cases worked cycle by cycle and probe runs outside the tree.
No fault was found in the port A and port B conflicts, the credits, the
bank reservation and write queue, the switch at the boundary, the fill
judgement or the lost-read checker. With the members in different banks
the highest fill with back-to-back bytes was 18 to 20, fill plus delay 498
to 500 against 504 (VC-12) and 370 to 372 against 376 (VC-11). Members that
share a bank still overrun at the VC-12 limit:

.. code-block:: text

   ERROR cycle 405095: group 4 stopped while it read string 30 at byte 7714 ... GROUP_STATUS 01ee0009 (aligning, overrun alarm 1)

(members 40 and 48, both in bank 0, at 0 and 494 byte times, fill 24 and
fill plus delay 504). The design review table lists it as R7, open.

Trial layout
------------

Run ``trial_1_7`` built the base of commit 4b9258d with the flow of release
1.6 (``make final`` with ``THREADS=6``, 7 minutes) and timed it with the
sign-off command, then ran round 0 at both ECO clocks, round 1, and the
``frozen`` check of both revisions on the stepping. The picture
``runs/images/final_trial_1_7.png`` is the flow's own picture of this base
(``make final``), before round 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``release_1_6``)
     - Trial (``trial_1_7``)
   * - Cells after synthesis, registers
     - 46,107, 9,912
     - 47,849, 10,039
   * - Utilization projected at placement; scan chains
     - 51.85% finished; 1,221 or 1,222 flops
     - 52.18%; 1,237 or 1,238 flops
   * - Placed cells, cell area (memories and fill aside)
     - 60,400, 1,072,394 um2
     - 62,680, 1,105,292 um2
   * - Utilization, finished
     - 51.85%
     - 52.14%
   * - Global route overflow, router violations
     - 70 tracks on 39 edges; 0
     - 72 tracks on 70 edges, all with free tracks; 0
   * - Setup, func, slow, at 11.690 / 11.183 / 10.716 ns (sign-off, round 0)
     - +1.446 / +0.954 / +0.501 ns
     - +0.544 / +0.052 / -0.401 ns (23 ends at 10.716 ns)
   * - Hold, func, fast (sign-off)
     - +0.064 ns
     - +0.077 ns
   * - Insertion, mean, skew, registers in 2.4 to 3.0 ns (flow)
     - 2.706, 2.625, 0.228 ns; all
     - 2.916, 2.787, 0.351 ns; all

The worst paths at every clock leave a read-state memory's data output
(6.84 ns access) for the scheduler's ``blocked`` flags through the compare
of the next member with the controller's write address, now also the
consecutive read's cancel. The synthesized netlist put chains of drive-1
inverters on them, so the base lost 0.9 ns of the slack that release 1.6
had there. At 10.716 ns, 17 ``blocked`` flags, the read enable of RS0 and
five of the controller's port B registers missed. Round 1
(``eco/rounds/round_1.tcl``) resized 14 cells and moved 5, none added:

.. code-block:: text

   eco-bounds: PASS cell area 1105326.2 um2 against 1105291.8 um2 of the base, +0.003% (at most +3%)
   eco-bounds: PASS cells moved 5 of 62680, 0.008% (at most 5%), such as _041076_
   PASS  frozen       6 of 6 items passed, 184 s
   PASS  slack        39 of 39 items passed, 294 s
   figures: period_ns=10.716 setup_slack_ns=0.010325 hold_slack_ns=0.077937

The stepping meets 10.716 ns by +0.010 ns at sign-off (the round's own
extraction had +0.084 ns) and 11.183 ns by +0.463 ns, the ``frozen`` check
of both revisions judges it and passes, so ``signoff/pending`` no longer
lists ``frozen``, and ``make eco-equivalence`` proved the stepping's
netlist equal to the RTL. The floorplan check
passed the placed layout, chains included:

.. code-block:: text

   check: PASS utilization 51.57% placed (cells 1041103 um2, memories 4836970 um2), 52.18% projected finished
   check: PASS scan chain length (at most 1250 flops, balanced within 1)

Three earlier layouts on the way decided the steps above. That of commit
51e3086, before the consecutive read (49,571 cells after synthesis),
missed 10.716 ns by 0.022 ns at round 0, and its round 1 stopped with
ODB-0368 on the dont-touch pin buffer of bank 4, which commit df22170
mends. That of commit 9506ff7, with the consecutive read (50,118 cells),
missed by 0.116 ns and met it after round 1 (+0.142 ns). That of commit
8276276 (50,334 cells, 10,668 registers) missed by 0.025 ns at RS0's read
enable, met it after round 1 (+0.068 ns), and failed the chain bound.

Mutants and coverage
--------------------

``signoff run signoff/vcat_deskew.toml -j 4 --only
lock,design,bench,coverage,mutants`` on commit 4b9258d (29 minutes):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 775 s
   OPEN  mutants      1 of 2 items passed, 1725 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Lines 93.4% and branches 91.8% are covered (bar 90%), and 14 of 20 mutants
in control logic are caught (bar 70%). Four of the six survivors over all
modules change no output (23, 26, 27, 30, as the rows of
``signoff/pending`` say). Survivor 29 never sets the wait-full mark of one
group entry, and 105 takes the waiting reader's close off the controller's
priority: no run of the sign-off bench makes a reader wait at its boundary
near the overrun limit, so the bench needs a case for them. The miss
stays listed for each revision.

Not run
-------

The release run, with the whole sign-off of every revision, the views,
``make scan-shift`` on the layout, ``make regression-probe`` and ``make
regression-coverage`` were not run on main's RTL.

A whole sign-off run of the base (``signoff run signoff/vcat_deskew.toml
-j 4``, 151 minutes) was made on the layout of commit 9506ff7, whose RTL
lacks the last two RTL commits, so its figures are not main's. Its
testbench then set the design's group count, which commit 07f34aa took
out again, so every check that builds the bench on a netlist could not
run:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/parameters: 1 overrides of the design's parameters: tb/vcat_deskew_tb.sv:49 vcat_deskew #
   ERROR gatesim      0 of 2 items passed, 427 s
   ERROR power        0 of 1 items passed, 469 s
   ERROR ir           0 of 1 items passed, 469 s
   PASS  lvs          11 of 11 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 9028 s
   FAIL  record       9 of 16 items passed, 0 s
   SIGNOFF FAIL vcat_deskew (not signed off): 24 passed; failed: design, gatesim, power, ir, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

DRC with the kit's extra rules, LVS, antennas, routing, equivalence,
crossings, slack at every corner (+0.829 ns), electrical and the rest
passed on that layout. ``record`` compares with release 1.6's row of
``runs/signoff.csv``, which only a release run rewrites.
