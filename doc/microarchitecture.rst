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
     - ``NUM_GROUPS`` entries with four clock gates each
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
     - ``sync_2ff`` in the core; the address, data and command type are held by the APB side while the request is high
   * - Mailbox acknowledge
     - core
     - ``sync_2ff`` in the APB domain; read data and error are held by the core while it is high
   * - Core ready
     - core
     - ``sync_2ff``; a fall sets ``IRQ_STATUS.core_reset`` and aborts a command in flight
   * - Alarm
     - core
     - A toggle per alarm event, ``sync_2ff`` and an edge detector

The mailbox is a four-phase handshake. ``STATUS.mb_busy`` is the request or
the synchronized acknowledge, so after an APB reset alone a new command waits
until the core has dropped the acknowledge of the old one. ``apb_ready`` is a
register that is 1 out of reset, ``apb_rdata`` and ``apb_slverr`` are loaded in
the setup phase, and writes act in the access phase.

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
     - ``ovh_extract`` and the gather update form the new record, which is written on port B in the same cycle. A full word is pushed to its bank queue, and a payload byte of the group's reference member registers the group's count position.
   * - W4
     - The count position reaches the group entry, one cycle after the word was queued.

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
     - Round robin over the eligible groups, credit taken, read-state address of the group's current member on port A
   * - R1
     - 3
     - Read state arrives (6.6 ns). The next member and its last mark go back to the group entry through a 2:1 mux whose select is known since R0; the offset, column count and flags are formed from registered values. The origin is registered as it comes.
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
after it launched the credit, and a group is eligible again two cycles after it
was picked, so a burst of ``k`` credits ends ``2k + 6`` edges after the first.
The address add sits in R2 rather than R1, because the read state arrives
6.6 ns into R1 and R2 has the slack; the latency is the same.

A group is eligible in R0 when it is active, its credit count is not 0, its
``has_data`` flag is set, it is not at its boundary, it is not in R1, its
current member's bank queue is empty, and its current member is not written on
read-state port B in this cycle. The round robin takes the lowest eligible
group above the last winner, else the lowest eligible group, each found as the
lowest set bit of each block of eight in the lowest block that has one. The
one-hot result selects the entry's fields with AND-OR trees.

Group state
-----------

Each entry has four clock gates: the controller record, the configuration, the
credit count and the walk. A field has one writer, or the priority in the
table.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written by
   * - Controller record (``group_record_t``): state, generation, reference member and origin, list heads with their last marks, epoch open, MFI and start frame, MFI of the last closed epoch, late, reference-reported and fail marks, alarms, delay
     - 79
     - Controller, as a whole word
   * - ``enable``, ``lcas``
     - 2
     - Mailbox
   * - Credit count
     - 4
     - Credit register (+1) and R0 grant (-1), both in one cycle
   * - Count position, count valid
     - 9 + 1
     - Write stage; a reference change by the controller clears count valid
   * - Offset (lap and position)
     - 3 + 9
     - R1, else controller activation
   * - Column count
     - 13
     - R1, else controller activation, else list switch
   * - Current member and its last mark
     - 9 + 1
     - R1, else list switch
   * - Select B, ready, changed, RS-Ack
     - 4
     - Controller restart, else controller ready, else list switch
   * - ``has_data``, ``at_boundary``
     - 2
     - R1, else activation, else the entry's own compare
   * - Overrun request
     - 1
     - Controller restart clears, the entry's own compare sets

The switch to the pending list is the entry's own act: when the group is
active, at its boundary and its pending list is ready, and neither R1 nor the
controller writes the entry in that cycle, the entry toggles select B, loads
the current member and its last mark from the new list's head, clears ready
and toggles RS-Ack if the list changed. The controller edits the pending list
only while ready is 0, and the switch happens only while it is 1, so their
writes never meet.

Fill is the count position less the offset position, taken modulo ``R`` as a
signed number in half a region either way. ``has_data`` is a fill of 16 or
more and an overrun is a fill of 33 or more. A negative fill means the reader
is ahead of the reference and simply waits.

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
position 11 keeps its MFI and SQ and its CRC is computed from those 11 bits.

Read state, one record a member (addresses 0 to 335), 64 bits:

.. list-table::
   :header-rows: 1

   * - Memory
     - Fields (high to low)
     - Bits
   * - ``u_read_state_0``
     - join_tag 2, spare 1, origin 9, last_b 1, next_b 9, last_a 1, next_a 9
     - 32
   * - ``u_read_state_1``
     - previous_good 1, late 1, error_count 8, report_tag 5, last_ptr 5, string_bad 1, status 1, ctrl 4, sq 6
     - 32

``next_a`` is the member read after this one in list A, and ``last_a`` tells
that ``next_a`` is the last member of the column (likewise for B). The group
entry keeps each list's head and whether the head is also its last member.
``join_tag`` is the group's generation when the member took its origin; the
member is joined while it equals the group's generation, which steps 1, 2, 3
at each new alignment, and every visit clears a stale tag. ``last_ptr`` is bits
8 to 4 of the string-start pointer of the last string taken, ``report_tag`` the
MFI of the member's last report in an epoch, ``late`` tells that the
member's last string came after its epoch had closed, and ``previous_good``
that its last string was good and it has stayed aligned since. Whether a
member is provisioned is kept in a register a member in the controller, so
that a visit can pass over an unprovisioned member without reading its
records.

Read state, epoch record of group ``g`` at addresses ``384 + 2g`` and
``385 + 2g`` (106 of 128 bits), and its SQ map at address ``336 + g``:

.. list-table::
   :header-rows: 1

   * - Address
     - Fields (high to low)
     - Bits
   * - ``384 + 2g`` and ``385 + 2g``, both memories
     - anchor_mfi 5, anchor_position 9, earliest_valid 1, earliest 17, latest 17, latest_valid 1, latest_member 9, latest_origin 9, report_count 7, good_count 7, max_sq 6, repeat_sq 1, eos_seen 1, eos_twice 1, eos_sq 6, norm_seen 1, max_norm_sq 6, bad_seen 1, change_seen 1; the low 64 bits at the first address
     - 106
   * - ``336 + g``, both memories
     - one bit for each SQ that a good string in the sequence gave in the epoch
     - 64

Only the controller uses these, and only when it takes a string or closes an
epoch, so they live in the read state's unused addresses rather than in the
group entries. Addresses from ``336 + NUM_GROUPS`` to 383, and from
``384 + 2 * NUM_GROUPS`` up, are not used.

Memory ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Users, highest priority first
   * - Write state A (read)
     - W1 byte, mailbox read, controller prefetch. A read is not granted in a cycle in which port B writes the same member.
   * - Write state B (write)
     - Initialization walk, W3, mailbox group write. The mailbox write goes only in a cycle with no byte in W1 or W3, and the prefetch on port A waits for it. W3 never writes the group field.
   * - Read state A (read)
     - R0 only; ``u_read_state_1`` port A is idle
   * - Read state B (read and write)
     - Initialization walk, controller, mailbox read. Every controller write is announced a cycle ahead, so the scheduler can block any group whose next current member is written. The mailbox only reads here.
   * - Bank (single port)
     - Reserved R2 read, else the oldest queued word

The scheduler grants no read to a bank whose queue holds a word, and the count
that lets a group read reaches the entry a cycle after the word is queued, so a
read never finds its word in the queue. With the two reads already reserved
when a word arrives, a queue holds at most three words of its four.

Controller
----------

The controller visits member numbers 0 to 251 (VC-12) or 335 (VC-11) in turn
and services one group after each visit. Because bytes take port A of the
write state in most cycles, the fields that a visit needs (66 bits) are fetched
ahead into an eight-entry queue in idle port A cycles; an unprovisioned member
gets an entry with no read. A visit of an unprovisioned member takes 4 cycles
with its group service. A visit of a provisioned member reads its read-state
record, loads its group's entry and judges the string, in about 10 cycles with
its group service. When it takes a string it also reads and writes the
group's epoch record and SQ map, and may walk the pending list. A string is new
when the member is aligned, its last K4 was position 32, and bits 8 to 4 of its
string-start pointer differ from ``last_ptr``. A new string of a member of a
running group is handled as follows.

#. A good string whose MFI is that of the last closed epoch, or older, is
   late. The member is measured against that epoch's earliest member, marked
   FAIL and late, and raises the group's excess-delay alarm and delay figure.
#. While the group's pending list is ready and not yet switched in, a good
   string waits for a later visit.
#. A good string of another MFI than the open epoch's marks the epoch for
   closing and waits for a later visit.
#. A good string opens the epoch or joins it, and a bad string joins the open
   epoch with the epoch's MFI and its own stamp. Opening moves the anchor to
   this MFI (at a new alignment it also steps the generation, so that every
   member takes a new origin) and clears the pending list and the SQ map.
   A member in its group sets the earliest time if it is earlier.
#. The member fails for a bad string or when its ``NT`` lies more than the
   delay limit after the earliest. A good string of a member that is not joined
   gives its origin: string-start pointer less the anchor position, modulo
   ``R``.
#. A member in its group, joined and within the limit may become the latest,
   which is the next reference (the lower member number wins a tie). A good
   member within the limit whose CTRL is NORM or EOS (any CTRL in a group
   without LCAS) is inserted into the pending list at its SQ place, with one
   read every three cycles along the list.
#. A good string in the sequence (NORM, EOS or DNU) updates the sequence-alarm
   figures; a good string that follows a good string and changes the SQ, or
   moves between the sequence and the rest, marks the epoch as changed.

A bad string with no open epoch only counts in the error count and fails the
member. A visit that finds a loss of alignment fails and reports the member.

An epoch closes as soon as it holds as many reports from members that were not
late as the last sweep counted aligned, provisioned members that were not late
(a bad string counts as a report). It also closes at the previous reference
member's next visit after its report, at the end of a full sweep during which
it was open and no such member still owed a report, 16 frames after it opened,
or when a good string of the next MFI arrives. The close sets the reference,
the delay figure and the alarms, activates the group at its first close, and
marks the pending list ready, with RS-Ack to toggle at the switch if the epoch
was marked as changed. An empty pending list or no member within the limit
stops the group instead. A group without LCAS also stops when one of its
members is not aligned, has a bad string or failed in the epoch, or when its
epoch ran out of time. A first alignment whose reference started its string
more than 130 frames before the close is not activated, because the reader
would start behind the written data; the group aligns again on the next string.

The sequence alarm of a group with LCAS is set at the close when a good string
in the sequence repeated an SQ, two gave EOS, a NORM member lies above the EOS
member, or, when no string of the epoch was bad, the highest SQ is not the
number of such strings less one.

Group service handles a group that asks for a close first, and otherwise the
next group in turn. It restarts a group that was disabled or overran, starts
aligning a group that was enabled, and closes epochs.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Hazard
     - Resolution
   * - Two-port read and write of one address in one cycle
     - Write state: the W1 read is skipped and forwarded; the prefetch and mailbox reads wait for W3, and the prefetch waits for a mailbox write. Read state: the scheduler blocks the group whose next current member is written in that cycle.
   * - Byte of a member in flight during a config write
     - W3 writes with a mask that leaves the group field alone; a forwarded record takes the new group.
   * - Read of a word still in a bank queue
     - No read is granted to a bank with a queued word, and the count follows the word by a cycle.
   * - Group picked again before R1 has updated it
     - A group in R1 is not eligible.
   * - Offset compared with a boundary in the wrong lap
     - A 13-bit column count since the last switch finds the boundary after exactly 4,352 (VC-12) or 3,200 (VC-11) columns, because a string is longer than the offset's modulus.
   * - Count left over from an old reference
     - A reference change clears the entry's count valid bit; the group neither reads nor overruns until the new reference writes a byte.
   * - Controller and switch on one list
     - The controller writes the pending list only while ready is 0; the switch acts only while ready is 1.
   * - Mailbox and controller on read-state port B
     - The controller goes first; its accesses never take two cycles in a row, so the mailbox read waits at most one cycle.
   * - Stale join after three new alignments
     - Every visit clears a join tag that differs from the group's generation.
   * - A member far past the delay limit holding every epoch open
     - Its first late string marks it late; late members are neither expected nor missed when an epoch closes.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Assertion
     - Where
   * - No write queue takes a word while full
     - ``bank_port``
   * - No address of a two-port memory is read on port A in a cycle in which port B writes it
     - ``state_sram``
   * - Every credit count moved by its credit less its grant, saturating at 15 (credit conservation for every group)
     - ``group_state``
   * - Every grant holds a credit
     - ``scheduler``
   * - Every grant reaches ``dm_valid`` and ``dm_group`` exactly at R5, and every byte had a grant
     - ``vcat_deskew``
   * - Each read steps the offset by one after the last member of a column and otherwise keeps it; the member read belongs to its group's current alignment, so its origin has not moved since it joined. Together they give the advance of exactly one byte between a member's successive reads while it stays in the list.
     - ``scheduler``

The assertions use only boolean expressions and ``$past`` at module level, the
subset that Verilator and the synthesis readers take. ``$past`` inside a
generate loop is avoided, because Verilator 5.046 shares its sampled value
between the loop's instances. A direct check of each member's successive read
addresses needs a table a member, which belongs in the testbench.

Decisions
---------

These fill gaps in the specification or depart from it.

#. The string is new when bits 8 to 4 of its start pointer differ from the last
   taken, not when its stamp differs: strings are 128 frames apart, which is 0
   modulo 8, so a member without wander has the same stamp in every string.
#. The read boundary is found by a column count, not by comparing the offset
   with ``b(M + 1)``: the offset runs modulo 4,096 (3,072) and a string holds
   4,352 (3,200) columns, so the offset passes ``b(M + 2)`` once 256 (128)
   columns after ``b(M + 1)``.
#. Fill is signed. At activation the reader starts up to a frame ahead of the
   reference, and an unsigned fill modulo ``C`` would read as an overrun.
#. The group's anchor moves to the MFI of every epoch that opens, by
   ``(M - M_anchor) * S`` modulo ``R``; it needs an epoch at least every 32
   strings.
#. The string start seen while hunting is kept: each K4 with bit 1 at 0 arms a
   capture at the next payload byte, so the string found at position 11 has the
   start of its position 1. An armed capture is marked by the halved index 31.
   While hunting, string bits 10 to 0 hold the bit-1 history and bits 21 to 11
   the bit-2 history.
#. The pending list is built afresh in each epoch, by insertion at each report,
   rather than copied after the switch and edited at the close. The list and
   its order are the same.
#. The last marks name the successor as last rather than the member itself,
   and the group entry keeps whether each head is last, so the scheduler knows
   in R0 whether the member it reads ends the column.
#. The read-state record holds no group and no enable (the group is in the
   write state, the enable in a register a member), holds the CRC error count
   (8 bits), a 5-bit ``last_ptr`` for the 8-bit ``last_stamp``, a 2-bit join
   tag and a 5-bit report tag for ``joined`` and ``reported``, a late mark and
   ``previous_good``. The epoch figures live in read-state addresses 336 and
   up.
#. A member is judged against the earliest member so far, when it reports. An
   earlier member by more than the limit completes its string 14 frames
   sooner, so it has reported by then. A member is not reported again at the
   close. A string that comes after its epoch closed fails its member as late.
#. A member whose string was late stays out of the count of expected reports
   until it reports in time again, so one member past the limit does not hold
   every epoch open until its time runs out.
#. A report that does not follow a good new string carries 0 in
   ``lr_rx_mst``, ``lr_rx_mst_base`` and ``lr_rx_rs_ack``, because the record
   keeps no copy of the last good string. ``lr_in_group`` follows the member's
   last good CTRL.
#. ``MEMBER_STATUS.joined`` reads the join tag.
#. The write-state update takes W1 to W3 and writes at W3; the count reaches
   the group entry one cycle after the word is queued.
#. A mailbox read of ``MEMBER_CONFIG`` or ``MEMBER_STATUS`` needs one idle
   cycle of write-state port A. Bytes come no faster than the line, so one
   comes within a few cycles; a burst of ``n`` back-to-back bytes delays the
   command by up to ``n`` cycles.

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
     - 37,564
     - 9,092
     - 0.47
     - 1.16
   * - 32
     - 43,652
     - 10,316
     - 0.33
     - 0.30
   * - 48
     - 55,354
     - 12,770
     - 0.55
     - 0.61

At 11.690 ns with 32 groups the figures were 43,745 cells and slacks of 1.79
and 1.32 ns. The cell counts include the 162 clock gates and the fourteen
macros. The tightest paths are R1 (read-state data at 6.6 ns, a 2:1 mux and
the fan-out to every group entry and blocked flag), R0 (eligibility through
the round robin to the entry select), and the line type's fan-out.
