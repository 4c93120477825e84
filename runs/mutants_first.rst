Mutants of the frozen RTL
=========================

The sign-off command's mutant check could not run at first: with no mutant
on, all four testbench runs failed on the RTL as the mutation run reads it,
with payload bytes of zero from the first MFI wrap on, while they passed on
the RTL itself. A copy of the design in which one unit at a time was
replaced by its mutation-run reading found the write stage, and a shadow
write stage beside the RTL one showed the cause in ``b_wdata``:

.. code-block:: text

   SHADOW 22796000 b_wdata rtl 00000002000000000200000000006ec1 yosys 000000020000000002000000000000c1
   SHADOW 22842000 b_wdata rtl 04000002000000000200000000003cf0 yosys 040000020000000002000000000000f0

The variable slice ``gather[lane*8 +: 8]`` was written out as a select of
the data byte at a negative offset, which the simulator reads as zero, so
every byte but lane 0 was lost. The write stage now places the byte through
a loop of constant slices (commit 435db0f). The baseline then passed and the
first draw gave these results (run ``mut2``, commit 435db0f):

.. list-table::
   :header-rows: 1

   * - Testbench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Before new tests
     - 19 of 30
     - 17 of 20
   * - Seven new cases and checks (commit c261b5b)
     - 24 of 30
     - 19 of 20
   * - ``apb_rdata`` checked in every cycle (commit 978b258)
     - 25 of 30
     - 19 of 20

``tb/README.rst`` describes the new cases. The catches of mutants 17, 26
and 92 depend on the exact timing of the ``resets`` and ``vc11`` runs, so a
later change there can lose them.

The draw over all modules stays one short of its bar. The survivors and the
reason that no short test at the ports catches each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 21
     - ``anchor_sum[2]`` inverted in ``anchor_sum >= 384`` (controller)
     - 384 is a multiple of 8, so inverting bit 2 never moves a value across
       it. No output can change, but the command's proof did not end within
       its minute.
   * - 22
     - ``ok_q`` of group 17 stuck at 1 (group state)
     - Shows only when the reference moves by more than the 16-byte fill
       margin after activation, which at the ports needs a member that joins
       from IDLE behind the reference. That case needs a third string boundary
       in ``vc12`` and a rule for the joining member's first string, on which
       the specification and the protocol models differ, so it is not in the
       testbench.
   * - 24
     - ``lead_bytes`` saturating at 1,023 instead of 2,047 (controller)
     - ``lead_bytes`` is only compared with the delay limit (494 or 366), and
       both values lie above it.
   * - 25
     - ``record_q`` of group entry 3 not reset (group state)
     - The bit is ``late_seen``, which is read only at an epoch close. A group
       start writes the whole record to 0 first, so the reset value is never
       read.
   * - 27
     - ``group_restart`` not reset (controller)
     - A one-cycle pulse that the group state uses only with ``group_write``,
       which is reset. The first clock edge after the reset clears it, during
       the 512-cycle initialization walk.
   * - 90 (control)
     - ``close_fault`` loaded outside ``CLOSE_FIGURES``
     - ``close_fault`` is read only in ``CLOSE_FINISH``. The mutant loads it
       one cycle later, and no input of the value changes between the two
       phases.

Coverage on the same testbench is 94.8% of lines (1,381 of 1,457) and
93.4% of branches (564 of 604), against 90%.
