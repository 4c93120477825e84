Regression of the mended RTL
============================

Run ``regression_mends`` checked the mends of the faults that release 1.4's
regression and cases at its ports found. Sixteen regression cases were
added for them, from the specification and the interface specification.
Each was first run on the RTL of release 1.4 (commit 37a0add) with the
final testbench, where it must fail, and then every case was run from
seeds 1 to 8 on the mended RTL, where every run must pass.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Fault and cause
     - Change
   * - Controller
     - A report tag with no valid mark counted as a report: 0 after the walk, or an old MFI across a disable
     - A ``reported`` mark in the read state, cleared once the tag's epoch has closed or the group stops
   * - Controller
     - A member that reported and then lost its alignment left the next sweep's count while its report stayed counted
     - A member counts while aligned or reported in the open epoch
   * - Controller
     - A bad first string before the group's first close only counted as an error
     - It opens the epoch of its own MFI, which a good string of another MFI replaces while it has no list
   * - Controller
     - The sequence alarm's gap rule and a group without LCAS saw a member out of alignment only at a visit inside the open epoch
     - Each sweep notes, per group, a member out of alignment for the next epoch
   * - Controller
     - A member unprovisioned through a loss of alignment kept ``taken``
     - A ``MEMBER_CONFIG`` write clears the member's ``taken``, ``reported`` and ``previous_good``
   * - Controller
     - The join tag survived a loss of alignment, so a returning member kept its origin
     - The visit that finds the loss clears the tag
   * - Controller
     - Any member's report, IDLE included, started the 16-frame close
     - The close counts from the first report of a member that sets the group's times
   * - Controller
     - An added member with a much shorter path set the earliest time and failed the working members
     - In an active group a joining member is measured against the joined members and refused past the limit
   * - Controller
     - A member that missed its report was never made FAIL, and a stop waited for a boundary that a silent reference never brings
     - The first visit after a close fails such a member; a silent reference lets the stop go at once
   * - Controller
     - The close cleared the excess-delay alarm before the member past the limit reported
     - Every visit of such a member keeps the alarm set
   * - Group state
     - The count's resynchronization ignored a jump ahead after a change of reference
     - A jump ahead is taken at the first new-reference byte after the next switch
   * - Group state
     - The overrun limit of 33 left 16 bytes of backlog for a frame of back-to-back bytes, and a catch-up ended at a fill of 32
     - Reader lag 50 (VC-12) and 41 (VC-11), overrun at 51 and 42, catch-up ends at 16 or less; delay limit 475 and 356 byte times
   * - Group state, controller
     - A stop cleared an RS-Ack toggle that its last epoch made due
     - The toggle is made at the stop
   * - Overhead extraction
     - A member aligned on the walk's zeros as received K4 values
     - A count of received K4s while hunting
   * - APB registers, controller
     - ``mb_done`` before ``mb_busy`` fell; a reset alone made an alarm event; the core reset cleared the mailbox result
     - ``mb_done`` after the acknowledge has fallen; a toggle change counts only after two cycles of core ready; the result registers have no reset

The specification, the interface specification, the microarchitecture and
the reference model changed with these rules.

New cases on release 1.4
------------------------

Each new case from seed 1 on the RTL of release 1.4, with its first error:

.. list-table::
   :header-rows: 1

   * - Case
     - First error on release 1.4
   * - ``mfi_zero_vc12``
     - cycle 204,561: group 4: byte ab starts no string
   * - ``mfi_restart_vc12``
     - cycle 1,210,641: group 4: byte e4 starts no string
   * - ``lost_after_report_vc12``
     - cycle 418,521: member 74: lr_status 1, expected 0 (report of string 30)
   * - ``path_return_vc12``
     - cycle 618,929: group 4: byte 97 does not follow string 32 at byte 2 ( string 32 members 40 74 57 expects 32)
   * - ``first_bad_string_vc12``
     - cycle 224,266: group 4 sent no checked string within 142 frames (0 bytes out)
   * - ``idle_shorter_vc12``
     - cycle 227,529: group 4: byte 68 starts no string
   * - ``add_shorter_vc12``
     - cycle 609,588: member 91: lr_status 0, expected 1 (report of string 31)
   * - ``fixed_realign_vc12``
     - cycle 606,956: group 10: dm_valid with dm_data 00 in cycle 606956 after its stop, while member 200 is out of multiframe alignment
   * - ``silent_member_vc12``
     - cycle 453,033: member 12: no report with lr_status 1 by cycle 453033, 24 frames into string 31, although its string 30 never completed and epoch 30 closed without it
   * - ``reprovision_vc12``
     - cycle 807,526: member 71: no report for      the completion of string 32 (SQ 0 MST 72)
   * - ``alarm_status_vc12``
     - cycle 430,376: GROUP_STATUS of group 6: excess delay 0 in frame 2 of string 31 (006416c2), expected 1 while member 92 is past the limit
   * - ``mailbox_edges``
     - cycle 842: MB_ADDR write in the APB cycle after IRQ_STATUS.mb_done read 1 (poll 3 of trial 0) answered with apb_slverr
   * - ``reference_earlier_vc12``
     - cycle 1,283,181: group 3: byte d4 does not follow string 39 at byte 2 (string 39 members 24 32 48 expects b9)
   * - ``burst_group_vc12``
     - cycle 216,619: group 5: no byte of the group on dm_valid for 3145 cycles since cycle 213474, while it reads string 30 at byte 189
   * - ``burst_members_vc12``
     - cycle 208,738: group 6: no byte of the group on dm_valid for 3145 cycles since cycle 205593, while it reads string 30 at byte 40
   * - ``first_k4_late_vc12``
     - cycle 200,805: member 44: lr_valid with lr_status 0 and SQ 0 in string 36, before 11 K4 bit-1 values since the walk or the start of its path have aligned it

Each case fails at the fault it was written for, and ``mailbox_edges``
shows all three faults of the APB side. The runs took 1 to 48 s each with
``-j 3``.

Mended RTL
----------

``make -j 6 regression-seeds`` ran the thirty cases from each of the seeds
1 to 8 on the mended RTL, 240 runs in 24 min on a machine shared with
other runs, each run 1 to 155 s. Every run passed, the full-load cases gave
8,568 bytes a frame at VC-12 and 8,400 at VC-11 from every seed, and with
``signoff/pending`` empty the judgement ended:

.. code-block:: text

   regression-seeds: seed 8 PASS first_k4_late_vc12
   regression-seeds: PASS, 240 runs

The four runs of the sign-off bench (``workload``, ``vc11``, ``vc12``,
``resets``) passed on the mended RTL, with 8,568 bytes a frame in
``workload``, and so did ``make xcheck`` and the reference model's unit
tests. Two checks of the testbench changed with the specification, each
seen to fail on a bad input: the boundary stall check allows the wait for a
later reference's bytes (``+wait_shift=4`` makes ``return_vc12`` fail by
about 190 cycles), and the RS-Ack check expects the value that the group
holds when the report leaves (``+rs_shift=-1`` makes
``reference_earlier_vc12`` fail).

Trial layout
------------

The flow built the base of the mended RTL once (``make final`` with
``THREADS=8``, 3 min), and the sign-off command timed it on its own
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Mended RTL, trial
   * - Cells after synthesis
     - 43,994
     - 45,048 (9,716 registers)
   * - Setup slack, slow, 11.690 ns (sign-off)
     - +0.808 ns
     - +1.068 ns
   * - Setup slack, slow, 10.716 ns, round 0 (sign-off)
     - -0.137 ns
     - +0.123 ns
   * - Hold slack, fast (sign-off)
     - +0.024 ns
     - +0.089 ns

The ``crossings``, ``electrical`` and ``slack`` checks passed on the base
(39 of 39 slack items). The flow's own final clock report of this trial
failed, with 169 registers below the window of 2.4 to 3.0 ns (mean
2.559 ns), which this record at first left out; run record ``release_1_5``
gives its cause and fix. Round 1 of the ECO, run on the trial base, found no
failing end at 10.716 ns and changed nothing (``make eco-bounds``: 0 cells
added, resized or moved), so the stepping of this layout would be the base
itself. The ``frozen`` check of ``vcat_deskew_eco`` on that stepping
stopped as it did in release 1.2:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself

Mutants and coverage
--------------------

On the mended RTL the sign-off command's mutant check first caught 24 of
30 mutants over all modules (80%, against a bar of 85%) with the four
sign-off runs. A check of every ``GROUP_STATUS`` after the core resets of
the ``resets`` run and a fifth sign-off run, ``stops`` (a group stop at its
boundary with its RS-Ack toggle, a later reference at a waiting boundary
with a frame's bytes back to back, and a core reset while a group reads),
then gave, with ``signoff run ... --only lock,design,bench,coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Four runs
     - Five runs
   * - Mutants over all modules
     - 24 of 30 (80%)
     - 26 of 30 (86.7%)
   * - Mutants in control logic
     - 17 of 20
     - 17 of 20
   * - Lines, branches
     - 
     - 94.7%, 92.7%

``stops`` catches mutant 19 (a stop never taken at the boundary) and 23 (a
count taken as valid before its resynchronization). On the RTL of release
1.4 it fails on the RS-Ack of the stopped group and on the excess-delay bit.
Mutant 26 (group 3's record without reset) still survives: a copy of the
RTL with that change fails the ``stops`` run, but the command's own mutant
binary reads 0 after the reset, for a reason not found.

Whole sign-off run of the trial base
------------------------------------

A whole sign-off run of ``vcat_deskew`` on the trial base (``signoff run
signoff/vcat_deskew.toml -j 5``, 107 min, without ``--record``) passed 29
checks, DRC with the kit's extra rules and LVS among them, and failed only
``record``, which compares the run's figures with release 1.4's in
``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       13 of 17 items passed, 0 s
           fail setup_slack_ns: 1.0683, recorded as 0.80834 (within 0.234)
           fail synth_cells: 45034, recorded as 43994 (within 880)
   SIGNOFF FAIL vcat_deskew (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures: setup slack +1.068 ns and hold +0.089 ns (fast corner), 0 DRC
violations, power 46.73 mW at the typical corner (release 1.4: 46.48), IR
drop 0.776 mV (0.065%), 94.7% of lines and 92.7% of branches, mutants
86.7% over all modules and 85% in control logic, and 8,568 bytes a frame.
A release run records the new figures with ``SIGNOFF_RECORD=1``.

Not run on the mended RTL: the whole sign-off of the two ECO revisions, the
views, ``make regression-coverage``, ``make regression-probe`` and ``make
signoff``.
