Regression and trial layout of release 1.6's RTL
================================================

Run ``regression_1_6`` checked the mends of five faults that cases at the
ports of release 1.5 showed. Eight regression cases were added for them,
from the specification and the interface specification. Each was first run
on the RTL of release 1.5 (commit a4fed0d) with the final testbench, where
it must fail, and then every case was run from seeds 1 to 8 on the mended
RTL, where every run must pass. Run ``trial_1_6`` laid out the mended RTL
once and timed it with the sign-off command.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Fault and cause
     - Change
   * - Controller
     - A member that lost its alignment after its report stayed in the pending list, since only the visit that finds the loss sets FAIL
     - That visit takes the member out of the pending list; a lost latest member keeps its time as a bound, and the close stops the group unless a later member reports
   * - Controller
     - In a group not yet active, every member in its group set the times, so a much earlier ADD member started the 16-frame close and failed the NORM members
     - The members that carry payload set the times and start the close; ADD and DNU members set them only while none of those has, and lose their join when one takes them over
   * - Controller
     - A bad first string named the first epoch by its MFI bits, so a wrong bit closed an epoch eight strings ahead
     - A bad first string opens an epoch whose MFI a good string names; the bad report gets no time and the epoch waits for that string
   * - Write stage, controller
     - The prefetch read the write state only in cycles without a byte, so a frame of back-to-back bytes held the visits
     - The prefetch also takes the record that W3 writes for the member to be fetched
   * - Group state, controller
     - The overrun limit of 51 (42) was the only one, so the delay limit had to leave a frame of backlog
     - An overrun is also a fill that, with the group's delay in payload bytes, comes within a word of the region; the delay limit is back at 494 (366) byte times

The specification, the interface specification, the microarchitecture, the
testbench and the reference model changed with these rules. A first
reading of the loss rule, under which a group stopped whenever its latest
member so far was lost, was in the bench for a while; the RTL and the
specification keep the group going when a later member reports, and the
bench and the reference model now do too.

New cases on release 1.5
------------------------

Each new case from seed 1, with the final testbench, on the RTL of release
1.5 (commit a4fed0d), with its first error:

.. list-table::
   :header-rows: 1

   * - Case
     - First error on release 1.5
   * - ``lost_in_epoch_vc12``
     - cycle 430,036: group 4: byte 2a does not follow string 31 at byte 1 (string 31 members 57 74 expects f8)
   * - ``aligning_add_vc12``
     - cycle 229,063: member 57: lr_status 1, expected 0 (report of string 29)
   * - ``first_mfi_error_vc12``
     - cycle 221,325: group 13: no byte within four frames of cycle 213405, in which member 154 completed string 35, the last report of the group's first epoch (first byte none)
   * - ``first_mfi_error_vc11``
     - cycle 272,017: group 13: no byte within four frames of cycle 262417, in which member 154 completed string 35, the last report of the group's first epoch (first byte none)
   * - ``full_burst_vc12``
     - cycle 1,433,676: member 172: no report for the completion of string 29 (SQ 0 MST dc)
   * - ``full_burst_vc11``
     - cycle 1,436,694: member 61: no report for the completion of string 29 (SQ 4 MST f5)
   * - ``delay_limit_vc12``
     - cycle 226,307: member 74: lr_status 1, expected 0 (report of string 29)
   * - ``delay_limit_vc11``
     - cycle 277,174: member 125: lr_status 1, expected 0 (report of string 29)

``lost_after_report_vc12``, whose expected lists follow the new loss rule,
also fails there (cycle 420,723: group 4: byte f8 does not follow string 31
at byte 2). In ``full_burst_vc12`` release 1.5 reported 420 of the 504
strings of strings 29 and 30 from seed 1 and 423 from seed 2. The short run
``vc11`` gained four groups (losses after a report at the head, the middle
and the end of both pending lists, an early ADD member in a forming group,
and a bad first string with a wrong MFI bit), and it too fails on release
1.5 at each of them.

Mended RTL
----------

``make -j 6 regression-seeds`` ran the thirty-eight cases from each of the
seeds 1 to 8 on the mended RTL and the final testbench (commit 45ced39),
304 runs in 27 minutes, each 1 to 139 s. Every run passed, and the
full-load cases gave 8,568 bytes a frame at VC-12 and 8,400 at VC-11 from
every seed. An earlier run of the same cases, before the new groups of the
``vc11`` run, had passed all 304 runs too.

.. code-block:: text

   regression-seeds: seed 8 PASS full_burst_vc11
   regression-seeds: PASS, 304 runs

The five runs of the sign-off bench passed, and so did the reference
model's 69 unit tests.

The sign-off bench's build
--------------------------

With the new cases the sign-off command's bench compiled for about 45
minutes instead of about 3. A forked call with an expression as its
argument made the simulator keep the bench module apart from its root, so
the one long coroutine of the bench was compiled at full optimization.
Commit 39f8f95 passes that call plain variables, and the bench check
then ended 176 s into the sign-off run, as before.

Mutants and coverage
--------------------

``signoff run signoff/vcat_deskew.toml -j 8 --only
lock,design,bench,coverage,mutants`` on the final bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Before the new ``vc11`` groups
     - Final
   * - Lines, branches
     - 94.7%, 92.7%
     - 89.99%, 89.10% (bar 90%)
     - 94.3%, 92.8% (bar 90%)
   * - Mutants over all modules
     - 26 of 30
     - 24 of 30
     - 25 of 30 (bar 26)
   * - Mutants in control logic
     - 17 of 20
     - 16 of 20
     - 16 of 20 (bar 14)

The mended RTL moved the draw, and two of its new mutants fell in the code
that takes a lost member off the pending list. The new groups of ``vc11``
catch one of them (29, the list field of the leaving member). The five
survivors over all modules change nothing at the ports: 18 makes the visit
that takes a lost member off the head of the list issue a spare read of the
SQ map, whose data nothing uses, and end two cycles later; 22 inverts bit 2
of an anchor sum whose terms are multiples of 128; 25 saturates a lead past
the delay limit at 1,023 instead of 2,047; 26 leaves one bit of group 3's
record (``head_b_last``) without reset, which the enable that starts every
group clears before a list is built; 28 leaves the one-cycle restart pulse
without reset, which the first edge after the reset clears while the group
entries still ignore it. ``signoff/pending`` lists the miss with these
figures.

``make regression-coverage`` ran the same check with the thirty-eight
regression cases as a second bench (31 min with ``SIGNOFF_JOBS=12``). The
same five mutants survived every case, which supports the reading above:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 355 s
   FAIL  mutants      1 of 2 items passed, 1862 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

With both benches 97.2% of lines and 95.8% of branches were covered, and 18
of 20 mutants in control logic were caught (90%); 90 and 100 survive there.
The configuration of that target has no row in ``signoff/pending``, so it
fails on the miss.

The first version of the mend also held a check, under an ifdef on the
simulator, that a member without a join tag is read only in a list closed
before its loss. The sign-off command's rules allow no ifdef on a tool in
the RTL outside assertions, so commit 45ced39 took it out. The netlist is
the same with and without it (synthesis output md5 f560a40f).

Lost-read checker
-----------------

In run ``checker_1_6``, commit 2bae1f3 binds the same check into every regression build as
``tests/checks/lost_read_check.sv``, outside the RTL and the sign-off
bench. ``make regression-check-bad`` applied
``tests/faults/lost_member_kept.patch``, which leaves a member that lost
its alignment after its report in the pending list, and the checker
stopped ``lost_in_epoch_vc12`` at the first such read, before any check of
the bench:

.. code-block:: text

   lost_read_check: read of member 40 of group 4 without a join tag, lost at cycle 419513, from the list closed at cycle 427933
   regression-check-bad: PASS, the checker failed the patched RTL first

A first fault, which dropped the removal but still sent the visit through
the epoch's reads, broke the member's reports instead: the bench failed that run on 25
errors, and the checker found no such read in it. The fault of the commit
takes the removal out alone.

On commit 2bae1f3, ``make -j 4 regression-seeds`` ran the thirty-eight
cases from seeds 1 to 8 with the checker, 304 runs in 55 minutes beside the
release run. Every run passed. The checker saw 242,940 join tags cleared,
and 695,555 reads of a member without one in 80 of the runs, none of them
from a list closed after the tag was cleared.

.. code-block:: text

   regression-seeds: PASS, 304 runs

Catch-up probe
--------------

Run ``probe_1_6`` ran ``make -j 4 regression-probe`` on commit 89a62d1:
the thirty-eight cases from seeds 1 to 8 with the catch-up probe and the
lost-read checker bound in, 304 runs in 51 minutes beside the release run.
Every run passed and gave its totals, and the probe's mirror found no
error. ``kept`` judgements of the branch that keeps a reader catching up
after a wait at its boundary, seeds 1 to 8, each of them also ``spared``:

.. list-table::
   :header-rows: 1

   * - Case
     - ``kept``, seeds 1 to 8
   * - ``late_join_vc12``
     - 17, 15, 17, 13, 15, 16, 14, 12 (groups 21 and 22)
   * - ``catch_up_pair_vc12``
     - 22, 17, 14, 18, 17, 19, 19, 20 (groups 21 and 22)
   * - ``full_burst_vc11``
     - 31, 21, 31, 38, 39, 31, 27, 33 (4 to 7 groups a seed)
   * - every other case
     - 0

Trial layout
------------

Run ``trial_1_6`` built the base of main's RTL once with the flow of
release 1.5 (``make final`` with ``THREADS=8``, 15 min on a shared
machine) and timed it with the sign-off command. The synthesized netlist of
the final commit is the same file (md5 f560a40f), so this is main's
layout (``final.def`` md5 1cf9290a).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``release_1_5``)
     - Trial (``trial_1_6``)
   * - Cells after synthesis, logic cells, registers
     - 45,034, 41,030, 9,716
     - 46,107, 41,949, 9,912
   * - Placed cells, cell area (memories and fill aside)
     - 59,441, 1,052,679 um2
     - 60,400, 1,072,394 um2
   * - Utilization, finished; scan chains
     - 51.67%; 1,197 or 1,198 flops
     - 51.85%; 1,221 or 1,222 flops
   * - Global route overflow, router violations
     - 31 tracks on 31 edges; 0
     - 70 tracks on 39 edges, 12 after the hold repair; 0
   * - Setup, func, slow, at 11.690 / 11.183 / 10.716 ns (sign-off)
     - +1.079 / +0.587 / +0.134 ns
     - +1.446 / +0.954 / +0.501 ns
   * - Hold, func, slow / fast (sign-off)
     - +0.320 / +0.094 ns
     - +0.316 / +0.064 ns
   * - Mean insertion, clock skew, port skew (sign-off)
     - 2.656, 0.390, 0.203 ns
     - 2.625, 0.203, 0.090 ns
   * - Registers in the window of 2.4 to 3.0 ns (flow)
     - 2.425 to 2.815 ns
     - 2.478 to 2.706 ns
   * - Power, workload at 11.690 ns; static IR drop
     - 46.72 mW; 0.776 mV
     - 47.04 mW; 0.470 mV

Round 0 at 11.183 and 10.716 ns found no failing end, so no round has work
and the stepping would again be the base itself (``make eco-bounds``: none
of the 60,400 cells moved, added or resized). The ``frozen`` check of
``vcat_deskew_eco`` on that stepping still stops:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself

A whole sign-off run of ``vcat_deskew`` on the trial base (``signoff run
signoff/vcat_deskew.toml -j 5``, 101 min, without ``--record``) ran with
the bench as it stood before the new groups of the ``vc11`` run:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1222 s
   PASS  ir           2 of 2 items passed, 2762 s
   PASS  drc          3 of 3 items passed, 6041 s
   FAIL  record       13 of 17 items passed, 0 s
           fail setup_slack_ns: 1.4457, recorded as 1.0793 (within 0.234)
           fail synth_cells: 46107, recorded as 45034 (within 901)
   SIGNOFF FAIL vcat_deskew (not signed off): 27 passed; failed: coverage, mutants, record; not applicable: frozen, rebuilt, levels, faults

Coverage (89.99% of lines, 89.10% of branches) and mutants (24 of 30)
failed with that bench; the final bench's figures are above. ``record``
compares with release 1.5's row of ``runs/signoff.csv``. ``make views
views-bad`` on this layout and its stepping passed (127 and 104 checks, and
each spoiled set was caught). The ECO revisions' whole runs, the release
bars, ``make scan-shift`` on this layout and ``make regression-probe``
were not run. The release run of
release 1.6, a clean rebuild of every revision, has not been made.
