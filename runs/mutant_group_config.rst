Mutant of the GROUP_CONFIG commands
===================================

The controller writes a group's enable and LCAS bits in the decode step of a
mailbox command, when the command is a write in space 1 to a group below
``NUM_GROUPS``. The fault ``tests/faults/group_config_any_command.patch``
turns that condition (``mb_group_ok && command_write``) into
``mb_group_ok || command_write``. At the ports it does two things that the
interface specification forbids (section Mailbox, where a command past its
space ends with ``mb_error`` and changes nothing, and ``GROUP_CONFIG`` is a
read/write field):

- A ``GROUP_CONFIG`` read of a group below ``NUM_GROUPS`` writes the group
  with bits 1:0 of ``MB_WDATA``. The read gives the old value, the next read
  the new one, and an enabled group can stop.
- A ``GROUP_CONFIG`` write to an index at or above ``NUM_GROUPS`` still ends
  with ``mb_error``, but it writes the group that index bits 5:0 name. At 24
  groups this changes group ``g`` at index ``64 * k + g``, while indexes 24
  to 63 change nothing.

The five runs of the sign-off bench passed with the fault, both in the
regression build and through the sign-off command (``signoff run
signoff/vcat_deskew.toml -j 4 --only lock,design,bench`` on commit 2cb7d9a
with the fault applied: ``PASS bench 9 of 9 items passed, 212 s``). No run
of it read ``GROUP_CONFIG``. Outside CI, the regression case
``provision_vc12`` reads every group's configuration once it is written.
With the fault, ``MB_WDATA`` then still holds the last enable, so the reads
enable the groups that the case keeps disabled, and the case fails with the
first error
``ERROR cycle 227668: byte for group 3, which is not enabled``, while
``mailbox_edges`` passes. The only commands past the groups, the
regression's unlisted commands, go to index ``NUM_GROUPS``, so no case
showed the second effect.

Check
-----

Commit 47ff9e7 adds a check to ``vc12`` while its groups read string 31.
Each group's ``GROUP_CONFIG`` is read twice with the inverse of its
configuration in ``MB_WDATA``. The inverse is then written to indexes 64,
2048 and 4032 above groups 0 and 19 (LCAS, enabled), 5 (enabled, without
LCAS) and 22 (unused), and each write must end with ``mb_error`` and leave
the group as it was. Every reading group must then send checked bytes in the
third frame after the commands, past the service that would stop a changed
group. The check adds 72 mailbox commands and 24 APB writes, and the run
keeps its length.

Commit 10b8215 adds ``make bench-check-bad``. It applies the fault to a copy
of the RTL in ``build/bench_check_bad``, builds the regression's testbench
on it, runs ``vc12`` from seed 1, and passes only when the run ends with
``BENCH FAIL`` and its first ``ERROR`` line is the check's. On commit
10b8215:

.. code-block:: text

   bench-check-bad: the run gives FAIL vc12: BENCH FAIL watchdog after 1000001 cycles
   bench-check-bad: first error: ERROR cycle 661340: GROUP_CONFIG of group 0, read 2 of 2 with MB_WDATA 00000000: bits 1:0 read 0, expected 3
   bench-check-bad: PASS, the GROUP_CONFIG check failed the patched RTL first

The run printed 40 error lines, the bench's limit: the second read of each
of the 24 groups, the read after each of the 12 refused writes, and the
first four groups that sent no checked byte after the commands. The groups
that the reads disabled never read past string 31, so the run ends at its
watchdog.

Two variants that each keep one of the effects were run through the same
target on commit 10b8215, each on a copy of its own (``BENCH_BAD_FAULT`` and
``BENCH_BAD_BUILD`` set on the command line). Neither is in the repository.
Both passed the target. With ``mb_group_ok`` alone (reads write) the first
error was the same line. With ``command_write`` alone (writes past the
groups write) it was the read after the first refused write, and groups 0,
5 and 19 then sent no checked byte:

.. code-block:: text

   ERROR cycle 663182: GROUP_CONFIG of group 0 after a write of 00000000 to index 64: bits 1:0 read 0, expected 3

Run ``mutant_group_config``: ``signoff run signoff/vcat_deskew.toml -j 4
--only lock,design,bench`` on commit 47ff9e7.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        9 of 9 items passed, 194 s

.. list-table::
   :header-rows: 1

   * - Testbench
     - Main's RTL
     - RTL with the fault
   * - Commit 2cb7d9a, without the check
     - five runs pass; ``vc12`` 968,143 cycles, 164 mailbox commands, 7.4 s
     - five runs pass (regression build)
   * - Commit 47ff9e7, with the check (10b8215 for the fault)
     - five runs pass; ``vc12`` 968,143 cycles, 236 mailbox commands, 6.7 s
     - ``vc12`` fails first at the check in cycle 661,340; the other four
       runs pass (regression build, and the sign-off command on commit
       82f933b)

The wall times come from the sign-off bench with 4 jobs, before and after
the check, and vary with the load on the machine.

Not checked
-----------

- Indexes 2048 and 4032 failed only after index 64 had already changed the
  same group, so no run shows one of them failing alone.
- Indexes 24 to 63 are not written by the check.
- The fault target uses the regression's simulator build with the
  lost-read checker bound in. The sign-off command's own build of commit
  82f933b with the fault applied gave the same first error
  (``FAIL bench 8 of 9 items passed``, ``run/test=vc12`` at the watchdog).
  The check runs from the default seed alone.
