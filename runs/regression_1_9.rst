Regression of release 1.9's RTL
===============================

Run ``regression_1_9`` checked the mends of two faults that cases at the
ports of commit c1f0384 (release 1.8's RTL) showed. Three regression cases
were added for them from the specification and the interface
specification. Each case was first run on commit c1f0384, where it must
fail, and then on the mended RTL, where it must pass. The layout and the
sign-off of the mended RTL are run ``release_1_9``.

Mends
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Fault and cause
     - Change
   * - Scheduler
     - A group whose read was in R1 was not eligible, and its consecutive read applied only when no group was eligible. While another group had data and a credit in every cycle, as a reader that catches up after waiting at its boundary does, the round robin gave a group whose bytes came back to back at most every second cycle. A group of three at the VC-12 delay limit then fell behind by half its run of 105 bytes and passed the first overrun limit.
     - The group in R1 also reads its next member ahead of the round robin while the write stage's latest reference byte came from its own reference (the count's group register). A consecutive read that gives way then leaves its cycle without a read.
   * - Group state
     - The fill was judged only at the reference's payload bytes. A reference that lost its alignment after its report and sent nothing more, while a silent member held the epoch open, left the waiting reader's close unjudged. The epoch ran to its timer, by which the earliest member had written 17 frames of the next string, and the group read a region late.
     - Each entry flags a reference that sent no payload byte from one frame start to the next. At that frame start a reader that waits at its boundary with a valid count sets the close mark that a fill plus delay of 470 (351) sets, and the controller closes the epoch if the reference has reported.

The specification (Write stage, Controller, Group epoch, Reading, Read
pipeline, Sizes and margins), the microarchitecture description and the
design review (rows R7 and R9) changed with these rules.

The first form of the second mend failed the scan target. It counted, for
each group, the payload bytes of one other member since the reference's last
one and judged the fill on them from the sixteenth on. It passed the three
new cases and all 53 old ones, but it added 483 flops, and the floorplan
check of the first release run stopped on the chain bound:

.. code-block:: text

   check: FAIL scan chain length (at most 1250 flops, balanced within 1): 8 problems
   check:     chain 0 has 1307 flops, over 1250

The frame-start flag costs one flop a group, and the pace reuses the count's
group register, so the chains hold 1,249 or 1,250 flops after placement.

New cases
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - First error on commit c1f0384, seed 1
   * - ``limit_catch_up_vc12``
     - Group 4 of members 167, 9 and 60 in three banks at 0, 232 and 492 byte times; group 13 of six members within 150 byte times, whose EOS member 81 falls silent 40 frames into the second string, so its reader waits at its boundary and catches up; each frame's bytes back to back group by group, 10,692-cycle frames
     - ``group 4 left the active state in frame 399 while it read string 31 at byte 12975 ... GROUP_STATUS 01ec0009 (aligning, overrun alarm 1)``
   * - ``limit_catch_up_vc11``
     - The same at VC-11, group 4 of members 259, 90 and 150 with the latest at 364 byte times, group 13 of four members
     - ``group 4 left the active state in frame 400 while it read string 32 at byte 14 ... GROUP_STATUS 016c0009 (aligning, overrun alarm 1)``
   * - ``lost_reference_silent_vc12``
     - One group of members 104 (SQ 0, delay 0), 109 (SQ 2, EOS, 100 to 160 byte times) and 196 (SQ 1, 305 byte times, the reference); 109 falls silent 40 frames into the second string; 196 reports that string, loses its alignment at its next K4 and sends nothing after it; 11,664-cycle frames at 10.716 ns, bytes spread over the frame
     - ``group 4: byte e0 does not follow string 32 at byte 0 (string 32 members 104 expects 38)``, member 104's byte of 17 frames later, then a stop with GROUP_STATUS 00000009

Each case was also run from seeds 2 to 8, which draw delays, the group
order and, for ``lost_reference_silent_vc12``, the clock and shorter frames
of 1,572 to 1,972 cycles. On commit c1f0384 all 24 runs failed.

Results on the mended RTL
-------------------------

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit c1f0384
     - Commit 1233218
   * - Three new cases, seed 1
     - 3 failed
     - 3 passed (111, 112 and 158 s)
   * - Three new cases, seeds 2 to 8
     - 21 failed
     - 21 passed
   * - The 53 older regression cases, seed 1
     - passed in run ``regression_1_8`` on release 1.8's RTL
     - 53 passed
   * - Sign-off bench (``make bench``)
     - 9 of 9
     - 9 of 9, 8,568 payload bytes a frame

Weaknesses
----------

- ``limit_catch_up_vc11`` passed on commit c1f0384 from seed 1 while the
  group order was drawn in every frame, because the catch-up of group 13
  lasts under two thousand reads and hurts group 4 only when group 13's
  columns come first in the frame of its close. The case therefore puts
  group 13's columns first while its reader waits at its boundary.
- On commit c1f0384 group 4 overran once or twice at the catch-up and then
  read cleanly; no run showed repeated stops over several strings.
- On the mended RTL, group 13's first byte of string 32 came just after
  group 4's columns, so the pass shows that group 4 kept its pace but not
  a cycle-by-cycle contest with group 13.
- The bench places the close of an epoch held open by a silent member at
  the timer and uses that time only to judge whether a loss of alignment
  comes before or after the close. A loss between the engine's earlier
  close and the timer would be misjudged.
- A reference that stops within about two frames' payload bytes of the
  470 (351) limit can still pass the first overrun limit before the close,
  since the flag is read at frame starts. No case runs it.
- A reference that stops in mid-string, or falls silent before it reports,
  leaves its count standing as before, and nothing is judged until the
  epoch closes. Found by reasoning; no case runs it.
