Deskew engine microarchitecture
===============================

The RTL of the deskew engine is a write pipeline of three cycles, a read
pipeline of six, a time-shared controller and a register file of group
entries, around fourteen SRAM macros. This page tells you how the units are
built, how each memory word is packed, who may write each group field and how
every hazard between them is resolved. The function is in the specification
and the ports and registers in the interface specification. Where this page
fills a gap in them, or departs from them, it says so under Decisions.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Work
   * - Port registers, resets, macros
     - ``vcat_deskew``
     - top
     - Registers every input port, holds the six state memories, ties ``scan_out`` to 0
   * - Overhead extractor
     - ``ovh_extract``
     - ``u_write_stage.u_ovh_extract``
     - Combinational update of a member's alignment, string, CRC and string start at W3
   * - Write stage
     - ``write_stage``
     - ``u_write_stage``
     - W1 to W3, gather word, write pointer, bytes-written count, write-state ports
   * - Group state
     - ``group_state``
     - ``u_group_state``
     - ``NUM_GROUPS`` entries with one clock gate each, and the count step common to all entries
   * - Controller
     - ``controller``
     - ``u_controller``
     - Initialization walk, member visits, epochs, sequence lists, group service, core half of the mailbox, read-state port B
   * - Scheduler
     - ``scheduler``
     - ``u_scheduler``
     - R0 and R1
   * - Bank port
     - ``bank_port``
     - ``u_bank_port_0`` to ``u_bank_port_7``
     - Write queue, bank arbitration, capture register, byte select
   * - Read stage
     - ``read_stage``
     - ``u_read_stage``
     - R2 address, R3 and R4 tags, read mux, output register
   * - LCAS report
     - ``lcas_report``
     - ``u_lcas_report``
     - ``lr_`` output registers
   * - APB registers
     - ``apb_regs``
     - ``u_apb_regs``
     - APB3 slave, interrupt, APB half of the mailbox
   * - Wrappers
     - ``bank_sram``, ``state_sram``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -
     - Every macro, clock gate and synchronizer

The macros are ``u_bank_port_N.u_bank_sram.u_macro`` (N = 0 to 7, bank N),
``u_write_state_N.u_macro`` (N = 0 to 3, write-state word N) and
``u_read_state_N.u_macro`` (N = 0 and 1, read-state word N). Every BIST input
is tied off, ``A_DLY`` and ``B_DLY`` are tied to 1, and ``scan_mode`` holds
every memory enable low. Each ``state_sram`` instance takes the ``$bits`` of
its word type as ``RECORD_WIDTH`` and fails elaboration unless it is 32. The
top fails elaboration if ``NUM_GROUPS`` lies outside 24 to 48. The line type
is one register in the controller; the write stage, group state, scheduler and
read stage each keep a registered copy, because it is a static setting with a
wide fan-out.

Clocks, resets and crossings
----------------------------

Each domain has a ``reset_sync`` (asynchronous assertion, release after two
edges); in ``scan_mode`` its output is the port reset. The only signals that
cross between the domains are listed below. Multi-bit data crosses only while
a synchronized level that qualifies it is stable.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Crossing
   * - Mailbox request
     - APB
     - ``sync_2ff`` in the core; the address, data and command type are held by the APB side while the request is high, and the core copies them when it takes the command
   * - Mailbox acknowledge
     - core
     - ``sync_2ff`` in the APB domain; read data and error are held by the core from the acknowledge until it decodes the next command, in registers that the core reset leaves alone
   * - Core ready
     - core
     - ``sync_2ff``; a fall sets ``IRQ_STATUS.core_reset`` and aborts a command in flight
   * - Alarm
     - core
     - A toggle per alarm event, ``sync_2ff`` and an edge detector; a change counts only while the synchronized core ready is 1, from its second cycle on

The mailbox is a four-phase handshake. ``STATUS.mb_busy`` is the request or
the synchronized acknowledge. The APB side keeps an ended command (done or
aborted) until its synchronized acknowledge is 0 and sets
``IRQ_STATUS.mb_done`` in the next cycle, so the interrupt comes only once
``mb_busy`` reads 0. An APB reset alone drops the request, and the APB
registers may then change, so the core works from its own copy of the command.
When the request falls before the core has acknowledged, the core finishes the
command and returns to idle without an acknowledge. It sees the fall within
three core cycles, well inside the 160 ns minimum reset, so an old acknowledge
has always fallen before a new request can rise.

``apb_ready`` is a register that is 0 in reset and 1 from the first edge after
it. ``apb_rdata`` and ``apb_slverr`` are loaded in the setup phase, and writes
act in the access phase. An access phase that is already under way while
``apb_ready`` is still 0 (a transfer started in the cycles after ``apb_rst_n``
rose) is decoded as a setup phase, so it completes one cycle later with correct
data.

Write pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - W1
     - The port register drives the write-state address on port A (all four memories). A member at or above the line type's count is dropped and sets ``bad_member``.
   * - W2
     - The record arrives (6.6 ns) and is registered through one 3:1 forwarding mux.
   * - W3
     - ``ovh_extract`` and the gather update form the new record, which is written on port B in the same cycle. A full word is pushed to its bank queue, and a payload byte of the group's reference member registers the group's count position and its group, which is also the scheduler's paced group.
   * - W4
     - The count position reaches the group state, one cycle after the word was queued. The count step takes the entry's count in this cycle, writes the stepped count back in the next, and judges its fill in the one after.

A member may come back in every cycle, so W2 forwards the newest record:

.. list-table::
   :header-rows: 1

   * - Case
     - Resolution
   * - The member is in W3 while its next byte is in W2
     - W3's new record is taken instead of the memory data.
   * - The member is written by W3 in the cycle in which its next byte is in W1
     - The W1 read is skipped, because a two-port macro must never read and write one address in one cycle. W3's new record is kept in a bypass register and taken at W2.
   * - A mailbox group write meets a byte of the member in W2
     - The new group replaces the forwarded group field. The byte in W3 keeps the old group.
   * - A mailbox group write while bytes arrive back to back
     - The write goes with W3's own write of the member, which then includes the group field; otherwise it waits for a cycle with no byte in W1 or W3.

Read pipeline
-------------

Count clock edges from the one at which the demapper launches ``dm_credit``
(edge 0). The credit register loads at edge 1 and the count at edge 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle after edge
     - Work
   * - R0
     - 2
     - Round robin over the eligible groups, credit taken, read-state address of the group's current member on port A; with no group eligible, or when the latest reference byte came from the group in R1, a consecutive pick of that group with the address of its next member
   * - R1
     - 3
     - Read state arrives (6.6 ns). The next member and its last mark go back to the group entry through a 2:1 mux whose select is known since R0, and to the port A address of a consecutive pick; the offset, column count and flags are formed from registered values. The origin is registered as it comes. A consecutive pick in R1 takes its credit.
   * - R2
     - 4
     - Word address ``base + ((origin + offset) mod R) div 8`` and lane, then the band crossing to the bank, which samples it at edge 5
   * - R3
     - 5
     - Bank data arrives (9.0 to 9.1 ns) and is captured beside the pins at edge 6
   * - R4
     - 6
     - Byte select at the bank, crossing to the read mux, output register at edge 7
   * - R5
     - 7
     - ``dm_valid``, ``dm_data`` and ``dm_group`` are driven; the demapper captures them at edge 8

A credit therefore comes back as a byte that the demapper captures eight edges
after it launched the credit, and a group that no other group competes with is
picked again in the next cycle, so a burst of ``k`` credits ends ``k + 7`` edges
after the first.
The address add sits in R2 rather than R1, because the read state arrives
6.6 ns into R1 and R2 has the slack; the latency is the same.

A group is eligible in R0 when it is active, its credit count is not 0, its
``has_data`` flag is set, it is not at its boundary, it did not switch lists in
the cycle before, it is not in R1, its current member's bank is free, and its
current member is not written on read-state port B in this cycle.
The round robin takes the lowest eligible group above the last winner, else
the lowest eligible group, each found as the lowest set bit of each block of
eight in the lowest block that has one. The one-hot result selects the entry's
fields with AND-OR trees.

When no group is eligible, or when the write stage's latest reference byte
came from the group in R1 (``paced_group``, the count's group register), the
group in R1 is picked
again for its next member (a consecutive pick). A group whose bytes come back
to back thus keeps their pace while other groups have data. Its conditions are
registered: the group state's
``r1_continue`` (active, a credit left after the one that the read in R1 still
takes, count valid, no restart, activation or reference change in this cycle,
no switch in the cycle before) and the R1 stage's ``r1_has_data`` and
``r1_at_boundary``. The late next member gives the port A address and the R1
member, and it cancels the pick when its bank is not free or the port B write
announced in the cycle before goes to its record. A cancelled pick still reads
port A unless that record is written, so that the read enable waits for the
address compare only; it sets no ``r1_valid`` and takes no credit, and the
cycle has no read, since the round robin was already passed over. The R1
fields of a consecutive pick are the R1 results of the read before it, and its
count, heads and select come from the entry through the same AND-OR trees. The
credit is taken in R1 (``r1_consecutive``) rather than at the grant, so that
the cancel stays off the credit counts, and a consecutive pick after another
one needs two credits left. A bank is free when its queue holds no more words
than the cycles among R2 and R1 whose reads go to other banks. The bank port
gives the three levels (``room``: empty, one word or fewer, two or fewer) from
its count register, and the scheduler combines them with the bank of the read
in R2 and of the read in R1, all registered.

Group state
-----------

Each entry has one clock gate. Its enable is the OR of the entry's writes by the
count, R1, the controller and the mailbox and of the core reset, all of which
come from registers on the free clock. The credit count stays on the free clock with a plain enable,
because the grant that moves it is the late R0 result. A field has one writer,
or the priority in the table.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written by
   * - Controller record (``group_record_t``): state, generation, reference member and origin, list heads with their last marks, epoch open, MFI and timer frame, MFI of the last closed epoch, excess, fail, unaligned and stop marks, alarms, whether a good string has named the open epoch, delay and its whole frames, whether the reference has reported to the open epoch
     - 86
     - Controller, as a whole word
   * - ``enable``, ``lcas``
     - 2
     - Mailbox
   * - Credit count (free clock)
     - 4
     - Credit register (+1), and the R0 grant of an ordinary pick or the R1 stage of a consecutive pick (-1), both in one cycle
   * - Count (lap and position), count valid, absolute, later, hold and again marks, catching up
     - 12 + 6
     - Count step; a reference change by the controller clears count valid and sets the marks, and the switch after it turns the hold mark into the again mark
   * - Offset (lap and position)
     - 3 + 9
     - R1, else controller activation
   * - Column count
     - 13
     - Switch, else R1
   * - Current member and its last mark
     - 9 + 1
     - Switch, else R1
   * - Select B, ready, changed, RS-Ack
     - 4
     - Controller restart, else switch, else controller ready or change
   * - ``has_data``, ``at_boundary``
     - 2
     - R1 or switch, else activation or reference change, else count step
   * - Overrun request
     - 1
     - Controller restart clears, the count step sets
   * - Wait-full mark
     - 1
     - Controller restart or switch clears, the count step sets while the reader waits at its boundary

The switch to the pending list is folded into the write that makes it possible:
the R1 update of the read that reaches the boundary while the list is ready,
the controller's write that makes the list ready while the reader waits at the
boundary, or the activation. It loads the current member and its last mark
from the new list's head, toggles select B, clears ready, zeroes the column
count and toggles RS-Ack if the list changed. A restart of an enabled group
toggles RS-Ack too when a change waits, either from a close whose list has
not been switched in or from a close that stops the group, which passes its
change without making a list ready. The controller edits the pending
list only while ready is 0, and the switch consumes ready, so their writes
never meet. The scheduler judges a port conflict on the member that is current
when it picks, so a group is held for the one cycle after its switch.

The count is the reference member's bytes since its origin, modulo ``C``, held
as lap and position. The write stage sends the reference's position after each
of its payload bytes. A common step takes the one entry that the byte belongs
to, steps its count by one and judges its fill, so the entries hold no adders
of their own. Each entry also keeps a flag, on the free clock, that its
reference sent a byte since the last frame start. At a frame start (``pp_fs``
in W3) an entry whose flag is clear, and whose reader waits at its boundary
with a valid count, sets its ``wait_full`` mark as a fill plus delay of 470
(351) would. After a reference change the first byte of the new reference
resynchronizes the count:

- at activation the count takes the position, with lap 1 when the controller
  marks the close as late and the position lies in the lower half of the region;
- a jump back (the new reference has written less) is taken, so the reader
  waits for it;
- a jump ahead (the new reference has written more) is held until the group's
  next switch: the count steps on by one, because the tail of the current
  string may still hold the old reference's bytes, and the hold mark becomes
  the again mark at the switch, so that the first byte after it resynchronizes
  the count once more and takes the jump. The reader then catches up.

Jumps within 16 bytes go to the nearer side; a longer jump follows the
controller's hint, which tells whether the new reference is later than the pace.
A position above the count's own is a jump back across a lap and a position
below it a jump ahead across one. The again mark reads as count not valid in
the step only, so the reader goes on reading at the held count until then.

Fill is the count less the offset, as a signed number in half of ``C``.
``has_data`` is a fill of 15 or more. An overrun is a fill that, with the
group's differential delay in payload bytes (the delay figure less its whole
frames, which the close keeps beside it), comes within a word of the region
size, or a fill of 50 or more (41 or more for VC-11). A negative fill means
the reader is ahead of the reference and simply waits. From activation until
its fill is first 15 or less, the reader catches up, and only the first of
the two counts as an overrun. A reader that
waits at its boundary for the pending list is judged the same way, and a fill
of 16 or more in that wait starts a catch-up that lasts until the fill is 15
or less again.

Memory packing
--------------

Write state, one record a member, 128 bits:

.. list-table::
   :header-rows: 1

   * - Memory
     - Fields (high to low)
     - Bits
   * - ``u_write_state_0``
     - gather bytes 0 to 3
     - 32
   * - ``u_write_state_1``
     - aligned 1, frame_tag 1, frame_pos 6, gather bytes 4 to 6 (24)
     - 32
   * - ``u_write_state_2``
     - position 5, crc 3, string 24
     - 32
   * - ``u_write_state_3``
     - group 6, ss_stamp 8, ss_ptr 9, wp 9
     - 32

The string field holds, for positions 1 to 15, bit ``24 - p`` and, for
positions 24 to 32, bit ``32 - p``. While hunting, bits 10 to 0 hold the bit-1
history and bits 21 to 11 the bit-2 history, so that the string found at
position 11 keeps its MFI and SQ and its CRC is computed from those 11 bits,
and the position field counts the K4s received, up to 10.

Read state, one record a member (addresses 0 to 335), 64 bits:

.. list-table::
   :header-rows: 1

   * - Memory
     - Fields (high to low)
     - Bits
   * - ``u_read_state_0``
     - join_tag 2, taken 1, origin 9, last_b 1, next_b 9, last_a 1, next_a 9
     - 32
   * - ``u_read_state_1``
     - previous_good 1, late 1, error_count 8, report_tag 5, last_ptr 5, reported 1, status 1, ctrl 4, sq 6
     - 32

``next_a`` is the member read after this one in list A, and ``last_a`` tells
that ``next_a`` is the last member of the column (likewise for B). The group
entry keeps each list's head and whether the head is also its last member.
``join_tag`` is the group's generation when the member took its origin; the
member is joined while it equals the group's generation, which steps 1, 2, 3
at each new alignment. Every visit clears a stale tag, and the visit that finds
the member out of alignment clears its tag. ``last_ptr`` is bits
8 to 4 of the string-start pointer of the last string taken, and ``taken``
tells that ``last_ptr`` holds a string taken since the member last aligned.
Without ``taken``, bit 0 of ``last_ptr`` tells that ``report_tag`` has been
dated in an open epoch since the member aligned.
``report_tag`` is the MFI of the epoch of the member's last report, and
``reported`` tells that this epoch is still open in the member's group, so
that the member has reported in it. ``late`` tells that the member's last string lay past the delay limit, and
``previous_good`` that its last string was good and it has stayed aligned
since. Whether a member is provisioned is kept in a register a member in the
controller, so that a visit can pass over an unprovisioned member without
reading its records.

Read state, epoch record of group ``g`` at addresses ``384 + 2g`` and
``385 + 2g`` (126 of 128 bits), its SQ map at address ``336 + g``, and its
extra word, half of an address after the epoch records:

.. list-table::
   :header-rows: 1

   * - Address
     - Fields (high to low)
     - Bits
   * - ``384 + 2g`` and ``385 + 2g``, both memories
     - anchor_mfi 5, anchor_position 9, earliest_valid 1, earliest 17, latest 17, latest_valid 1, latest_member 9, second 17, second_valid 1, second_member 9, report_count 7, good_count 7, max_sq 6, repeat_sq 1, eos_seen 1, eos_twice 1, eos_sq 6, norm_seen 1, max_norm_sq 6, bad_seen 1, change_seen 1, close_started 1, latest_lost 1; the low 64 bits at the first address
     - 126
   * - ``336 + g``, both memories
     - one bit for each SQ that a good string in the sequence gave in the epoch
     - 64
   * - ``384 + 2 * NUM_GROUPS + g / 2`` (rounded down), memory ``g mod 2``
     - pace_unknown 1, epoch_start 9, pace 17
     - 27 of 32

Only the controller uses these, and only when it takes a string or closes an
epoch, so they live in the read state's unused addresses rather than in the
group entries. ``second`` is the second latest member, which takes the
latest's place when the latest loses its alignment after its report.
``close_started`` tells that a member that may start the close timer has
reported, and ``latest_lost`` that the latest member so far lost its alignment
with no second to take its place, so that its time stays as a bound. The
extra word of each group holds ``epoch_start``, the start frame modulo 512 of
the string that opened the last epoch, which every visit reads after the
member's record, and ``pace``, the ``NT`` of the reference member whose count
the group's reader follows, which every close reads and sets.
``pace_unknown`` tells that the last close took its reference by fill, so
that ``pace`` holds no time of it. They live in
memory because every register of a group entry is a scan flop, 24 or
more of each, against the chains' bound. Addresses from ``336 + NUM_GROUPS`` to 383, and
from ``384 + 2 * NUM_GROUPS + NUM_GROUPS / 2`` up, are not used.

Memory ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Users, highest priority first
   * - Write state A (read)
     - W1 byte, mailbox read, controller (a close's write-pointer read, then the prefetch). A read is not granted in a cycle in which port B writes the same member; the controller then takes the record that W3 writes, write pointer included.
   * - Write state B (write)
     - Initialization walk, W3, mailbox group write. The mailbox write goes with W3's write of the same member, or else in a cycle with no byte in W1 or W3, and the prefetch on port A waits for it. W3 writes the group field only for the mailbox.
   * - Read state A (read)
     - R0 only; ``u_read_state_1`` port A is idle
   * - Read state B (read and write)
     - Initialization walk, controller, mailbox read. Every controller write is announced a cycle ahead, so the scheduler can block any group whose next current member is written. The mailbox only reads here, and the controller writes the marks that a ``MEMBER_CONFIG`` write clears.
   * - Bank (single port)
     - Reserved R2 read, else the oldest queued word

The scheduler grants a read of a bank only when the bank writes all its queued
words before the read reaches R2, in the cycles that the reads in R2 and R1
leave free. The count that lets a group read reaches the entry three cycles
after the word is queued, so a read never finds its word in the queue. A
reserved read finds at most the two words queued since its grant, so a queue
holds at most three words of its four. A pick that gives way leaves its R2
cycle to the bank's write, and the group's next pick goes in the following
cycle, so a word costs one read at most.

Controller
----------

The controller visits the provisioned members in member order and services one
group after each visit. Because bytes take port A of the write state in most
cycles, the fields that a visit needs (66 bits) are fetched ahead into an
eight-entry queue, in idle port A cycles or from W3 in a cycle in which W3
writes the record of the member to be fetched. W3's record is the newest, and
the write stage keeps the 56 bits of it that the visit uses for the next
cycle. A frame's bytes back to back therefore pass every member's record
through W3 and do not stop the fetch. The fetch passes an unprovisioned
member number in one cycle and gives it no entry, and it marks the first
record after it wraps, which ends the sweep. While the queue is empty the
controller services groups.

A visit reads the member's read-state record and its group's extra word,
loads the group's entry and judges the string, in about 11 cycles with its
group service. When it takes a
string it also reads and writes the group's epoch record and SQ map, and may
walk the pending list. A string is new when the member is aligned, its last K4
was position 32, and either no string has been taken since it aligned or bits
8 to 4 of its string-start pointer differ from ``last_ptr``. A visit that finds
the member not aligned clears ``taken``. A member that is not provisioned is
not visited, so a ``MEMBER_CONFIG`` write has the controller clear the member's
``taken``, ``reported`` and ``previous_good`` on read-state port B before it
next visits a member. A second ``MEMBER_CONFIG`` write waits until that is
done. A new string of a member of a running
group is handled as follows.

#. A good string whose MFI is that of the last closed epoch, or older, is
   late. The member is measured against the earliest member of the epoch
   record, is FAIL if it is in its group (so a late IDLE member stays OK),
   and in excess delay if it also lies past the limit.
#. While the group's pending list is ready and not yet switched in, a good
   string waits for a later visit.
#. A good string of another MFI than the open epoch's, or a bad string that
   starts 64 frames or more after the string that opened the epoch, marks the
   epoch for closing and waits for a later visit. Before the group's first
   close, while the open epoch has no pending list, it opens its own epoch in
   place of the open one instead, unless it is a good string of the same
   string as a bad one that opened the epoch, which no good string has named
   yet. A string that starts 64 frames or more later drops such an epoch too.
#. A bad string that starts 64 frames or more before the open epoch's
   string, or, with no epoch open, less than 64 frames after the last closed
   epoch's, reports to no epoch.
#. A good string opens the epoch or joins it, and it names an epoch that a
   bad string opened, with its MFI and anchor. A bad string joins the open
   epoch with the epoch's MFI and its own stamp, or, with no epoch open, opens
   the one after the last closed epoch. Before the group's first close it
   opens an epoch that is not named, and until a good string names it the
   bad string is given no time and no measurement, and the epoch is not
   closed. Opening moves the anchor to this MFI
   (at a new alignment it also steps the generation, so that every member
   takes a new origin) and clears the pending list and the SQ map. A member
   that times the epoch sets the earliest time if it is earlier, and the first
   one that may start the close timer starts it from 122 frames after its
   string start, since its string can complete a frame before the 124th;
   an earlier one moves the timer to its own
   (specification, section In group). In an active group a member that is not joined does so only once
   it has been judged within the limit. In a group that is not yet active,
   the first member that carries payload after times that only ADD or DNU
   members set takes the times over, clears the latest and steps the
   generation, which drops those members' joins.
#. The member fails for a bad string or when its ``NT`` lies more than the
   delay limit after the earliest. A member that joins an active group and
   lies ahead of the earliest is measured back from the latest instead, this
   epoch's or the last close's. A member in its group past the limit raises
   the excess-delay alarm. A good string of a member within the limit that is
   not joined gives its origin: string-start pointer less the anchor position,
   modulo ``R``.
#. A member in its group, joined and within the limit may become the latest,
   which is the next reference (the lower member number wins a tie), or else
   the second latest. A good
   member within the limit whose CTRL is NORM or EOS (any CTRL in a group
   without LCAS) is inserted into the pending list at its SQ place, with one
   read every three cycles along the list.
#. A good string in the sequence (NORM, EOS or DNU, or any string in a group
   without LCAS) updates the sequence-alarm figures; a good string that follows
   a good string and changes the SQ, or moves between the sequence and the
   rest, marks the epoch as changed.

A bad string with no epoch to report to (while the pending list waits for its
switch) only counts in the error count and
fails the member. A visit that finds a loss of alignment fails and reports the
member, clears its join tag, so that the member takes a new origin when it
returns, and marks the open epoch as one in which a member has no string. When
the member has reported to the open epoch, the visit also reads the epoch
record. If the member was the latest so far, the second latest takes its
place, and without a second the epoch marks the latest as lost and keeps its
time, which a later report clears; a second latest that is lost is dropped.
When the member reported OK with NORM or EOS (any CTRL without LCAS), the visit
walks the pending list to the member's predecessor, one read every three
cycles, and links it past the member; a predecessor that becomes the last
member has its own predecessor, or the head, marked.

A sweep counts the members that owe a report: aligned, provisioned, not past
the limit, not IDLE in their last good string (a member with no good string
yet counts), and in a group with LCAS not missed in the last closed epoch. The
visit that finds a miss sets ``report_tag`` to the MFI before the closed
epoch's, at every close, so that the miss holds when the MFI wraps. While an
epoch is open, a visit of a member that has not reported in it and did not
report to the closed epoch sets ``report_tag`` to the MFI before the open
epoch's. A tag from before the member aligned, from before a disable of its
group or from the initialization walk therefore never passes for a report
at a close, and a member that sends no string misses the first close after
it aligned or its group was enabled. A member that has taken no string since
it aligned counts as missed only once its tag has been dated in this way,
because a member that returns after a loss of alignment keeps the tag of its
last report until its first string, which completes before the close of the
epoch open when it aligned. A member that has reported in the open epoch stays counted until
the epoch closes, also after it loses its alignment, because its report stays
in the epoch's count. A member has reported in the open epoch when
``reported`` is set and ``report_tag`` is the epoch's MFI. Every visit that
finds the epoch of the tag closed, or the group not running, clears
``reported``, so no tag from the initialization walk, from before a disable or
from an earlier epoch of the same MFI passes for a report. An epoch closes as soon as it holds as many reports from counted
members as the last sweep counted (a bad string counts as a report); a report
counts only if its member counted both before and after it, so that a member
that turns IDLE or joins during the epoch cannot close it early. The epoch
also closes at the end of a full sweep during which it was open and no counted
member still owed a report, at its timer, 20 frames after the timer's start,
when a good string of the next MFI or a bad string of a later string
arrives, or when the group entry marks that its reader waits at the boundary
with a fill plus delay of 470 (351) or more, or with a reference that sent
nothing for a frame, while the reference has reported to the epoch
(``ref_reported`` in the controller record). A close request
goes first among the groups that the controller services, and every fresh
opening clears the group's request and its mark of an epoch open at the
sweep's start, which belong to the epoch before. When the timer runs out while no member that may start it has
reported, the close keeps the epoch open and starts the timer again from the
current frame. An epoch that no good string has named is not closed.

The close reads the new reference's origin from its record, sets the
reference, the delay figure and the alarms, activates the
group at its first close, and marks the pending list ready, with RS-Ack to
toggle at the switch if the epoch was marked as changed. The delay figure is
the latest member within the limit less the earliest. An empty pending list,
no member within the limit, a latest member marked lost in a group that is not
yet active, or in a group without LCAS a member that failed,
missed its report or was late, instead marks the group to stop, with RS-Ack to
toggle at the stop if the epoch was marked as changed: the reader
finishes the string with its list, and the next service after the reader has
reached the boundary stops the group, without the overrun alarm. The visit
that fails the reference member of a group so marked for a missed report
clears the group's reference, and the next service stops the group at once,
because the reader follows the reference's count and cannot reach the
boundary. A first
alignment whose earliest member started its string more than 139 frames before
the close is not activated, because that member is about to write over the
first byte of the next string; the group aligns again on the next string. Any
later first close activates the group, and the reader then catches up.

In an active group whose latest member is marked lost, the close takes the
reference by fill (specification, section Sequence lists). After the extra
word (``CLOSE_EXTRA``) it walks the pending list from its head. For each
member it reads the record on read-state port B (``CLOSE_NODE``) and then the
write state on port A, ahead of the prefetch (``CLOSE_MEASURE``), and
compares in the next cycle (``CLOSE_COMPARE``), because the memory's data
arrives late in its cycle. The fill is the write pointer less the origin and the low 9 bits of the group entry's
offset, modulo ``R``, plus 8. The close keeps the least fill, whose member
becomes ``latest_member`` for the rest of the close, and the most. In
``CLOSE_CHOSEN`` the delay figure becomes the spread of the two in payload
bytes plus its whole frames (``bytes * 241 / 8192`` for VC-12,
``bytes * 41 / 1024`` for VC-11, both exact below ``R``). The hint to the entry
is 1 when the least fill is below the fill of the entry's count, plus 9, taken
the same way. Resynchronization goes to the nearer side for jumps of 2 to 17
bytes, so the split of 9 is safe on either side. When the lost latest member
was the reference, every listed member is earlier than the count, so a least
fill 9 or more below the count's has passed the region (the reference's count
stood still while the member wrote on). The hint is then 0, the count moves a
lap ahead, and the group state flags the overrun. The walk takes about seven
cycles a member outside a burst of bytes. In a burst, the port A read waits
for W3's write of that member, at most one round of the burst. The close
then stores the pace as unknown. When the pace is unknown, the next close in
an active group that changes the reference measures the new reference alone
in the same way for its hint.

At every other close that changes the reference the controller tells the entry
whether the new reference is later than the pace, and every close that sets the
reference moves the pace to it. At activation it tells instead whether the
reference's count has passed the region size (a reference 135 frames or more
into its string at VC-12, 138 at VC-11), which gives the lap of the first
count.

The sequence alarm is set at the close when a good string in the sequence
repeated an SQ, two gave EOS, a NORM member lies above the EOS member, or, when
no string of the epoch was bad and no member went without a string, the
highest SQ is not the number of such strings less one.

Each sweep notes for each group whether a member was out of alignment. An
epoch that opens while this holds for the current or the last sweep starts as
one in which a member has no string, and in a group without LCAS as one with a
failed member, so that neither needs a visit of that member while the epoch is
open.

Group service handles a group that asks for a close first, and otherwise the
next group in turn. It restarts a group that was disabled, overran or is marked
to stop and waits at its boundary, starts aligning a group that was enabled,
and closes epochs.

The mailbox half copies the command (space, index, the low seven bits of the
data and the command type) as it takes the request, and works from the copy.
It loads the read data and error in the decode (and the read data of a member
command again when its memory reads are done) into registers without reset.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Resolution
   * - Two-port read and write of one address in one cycle
     - Write state: the W1 read is skipped and forwarded; the prefetch and mailbox reads wait for W3, and the prefetch waits for a mailbox write. Read state: the scheduler blocks the group whose next current member is written in that cycle, and cancels a consecutive pick whose next member is written in it.
   * - Byte of a member in flight during a config write
     - W3 writes with a mask that leaves the group field alone; a forwarded record takes the new group.
   * - Read of a word still in a bank queue
     - No read is granted to a bank that cannot write its queued words before the read reaches it, and the count follows the word by three cycles.
   * - Group picked again before R1 has updated it
     - A group in R1 is not eligible; its consecutive pick takes the walk fields from the R1 results, and the grant one-hot of the round robin is masked off for it.
   * - Offset compared with a boundary in the wrong lap
     - A 13-bit column count since the last switch finds the boundary after exactly 4,352 (VC-12) or 3,200 (VC-11) columns, because a string is longer than the offset's modulus.
   * - Count left over from an old reference
     - A reference change clears the entry's count valid bit; the group neither reads nor overruns until the new reference writes a byte, which resynchronizes the count. The write stage drops the count of the byte that is in W3 in the cycle of the change, which still follows the old reference.
   * - Bytes of one reference in consecutive cycles
     - The count step takes the count that it is writing back in the same cycle.
   * - Fill judged against an offset that a read moves
     - The judgement takes the offset with the new count, the one that R1 leaves when the group is in R1 in that cycle; a read in the cycle of the judgement sets ``has_data`` itself.
   * - Controller and switch on one list
     - The controller writes the pending list only while ready is 0; the switch consumes ready.
   * - Switch to a head that port B writes in the next cycle
     - The scheduler blocks a group on the member that was current when it judged the conflict, so a group is not eligible in the cycle after its switch.
   * - Mailbox and controller on read-state port B
     - The controller goes first; its accesses never take two cycles in a row, so the mailbox read waits at most one cycle.
   * - Stale join after three new alignments
     - Every visit clears a join tag that differs from the group's generation.
   * - Report tag of an earlier epoch with the same MFI
     - A report counts for the open epoch only while ``reported`` is set, and every visit clears ``reported`` once the tag's epoch has closed or the group has stopped.
   * - A member far past the delay limit holding every epoch open
     - A report past the limit marks the member late; late members are neither counted nor missed when an epoch closes, until a report within the limit.
   * - Mailbox command cut short by an APB reset alone
     - The core works from its copy of the command and ends without an acknowledge when the request fell first, so a new command never meets an old acknowledge.
   * - Mailbox command cut short by a core reset
     - The read data and error registers have no reset, so the APB side loads the core's own outcome when it sees the acknowledge before the fall of ready, and fails the command otherwise.
   * - Alarm toggle or its synchronizer moved by a reset
     - The APB reset restarts the synchronizer at 0 while the toggle keeps its parity, and the core reset clears the toggle. The APB side takes a change only after two cycles of synchronized ready and sets ``IRQ_STATUS.alarm`` a cycle later unless ready has fallen, which covers a toggle clear that crosses one cycle ahead of the fall of ready.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Assertion
     - Where
   * - No write queue takes a word while full
     - ``bank_port``
   * - No bank read addresses a word still in its queue
     - ``bank_port``
   * - No address of a two-port memory is read on port A in a cycle in which port B writes it
     - ``state_sram``
   * - Every credit count moved by its credit less its take (the R0 grant of an ordinary pick, the R1 stage of a consecutive pick), saturating at 15 (credit conservation for every group)
     - ``group_state``
   * - Every grant holds a credit
     - ``scheduler``
   * - Every grant reaches ``dm_valid`` and ``dm_group`` exactly at R5, and every byte had a grant
     - ``vcat_deskew``
   * - Each read steps the offset by one after the last member of a column and otherwise keeps it; the member read belongs to its group's current alignment, so its origin has not moved since it joined, or has no join tag because it lost its own alignment and has not joined again. Together they give the advance of exactly one byte between a member's successive reads while it stays in the list.
     - ``scheduler``

The assertions use only boolean expressions and ``$past`` at module level, the
subset that Verilator and the synthesis readers take. ``$past`` inside a
generate loop is avoided, because Verilator 5.046 shares its sampled value
between the loop's instances. A direct check of each member's successive read
addresses needs a table a member, which belongs in the testbench. The
regression builds bind one such table for the members without a join tag:
it keeps the time of each loss and rejects a read of that member from a list
closed after it (Testbench, section Lost-read checker).

RTL coding
----------

Two rules keep every reader of the RTL at one meaning, since the simulator,
synthesis, the equivalence reference and the mutation run each parse it
themselves:

- A write to a slice at a run-time position goes through a loop of constant
  slices. The write stage's gather of the byte at its lane was once written
  as ``gather[lane*8 +: 8]``, which the mutation run read as a select of the
  data byte at a negative offset, so that every lane but the first received
  zero.
- A read of an array never passes its end. A read past the end gives x in
  simulation and any value in a netlist, and the equivalence proof must then
  show that the x cannot reach an output. The mailbox read of
  ``member_enable`` is masked by the index range, and the K4 pattern is padded
  to 16 entries.

Decisions
---------

These fill gaps in the specification or depart from it.

#. The string is new when no string has been taken since the member aligned,
   or when bits 8 to 4 of its start pointer differ from the last taken, not when
   its stamp differs: strings are 128 frames apart, which is 0 modulo 8, so a
   member without wander has the same stamp in every string. Strings two apart
   have the same start pointer (4,352 is 256 modulo 512), so the ``taken`` mark
   is cleared at a loss of alignment and when the member is provisioned;
   otherwise the first string after a new alignment could be taken for the
   last one.
#. The read boundary is found by a column count, not by comparing the offset
   with ``b(M + 1)``: the offset runs modulo 4,096 (3,072) and a string holds
   4,352 (3,200) columns, so the offset passes ``b(M + 2)`` once 256 (128)
   columns after ``b(M + 1)``.
#. The count is held as lap and position, like the offset, and the fill is
   signed within half of ``C``. The reader may start ahead of the reference at
   activation, and after a change to a later reference it lags by up to the
   delay limit, neither of which a fill within half a region can tell apart.
#. The group's anchor moves to the MFI of every epoch that opens, by
   ``(M - M_anchor) * S`` modulo ``R``; it needs an epoch at least every 32
   strings.
#. The string start seen while hunting is kept: each K4 with bit 1 at 0 arms a
   capture at the next payload byte, so the string found at position 11 has the
   start of its position 1. An armed capture is marked by the halved index 31.
   While hunting, string bits 10 to 0 hold the bit-1 history and bits 21 to 11
   the bit-2 history, and the position field counts the K4s received since the
   hunt began (1 after a loss of alignment, which keeps that K4). The pattern
   is taken only when 10 K4s came before the one that completes it, because
   the history's zeros from the initialization walk or the loss would
   otherwise stand for the 0 of position 1, and the string would be taken
   with the walk's start pointer and stamp.
#. The pending list is built afresh in each epoch, by insertion at each report,
   rather than copied after the switch and edited at the close. The list and
   its order are the same.
#. The last marks name the successor as last rather than the member itself,
   and the group entry keeps whether each head is last, so the scheduler knows
   in R0 whether the member it reads ends the column.
#. The read-state record holds no group and no enable (the group is in the
   write state, the enable in a register a member), holds the CRC error count
   (8 bits), a 5-bit ``last_ptr`` with a ``taken`` mark for the 8-bit
   ``last_stamp``, a 2-bit join tag for ``joined``, a 5-bit report tag with its
   ``reported`` mark, a late mark and ``previous_good``. The epoch figures live in
   read-state addresses 336 and up.
#. A member is judged against the earliest member so far, when it reports. An
   earlier member by more than the limit completes its string more than 13
   frames sooner, so it has reported by then. A member that joins an active group is
   judged against the times of the joined members, or of the last close, and
   sets the earliest time only within the limit, so that an added member with
   a much shorter path is refused rather than failing the members that carry
   payload. A member is not reported again at the close itself. A member
   that owed a report and has none in the closed epoch or a later one is
   failed and reported at its first visit after the close, also when it has
   taken no string since it aligned. A string that comes after its epoch closed fails its
   member as late only if the member is in its group: an IDLE member's timing
   carries no payload.
#. The epoch closes on the count of reports that the last sweep expects, not
   at a fixed time after the reference member's report. A member in its group
   that is later than the reference by more than a sweep (one that returns
   after a loss of alignment, or an added member) would otherwise be late in
   every epoch and never rejoin. A member past the limit leaves the count of
   expected reports until it reports within the limit, and IDLE members are
   not counted, so the count closes each epoch at the report of the last
   member that can carry payload. While such a member holds the
   epoch open, the reader waits at its boundary and the old reference writes
   on, so a member more than about a frame later than the reference would take
   the fill past the overrun limit. That wait starts a catch-up rather than an overrun, and
   the close then moves the count back to the new reference.
#. A bad string with no open epoch opens the epoch after the last closed one,
   with that epoch's MFI and its own stamp, so that it counts as the member's
   report and excuses a gap in the SQs. Before the group's first close its MFI
   bits, which the error may have changed, are kept only until the first good
   string names the epoch, and the bad string's report stays counted. While
   the pending list waits for its switch, a bad string only counts as an
   error.
#. A member that loses its alignment after its report leaves the pending list
   at the visit that finds the loss, so the list holds only members that are
   OK at the close. The epoch keeps the time of its latest member only, so
   when that member leaves, the close cannot tell which of the members that
   reported before it is the latest. The group then stops at the boundary and
   aligns again, unless a later member reports before the close.
#. The delay figure is the latest member within the limit less the earliest. A
   member past the limit shows in the excess-delay alarm and its own status.
   Such a member owes no report, so its string comes after the close. Each
   visit of a member in its group whose last string lay past the limit
   therefore marks the group, and each close sets the alarm from the delay
   figure and the marks since the last close. The alarm stays set while such
   a member stays past the limit, clears at the first close after none is
   left, and raises an interrupt only when it changes.
#. A group without LCAS takes part in the sequence alarm: every good string of
   it counts as in the sequence, so a repeated SQ or a gap sets the alarm. A
   gap sets it only when every member has a good string in the epoch, and a
   member that is not aligned has none.
#. When no list can follow (an empty pending list, no member within the limit,
   or a failed member in a group without LCAS), the reader finishes the string
   with its list and the group stops at the boundary, so the payload list
   changes only at a string boundary. A group whose reference member missed
   its report stops at once instead, since its reader stands still.
#. A first alignment is activated unless its earliest member started its string
   more than 139 frames before the close. The reader then starts at the
   boundary of the next string and may be behind the reference by up to the
   delay limit, for example when a member one frame past the limit held the
   first epoch open; it catches up, and until its fill is first 15 or less
   only a fill that brings the earliest member within a word of the region
   size counts as an overrun.
#. When the reference changes to an earlier member, the count keeps the pace
   of the later member it followed until the group's next switch, and only
   then jumps ahead to the new reference's count. The old reference's bytes of
   the current string are still read in time, and from the next string the
   reader lags the new reference by no more than the reader lag, so a member
   that joins within the limit of the remaining members stays within the
   buffer. The jump starts a catch-up, as an activation does.
#. A member within the limit joins; a member past it gets no origin, so
   ``MEMBER_STATUS.joined`` stays 0 for it.
#. RS-Ack follows every change of SQ between two good strings, also of a member
   in ADD or IDLE, as the specification's rule reads.
#. A report that does not follow a good new string carries 0 in
   ``lr_rx_mst``, ``lr_rx_mst_base`` and ``lr_rx_rs_ack``, because the record
   keeps no copy of the last good string. ``lr_in_group`` follows the member's
   last good CTRL.
#. ``MEMBER_STATUS.joined`` reads the join tag.
#. The write-state update takes W1 to W3 and writes at W3; the count reaches
   the group entry two cycles after the word is queued, and its fill is judged
   in the cycle after that.
#. A mailbox read of ``MEMBER_CONFIG`` or ``MEMBER_STATUS`` needs a cycle of
   write-state port A with no byte in W1 and no byte of the same member in
   W3. A ``MEMBER_CONFIG`` write goes with the member's own byte in W3, or in
   a cycle with no byte in W1 or W3 and no mailbox read. A run of
   back-to-back bytes delays either by its length, up to a whole frame's
   bytes at full load (8,820 core cycles for VC-12), so such a command takes
   up to 5,170 APB cycles at 85.54 MHz, against 9 for the other spaces.
#. Each group-state entry has one clock gate for the plan's gating, because
   the simulator schedules every gated clock apart. The switch is folded into
   the writes that enable it, so that the gate's enable comes from free-clock
   registers only, and the credit count stays on the free clock. The cost is a
   hold mux on every bit that used to sit behind a gate of its own. Against
   four gates an entry, it takes about a quarter off the simulation time of a
   core cycle.
#. The clock gates of the group-state entries and of the APB read result are
   open while their domain's reset is asserted, so that the registers behind
   them take their reset value at the first clock edge in reset. In silicon the
   asynchronous reset alone clears them. A simulation with random start values
   can see no fall of the synchronized reset, because the synchronizer's output
   may start at 0, and the registers behind a closed gate would then keep their
   start values through the reset and the walk (an enabled, active group with
   no configuration). The reset reaches the gate enables as data and is timed
   as such. The check of the state memories for a read and a write of one
   address is disabled in reset, like the other checks. The checks that look
   back five cycles rely on the minimum reset of eight cycles, so that their
   history after a release lies in the reset.

Timing and size
---------------

A trial synthesis on the slow library, keeping every register (otherwise the
tool joins the line-type copies), gave the figures below at 11.183 ns. The
tool's own estimate of the layout (wires, clock tree, port buffers) is the
first slack column; its path report with the high-fan-out nets still
unbuffered is the second. These are pre-layout estimates.

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - Cells
     - Registers
     - Estimated slack (ns)
     - Unbuffered worst slack (ns)
   * - 24
     - 43,991
     - 9,604
     - 0.43
     - 0.89
   * - 32
     - 51,257
     - 10,916
     - 0.20
     - 0.74
   * - 48
     - 66,819
     - 13,540
     - 0.79
     - 0.65

The cell counts include the 58 clock gates at 24 groups (one for each group
entry, one for each write-queue entry and two in the APB registers) and the
fourteen macros. One gate for each group entry costs about 4,300 cells of hold
muxes at 24 groups: the same RTL with the controller record behind a gate of
its own gave 39,582 cells. The tightest paths are R1 (read-state data at 6.6 ns
to the blocked flags and the entries), the controller's list insert (the
compared address to the write mask) and the count step, which is split over
three cycles (take, step and write back, judge) to stay within the period. The
consecutive pick adds R1 paths from the read-state data through the next-member
mux to the port A address, through the compare with the written address to the
port A read enable and ``r1_valid``, and through the bank lookup to
``r1_valid`` and ``r1_consecutive``. Its data and boundary conditions reach
only those three, since the R1 fields load on an ordinary pick and whenever
the group in R1 may continue.
