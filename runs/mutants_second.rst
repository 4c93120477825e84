Mutants of the frozen RTL, second round
=======================================

The second whole sign-off run left the mutant check over all modules at 25
of 30 against its bar of 26, with the five survivors listed in
:doc:`mutants_first`. Each survivor was worked through at the ports. Only
mutant 22 can change an output, and ``vc12`` now carries it there. The
other four change no output under any input, for the reasons in the table
below, so no test can catch them.

Mutant 22 holds ``ok_q`` of group entry 17 at 1 after any write of the entry
that does not move the reference member. The group's byte count is then not
taken again from the new reference member, and keeps the count of the old
one. This shows only when the reference moves to a member that is later by
more than the read margin of 16 bytes, and only if the entry is written
before the new reference member's next byte. Group 17 of ``vc12`` therefore
gets member 111, which leaves IDLE 24 byte times behind the reference member
113 (ADD in string 30, NORM in 31), and IDLE member 112 with the same delay,
which is visited right after member 111 and writes the entry just after the
move. With the mutant, the reader takes member 111's bytes of string 32
before they are written:

.. code-block:: text

   ERROR cycle 925856: group 17: byte 34 does not follow string 32 at byte 2 (string 32 members 110 113 111 expects 31);
   member 111 (delay 97, last status 0, last string reported 31) payload 0, which reached the engine -25 byte times ago

The join case needs a reading of the epoch close that the specification
leaves open (``tb/README.rst``, section Readings of the specification), and
the case checks nothing that depends on it. Adding four members to ``vc12``
also made its frame too short for the controller, which the bench now
computes for 60 members. The case of two string starts 30 bytes apart moved
from group 17 to group 20.

Run ``mutants_second``: ``signoff run signoff/vcat_deskew.toml -j 4 --only
lock,design,bench,mutants`` on commit c920886.

.. code-block:: text

   PASS  bench        8 of 8 items passed, 50 s
   FAIL  mutants      2 of 3 items passed, 602 s
           fail pending/*: nothing fails under the pending row vcat_deskew:mutants: remove the row
           note: survivor 21 (all): rtl/controller.sv:334: u_controller.anchor_sum[2] inverted in 'anchor_sum >= 10'(REGION_VC11)' ...
           note: survivor 24 (all): rtl/vcat_pkg.sv:277: bit 10 of a constant inverted in 'delay_bytes = 11'h7FF;' ...
           note: survivor 25 (all): rtl/group_state.sv:262: u_group_state.entry[3].record_q is never reset
           note: survivor 27 (all): rtl/controller.sv:520: u_controller.group_restart is never reset
           note: survivor 90 (control): rtl/controller.sv:1257: the case match for 'CLOSE_FIGURES: begin' inverted ...

Both bars are met. The check fails only because the open item for the
mutants in ``signoff/pending`` no longer has anything under it and must be
removed.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Second whole sign-off run (:doc:`signoff_first`, testbench of commit 978b258)
     - 25 of 30
     - 19 of 20
   * - ``mutants_second`` (commit c920886)
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)

The survivors and the reason that each changes no output:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 21
     - ``anchor_sum[2]`` inverted in ``anchor_sum >= 384`` (controller)
     - The anchor starts at 0 and steps by 128 or 256, so every sum is a
       multiple of 128, and moving it by 4 never crosses 384.
   * - 24
     - ``lead_bytes`` saturating at 1,023 instead of 2,047 (controller)
     - ``lead_bytes`` is only compared with the delay limit (494 or 366), and
       both values lie above it. The differential delay in ``GROUP_STATUS``
       comes from its own copy of the conversion.
   * - 25
     - ``late_seen`` of group entry 3 not reset (group state)
     - The bit keeps its value through a core reset, but the group is then
       disabled, and the write that starts a group clears the whole entry
       before any epoch close reads the bit. ``GROUP_STATUS`` does not carry
       it.
   * - 27
     - ``group_restart`` not reset (controller)
     - The group state uses it only together with ``group_write``, which is
       reset. Its next value during reset is 0, so the first clock edge of
       the reset clears it.
   * - 90 (control)
     - ``close_fault`` loaded outside ``CLOSE_FIGURES``
     - ``close_fault`` is read only in ``CLOSE_FINISH``. The mutant loads it
       one cycle later, and no input of the value changes between the two
       phases.

The catches of mutants 17, 26 and 92 still depend on the exact timing of the
``resets`` and ``vc11`` runs, and that of mutant 22 on the order of the
entry write and member 111's next byte in ``vc12``. Run times of the
testbench before and after are in ``tb/README.rst``.

After the boundary wait fix
---------------------------

Run ``mut3`` repeated the mutant check on commit c7d15cf, whose fix in the
group state changes the RTL that the draw reads. It caught 27 of 30 over
all modules (mutant 21 was proved equivalent in this run, and 22 was caught
by ``vc12`` again) and 19 of 20 in control logic. The survivors are 24, 25
and 27 over all modules and 90 in control logic, each for the reason given
above. Coverage passed in the same run.
