Returns, late joins and catch-ups in the regression
===================================================

Release 1.3 signed off every revision, but its testbench never let a member
that carries payload align again after a loss, never ran the VC-11 join 35
strings after alignment that the protocol models ask for, never reached the
catch-up that the group state keeps after a switch, and drew no join delay
from the seed. Six regression cases now cover these, and the reference model
has the rows and known answers that they need (Protocol models, section
Reference model). The RTL, constraints, flow and layouts are unchanged.

The cases, described in the testbench's description (section Regression
cases), are:

.. list-table::
   :header-rows: 1

   * - Case
     - What it adds
   * - ``return_vc12``, ``return_vc11``
     - Members that carry payload lose alignment and return, at the
       shortest frame for 16 members. The reference members of groups 2 and
       5 are lost for the string whose neighbours share a start pointer
       (one string at VC-12, two at VC-11), group 7 loses a member for 1 to
       4 strings, group 12 (without LCAS) stops and aligns again, and in
       group 21 the far end marks the lost member DNU
   * - ``return_overlap_vc12``
     - Two losses that overlap in one group, so the reference moves down
       twice and then up to a member more than 16 bytes before the pace
   * - ``return_path_vc12``, ``return_path_vc11``
     - The same, with member 140 of group 5 moved to a path 3 to 5 frames
       longer during its loss, so that its return string completes while
       the reader waits at its boundary
   * - ``late_join_vc12``
     - Groups 17 and 18 as before. Groups 19 and 20 draw the join delay
       behind the reference, the ADD string and the time in ADD. Groups 21
       and 22 reach the catch-up kept after a switch with legal traffic
   * - ``catch_up_pair_vc12``
     - The stimulus of ``late_join_vc12`` with the readers of groups 21 and
       22 waiting at the same boundary, so they catch up together
   * - ``join_35_vc11``
     - A VC-11 member that comes up 35 strings after its group aligned and
       joins at read offset 1,408
   * - ``provision_vc12``, ``first_crc_vc12``
     - Software in service: groups disabled while they read and enabled
       again, a member moved between disabled groups against its bytes, the
       members of a disabled group, ``GROUP_CONFIG`` read back, thirteen
       mailbox commands outside the register map. ``first_crc_vc12`` adds a
       CRC error in the first string of a group's earliest member

Runs
----

Run ``regression_returns``: on a clean clone of commit 1ea4868 with an
empty HOME, ``make -j 4 regression-seeds`` (112 runs, 27 minutes while the
coverage run shared the machine), then ``make -j 4 regression`` and ``make
regression-bad``, and beside them ``make -j 4 regression-probe``. Every run
outside the list of misses passed, every listed miss failed, and both
targets ended with their OPEN line. Earlier runs on commits 209f595 (eleven
cases) and 768e52c (thirteen) gave the same verdicts, cycles and probe
counts for the cases they had.

.. code-block:: text

   regression-seeds: OPEN, 35 listed misses of 14 cases from 8 seeds
   regression: OPEN, 5 listed misses of 14 cases
   regression-bad: PASS, the check failed on the wrong expected figure
   regression-probe: every run gave its probe totals

Verdict and core cycles of each case and seed (P passes, F fails):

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
     - P 2,844,972
     - P
     - P
     - P
     - P
     - P
     - P
     - P
   * - ``full_vc11``
     - P 2,847,985
     - P
     - P
     - P
     - P
     - P
     - P
     - P
   * - ``skew_vc12``, ``skew_vc11``
     - P 5,670,632
     - P
     - P
     - P
     - P
     - P
     - P
     - P
   * - ``late_join_vc12``
     - P 1,584,473
     - P 1,284,845
     - P 1,287,223
     - P 1,589,229
     - P 1,586,851
     - P 1,282,467
     - P 1,282,467
     - P 1,270,577
   * - ``catch_up_pair_vc12``
     - **F** 1,584,473
     - P 1,589,229
     - P 1,591,607
     - P 1,589,229
     - P 1,586,851
     - P 1,586,851
     - P 1,586,851
     - P 1,593,985
   * - ``return_vc12``
     - P 1,797,832
     - P 1,357,198
     - P 1,574,920
     - P 1,794,376
     - P 1,797,838
     - P 1,355,464
     - **F** 1,576,648
     - P 1,794,376
   * - ``return_vc11``
     - P 2,146,936
     - P 1,882,744
     - P 2,146,936
     - P 1,882,744
     - P 2,149,000
     - P 1,620,616
     - **F** 1,620,616
     - P 2,149,006
   * - ``return_path_vc12``
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
   * - ``return_path_vc11``
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
   * - ``provision_vc12``
     - P 905,822
     - P 905,822
     - P 905,863
     - P 904,094
     - P 905,822
     - P 905,863
     - P 905,822
     - P 905,822
   * - ``return_overlap_vc12``
     - P 1,906,209
     - P 1,904,577
     - P 1,904,577
     - P 2,111,841
     - P 2,111,841
     - P 1,906,209
     - P 2,115,105
     - P 2,113,473
   * - ``first_crc_vc12``
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
   * - ``join_35_vc11``
     - **F** 9,238,449
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**
     - **F**

The full-load cases print 8,568 bytes a frame at VC-12 and 8,400 at VC-11
from every seed, and their cycles and those of the skew cases are the same
from every seed, as in run ``regression_seeds``.

What the seeds drew
~~~~~~~~~~~~~~~~~~~

Each log prints its drawn values on ``draw:`` lines. The losses of
``return_vc12`` (group, member, first lost string, strings lost, MFAS
position of the error):

.. list-table::
   :header-rows: 1

   * - Seed
     - Group 2
     - Group 5
     - Group 7
     - Group 12
     - Group 21
   * - 1
     - 50, 30, 1, 11
     - 140, 31, 1, 1
     - 90, 31, 4, 10
     - 170, 30, 3, 5
     - 217, 30, 2, 6
   * - 2
     - 50, 31, 1, 9
     - 140, 30, 1, 8
     - 77, 31, 2, 5
     - 170, 30, 1, 5
     - 217, 30, 1, 6
   * - 3
     - 50, 30, 1, 6
     - 140, 31, 1, 3
     - 90, 30, 2, 5
     - 187, 31, 1, 1
     - 217, 31, 1, 9
   * - 4
     - 50, 30, 1, 7
     - 140, 31, 1, 1
     - 64, 30, 3, 6
     - 170, 31, 4, 6
     - 234, 30, 1, 5
   * - 5
     - 50, 30, 1, 2
     - 140, 31, 1, 10
     - 103, 30, 2, 1
     - 204, 31, 4, 3
     - 234, 31, 2, 4
   * - 6
     - 50, 31, 1, 1
     - 140, 30, 1, 1
     - 64, 30, 2, 8
     - 170, 30, 2, 9
     - 200, 30, 1, 1
   * - 7
     - 50, 31, 1, 3
     - 140, 31, 1, 9
     - 77, 30, 4, 2
     - 187, 30, 4, 5
     - 217, 31, 1, 1
   * - 8
     - 50, 30, 1, 2
     - 140, 30, 1, 3
     - 77, 30, 4, 1
     - 204, 31, 1, 11
     - 217, 31, 2, 7

``return_vc11`` draws the same way, with groups 2 and 5 always two strings
long. In ``return_path_vc12`` member 140's new path is 282 to 344 byte
times. The joins of ``late_join_vc12`` (byte times behind the reference, ADD
string, strings in ADD):

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Group 19
     - 76, 30, 2
     - 83, 30, 2
     - 356, 30, 2
     - 98, 31, 2
     - 4, 31, 2
     - 198, 30, 2
     - 332, 30, 1
     - 376, 31, 1
   * - Group 20
     - 243, 31, 2
     - 303, 30, 2
     - 157, 31, 1
     - 300, 30, 1
     - 281, 30, 2
     - 272, 30, 1
     - 25, 30, 2
     - 258, 31, 1

The catch-up kept after a switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The probe (``tests/probe/catch_up_probe.sv``) counts the group state's
branch that keeps a reader catching up after it waited at its boundary. With
no forced input it now counts ``kept`` above 0 in every run of
``late_join_vc12``, ``catch_up_pair_vc12`` and the path cases, and in none of
the other cases (mirror errors 0 in every run):

.. list-table::
   :header-rows: 1

   * - Case
     - ``kept`` (all of them also ``spared``), seeds 1 to 8
   * - ``late_join_vc12``
     - 13, 12, 12, 12, 12, 12, 12, 13 (groups 21 and 22 only)
   * - ``catch_up_pair_vc12``
     - 17, 15, 15, 16, 15, 16, 15, 15
   * - ``return_path_vc12``
     - 28, 24, 17, 25, 23, 28, 36, 53
   * - ``return_path_vc11``
     - 1, 3, 2, 7, 6, 8, 4, 10

In group 21 a member eight frames behind the reference owes a report after
a late ADD string, and its NORM string has a CRC error. The epoch waits for
it, the reader waits at its boundary until its fill is near 240, and the bad
string closes the epoch without giving the member an origin, so it cannot
become the latest member and the reference stays. In group 22 the late member
returns to IDLE instead, and its IDLE string is not in the group. A first
candidate, a member that joins from IDLE behind an aligned group, does not
reach the branch: in the group's first epoch every member without a good
string owes a report, so the IDLE member takes its origin there and later
becomes the latest member.

Misses
------

Five faults of the engine show in the new cases. Each is listed in
``signoff/pending`` and ``REGRESSION_MISSES``. The reference cases
``miss_early_close_vc12``, ``miss_path_change_vc12``, ``join_35_vc11`` and
``miss_first_crc_vc12`` give the model's answer at string level.

Epoch closed early after a loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``return_vc12`` from seed 7, group 21 (LCAS): members 217 (SQ 1, 10 byte
times), 200 (SQ 2, 221) and 234 (SQ 0, 272).

.. code-block:: text

   ERROR cycle 457748: member 234: lr_status 1, expected 0 (report of string 30)
   ERROR cycle 460026: group 21: byte e2 does not follow string 31 at byte 0 (  string 31 members 234 217 200 expects 58); ...
         equals payload 0 of member 217

Member 217 reported string 30 and lost its alignment at position 1 of string
31 (cycle 451528), before epoch 30 closed, since member 234 is 262 byte times
later. The next sweep no longer counted 217 as owing a report, while its
report stayed in the epoch's count, so the reports of 217 and 200 closed the
epoch at cycle 455144, before 234 reported. The controller then took 234's
string as late, reported it FAIL and left it out of the list of string 31.
``return_vc11`` fails the same way from seed 7 in the first epoch (member
300, string 29, cycle 283382).

- Unit: controller, the sweep's count of members that owe a report.
- Rule: Deskew engine specification, Controller, Group epoch ("the epoch
  waits for the members that owe a report") and Verification notes ("no
  close before a member within the delay limit has reported"). The
  counting sentence read alone allows the close, so it needs the same fix.
- Model (``miss_early_close_vc12``): member 234 OK in string 30 of the run
  and first in the list of string 31. Engine: FAIL, and 217 first.
- Change: count a member in the sweep also while it has reported in the
  open epoch, by adding that report-tag compare to the sweep's count (a few
  gates and one compare that the controller already makes elsewhere, about
  10 to 20 cells).

Old origin after a return on a longer path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``return_path_vc12`` and ``return_path_vc11`` from every seed, group 5:
member 140 loses its alignment for one string and comes back on a path
longer by 117 byte times (seed 1, VC-12).

.. code-block:: text

   ERROR cycle 900167: group 5: byte e1 does not follow string 33 at byte 2 (  string 33 members 110 123 140 expects ca)

The member stays joined through its loss, so it keeps the origin it took
when the group aligned, and its bytes are read 114 payload bytes from where
they are written. The group then stops on the overrun of its reference count,
which also used that origin, and aligns again.

- Unit: controller, the join tag of a returning member.
- Rule: the specification does not say that a member that returns after a
  loss takes its origin again. Its Sequence lists section gives the origin
  of a member that joins, and the aim that every member reads the same
  payload position at the same offset, which the engine breaks here.
- Model (``miss_path_change_vc12``): new origin 399 against 285 before the
  loss, the slip of 114 bytes. Engine: the old origin.
- Change: clear the join tag at the visit that finds a loss, in the record
  write that already clears the taken mark, so the member takes a new
  origin from its first good string after the return (about 5 cells).

Report tag 0 taken for a report at MFI 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``join_35_vc11`` from every seed: member 334 comes up 35 strings after its
group aligned, and its first string, 64, has MFI 0.

.. code-block:: text

   ERROR cycle 8741998: member 334: lr_status 1, expected 0 (report of string 64)
   ERROR cycle 8747303: GROUP_STATUS of group 0: reference member 301, expected 334
   ERROR cycle 8747303: GROUP_STATUS of group 0: differential delay 0, expected 57

The controller takes a member as still owing a report while its report tag
differs from the epoch's MFI. The initialization walk leaves the tag at 0,
so at MFI 0 the member seems to have reported already. The epoch closes at
the end of a sweep before its ADD string, which then comes late and fails
it. It takes its origin one string later, at offset 1,536, and every byte is
correct. With the member's first string at MFI 31 the case passes.

- Unit: controller, the missing-report test of the sweep.
- Rule: Deskew engine specification, Controller, Group epoch: a
  provisioned, aligned member within the limit and not IDLE owes a report.
- Model (``join_35_vc11``): member 334 joins with string 64 at offset 1,408
  and becomes the reference. Engine: FAIL, reference 301.
- Change: take a member with no string since its alignment (``taken`` 0)
  as owing a report whatever its tag (about 3 cells).

Catch-up that ends at a fill of 32
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``catch_up_pair_vc12`` from seed 1: the readers of groups 21 and 22 wait at
the boundary of string 32 with a fill of 239 and catch up together through
an output they share with the other groups.

.. code-block:: text

   ERROR cycle 958376: GROUP_STATUS of group 22: state 1, expected active
   ERROR cycle 958376: GROUP_STATUS of group 22: overrun alarm

Group 22's first fill below 33 is 32 (cycle 940546), on the first byte of a
burst of five bytes of its reference member 223, which arrive every third
cycle. The group, picked at most every second cycle with two members in a
column, reads a column every fourth cycle at best, with four credits or more
in hand. At cycle 940558 the fill is 33, an overrun for a reader that no
longer catches up. The group stops at cycle 940744, aligns again on string
32 and loses bytes 488 on of that string. Seeds 2 to 8 end the catch-up at a
fill of 16, 17 or 26 and pass.

- Unit: group state, the end of a catch-up. The reference model leaves out
  fill and overrun, so it has no answer here beyond the list, which is
  unchanged.
- Rule: the engine follows the specification (Reading: a catch-up lasts
  until the fill next falls below 33). That leaves the reader none of the
  16 bytes of backlog that the reader lag allows for (Sizes and margins), so
  the rule itself lets a legal reader overrun.
- Change: end a catch-up at a fill of 16 or less, with one more compare in
  the shared judge stage (51 cells with its register in a synthesis of the
  compare alone). A copy of the RTL with that change, outside the project,
  passed this case from all eight seeds and ``late_join_vc12`` from seed 1;
  nothing else was run on it.

Bad first string before the first epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``first_crc_vc12`` from every seed, group 5 (LCAS): member 150 (SQ 0, delay
0) has a CRC error in string 29, its first, and member 151 (SQ 1) lies 75
byte times behind it.

.. code-block:: text

   ERROR cycle 244543: group 5 sent no checked string within 140 frames (0 bytes out)
   ERROR cycle 244592: GROUP_STATUS of group 5: state 1, expected active

Member 150's bad string is reported FAIL at cycle 224530, before member 151's
good string opens the group's first epoch (cycle 228061). The controller
counts a bad string that has no epoch to report to as an error only
(microarchitecture description, Controller), so member 150 still owes a
report, and the epoch waits for its 16-frame close. By the RTL, that close
comes more than 139 frames after member 151's string started, so the first
alignment is not activated and the group aligns again. It sends no byte of
string 30 and reads from string 31 with both members, every byte correct.
This chain is read from the RTL and the group's state, which stays 1 without
an overrun alarm for at least 30 frames; it was not traced cycle by cycle.

- Unit: controller, a bad string before a group's first close.
- Rule: Deskew engine specification, Controller, New string ("a bad string
  still counts as the member's report for the group's epoch") and Group
  epoch. The 139-frame limit on a first activation is the microarchitecture
  description's, not the specification's.
- Model (``miss_first_crc_vc12``): list [151] from string 30 of the run at
  boundary 154, and both members from string 31. Engine: no byte of string
  30, then both members from string 31.
- Change: let a member whose last string was bad before the group's first
  close owe no report in the sweep's count (a gate on the count, about 5
  cells), or let that bad string open the first epoch as it opens a later
  one.

Coverage and mutants
--------------------

``make regression-coverage`` runs the sign-off command's coverage and mutant
checks with the regression cases from seed 1 as a second bench. Run
``coverage_before`` used the same configuration on commit c33ab57 with the
five cases of release 1.3. Run ``coverage_after`` ran on commit 1ea4868 with
the nine cases that pass from seed 1 (the five, ``return_vc12``,
``return_vc11``, ``return_overlap_vc12`` and ``provision_vc12``), and gave
the same figures and uncovered branches as a run on commit 768e52c without
``return_overlap_vc12``. The cases that fail from seed 1 are
left out, because the mutant check needs every run to pass. An earlier run
on commit db7c3d4, without ``provision_vc12``, gave 95.2% of lines and 93.9%
of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off runs alone (release 1.3)
     - ``coverage_before``
     - ``coverage_after``
   * - Lines
     - 94.7%
     - 94.9% (1,385 of 1,459)
     - 97.7% (1,426 of 1,459)
   * - Branches
     - 93.2%
     - 93.6% (566 of 605)
     - 96.2% (582 of 605)
   * - Mutants, all modules
     - 26 or 27 of 30
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20

Only the sign-off runs bind at a release, and they are unchanged. The
mutants are drawn from the RTL's text, which did not change, so both runs
drew the same 50. The survivors are the same in both: 21, 24, 25 and 27 over
all modules and 90 in control logic. None of them can change an output, for
the reasons in the README's Status, so no stimulus can kill them.

The 23 branches that ``coverage_after`` leaves uncovered, with what reaches
each. Nine cannot be reached by legal input: the defaults of the fully
decoded ``phase`` and ``mb_phase`` cases, the port B wait in ``EPOCH_FIRST``,
the close without an earliest time, the two group-number clamps of the group
state, the failing side of its credit assertion, the byte-index cap of the
overhead extractor and the scan-mode arm of the reset synchronizer. The
other fourteen can be reached and no passing case reaches them: a member
provisioned in group 24 to 63, 255 earlier CRC errors of one member, a CRC
error before a group's first epoch (reached only by the failing
``first_crc_vc12``), IDLE members that report first, a member 20 frames
behind, and two closes in one sweep.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Branch
     - Reached by
     - Reason it is not covered
   * - ``controller.sv:294`` cond_else
     - A visit of a provisioned member whose ``MEMBER_CONFIG`` group is 24 to
       63, which the mailbox accepts without ``mb_error``.
     - Every ``MEMBER_CONFIG`` write of the bench names a group below 24.
       Provisioning one member with group 30 would reach it at the member's
       first visit.
   * - ``controller.sv:695`` elsif
     - The same visit of a member whose group number is at or above
       ``NUM_GROUPS``, which the controller then passes over.
     - As for line 294, no member of the runs has a group number of 24 or
       more. The stimulus for line 294 reaches it.
   * - ``controller.sv:710`` cond_then
     - The 256th or a later CRC error of a member, in a string taken while its
       group does not run, so the count holds at 255.
     - It lies inside the arm of line 697 and also needs 255 earlier CRC
       errors, which take about 4.1 s of line time. A member of a disabled
       group that sends 256 strings with CRC errors would reach it in about 50
       million core cycles at the shortest frame.
   * - ``controller.sv:725`` elsif
     - A good new string whose MFI comes after the last closed epoch, visited
       while the group's pending list is ready and not yet switched in.
     - The list waits for its switch for about a frame after the close, and
       only a member about a whole string ahead of its group, far past the
       delay limit, completes a string of a newer MFI in that time. A member
       of an active LCAS group whose MFI runs one ahead of the others at the
       same delay would reach it, because its string forces the close and is
       visited again before the switch.
   * - ``controller.sv:738`` if
     - A new string with a CRC error while the pending list waits for its
       switch, or before the group's first epoch has opened.
     - Every CRC error of the passing cases falls in string 30 or later of a
       member within the delay limit, so an epoch is there to take it.
       ``first_crc_vc12`` reaches it with a CRC error in string 29, but fails
       on it and is left out of this run.
   * - ``controller.sv:741`` cond_then
     - The 256th or a later CRC error of a member, in a string that has no
       epoch to report to.
     - It lies inside the arm of line 738 and also needs 255 earlier CRC
       errors. A group whose members send only strings with CRC errors opens
       no epoch, so 256 such strings (about 50 million core cycles at the
       shortest frame) would reach it.
   * - ``controller.sv:741`` cond_else
     - A CRC error of a member with fewer than 255 errors, in a string that
       has no epoch to report to.
     - It lies inside the arm of line 738. The stimulus for line 738 reaches
       it.
   * - ``controller.sv:773`` else
     - Entry to ``EPOCH_FIRST`` while a read-state access of the controller on
       port B is still in flight.
     - This arm cannot be reached. Both ways into ``EPOCH_FIRST``, from
       ``VISIT_DECIDE`` and from ``SERVICE_DECIDE``, come two or more cycles
       after the controller's last port B access, so ``issue``, ``intent`` and
       ``capture`` are 0 there.
   * - ``controller.sv:811`` cond_else
     - A late good string (an MFI at or before that of the closed epoch) while
       the group's epoch record holds no earliest time, because no member in
       its group has reported in that epoch.
     - Each IDLE member of the runs lies behind a member in its group, so the
       epoch record has an earliest time whenever a late string comes. An LCAS
       group whose two members send IDLE two frames apart would reach it from
       its second epoch on, because that epoch closes at the end of a sweep
       and the later member's string then comes late.
   * - ``controller.sv:850`` else
     - A report of a member that is not in its group (IDLE in an LCAS group)
       which opens the epoch, or which joins an open epoch that has no earliest
       time yet.
     - Each IDLE member of the runs lies behind a member in its group, so it
       reports after the epoch has an earliest time. An LCAS group whose IDLE
       member is a frame earlier than the others, or the group of IDLE members
       for line 811, would reach it.
   * - ``controller.sv:900`` cond_then
     - The 256th or a later CRC error of a member, in a string reported to an
       epoch.
     - It needs 255 earlier CRC errors, about 4.1 s of line time, and no member
       of the runs has more than one. A member that sends 256 strings with CRC
       errors beside a member with good strings would reach it in about 50
       million core cycles at the shortest frame.
   * - ``controller.sv:1177`` if
     - A service pick while no prefetched record is ready and a group still
       asks for a close, which needs two groups to ask for a close in one
       visit, as at a sweep start with end-of-sweep closes.
     - The runs close almost every epoch by its report count, one group at a
       time, and no two end-of-sweep closes fell in one sweep while the
       prefetch queue was empty. Two LCAS groups of IDLE members with equal
       delays, with sparse member numbers or bytes sent back to back so that
       the queue runs empty, would reach it.
   * - ``controller.sv:1227`` if
     - The 16-frame close of an epoch in a group without LCAS, which needs a
       member that owes a report and reports more than 16 frames after the
       first.
     - Every member past the delay limit in the runs is in an LCAS group, and
       the members of groups without LCAS lie within the limit. A group without
       LCAS with one member 20 frames behind the other would reach it at its
       first epoch.
   * - ``controller.sv:1267`` cond_else
     - An epoch close with a latest member but no earliest time.
     - This arm cannot be reached. ``CLOSE_DELAY`` follows only a close whose
       epoch has a latest member, and the visit that set the latest member
       also set the earliest time of that epoch in ``VISIT_OPEN``.
   * - ``controller.sv:1272`` if
     - The first close of an aligning group whose earliest member started its
       string more than 139 frames before, which needs the first epoch held
       open past its normal end.
     - No counted member of the runs lies more than about 15 frames behind its
       group at a first epoch, except member 38 of ``vc12`` (264 frames),
       whose string of an older MFI closes that epoch early. An LCAS group with
       one member 20 frames behind the other would reach it, because its first
       epoch runs into the 16-frame close.
   * - ``controller.sv:1329`` case default
     - A value of ``phase`` outside the 30 named states of its 6-bit type.
     - This arm cannot be reached. The register is reset to ``INIT`` and is
       only assigned named states, so the case is fully decoded.
   * - ``controller.sv:1518`` case default
     - A value of ``mb_phase`` outside the five named states of its 3-bit
       type.
     - This arm cannot be reached. The register is reset to ``MB_IDLE`` and is
       only assigned named states, so the case is fully decoded.
   * - ``group_state.sv:130`` cond_else
     - A ``count_group`` at or above ``NUM_GROUPS``.
     - This arm cannot be reached. The write stage loads ``count_group`` only
       with a byte of a group's reference member, which ``is_reference`` limits
       to groups below ``NUM_GROUPS``, so the clamp could act only on a
       power-up value before the first such byte.
   * - ``group_state.sv:174`` cond_else
     - A ``step_group`` at or above ``NUM_GROUPS``.
     - This arm cannot be reached. ``step_group`` is loaded only from
       ``count_group`` with ``count_valid``, and ``count_group`` is already in
       range.
   * - ``group_state.sv:459`` if
     - A credit count that did not move by its credit less its grant, in the
       function of the credit conservation assertion.
     - This arm cannot be reached by a correct design. It is the failing side
       of the credit conservation assertion, so a run that reached it would
       also fail.
   * - ``ovh_extract.sv:62`` if
     - A byte of a member whose stored byte index is 60 or more in a frame of
       the same parity, which needs more than 60 bytes of one member between
       two frame starts of one parity.
     - This arm cannot be reached by legal traffic as the runs model it. A
       pointer processor sends 35 (VC-12) or 26 (VC-11) bytes of each member in
       every frame, so the index stays at 34 or below, and only a member that
       is silent for an even number of whole frames, or a missing ``pp_fs``,
       carries an old index into a new frame.
   * - ``reset_sync.sv:24`` cond_then
     - ``scan_mode`` at 1, which hands the port reset to the domain.
     - This arm cannot be reached in functional mode. The functional bench
       holds ``scan_mode`` at 0, as the interface specification requires
       outside scan, and scan is left to the scan shift simulation.
   * - ``write_stage.sv:300`` cond_else
     - A byte of a member whose write-state group field is 24 to 63, set by a
       ``MEMBER_CONFIG`` write that the mailbox accepts.
     - Every ``MEMBER_CONFIG`` write of the bench names a group below 24.
       Writing group 30 to a member that sends bytes would reach it.


Readings and doubts
-------------------

- ``provision_vc12`` passes, and leaves open what the interface
  specification does not define: when a disable reaches the demapper port
  (groups sent up to 11 correct bytes in the 50 cycles after the command
  completed), the alarms of a disabled group, and the outcome of a mailbox
  command outside the register map (each of the thirteen ended with
  ``mb_error`` 1 and ``MB_RDATA`` 0).

- The specification's new-string rule compares bits 8 to 4 of the start
  pointer, which repeat two strings apart at VC-12 and three at VC-11. Only
  the microarchitecture description (section Decisions) clears the taken
  mark at a loss, which lets the first string after the return count. Every
  return case relies on it, and passes on it.
- Sequence lists gives the list of string ``M + 1`` from the members OK at
  the close of epoch ``M``. A loss found before a late close makes the
  member FAIL at the close, although its string ``M`` was good, and the
  engine, the model and the bench keep it in the list.
- With an unchanged delay the engine keeps the reader at the pace of the lost
  reference member, so the reader never waits for its return. The
  specification's Reading, read to the letter, would instead give an overrun
  when the reference moves to an earlier member, which ``vc12`` already
  treats as wrong.
- A reading of the count's resynchronization raised a doubt: with the hint
  that the new reference is later than the pace, a positive difference is
  taken as a wrap, and a move up to a member earlier than the pace is a
  jump ahead. ``return_overlap_vc12`` makes that move in group 3 from every
  seed (72 to 135 byte times before the pace), and the engine ignores the
  jump and keeps the pace, with every byte correct. A temporary probe, not
  kept, showed the hint at 0 at every reference change of the group. A move
  to a member later than the pace with a positive difference is reached by
  no passing case, since only the path cases bring a member back later than
  the pace.
- The overhead extractor caps a member's byte index within a frame at 60. A
  member that sends no byte for an even number of whole frames would carry
  its old index into a new frame there, with a wrong string-start stamp. The
  specification does not say whether a member may go silent, and no case
  does it.
