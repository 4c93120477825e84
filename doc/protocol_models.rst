Protocol models
===============

The LCAS message exchange and the switch of a group's sequence list are the
protocol of the deskew engine, so both were model-checked in Murphi before the
controller and scheduler RTL. Each model is written at the smallest size at
which requests collide. The LCAS model covers the messages between a far-end
LCAS source and this engine's sink. The list switch model covers the pipeline
that reads the sequence lists and writes them later, cycle by cycle. A Python
reference model computes, at string level, what the testbench expects at the
ports for a stimulus case.

Running the models
------------------

You run both Murphi models with ``make model``. The target is defined in
``model/model.mk`` and is not part of CI. It needs the Debian package
``rumur`` (version 2025.02.02 was used). Every verifier is generated into
``build/model/``, compiled with ``-O2 -mcx16`` and run with a limit of
300 seconds. The two models must finish with no error. The target then builds
19 variants of them, each with one rejected rule or one seeded fault turned on,
and requires each variant to fail with its own message, which shows that the
check that gives the message can fail. The figures below come from one complete ``make model`` on 4
threads, which took 7.2 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - States
     - Rules fired
     - Time
   * - ``lcas_exchange``
     - 4
     - 13,315,799
     - 37,362,681
     - 126 s
   * - ``list_switch``
     - 4
     - 73,308
     - 621,396
     - 3 s
   * - 13 LCAS variants
     - 1 or 4
     - 39 to 6,569,572
     -
     - 229 s of search in all
   * - 6 list switch variants
     - 1
     - 27 to 1,700
     -
     - under 1 s each

The variants are independent, so ``make -j2 model`` shortens the run. Set
``MODEL_THREADS`` to change the thread count.

The reference model runs as ``python3 model/ref_model.py CASE [--bytes N]
[--rules written]`` and prints its result as JSON. Its self-test runs with
``python3 -m unittest discover -s model -p 'test_*.py'`` (109 tests).

LCAS exchange model
-------------------

``model/lcas_exchange.m`` holds one LCAS group of three members with SQ 0 to 2.
It starts from a running group with members 0 (NORM) and 1 (EOS) and member 2
IDLE. The IDLE member can carry any SQ, including one in use. Time advances
one 16 ms string at a time, and each string has four steps:

#. The far end sends one control string for every member. The control in
   string M governs the payload of string M + 1.
#. The sink takes each member's string, in any order. Path faults and repairs
   can fall between any two takes, and a fault makes the member's string bad.
#. The epoch closes. The sink decides the payload list for string M + 1 and
   the RS-Ack value from the boundary of string M + 1 on.
#. The transmit side samples the MST bits and RS-Ack together for its next
   outgoing string. The sample can be taken at any point of the string. The far
   end sees it at the start of the next string, or one string later.

The far end follows these rules, which are the model's reading of G.7042:

- It makes one planned change at a time: add an IDLE member (ADD with the next
  free SQ, then EOS once its MST bit reads OK) or remove any member (IDLE, with
  the members above it renumbered down by one).
- It marks a NORM or EOS member DNU when its MST bit reads FAIL. The member
  keeps its SQ. It returns the member to NORM when the bit reads OK again. EOS
  stays on the highest SQ that carries payload, so a DNU member can sit above
  it.
- After each change of a member's SQ, or of its CTRL between the sequence
  (NORM, EOS, DNU) and the rest (IDLE, ADD), it waits for an RS-Ack toggle.
  It ignores MST while it waits, and gives up after 4 strings.

Faults are limited to two and planned changes to two. A fault either recovers
later or is permanent. Once the budget is spent the environment is static, so
the liveness properties below can only hold through the protocol itself.

.. list-table:: Checks of the LCAS model
   :header-rows: 1

   * - Check
     - Kind
   * - The sink's payload list for every string equals the far end's, except
       that members whose string in that epoch was bad are left out. That is
       the only difference allowed, so the errored-payload window is exactly
       the strings that the sink could not read.
     - data, order
   * - After every epoch close, the MST bit of each in-group member's SQ at the
       transmit side shows that member's status.
     - ownership of SQ
   * - No sequence alarm is raised while the far end keeps the rules.
     - data
   * - A CTRL change between two good strings of a member is one of: IDLE to
       ADD; ADD to IDLE, NORM or EOS; NORM or EOS to DNU or IDLE; NORM to EOS
       and back; DNU to NORM, EOS or IDLE.
     - unexpected message
   * - The far end never receives an RS-Ack toggle while no change is pending.
       It never takes a toggle as the acknowledgement of a change that the sink
       had not seen.
     - unexpected message
   * - The far end's wait for RS-Ack times out only when a member had a bad
       string within the last 4 strings.
     - deadlock
   * - The far end marks a member DNU only when that member had a bad string
       within the last 4 strings.
     - unexpected message
   * - From every state: no healthy member stays in ADD, no permanently failed
       member keeps carrying payload, and no repaired member stays in DNU.
     - liveness

The model passes with the rules proposed under Findings. Four covers show that
the collisions are reached, namely a change pending while a path is down, a member
held in DNU, an add in flight, and a failed member left out of the sink's list.

What the model leaves out: byte timing, start stamps and NT, the delay limit
(a member beyond it is a path fault here), more than one group, group start and
overrun, groups without LCAS, MST bits of SQ 8 and above, and the mailbox.

List switch model
-----------------

``model/list_switch.m`` models one group's read-state records, group state
registers, scheduler stages R0 and R1, the group's credits, and the
controller's list edits. Every rule firing is one ``core_clk`` cycle. It has
four member records with SQ 2, 0, 3 and 1 (so SQ order differs from member
order), a list of one to three members, one change per string and two read
offsets per string. Each member has a bank of its own. The demapper holds
three credits of the group, and a byte gives its credit back in the cycle of
its R1. The demapper may send that credit again from the next cycle. Its
tables:

.. list-table::
   :header-rows: 1

   * - Table
     - Fields
   * - Read-state record, one a member
     - ``next`` and ``last`` of lists A and B, origin written
   * - Group state
     - active list, head of A and of B, current member, offset, ready, waiting
       at the boundary, switched, credit count, held after a switch
   * - R0 conflict registers
     - port B write announced for this cycle and its member, group blocked
   * - R1 stage
     - valid, consecutive pick, member, next member and last flag read in R0
   * - Demapper
     - credits held
   * - Controller
     - state, member being edited, walk candidate, previous member, latched
       next and last

Three inputs are free in every cycle: whether the group has data and no other
group wins the pick, whether the demapper sends a credit, and whether the write
queue of the bank that the pick reads is empty, holds one word, or more.

The scheduler picks the group when it has a credit and is not in R1, not
waiting at the boundary, not held after a switch and not blocked, and when the
bank of its current member is free. A bank is free when its queue is empty, or
holds one word while the read in R1 goes to another bank. In R0 it reads the
current member's record on port A and takes a credit. In R1 the next member
goes back to the group state. After the member with the last flag the offset
steps and the walk returns to the head. At the string boundary the group
switches to the pending list if it is ready, and waits otherwise. The group is
held for the cycle after a switch.

While the group is in R1 and no other group wins, the scheduler picks the group
again for the next member that R1 gives (a consecutive pick). The pick is
decided on registered conditions: a credit left after the one that the read in
R1 still takes (so two after a consecutive read), no boundary in R1, and no
switch in the cycle before. The next member cancels the pick when its bank is
not free or when port B writes its record in that cycle. A pick cancelled for
its bank still reads port A. A consecutive pick takes its credit in R1, and a
cancelled one takes none.

The controller makes one port B access a cycle. After a switch it copies the
new active list into the pending fields, one read and one write a member. At
the epoch close (any cycle after the copy) it inserts or removes one member by
walking the pending list one read a cycle. It then marks the list ready, and a
group waiting at the boundary switches in that cycle. It announces each write
a cycle ahead, and the scheduler blocks the group for that cycle when the write
goes to the member that will then be current. The block, the hold after a
switch, the cancel of a consecutive pick and the wait at the boundary are the
only stalls in the model, and the next member of a consecutive pick, taken
from R1, is its only bypass.

.. list-table:: Checks of the list switch model
   :header-rows: 1

   * - Check
     - Kind
   * - Every offset reads each member of the active list exactly once, in SQ
       order.
     - order
   * - A member is never read before its origin is written, and its origin is
       never written while it is in the active list.
     - data
   * - At each switch the pending list in the records, walked from its head,
       equals the list decided at the epoch close.
     - ownership
   * - Port B never writes the record that port A reads in the same cycle,
       for a pick, a consecutive pick or a consecutive pick cancelled for its
       bank.
     - conflict
   * - Every read takes a credit that the group holds, and the credits at the
       demapper, in the count and with an ordinary read in R1 always add up to
       the demapper's credits.
     - credit
   * - The reader always leaves a boundary, and the copy and the edit always
       finish. No state is a deadlock.
     - liveness, deadlock

The model passes. Covers show that the reader waits at a boundary, that a
member is inserted ahead of the head and at the tail, that the head and the
tail are removed, and that lists of one and of three members are read. Further
covers show a consecutive read, a consecutive pick after a consecutive read
and of the head after the last member, a consecutive pick cancelled for its
bank and for a port B write, and a group blocked for a port B write. The
controller never writes in the cycle after a switch, because the copy starts
with a read. The model therefore does not show that the hold after a switch is
needed, and with the hold removed it still passes.

What the model leaves out: other groups on port A (their records differ, so
they cannot conflict, and a pick of another group shows only as a cycle in
which this group is not picked), R2 to R5 and the bank contents (the model
does not check that a read finds its word written), the count and fill
(whether the group has data is free, and so is the reader's pace), the byte
latency and five of the demapper's eight credits, the write stage, mailbox
accesses on port B, group start and stop, restart, activation and reference
changes (which also stop a consecutive pick), lists longer than three, and
origin values (only whether one is written). The controller copies and edits
the pending list as the specification was first written. The design instead
builds the pending list afresh at each report and keeps the last mark on the
member before the last (microarchitecture description, section Decisions).
Its port B writes fall in other cycles than the model's.

Findings
--------

Each finding below is a fault of the specification as first written. A model
or the reference model shows the fault on a concrete case, and a proposed fix
follows it. The models and the reference model implement the fixes. You can
reproduce each rule as first written with its variant (``make model``) or with
``--rules written``.

RS-Ack toggled by the sink's own removal
   The specification toggles RS-Ack at each boundary where the payload list
   changes. It also drops a FAIL member at the next boundary. So a path fault
   toggles RS-Ack although the far end asked for nothing (variant
   ``SPEC_RSACK``). A far end that ignores stray toggles is misled anyway
   (``SPEC_RSACK_QUIET``). Member 1 fails in string 1, and the sink drops it and
   toggles. In string 2 the far end removes member 0 and starts to wait. The
   toggle from string 1 then arrives, and the far end takes it as the
   acknowledgement of the removal, which the sink has not seen yet. The proposed
   rule is that RS-Ack toggles at the boundary after an epoch in which a member's good
   string changes its SQ, or moves its CTRL between NORM, EOS or DNU and IDLE
   or ADD, against its previous string, which must also be good. Changes among
   NORM, EOS and DNU do not toggle it. Neither does the sink's own removal or
   return of a FAIL member.

A change seen across a bad string
   If the comparison is made with the last good string instead of the previous
   string (``ACK_ACROSS_GAP``), a late toggle appears. The far end removes
   member 0, and member 1 is renumbered from SQ 1 to 0 in the same string, but
   member 1's string is bad. The sink toggles for member 0. One string later
   member 1's good string shows SQ 0, and the sink toggles again, although no
   change is pending. The far end then times out only where the sink could not
   see the change, which the model checks.

Sequence alarm on every DNU or FAIL member
   The alarm as written (``SPEC_ALARM``) is evaluated over the payload list, so
   member 0 (SQ 0) failing leaves list [1] with SQ 1 and raises a gap alarm.
   The proposed rule looks at members whose string in the epoch is good
   and whose CTRL is NORM, EOS or DNU. A repeated SQ, more than one EOS, or a
   NORM member above the EOS sets it. A gap sets it only when every member's
   string in the epoch is good.

MST of an SQ taken over by another member
   A report carries the member's received SQ and status, and every provisioned
   member reports. If the transmit side keeps one MST bit a SQ and the last
   report wins (``SPEC_MST``), member 2, IDLE with SQ 0, fails, and its FAIL
   report sets MST bit 0 while member 0 (SQ 0) is fine. The far end then marks
   member 0 DNU (``SPEC_MST_FAR``). Ignoring reports of members that are not in
   the group is not enough (``MST_PER_SQ``). The far end removes member 0 and
   renumbers member 1 to SQ 0 in a string in which member 1 fails. Member 1's
   FAIL report goes out with its last good SQ (1), and MST bit 0 keeps member
   0's old OK. The proposed fix is that each report carries a bit ``lr_in_group`` (the
   received CTRL is ADD, NORM, EOS or DNU). The transmit side keeps each
   member's last report, and sets MST bit n to OK only while at least one
   member reported in the group with SQ n is OK. ``DNU_NOT_IN_GROUP`` shows
   that a DNU member must count as in the group: otherwise a repaired member
   flaps between DNU and EOS every string. This adds a port to the LCAS report
   interface and needs the transmit-side block to agree.

Read anchor of VC-11 groups
   The specification computes ``o(M) = o(M0) + ((M - M0) mod 32) * S mod C``.
   For VC-12, 32 strings move the offset by 32 * 256 = 8,192, which is 0 modulo
   4,096. For VC-11 they move it by 32 * 128 = 4,096, which is 1,024 modulo
   3,072. A member that joins a VC-11 group 32 or more strings (512 ms) after
   the group aligned therefore gets an origin 256 bytes off (1,024 modulo 384).
   For example, a member joining 35 strings after alignment needs
   ``o(35) = 1,408``, but the formula gives 384. The reference model shows this
   (``LateJoinAnchor`` in the self-test). The proposed fix is that the group keeps the
   offset of its next string boundary and adds ``S`` modulo ``C`` at each epoch
   close, so the anchor is never more than one string old.

Epoch close later than the reader
   This finding comes from the timing that the models leave out. A string is
   complete one frame (34 payload bytes) before the next string's payload
   starts. The reader reaches that boundary once the reference member has
   written 16 more bytes, about 1.5 frames after the reference member's string
   completes. After that, about 35 more bytes (a frame) reach the overrun
   limit of 51. A string with a CRC error gives no MFI, so the member does not
   report, and the epoch waits up to 16 frames. The group then overruns and
   realigns on a single bit error. The proposed rule is that a new string with a CRC error
   counts as the member's report for the epoch (its stamp gives its time). The
   epoch closes at the latest at the previous reference member's next visit
   after its report, half a frame later. Members that have not reported by then
   are FAIL for that string. This leaves about a frame and a half of margin. The
   deskew engine specification (section Controller) now states the rule that
   the RTL implements, in which the epoch closes once it holds as many
   reports as the last sweep counted members that owe one.

Members that set the earliest and latest time
   The specification takes the earliest and latest ``NT`` over every aligned,
   provisioned member, and makes the latest the reference. An IDLE member with
   a different path can then pace the reader (in the first reference case,
   IDLE member 10 is the reference), or, if it is early, put every member in
   use into excess delay. A member beyond the limit can also become the
   reference (member 1 in the 33 ms case). The reference model makes the
   reference the latest member within the limit. The specification (section
   Controller, In group) now takes earliest and latest only over members in
   their group (CTRL ADD, NORM, EOS or DNU, or every member without LCAS),
   and in an active group a member that joins sets the earliest only when it
   lies within the limit of the joined members' times. The reference model
   follows it.

Decisions for the specification
-------------------------------

Each of these sentences is a decision made while writing the models. The
specification should carry each of them.

#. A string with a CRC error makes the member FAIL and leaves it out of the
   payload list for the next string, because its CTRL is unknown and may have
   removed it (``KEEP_CTRL_ON_BAD`` shows the alternative putting a removed
   member's bytes into the payload).
#. The payload list for string M + 1 differs from the far end's only by members
   whose string M was bad.
#. RS-Ack toggles as in the first finding.
#. The sequence alarm is evaluated as in the third finding.
#. Each report carries ``lr_in_group``, and the transmit side forms MST bit n as
   in the fourth finding.
#. The transmit side takes the MST bits and the RS-Ack of one outgoing string
   at one time. RS-Ack sampled later than the MST bits would show the far end
   MST of the old numbering after the acknowledgement.
#. A member that loses alignment or has a bad string is reported FAIL with the
   SQ of its last good string, at the visit that finds it, even with no new
   string (``NO_FAIL_REPORT``).
#. A DNU member keeps its SQ, and EOS marks the highest SQ that carries payload.
   A DNU member may sit above it.
#. The group state holds the head of list A and of list B. The next field of
   the member with the last flag is not used, and after that member the walk
   returns to the head.
#. The copy after a switch includes the head (``NO_HEAD_COPY``). An edit starts
   only after the copy ends. The ready flag is set with the last write of the
   edit and never earlier (``READY_AT_CLOSE``), so the switch comes at least
   one cycle after the last write.
#. Every epoch close marks the pending list ready, with or without a change,
   so every boundary switches (``NO_READY_UNCHANGED``).
#. The controller announces each port B write a cycle ahead, and the
   scheduler blocks for that cycle a group whose current member is written
   (``NO_STALL``). Port B reads never wait. A group is held for the cycle
   after its switch, since its block was judged on the old walk.
#. A consecutive pick is cancelled when port B writes its next member's record
   in that cycle (``NO_WRITE_CANCEL``), or when that member's bank is not free.
   Its credit is taken in R1, so after a consecutive read it needs two credits
   left (``ONE_CREDIT_LEFT``).
#. A member that leaves keeps its origin until the switch that takes it out of
   the active list. A joining member's origin is written in the same record
   write as its pending next field.
#. The epoch close for string M + 1 waits for the switch at the boundary of
   string M + 1 and for the copy that follows it.
#. The reference member is the latest member within the delay limit, and the
   lower member number wins a tie.
#. The reports of string M carry the RS-Ack value from before the boundary of
   string M + 1. A member found in excess delay at an epoch close is reported
   again after the close.

Tests from the counterexamples
------------------------------

Each counterexample should become a directed testbench case or an RTL
assertion.

.. list-table::
   :header-rows: 1

   * - Variant
     - Trace
     - Test
   * - ``SPEC_RSACK``
     - Steady group, member 1 fails for one string
     - ``lr_rs_ack`` does not toggle, and the member is out of the payload for
       one string only
   * - ``SPEC_RSACK_QUIET``
     - Member 1 fails in string 1, member 0 is removed in string 2
     - RS-Ack toggles once, at the boundary after the string in which member 0
       went IDLE
   * - ``ACK_ACROSS_GAP``
     - Member 0 removed while renumbered member 1 has a bad string
     - RS-Ack toggles once, not again at member 1's next good string
   * - ``SPEC_ALARM``
     - Member with SQ 0 fails
     - No sequence alarm in ``GROUP_STATUS``
   * - ``SPEC_MST``, ``SPEC_MST_FAR``
     - IDLE member with the SQ of a member in use fails
     - Its report has ``lr_in_group`` 0, and the member in use still reports OK
   * - ``MST_PER_SQ``
     - Member 0 removed while renumbered member 1 fails
     - Member 1's report is FAIL with SQ 1 and ``lr_in_group`` 1. The
       testbench's transmit-side model shows MST bit 0 as FAIL
   * - ``KEEP_CTRL_ON_BAD``
     - Member 0 removed in a string that has a CRC error at member 0
     - Member 0's bytes are not in the next string's payload
   * - ``FAR_SKIPS_ADD``
     - Far end goes from IDLE to NORM directly
     - The member joins at the next boundary with no alarm (the sink's lists do
       not depend on ADD)
   * - ``SINK_NO_ACK``
     - Member 0 removed, the sink never toggles
     - RS-Ack toggles at the boundary after the removal
   * - ``NO_FAIL_REPORT``
     - Member loses alignment for good
     - A FAIL report goes out at the visit that finds the LOM
   * - ``ADD_NOT_IN_GROUP``, ``DNU_NOT_IN_GROUP``
     - Member in ADD, member in DNU with a working path
     - Their reports have ``lr_in_group`` 1 and status OK
   * - ``NO_STALL``
     - Copy writes the head in the cycle in which R0 reads it
     - RTL assertion: no port B write to the address that port A reads in
       the same cycle. Directed case: edits of a group read every second cycle
   * - ``NO_WRITE_CANCEL``
     - Copy writes the next member in the cycle in which the group in R1 is
       picked again for it
     - The same RTL assertion, which also covers a consecutive pick. Directed
       case: edits of a group read one member a cycle
   * - ``ONE_CREDIT_LEFT``
     - Consecutive read followed by another with one credit left
     - RTL assertion of credit conservation in the group state. Directed case:
       bursts of credits for a group that no other group competes with
   * - ``READY_AT_CLOSE``
     - Insert while the reader waits at the boundary
     - RTL assertion that the walk after a switch equals the decided list
   * - ``NO_HEAD_COPY``
     - Member with the lowest SQ joins after a switch
     - Directed case with an insert ahead of the head
   * - ``NO_READY_UNCHANGED``
     - Epoch close with no change
     - The group reads across the boundary without a stall
   * - Reference model
     - VC-11 member joining 35 strings after alignment
     - Every byte of the joining member is checked, as in the reference case
       below (regression case ``join_35_vc11``)

Reference model
---------------

``model/ref_model.py`` computes from a case, string by string, what the
specification gives. For each group it gives the payload list from each string
boundary on, with each member's origin, the boundary offset, the reference
member, the differential delay, excess-delay members, the sequence alarm, the
RS-Ack value and how each epoch ended. For each member and string it gives the
last report: SQ, status, RS-Ack, received MST and base, received RS-Ack,
``lr_in_group`` and the CRC error count. Output byte n of a group's string
comes from member ``list[n mod L]``, column ``n div L``, where L is the list
length. With ``--bytes N`` the model lists the first N bytes of every group
string. It checks for every member and string that the address read at columns
0, 1 and the last equals the address the member's bytes were written to.

The output holds these entries:

.. list-table::
   :header-rows: 1

   * - Entry
     - Contents
   * - ``groups``, ``payload``
     - One entry at each list change: ``from_string``, ``boundary_offset``,
       the ``members`` in read order and their ``origins``. An empty list means
       that the group has stopped
   * - ``groups``, ``epochs``
     - One entry a string: the next list, reference, differential delay and
       its register field, excess-delay members, sequence alarm, RS-Ack from
       the next boundary, boundary offset, ``anchor``, the string on which
       the group last aligned (null while it is stopped), ``close``, the
       ``missed`` members that owed a report and gave none, ``disabled``,
       and ``reference_from_list``, true when the reference is the latest
       listed member because the latest and every member that took its place
       were lost
   * - ``groups``, ``joins``
     - One entry each time a member takes an origin: its ``start_pointer``,
       the ``offset`` o(M), the ``origin``, the ``previous_origin`` it had
       before it left under the same anchor, and the offset and origin under
       the anchor as first written. For a member with ``slip`` also the slip
       and ``previous_origin_behind``, the bytes by which the previous origin
       would read behind the data
   * - ``groups``, ``anchor_errors``
     - Each join whose origin differs under the anchor as first written, with
       the error in bytes
   * - ``groups``, ``losses``
     - One entry for each member that is OK at a close and loses its
       alignment in the next string: the lost ``string``, the ``position``,
       the ``loss_time`` and the ``close_times`` in byte times on the scale
       of ``delay``, ``before_close``, ``latest`` (the latest of the epoch's
       members in their group, joined and within the limit),
       ``replaced_by`` (the member that took its place as the latest or, for
       the last of them, the latest listed member that the close takes, or
       null) and ``stops``
   * - ``reports``
     - The last report of each member in each string in which one goes out
   * - ``members``
     - One row a member and string: ``aligned``, ``start_pointer`` (modulo
       R), ``pointer_bits`` (bits 8 to 4), ``last_taken_pointer``,
       ``repeats_last_taken``, ``taken_mark``, ``new``,
       ``new_by_pointer_alone``, ``good``, ``status`` and ``sq`` at the close,
       and whether a ``report`` went out. For a member with ``slip`` also the
       slip of the string, and for a member with ``silent_from`` whether it is
       ``silent``. A silent string has no start pointer

The member rows follow the new-string rule. A complete string is new when no
string has been taken since the member last aligned, or when bits 8 to 4 of its
start pointer differ from those of the last string taken. Strings two apart
start at the same pointer at VC-12 (4,352 is 256 modulo 512), and strings three
apart at VC-11 (3,200 is 128 modulo 384). The first string after a loss of an
odd number of strings at VC-12, or of two, five or eight at VC-11, therefore
repeats the pointer of the last string taken, and only the taken mark, which is
cleared at the loss, makes it new. The model marks each such string with
``repeats_last_taken`` and prints it as it runs, so that you know which tests
rely on the mark. It stops with an error if a complete string is not new.

A member has no string in the strings listed in its ``lom``. It is FAIL from
the first of them, and its report in that string carries the SQ, MST and base
of its last good string. While the loss lasts no report goes out, and its row
stays FAIL with the same SQ. Its first string after the loss is good and is
reported OK with its own fields. The member is out of the payload list from the
boundary after its first lost string up to the boundary after its first good
string. In a group with LCAS it then takes its origin again, which equals the
one it had before unless its write pointer slipped during the loss. RS-Ack does
not toggle for the loss or the return, since the string before the return was
not good, and the member without a string excuses a gap in the SQs. A group
without LCAS stops at the boundary after the lost string and aligns again at
the next epoch with o(M) = 0, so that each member takes its own start pointer
as its new origin.

This holds when the member's loss comes after the close of the epoch before.
The loss is found at the K4 of the first inverted MFAS bit, at position p
(``lom_position``) of the first lost string, so it comes 4p frames (140p byte
times at VC-12, 104p at VC-11) after the member's previous string completes at
the member's delay. That epoch closes at the last report that counts, which is
the report of the latest member that owes one (aligned, within the limit and,
with LCAS, IDLE neither in its last good string before nor in a good string of
that epoch). The epoch closes at its timer instead when the last report comes
from a member set to IDLE, which stays counted until that report but whose
report does not count, or when a silent member owes a report (below). The timer
runs out 142 frames after the string start of the earliest member that starts
the close (deskew engine specification, section In group), which is 18 frames
(630 byte times at VC-12, 468 at VC-11) after that member's string completes,
or 139 frames and 15 (525 and 390 byte times) in a group that is not yet
active. A
loss before the close makes the member FAIL at the close. Its FAIL report is
then the last one of that epoch, no report goes out in the lost string, and the
member is out of the payload list from the boundary of its first lost string.
Its time still counts for the epoch's earliest time.

The model follows the epoch's latest and second latest members (in their
group, joined and within the limit) through the reports and the losses before
the close, in time order. A report later than the latest member takes the
latest place, and the member that held it becomes the second latest. A report
that is later only than the second latest takes the second place. When the
lost member holds the latest place, the second latest takes it and gives the
reference and the differential delay at the close. Without a second latest,
the lost member's time stays as a bound, which a later report clears. When the
bound stands at the close, however many members were lost, the reference is
the latest of the members that are OK at the close and listed for string
M + 1, and the group stays active under its anchor. The differential delay of
that epoch is the spread of the listed members, which the engine measures by
the bytes each has written, and the times against which the next epoch
measures a joining member keep the bound until the next close measures the
members again. Only when no member is OK and listed does the
group stop at that boundary and align again at the next epoch, with the bound
as the epoch's reference and differential delay. A group without LCAS stops at
that boundary in any case. The model refuses a case in which a loss lies within
a frame of a possible close, or within a frame of another member's report when
their order decides the latest member, because the order of the controller's
visits then decides. It also refuses a close that takes the reference from the
listed members when the two latest of them lie within a frame of each other,
because the engine tells them apart by the bytes that they have written.
Position 11, the default, comes 44 frames after the completion, later than any
close.

A member with ``silent_from`` stops sending in that string and never sends
again. It sees no K4, so it stays aligned and takes no string. The first epoch
in which it owes a report closes at the timer, and the member is FAIL at that
close. In a group with LCAS it owes no report from then on, and the following
epochs close at the last report of the other members. In a group without LCAS
it owes one in every epoch, so every epoch closes at the timer with the member
FAIL and the group stays stopped. A member that has had a good string reports
FAIL in the string of the close that it misses. One that stops in the string
from which it is aligned (``silent_from`` equal to ``aligned_from``) has taken
no string. It owes a report in the epoch of that string all the same, is FAIL
at its close and gives no report row. A silent member has neither a good nor a
bad string, so it neither counts in the sequence alarm nor excuses a gap in the
SQs. The model refuses a member that stops before it aligns.

The timer close of a group that is not yet active activates the group like any
other close, so a silent member delays the group's first list by no string. A
group is disabled in the strings listed in its ``disabled`` key. It then has no
epoch and no list, and its RS-Ack value is 0. When it is enabled again it
aligns afresh with no join and no closed epoch, however long the disable
lasted. A silent member therefore owes a report again in the first epoch after
the enable, holds that epoch open to the timer and owes none after it, and the
group forms at that close with the members that report.

The model places every string in the epoch of its own string, so a report
never counts in the epoch of another string. Before a group's first close, a
bad string gives the epoch no times and is not measured against the delay
limit. An epoch in which every string is bad before the first close gets no
MFI, and the next string drops it with its reports. It gives no list, and its
members are FAIL for that string alone. The epoch entry's ``close`` is
``report`` (at the last report that counts), ``timer``, ``report_or_timer``
(after an IDLE report within a frame of the last counted one), ``sweep`` (no
report counts), ``dropped``, or null when the group has no epoch in that
string.

A member's write pointer slips when its path changes. On a path longer by
``d`` byte times the member receives ``d`` byte times of its stream a second
time, and each payload byte among them advances its write pointer once more.
From then on every string is written that many bytes further on, and a
shorter path moves it back by the payload bytes it skips. The key ``slip``
gives, for each string, the payload bytes that the pointer has moved so far
(positive for a longer path). It shifts the start pointer of the string and the
addresses that the model's address check expects. A path change that does not
move the stream by whole strings breaks the multiframe alignment, so the model
refuses a case whose slip changes between two strings in which the member is
aligned. The member returns after its loss like any other, out of the list from
the boundary after its first lost string. When it joins again, its origin is
its start pointer less o(M), which differs from its origin before the loss by
the slip. The previous origin would read every byte of the member that many
bytes behind the data, which the address check reports as an error.

Apart from placing a loss against a close and the timer, the model has no time
within a string. Each epoch closes when every member that owes a report has
reported, or at its timer, and a member's status at the close is the one that
its string of the epoch gives, unless a loss before the close or a missed
report makes it FAIL.

In a group without LCAS every member is in its group, so its reports carry
``lr_in_group`` 1. Every good string counts in the sequence alarm, which a
repeated SQ sets, or a gap when every member has a good string, as the
microarchitecture description gives (section Decisions). The model subtracts
the frames and the halved indices of two ``NT`` apart before it converts the
difference to byte times. A single 17-bit subtraction would borrow 32 halves
for one frame, and a later member with the smaller halved index would then
show 29 (VC-12) or 38 (VC-11) byte times too much delay.

A case is a JSON file in ``tests/cases/``:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``line_type``
     - ``VC-12`` or ``VC-11``
   * - ``strings``
     - Number of strings to run. String M has MFI M mod 32
   * - ``rules``
     - ``proposed`` (default) or ``written`` for RS-Ack, the sequence alarm
       and the anchor as first written
   * - ``groups``
     - List of ``group``, ``lcas`` and ``disabled`` (a list of strings in
       which the group is disabled)
   * - ``members``
     - List of ``member``, ``group``, ``sq``, ``ctrl``, ``delay`` (byte times
       from a common start), ``write_start`` (write pointer at the first payload
       byte of string 0), ``mst``, ``rs_ack``, ``aligned_from``, ``crc_errors``
       and ``lom`` (lists of strings), ``lom_position``, ``slip`` and
       ``silent_from`` (the string in which the member stops sending for good)
   * - ``lom_position``
     - Per-string K4 position (1 to 11) of the first inverted MFAS bit in a
       lost string (default 11)
   * - ``slip``
     - Per-string payload bytes by which the member's write pointer has moved
       against its strings since string 0 (default 0). It may change only in a
       lost string or the string after one

A per-string value is a constant, a list with one value a string, or a map from
a string to the value that holds from that string on.

.. list-table:: Reference cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected (worked by hand in the self-test)
   * - ``lcas_join_odd_string_vc12``
     - Members 8 and 9 align on string 0. Member 10 goes ADD in string 2 and
       EOS in string 3
     - List [8, 9, 10] from string 4. Origin of member 10 is 402 and the
       boundary offset is 922. An origin of ``ss_ptr`` alone would read
       256 bytes off. RS-Ack toggles at the boundary of string 4
   * - ``lcas_join_odd_string_vc11``
     - The same with members 40 to 42, plus a CRC error at member 40 in string
       5 and a LOM at member 41 in string 6
     - Origin 375, boundary 437. Lists [41, 42] from string 6, [40, 42] from 7
       and all three from 8. Member 40 returns with the same origin. No
       sequence alarm (two under the rules as first written)
   * - ``delay_33ms_vc12``
     - Member 1 arrives 264 frames (9,240 byte times) after member 0
     - Member 1 is in excess delay and FAIL at every string. Differential delay
       9,240, shown as 2,047. Modulo one string it would look like 280
   * - ``return_vc12``
     - Group 0 with LCAS, members 20 to 23 with SQ 0 to 3 at 0, 150, 300 and
       70 byte times: member 22 loses alignment in string 3 and member 20 in
       strings 6 to 8. Group 1 without LCAS, members 40 to 42 at 0, 249 and
       41: member 41 loses string 4
     - Group 0: all four from string 1, [20, 21, 23] from 4, all from 5,
       [21, 22, 23] from 7 and all from 10, at boundaries 154, 922, 1,178,
       1,690 and 2,458, with origins 112, 302, 45 and 179 throughout. The
       reference is 21 (150) in epoch 3 and 22 (300) otherwise, with a
       differential delay of 230 in epochs 6 to 8. FAIL reports in strings 3
       and 6, OK in 4 and 9. No RS-Ack toggle and no alarm (five toggles and
       alarms in epochs 3 and 6 to 8 under the rules as first written).
       Strings 4 and 9 repeat pointers 45 and 368. Group 1: empty from 5, all
       from 6 with anchor 5, origins 358, 179 and 422 (102, 435 and 166
       before) and boundary 154. String 5 of member 41 repeats pointer 179
   * - ``return_vc11``
     - Group 2 with LCAS, members 100 to 103 at 0, 100, 300 and 50: member 100
       loses string 2 and member 102 strings 5 and 6. Group 3 without LCAS,
       members 200 to 202 at 26, 180 and 0: member 201 loses string 3
     - Group 2: all from 1, [101, 102, 103] from 3, all from 4,
       [100, 101, 103] from 6 and all from 8, at boundaries 53, 309, 437, 693
       and 949, with origins 80, 206, 325 and 11 throughout. Differential
       delay 250 in epoch 2, reference 101 (100) in epochs 5 and 6. String 7
       of member 102 repeats pointer 69, and string 3 of member 100 does not
       (208, then 80). Group 3: empty from 4, all from 5 with origins 243,
       373 and 109 and boundary 53
   * - ``join_35_vc11``
     - Members 300 and 301 align on string 0. Member 302 goes ADD in string 34
       and EOS in 35
     - List [300, 301, 302] from string 36 at boundary 1,461. Origin of member
       302 is 286 (start pointer 158, o(35) = 1,408). Under the anchor as
       first written o(35) = 384 and the origin is 158, 256 bytes off. RS-Ack
       toggles at the boundary of string 36
   * - ``miss_early_close_vc12``
     - Group 21 of ``return_vc12`` from seed 7, strings 29 to 35 as 0 to 6.
       Members 234, 217 and 200 (SQ 0 to 2, 200 EOS) at 271, 9 and 220 byte
       times, start pointers 400, 145 and 350. Member 217 loses string 2
       alone at K4 position 1, and the far end sends it DNU in strings 3
       and 4
     - Member 234 reports string 1 OK. The loss comes at 149 byte times,
       before member 234's report closes epoch 1 at 271, so member 217's last
       report of epoch 1 is FAIL and none follows in string 2. All three from
       string 1, [234, 200] from 2 and all three from 6 (from 4 if the far end
       keeps NORM), at boundaries 154, 410 and 1,434, with origins 400, 145
       and 350 throughout. Member 217 reports OK (DNU) in string 3, where it
       repeats pointer 401. Reference 234 with a differential delay of 261,
       51 in epoch 2. No RS-Ack toggle and no alarm
   * - ``lost_after_close_vc11``
     - Group 4 with LCAS, members 60, 61 and 62 (SQ 0 to 2, 62 EOS) at 0, 60
       and 150 byte times. Member 60 loses string 2 alone at K4 position 2
     - The loss comes at 208 byte times, after member 62's report closes
       epoch 1 at 150. All three from string 1, [61, 62] from 3 and all three
       from 4, at boundaries 53, 309 and 437, with origins 85, 175 and 275
       throughout. Member 60 reports FAIL in string 2 and OK in 3. Reference
       62 with 150, and 90 in epoch 2. At position 1 the loss comes at 104,
       before the close, and the member is out from string 2
   * - ``lost_latest_stop_vc12``
     - Group 13 after group 13 of the testbench's ``lost_in_epoch_vc12``,
       members 130, 131 and 132 (SQ 0 to 2, 132 EOS) at 0, 70 and 300 byte
       times. The far end sets 132 to IDLE and 131 to EOS in string 2.
       Member 131 loses its alignment for good at K4 position 1 of string 3
     - Member 132's IDLE report comes last and does not count, so epoch 2
       closes at its timer at 630 byte times, 142 frames after member 130's
       string start. The loss comes at 210, before it, with member 131 the
       latest member in the group and member 130 the second latest. Member
       130 takes its place, so the group stays active under anchor 0, with
       all three from string 1 and [130] from 3, at boundaries 154 and 666,
       with origin 122. Member 131 reports FAIL in string 2 and nothing after.
       Reference 132 with 300, and 130 with 0 from epoch 2. RS-Ack toggles at
       the boundary of string 3. With member 132 kept as EOS its report
       closes the epoch at 300 and the group goes on with [130, 132] from
       string 3
   * - ``lost_latest_silent_vc12``
     - Group 9 with LCAS, members 90, 91 and 92 (SQ 0, 2 and 1, 91 EOS) at 0,
       130 and 300 byte times. Member 91 stops sending in string 2. Member 92
       loses string 3 alone at K4 position 1
     - Member 91 holds epoch 2 open to its timer at 630 and is FAIL at the
       close. The loss of member 92 comes at 440, before the close, and
       member 90 takes its place. [90, 92, 91] from string 1, [90] from 3 and
       [90, 92] from 5, at boundaries 154, 666 and 1,178, under anchor 0 with
       origins 142, 432 and 272. Reference 92 with 300, and 90 with 0 in
       epochs 2 and 3. Members 91 and 92 report FAIL in string 2, and 92
       reports OK in 4
   * - ``lost_two_latest_vc12``
     - Group 10 with LCAS, members 160 to 163 (SQ 0 to 3, 163 EOS) at 0,
       100, 300 and 130 byte times. Member 163 stops sending in string 2.
       Members 161 and 162 lose string 3 alone at K4 positions 2 and 1
     - Epoch 2 closes at its timer at 630. Member 161 is lost at 380 as the
       second latest, after member 162's report at 300, and member 162 at 440
       with no second latest left. Member 160, the one listed member that is
       OK, becomes the reference with the delay of 300 kept. [160] from
       string 3 and [160, 161, 162] from 5 under anchor 0, at boundaries 666
       and 1,178 with origins 162, 252 and 442. With member 160 sent DNU
       the group stops from string 3. At position 1 member 161 is lost at 240,
       before member 162's report, and member 160 takes the place as the
       second latest
   * - ``first_strings_bad_vc12``
     - Group 7 with LCAS, members 70, 71 and 72 (SQ 0 to 2, 72 EOS) at 0, 100
       and 280 byte times. String 0 of every member fails its CRC
     - Epoch 0 is dropped. Every member is FAIL for string 0 and OK from 1.
       [70, 71, 72] from string 2 at boundary 154, with anchor 1 and origins
       370, 498 and 146. Reference 72 with 280. Enabled after two good
       strings, the dropped epoch gives no reference and the members report
       FAIL with their last good SQ
   * - ``silent_reenable_vc12``
     - Group 11 with LCAS, members 180, 181 and 182 (SQ 0, 2 and 1, 181 EOS)
       at 0, 130 and 300 byte times. Member 181 stops sending in string 2.
       The group is disabled in string 4
     - Epochs 2 and 5 close at the timer with member 181 missing, and the
       close of epoch 5 activates the group. [180, 182, 181] from string 1,
       [180, 182] from 3, no list from 4, and [180, 182] from 6 with anchor
       5, boundary 154 and origins 378 and 156. Member 181 reports FAIL in
       string 2 alone. Without LCAS the group stops from string 3 for good
   * - ``silent_first_vc12``
     - Group 15 with LCAS, members 190, 191 and 192 (SQ 0, 2 and 1, 191 EOS)
       at 0, 130 and 300 byte times, all aligned from string 0. Member 191
       stops sending in string 0 and completes no string
     - Epoch 0 closes at the timer at 525 with member 191 missing, and that
       close activates the group. [190, 192] from string 1 at boundary 154
       with origins 132 and 502, and epochs 1 to 4 close at the report of
       member 192. Member 191 is FAIL from string 0 and gives no report row.
       Reference 192 with 300. The same at VC-11 with the timer at 390,
       boundary 53 and origins 105 and 91. Without LCAS the group never forms
   * - ``silent_long_disable_vc12``
     - Group 16 with LCAS, members 195, 196 and 197 (SQ 0, 2 and 1, 196 EOS)
       at 0, 130 and 300 byte times. Member 196 stops sending in string 2.
       The group is disabled in strings 4 to 18
     - Epochs 2 and 19 close at the timer with member 196 missing.
       [195, 197, 196] from string 1, [195, 197] from 3, no list from 4, and
       [195, 197] from 20 with anchor 19, boundary 154 and origins 408 and
       226. A disable of 1, 2, 14 to 17 or 31 strings gives the list from
       the string after the first epoch after the enable in the same way
   * - ``lost_two_latest_ok_vc12``
     - Group 17 with LCAS, members 170 to 173 (SQ 0, 3, 1 and 2, 171 EOS) at
       0, 40, 100 and 150 byte times. Member 171 stops sending in string 2.
       Members 172 and 173 lose string 3 alone at K4 position 1
     - Epoch 2 closes at its timer at 630. Member 172 is lost at 240 as the
       second latest and member 173 at 290 as the latest, and member 170
       becomes the reference with a delay of 0. [170] from string 3
       at boundary 666 under anchor 0, so strings 3 and 4 carry 4,352 bytes
       each, all of member 170, and [170, 172, 173] from 5 at boundary 1,178
       with origins 112, 272 and 362. At VC-11 the losses come at 204 and
       254, before the timer at 468, and [170] reads from boundary 309
   * - ``lost_three_latest_vc12``
     - Group 18 with LCAS, members 175 to 179 (SQ 0, 4, 1, 2 and 3, 176 EOS)
       at 0, 40, 80, 150 and 230 byte times. Member 176 stops sending in
       string 2. Members 179, 178 and 177 lose string 3 alone at K4
       positions 1, 2 and 3
     - Epoch 2 closes at its timer at 630. Member 179 is lost at 370 and
       member 178 takes its place, member 178 at 430 with no second latest
       left, and member 177 at 500. Member 175 becomes the reference with
       a delay of 0, [175] from string 3 and [175, 177, 178, 179]
       from 5 under anchor 0. With member 177 kept, it becomes the reference
       with a delay of 80 and [175, 177] is read from string 3. With member 175 lost too, at
       560, the group stops from string 3 and aligns again at epoch 4
   * - ``miss_path_change_vc12``
     - Group 5 of ``return_path_vc12`` from seed 1, strings 29 to 34 as 0 to
       5. Members 110, 123 and 140 (SQ 0 to 2, 140 EOS) at 0, 35 and 153 byte
       times, start pointers 136, 170 and 285. Member 140 loses string 2 alone
       and returns on a path 117 byte times longer, with a slip of 114 and a
       delay of 270 from string 3
     - Start pointers of member 140 are 143 in odd strings and 399 in even
       ones from string 3. Lists [110, 123, 140] from string 1, [110, 123]
       from 3 and all three from 4, at boundaries 154, 666 and 922. Member
       140 joins again with origin 399 (285 before). The old origin would read
       183 for column 0 of string 4, which is written at 297. Member 140
       reports FAIL in string 2 and OK in 3. Reference 140 with 154, then 123
       with 35 in epoch 2, and 140 with 271 from epoch 3
   * - ``miss_first_crc_vc12``
     - Group 5 of ``first_crc_vc12``, strings 29 to 31 as 0 to 2. Member 150
       (SQ 0, delay 0) has a CRC error in its first string, and member 151
       (SQ 1, EOS) lies 75 byte times behind it
     - List [151] from string 1 at boundary 154, with origin 209, and
       [150, 151] from string 2 at boundary 410, with origin 136 for member
       150. Reference 151, differential delay 76 from epoch 1. A member with
       no good string yet gives no report row

The self-test also checks that a wrong stimulus fails a known answer. With one
more byte of write pointer for member 10, the origin check reports ``origin
403, expected 402``. A loss of member 22 one string longer fails the known
lists of ``return_vc12``, and a loss of member 102 one string shorter fails the
known pointer repeat of ``return_vc11``. It also checks that malformed cases
are refused, that the model's own address check catches the anchor as first
written, and that its new-string check catches a taken mark kept through a
loss. A bad string 1 at member 234 of ``miss_early_close_vc12``, with member
217 lost after the close, gives FAIL and list [217, 200] for string 2, and
fails the known lists. A loss within a frame of the close, or between the two
possible closes after an IDLE report, is refused. A slip of 113, or none, fails
the known origin of member 140 in ``miss_path_change_vc12``, an origin kept
from before the loss fails the address check at string 4, and a slip outside a
loss is refused. A bad string 1 at member 71 fails the known lists of
``first_strings_bad_vc12``. A loss within a frame of another member's report
whose order decides the latest member, a member that stops sending before it
aligns, and a close that must take the reference from two listed members within
a frame of each other, are refused.

What the reference model leaves out: byte timing other than the place of a loss
against a close, fill, overrun, credits and bank conflicts, the multiframe hunt
(``aligned_from``, ``lom`` and ``lom_position`` are given, and the first string
after a loss is complete), slips of the write pointer outside a loss, an epoch
close before every member that owes a report has reported, the epoch timer
other than after an IDLE report that comes last or for a silent member, a loss
within a frame of a close (refused), the limit of 139 frames on a group's first
close, a silent member that sends again, a string
that comes after its epoch has closed, the order of reports within a string
(only the last report of each member in each string is given), and the reports
of a disabled group's members, whose strings the model takes as usual. The far
end does not answer the sink's reports, so a case must give a member that the
far end marks DNU during a long loss as DNU.
