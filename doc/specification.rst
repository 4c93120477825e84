Deskew engine specification
===========================

The deskew engine sits in the receive path of an Ethernet-over-SDH access chip
that terminates one STM-4 line. It takes the byte stream of up to 252 VC-12 or
336 VC-11 members from the TU pointer processor, removes the differential delay
between the members of each virtually concatenated group (VCG), and hands each
group's payload, in sequence order, to the GFP demapper against its credits. It
also runs the sink side of LCAS and reports member status, with the received
MST and RS-Ack, to the transmit-side VCAT block.

The number of groups is the parameter ``NUM_GROUPS``, accepted from 24 to 48
with unchanged throughput. It is set to 24: the first synthesis at the
planned 32 groups gave 40,793 logic cells (buffers, ties and memories aside),
each group costs about 650, and 24 comes nearest the planned 31,000 (35,567
cells). The full VC-12 load then spreads 252 members over 24 groups.

The block is flat, in IHP SG13G2, with one core clock (85.54 MHz in the first
revision, 89.42 MHz in the second) and an APB3 slave on its own 50 MHz clock.
What you see at the ports and registers is specified in the interface
specification. This page covers the function, the memories and their fields,
the pipelines, and the main sizes and margins.

Line types and members
----------------------

The whole block runs one line type, chosen in the core configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - VC-12
     - VC-11
   * - Members (``pp_member``)
     - 0 to 251
     - 0 to 335
   * - Bytes of a member in a 125 us frame
     - 35
     - 26
   * - Payload bytes in a 500 us multiframe (140 or 104 bytes less V5, J2, N2, K4)
     - 136
     - 100
   * - Payload bytes in a 16 ms string (32 multiframes)
     - 4,352
     - 3,200
   * - Region of a member in its bank, ``R``
     - 512 bytes (64 words)
     - 384 bytes (48 words)
   * - Pointer modulus, ``C = 8R``
     - 4,096
     - 3,072
   * - String step ``S = 4,352 mod C`` or ``3,200 mod C``
     - 256
     - 128
   * - Payload bytes of a string ahead of its first K4 (three quarters)
     - 102
     - 75

Member ``m`` is stored in bank ``m mod 8``, region ``m div 8``. The word
address of region byte ``a`` is ``(m div 8) * R/8 + a div 8``. A VC-12 bank
holds 32 regions, a VC-11 bank 42.

Bytes of a member whose number is not below the member count of the line type
are dropped and counted (``CORE_STATUS.bad_member``).

Overhead extraction
-------------------

A byte with ``pp_ovh`` set is overhead (V5, J2, N2 or K4) and is not written to
the buffer. A byte with ``pp_k4`` set (always with ``pp_ovh``) is K4. Bit 1 of
K4 is ``pp_data[7]`` and bit 2 is ``pp_data[6]``.

Multiframe alignment uses the bit-1 sequence. A member out of alignment keeps
its last 11 bit-1 values and its last 11 bit-2 values, and counts the K4s that
it has received since it began to hunt. When 11 have been received and the
bit-1 values equal ``0111 1111 110`` (oldest first), the member is aligned, the
K4 just received is string position 11, and the kept bit-2 values are positions
1 to 11 of the string (MFI and SQ). The zeros that the initialization walk or a
loss of alignment leaves in the history are not received values, so the K4 of
position 1 is always one that the member received. The CRC restarts from the
kept values, and each K4 with bit 1 at 0 records a string start at the next
payload byte while hunting, so the first string after alignment is already
complete and has its start record. An aligned
member counts positions 1 to 32 at each K4 and compares bit 1 at positions 1 to
11 with the same pattern. One mismatch declares loss of multiframe alignment
(LOM), and the member hunts again from that K4.

Bit 2 at positions 1 to 32 forms the member's string. Its fields:

.. list-table::
   :header-rows: 1

   * - Positions
     - Field
     - Use
   * - 1 to 5
     - MFI
     - String count, modulo 32
   * - 6 to 11
     - SQ
     - Sequence number
   * - 12 to 15
     - CTRL
     - FIXED 0000, ADD 0001, NORM 0010, EOS 0011, IDLE 0101, DNU 1111
   * - 16
     - GID
     - Not used
   * - 17 to 20
     - Reserved
     - Not checked
   * - 21 to 23
     - CRC-3
     - Check bits
   * - 24 to 31
     - MST
     - Member status of the members ``8 * (MFI mod 8)`` to ``+7``, first bit first
   * - 32
     - RS-Ack
     - Re-sequence acknowledge from the far end

The CRC-3 uses the generator ``x^3 + x + 1`` with a zero start value. It runs
over all 32 bits in order, positions 21 to 23 included, and the string is good
when the remainder is zero. A string is complete at its K4 of position 32 while
the member stays aligned. A complete string with a non-zero remainder is a CRC
error; its fields are not used.

A string's start is the member's first payload byte after its K4 of position
1. At that byte the extractor records, for the member, the string-start pointer
(the write pointer) and the string-start stamp: the frame count modulo 8 and the
member's byte index within the current 125 us frame, halved. The frame count
advances at each ``pp_fs``; the byte index counts the member's bytes (overhead
included) since the last ``pp_fs``.

Write stage
-----------

Every byte of a valid member goes through a read-modify-write of that member's
write state, which takes three cycles and forwards the record when the same
member comes back within them. A payload byte joins the member's gather word.
At its eighth byte the full 64-bit word is queued for the member's bank at
region word ``(wp div 8)``, and the gather restarts. The write pointer ``wp``
counts payload bytes modulo ``R`` and is the region byte address of the next
byte.

Each group has a bytes-written count, a pointer modulo ``C`` held as a lap
(0 to 7) and a position modulo ``R``. On each payload byte of a group's
reference member, the write stage sets the position to
``(wp - origin) mod R`` of that member after the byte, and steps the lap up when
the position wraps past ``R - 1`` (or down when it moves back across zero,
which happens only at a change of reference). Each such byte has the group's
fill judged (Reading). The count is the number of the
reference member's bytes written since its origin, modulo ``C``. After a change
of reference, a count that falls back (the new reference has written less)
follows at once, and the reader waits. A count that moves ahead (the new
reference has written more) follows at the first byte after the group's next
list switch, because until then the reader may still read the old reference's
bytes of the current string, and the count steps on by one for each byte of
the new reference in the meantime.

A reference member that is aligned sends payload bytes in every frame. The
group state marks a group whose reference sent no payload byte from one
frame start (``pp_fs``) to the next, because its count then stands while
the earliest member writes on (Group epoch).

Write state fields (four 512x32 memories, one record a member, 128 bits):

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - gather
     - 56
     - Up to seven payload bytes of the current word
   * - wp
     - 9
     - Write pointer, region byte address of the next payload byte
   * - frame_pos, frame_tag
     - 6 + 1
     - Byte index within the current frame, and bit 0 of the frame count at the member's last byte
   * - ss_ptr
     - 9
     - Write pointer at the last string start
   * - ss_stamp
     - 3 + 5
     - Frame count modulo 8 and halved byte index at the last string start
   * - aligned, position
     - 1 + 5
     - Multiframe alignment and string position of the last K4 (0 for position 1); while hunting, the number of K4s received, up to 10
   * - string
     - 24
     - MFI, SQ, CTRL, MST and RS-Ack as received; while hunting, the MFI and SQ bits hold the bit-2 history and the CTRL and MST bits the bit-1 history
   * - crc
     - 3
     - Running CRC-3 remainder
   * - group
     - 6
     - Provisioned group of the member
   * - Total
     - 128
     -

The microarchitecture description (section Memory packing) gives the packing
of each 32-bit word. Each wrapper checks its packed width at elaboration.

Controller
----------

The controller is one time-shared unit. It visits the members in turn, from 0
to the last member of the line type, and then starts again. A visit of a
provisioned member takes at most 16 cycles unless it edits a sequence list
(below), and a visit of any other member number at most 4, so a full visit of
336 members takes under 5,400 cycles, half a frame. The engine does not count
cycles in a frame: it needs only that a frame (from one ``pp_fs`` to the next)
lasts at least 16 cycles for each provisioned member, 4 for each other member
number, and 512 more, for example 1,712 cycles for 16 VC-12 members. A frame
shorter than 125 us must also last two cycles for each payload byte of any one
group and one cycle for each payload byte of the other groups (2,618 cycles
for a VC-12 group of 31 among 46 members), because a group whose bytes are
not arriving is read every second cycle while other groups have data, and
they take their turns between (Reading). Otherwise
the group's reader falls behind by more than the reader lag. A 125 us frame
at the rated clocks (10,692 cycles or more) carries the full load, also with
a group of 63 members (testbench run ``workload``). On each visit the
controller reads the member's read state in one cycle, on a cycle that the
scheduler leaves free. It takes the member's write state in a cycle that the
write stage leaves free on that port, or from the write stage itself as the
stage writes the member's record for a byte, so that a run of back-to-back
bytes does not hold the visits.

New string
   A string is new when it is complete and either no string has been taken
   since the member last aligned or bits 8 to 4 of its string-start pointer
   differ from those of the last string taken. A member's first complete
   string after it is provisioned is new.
   (The stamp cannot serve: strings are 128 frames apart, which is 0 modulo 8,
   so a member without wander has the same stamp in every string.) A complete string stays
   intact until the member's next K4, 500 us (4 frames) later, and every
   member is visited within that time, also at full load with every frame's
   bytes back to back (Controller time). String time below needs the visit
   within 5 frame starts of the completion. A good new string updates the
   member's received SQ, CTRL, MST and RS-Ack. A CRC error counts in the
   member's error count and marks the member's string bad. A bad string still
   counts as the member's report for the group's epoch, timed by its stamp,
   and the member is FAIL for that string and left out of the next string's
   payload list, because its CTRL is unknown and may have removed it. Its MFI
   bits are unknown too, so they never name an epoch, and the string's start
   places it instead. A report counts only in the epoch of its own string.
   The group keeps the start frame of the string that opened its last epoch.
   A string that starts within 64 frames of it is that epoch's string, and
   one that starts 64 frames or more later belongs to a later string, since
   strings lie 128 frames apart. A bad string counts in the open epoch of its
   own string or, with no epoch open, opens the one after the last closed
   epoch. A bad string of a later string than the open epoch closes that
   epoch first, as a good string of a later MFI does, and a bad string of the
   closed epoch's string or an earlier one counts in no epoch. Before the
   group's first epoch closes, a bad string that finds no epoch open opens
   one whose MFI is not yet known. Its report counts in that epoch but gives
   the epoch no times and is not measured against the delay limit, and the
   epoch cannot close until a good string of the same string names it with
   its own MFI. A good or bad string of a later string drops such an epoch,
   and any open epoch before the first close, with the reports counted in
   it, and opens an epoch of its own.

Member status
   A member is OK when it is aligned, its last string was good, and its delay
   is within the limit. Otherwise it is FAIL. The visit that finds a loss of
   alignment or a bad string reports the member FAIL at once, with the SQ of
   its last good string, even when no new string was taken. The first visit
   after an epoch close reports FAIL in the same way a member that owed a
   report to that epoch but has no report in it or a later one, also a
   member that has taken no string since it aligned.

In group
   A member is in its group when its received CTRL is ADD, NORM, EOS or DNU
   (in a group without LCAS: whenever it is provisioned). Only members in their
   group set a group's earliest and latest times and start its close timer,
   and the report says whether the member is in its group (``lr_in_group``).
   In an active group, a member in its group that has not joined (an added
   member, or one that returns after a loss of alignment) is first measured
   against the group's times, and it sets the earliest time and starts the
   close only when it lies within the delay limit (Group epoch). In a group
   that is not yet active, the members that carry payload (NORM or EOS, or
   every member of a group without LCAS) set the times and start the close.
   The other members in their group (ADD, DNU) set the times only while no
   member that carries payload has set them in the epoch, and they never
   start the close. The first member that carries payload and finds times
   that only such members set takes the times over, and those members lose
   their join, so that they are measured again with their next string.

String time
   From the stamp the controller forms the string's start frame ``F``: the
   frame count between 122 and 129 frames before the visit that agrees with the
   stamp modulo 8 (a string completes 124 frames after its start and is taken
   within a frame). It then normalizes by the MFI and keeps
   ``NT = ((F - 128 * MFI) mod 4096, halved byte index)``, 12 + 5 bits. Two
   ``NT`` compare as 17-bit numbers modulo 2^17, so two members of one group
   compare correctly whatever strings their newest records belong to, for any
   delay under 256 ms. A difference converts to byte times as
   ``frames * 35 + 2 * halves`` (26 for VC-11).

Group epoch
   Each group keeps, for the MFI of its current epoch, the latest and earliest
   ``NT`` and the members that gave them, and how many reports it has counted.
   A member owes a report when it is provisioned and aligned, its last report
   lay within the delay limit, and, in a group with LCAS, its last good CTRL is
   not IDLE and it reported to the last closed epoch or a later one. A member
   that has not reported since it aligned, or since its group was last
   enabled, owes a report to the epoch open at its next visit, and it has
   missed its report from that epoch's close on. Each sweep (one round of
   visits over the members) counts the
   members of each group that owe a report, and the epoch closes as soon as it
   holds as many reports as the last sweep counted. A report counts only when
   its member owed one both before and after it, so that a member that turns
   IDLE, leaves IDLE or comes back within the limit during the epoch cannot
   close it early. A member that has reported in the epoch counts in every
   sweep until the epoch closes, also after it loses its alignment, since its
   report stays in the epoch's count. The epoch also closes at the end of a
   full sweep during which it was open and no member still owed a report, 142
   frames after the string start of the earliest member that has reported and
   sets the group's times (In group), or 139 frames after it in a group that
   is not yet active (Reading) unless the last sweep or the current one found a
   member that owes a report within four K4 bytes of its string's end, or
   when a good string of a later MFI or
   a bad string of a later string arrives, whichever comes first. An epoch
   that no such member has reported to has no timer. A member that has not
   reported by then is FAIL for that string, and in a group with LCAS it owes
   no report from then on until a string of it comes again, so that a member
   whose bytes stop holds no later epoch open.

   A member within the delay limit completes its string at most 138.1 frames
   after the earliest member's string start, so the timer needs it visited
   within 3.9 frames after that, which a sweep at 125 us frames does (at
   most 3.02 frames, Controller time). The next string's payload starts three frames
   before its string start (Sequence lists), so by the timer the earliest
   member has written 17 frames of it, more than the buffer holds beyond a
   reader that waits at its boundary. The epoch therefore also closes when
   its group's reader waits at its boundary, the reference member has
   reported to the epoch, and the fill plus the differential delay in
   payload bytes reaches 470 (VC-12) or 351 (VC-11), a frame's payload bytes
   below the first overrun limit (Reading). It closes in the same way when
   the reader waits at its boundary, the reference has reported, and the
   reference sent no payload byte from one frame start to the next (Write
   stage), since the count that the fill is judged on then stands while
   the earliest member writes on. A reference that loses its alignment after
   its report and sends nothing more thus lets the epoch close within two
   frames, and its place is taken at that close. A member that has not
   reported by then is FAIL for that string, as at the timer, since its
   bytes could not be held.

   The epoch waits for the members that owe a report, rather than closing a
   fixed time after the reference member's report, because a member in its
   group that is later than the reference by more than a sweep (one that
   returns after a loss of alignment, or an added member) would otherwise be
   late in every epoch and never rejoin. A member past the delay limit owes no
   report, so it cannot hold every epoch open, and the epoch closes at the
   report of the last member that can carry payload. While a later member
   holds the epoch open, the reader waits at its boundary (Reading). At the
   close:

   - the latest member within the delay limit becomes the reference member
     (the lower member number wins a tie), and the group's differential delay
     is latest minus earliest. When the latest members have lost their
     alignment, the listed member with the least fill becomes the reference
     instead (Sequence lists);
   - a member whose ``NT`` lies more than the delay limit after the earliest
     member so far, when it reports, is in excess delay and becomes FAIL, and
     its report says so (a member earlier by more than the limit completes
     its string more than 13 frames sooner, so it has reported by then); a
     string that comes after its epoch closed fails its member as late if the
     member is in its group. A late string is measured against its closed
     epoch, and a member that it finds within the limit owes reports again;
   - in an active group, a member that joins is measured against the earliest
     and latest times so far, or those of the last close while no member has
     set them in the epoch. A member whose ``NT`` lies ahead of the earliest
     time is measured back from the latest time, and a member past the delay
     limit either way is in excess delay and becomes FAIL. An added member
     with a much shorter path is thus refused, and the members that carry
     payload go on. In a group that is not yet active, the members that carry
     payload set the times (In group), so such a member with a much shorter
     path is refused there too, and a group whose members all start in ADD
     still forms;
   - the payload list for the next string is decided (Sequence lists).

   The epoch close for string ``M + 1`` waits for the switch at the boundary
   of string ``M + 1`` and for the copy that follows it.

Delay limit
   494 byte times for VC-12 (14.1 frames, 1.76 ms) and 366 for VC-11 (14.1
   frames, 1.76 ms). The derivation is under Sizes and margins.

Sequence lists
--------------

The payload list of a group for string ``M + 1`` holds the members that are OK
at the close of epoch ``M`` and whose CTRL in string ``M`` is NORM or EOS (in a
group provisioned without LCAS: every provisioned member, and the group stops
if any of them is FAIL). The list is ordered by SQ, then by member number where
two members give the same SQ. The list differs from the far end's only by
members that are FAIL at the close of epoch ``M``.

The sequence alarm looks at the members whose string in the epoch is good and
whose CTRL is NORM, EOS or DNU. A repeated SQ, more than one EOS, or a NORM
member above the EOS sets it. A gap in the SQs sets it only when every member's
string in the epoch is good. A DNU member keeps its SQ and may sit above the
EOS member, which marks the highest SQ that carries payload.

The read state of each member holds two next-member fields with a last flag
each, A and B. A group bit selects which field is active; the other one is
pending. The group state holds the head of list A and of list B, and after
the last member of a column the walk returns to the head. The pending list is
built afresh in each epoch: each member that reports with a good string and
qualifies is inserted at its SQ place, walking the pending list one member
every four cycles (up to 256 cycles for 64 members). A member that loses its
multiframe alignment after its report, while the epoch is still open, is
taken out of the pending list again by the visit that finds the loss. The
epoch keeps its two latest members (in their group, joined and within the
limit), so when the lost member was the latest, the second latest takes its
place and becomes the reference at the close.

When the member that took the place is lost too, and no later member reports
before the close, the lost member's time stays as a bound and no listed
member's time is known to be the latest. The close of an active group then
takes the reference by fill, however many of the later members were lost. It
walks the pending list and measures each member's fill, its write pointer less
its origin and the group's read offset, modulo ``R``. The member with the least
fill is the latest and becomes the reference. A member up to 8 bytes behind
the reader still counts as the least filled, and a member within the delay
limit has a fill below ``R - 8``. The members are measured one after another,
so a few bytes of each arrive during the walk. These bytes, and the up to 5
bytes of arrival order within a frame, lie within the read margin (Sizes and
margins). The group's differential delay at such a close is the spread of the
members' fill in payload bytes, converted to byte times (34 payload bytes
make 35 byte times for VC-12, 25 make 26 for VC-11). The new reference's
first count is placed by the sign of its fill less the fill of the group's
count. When the lost member was the reference, a fill more than 8 bytes below
the count's means that the member has written a whole region past the reader,
and the group stops on an overrun. The pace then has no time, so the next
close that changes the reference also places the count by the new
reference's fill. A group that is not yet active closes such an epoch without
a list and forms at a later close.

A member that loses its alignment after the close stays in the list for
string ``M + 1`` and leaves at the next boundary. The close marks the pending list ready, never
earlier, and every epoch close marks it ready, with or without a change, so
every boundary switches. The microarchitecture description (section
Decisions) gives how the last marks are kept so that the scheduler knows in R0
whether a member ends its column. A member that leaves
keeps its origin until the switch that takes it out of the active list.

A member joins its group, and its read origin is written, at its first good
string that lies within the delay limit and comes before its epoch closes,
after the group or the member itself last aligned. This holds whatever its
CTRL, so an IDLE or ADD member has its origin before it enters the list: ``origin = ss_ptr - o(M) mod R``, where ``o(M)`` is the read offset at which
string ``M`` starts. A group keeps that offset for its current epoch and adds
``S`` modulo ``C`` at each epoch close, so it is never more than one string
old. (An anchor kept at the alignment string and extended by
``((M - M0) mod 32) * S`` is wrong for VC-11, since 32 strings move the offset
by 4,096, which is 1,024 modulo 3,072.) When a group first aligns at string
``M0``, ``o(M0) = 0``, and each member's origin is its own string-start
pointer. The group needs an epoch at least every 32 strings to keep its anchor;
a group that goes longer aligns again. The origin then stays fixed while the
member stays in the group and aligned, so every member of the group reads the
same payload position at the same offset.

A member that loses its multiframe alignment loses its join, because its path,
and with it the place of its bytes in the region, may have changed when it
aligns again. It keeps its old origin until it joins again.

A string's payload starts 102 (VC-12) or 75 (VC-11) payload bytes before its
string-start pointer, so the group's boundary for string ``M + 1`` is
``b(M + 1) = o(M + 1) - 102`` (or ``- 75``), modulo ``C``. The offset runs
modulo 4,096 (3,072) while a string holds 4,352 (3,200) columns, so the reader
finds the boundary by counting columns since its last switch, not by comparing
offsets.

Reading
-------

A group reads when it is active, holds a credit, and its fill, the
bytes-written count less the read offset, taken as a signed number within half
a region, is at least 15. (At activation the reader may start ahead of the
reference member, which an unsigned fill would read as an overrun.) The
scheduler walks the active list: it reads the current member at region byte
``(origin + offset) mod R``, and the member's next field gives the next member.
After the member with the last flag the read offset steps by one. When the
offset reaches the next boundary, the group switches to the pending list if it
is ready. If it is not ready the group waits at the boundary.

In each cycle the scheduler picks one group, round robin among the groups that
can read. The group whose read it picked in the cycle before is left out,
because its next member is still on its way from the read state. When no other
group can read, that group reads its next member in the next cycle as well (a
consecutive read), so a group on its own reads one member a cycle. It also
reads its next member so, ahead of the round robin, while the latest reference
byte (a payload byte of any group's reference member) that the write stage
took came from its own reference. A group whose bytes come back to back is
thus read at their pace, one member a cycle, also while other groups have
data, as a reader that catches up after waiting at its boundary has. A consecutive read gives way for the cycle when its member's
bank cannot take it or port B writes its member's record (Bank ports and
conflicts). No group reads in that cycle, and the group then reads that member
in a later cycle.

When a group first becomes active, its read offset is set to the boundary of
the string after the one it aligned on, and its first byte is the first payload
byte of that string. A first close more than 139 frames after the string start
of the epoch's earliest member does not activate the group, because that member
has then begun to write over the first payload byte of the next string. The
group aligns again from the next string.

A group has fallen behind its buffer (overrun alarm) when its fill plus its
differential delay in payload bytes reaches ``R - 8`` (504 for VC-12, 376
for VC-11), since its earliest member then comes within a word of writing
over a byte not yet read, or when its fill reaches 50 or more (41 or more for
VC-11), one more than the reader lag (Sizes and margins). The fill is judged
at each payload byte of the reference member. The delay in
payload bytes is the delay in byte times less its whole frames. The group
stops, clears its lists and aligns again from the next string. The
same happens when its reference member is FAIL at an epoch close and no other
member gives a valid list, and when the group is disabled. A group that stops
because no list can follow reads the rest of the string with its list first,
unless its reference member has missed its report: the reader follows the
reference's bytes and would never reach the boundary, so the group stops at
once.

Three readers lag without being behind their buffer: a group that has just
become active, a group that waits at its boundary for its pending list while the
reference it follows writes on (as it does while a later member holds the epoch
open), and a group whose count has just moved ahead to a new reference. Such a
group catches up. Until its fill is next 15 or less, back at the
read margin with the whole backlog of the reader lag before it, only the
first of the two overrun limits holds.

Each output byte takes one credit of its group. The demapper holds eight
credits a group. A credit received at the port makes its group eligible in the
next cycle, and a grant reaches ``dm_data`` six cycles later, so a credit for a
group with data comes back as a byte eight cycles after the demapper sent it.
A burst of ``k`` credits sent for one group in consecutive cycles takes
``k + 7`` cycles while no other group can read. Each read of another group in
between adds a cycle, and so does each cycle in which the group's next read
gives way. A string boundary within the burst adds two, since the read that
reaches the boundary has no consecutive read and the group waits a cycle after
its switch.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - R0
     - The scheduler picks the group in R1 for its next member when no group is eligible or when the latest reference byte came from that group, or else a group round robin among those eligible. It reserves the member's bank for R2 and sends the read-state address. A pick among the eligible groups takes its credit here.
   * - R1
     - Read state arrives (6.6 ns at the slow corner, up to 7.0 ns as loaded in the layout); the word address is formed and registered; the next member goes back to the group state, and is the read-state address when R0 picks the same group again. A pick of the group in R1 takes its credit here.
   * - R2
     - The address crosses the band to the bank port and is sampled by the bank
   * - R3
     - Bank data arrives 9.0 to 9.1 ns after the clock and is captured beside the bank's pins
   * - R4
     - The byte is selected at the bank and the eight byte lanes cross to the read mux
   * - R5
     - The output register drives ``dm_valid``, ``dm_data`` and ``dm_group``

The pick of the group in R1 is decided on registered conditions only: a credit
left after the one that its read in R1 still takes, data after that read, no
boundary, no restart, activation or change of reference in that cycle, and
either no eligible group or the group of the latest reference byte. The
next member arrives late in R1, so it gives only the read-state address, and it
cancels the pick when its bank cannot take the read or port B writes its record
in the same cycle. A cancelled pick takes no credit and reserves no bank.

Bank ports and conflicts
------------------------

A bank port serves the reserved read first and otherwise writes the oldest
queued word. A word is queued in the same cycle as the byte that completes it
updates the bytes-written count, so the word that a read needs was queued at
least four cycles before the read is granted. A read granted in R0 reaches its
bank two cycles later, and in each of the two cycles in between the bank writes
a word unless the read in R2 or in R1 goes to it. The scheduler grants a read
of a bank only when the bank's queue holds no more words than those free
cycles: none, one with a free cycle, or two with both free. The bank has then
written every word that the read could need before the read reaches it, so a
read never finds its word still in the queue. A reserved read finds at most
the two words queued since its grant, so the queue, four words deep, holds at
most three and never fills. Assertions check both.

A queued word thus takes exactly one read cycle of its bank, the one in which
it is written, and only when the reads of its bank fill both cycles before a
grant. That needs reads of one bank in consecutive cycles, as a group of one
or a group with two members in one bank makes them. Reads and writes together
need at most 90.1% of the bank cycles at full load.

Read state (two 512x32 memories) holds, for each member, the next-member
fields and last marks of lists A and B, the read origin, the received SQ and
CTRL of the last good string, the member status, the CRC error count, and tags
for the last string taken, the join and the epoch report. Addresses 336 and up
hold each group's epoch figures. The microarchitecture description (section
Memory packing) gives the fields of each word and their sum.

The scheduler reads the record on port A in R0. The controller reads and writes
on port B and announces each write a cycle ahead. Port A never reads a record
in the cycle in which port B writes it, because the two-port memories have no
conflict handling. The scheduler holds off a group whose current member is
written, and a consecutive read of a member that is written gives way. A
configuration write uses the bit masks so that it changes only its own fields.

LCAS
----

Each group is provisioned with or without LCAS. The sink side of LCAS works as
follows.

- The member status (OK or FAIL) goes to the far end through the transmit-side
  block, as ``lr_status`` with the member's received SQ on ``lr_sq``, so that
  the far end sets the MST bit of that SQ.
- The payload list changes only at string boundaries, as above. A member that
  is FAIL leaves the list at the next boundary even while the far end still
  sends NORM or EOS; its payload is errored in the meantime anyway.
- The group's RS-Ack value toggles at the boundary after an epoch in which a
  member's good string changes its SQ, or moves its CTRL between NORM, EOS or
  DNU and IDLE or ADD, against the member's previous string, which must also
  be good. Changes among NORM, EOS and DNU do not toggle it, and neither does
  the sink's own removal or return of a FAIL member. When the group stops
  before that boundary is switched (an overrun in mid-string, or a stop at
  the boundary because no list can follow), the value toggles at the stop
  instead, so an epoch's change is never lost. Otherwise a stop keeps the
  group's RS-Ack value, and a disable sets it to 0. The value goes out on
  ``lr_rs_ack`` with the value that the group holds when the report leaves.
  Epoch ``M`` closes before the boundary of string ``M + 1``, so every report
  that it counts carries the value from before that boundary. A report of
  string ``M`` that leaves after the boundary (from a member that is IDLE,
  past the delay limit or late) carries the value after it.
- The transmit side keeps each member's last report and sets MST bit ``n`` to
  OK only while at least one member reported in its group with SQ ``n`` is OK.
  It takes the MST bits and RS-Ack of one outgoing string at one time.
- The MST bits and RS-Ack received in each good string go out unchanged, with
  the string's MFI modulo 8 on ``lr_rx_mst_base``, for the transmit side's own
  LCAS source.

A member report goes out after each visit that took a new string, good or
not, and after each visit that changed the member's status or SQ.

Sizes and margins
-----------------

Buffer depth
   A region holds 512 VC-12 bytes, 15.06 frames of 34 payload bytes (1.88 ms),
   or 384 VC-11 bytes, 15.36 frames of 25 (1.92 ms).

Read margin
   A group reads an offset only when its fill is at least 15 bytes. The word
   that holds an offset in any member is then complete and queued, since
   that needs 14: up to 8 bytes of the gather word, up to 5 bytes of arrival
   order within a frame between two members of the group, and the halved
   stamp's error of one byte. The byte above 14 keeps the word that a read
   needs queued at least four cycles before the read is granted, the time
   that the count takes to reach the reader.

Reader lag
   A group reads one member a cycle while no other group can read, and while
   the bytes of its own members arrive (Reading), a column of ``k`` members
   in ``k`` cycles. With the members' bytes spread
   over the frame, or in bursts of at most five bytes of one member, the
   reference's bytes come no faster than the reader takes them but for a
   burst, and the fill stays below 23, the 15 of the read margin and a word
   for a burst of five. When a frame's bytes come back to back (interface
   specification, section Pointer processor port), the members of a group
   send in turn one byte each in ``k`` cycles, which is the reader's own
   pace, or the member of a group of one in every cycle. The reader keeps
   that pace while another group catches up, because the latest reference
   byte is then its own group's. A group of one has
   no differential delay, so only the second overrun limit applies to it.
   The count reaches the reader four cycles after the reference's byte, so a
   reader that keeps the pace is judged at a fill of 17 at most in a group of
   three or more, and 18 in a group of two. It falls behind by a column for each ``k`` cycles in which
   its read gives way (Bank ports and conflicts), and it catches up in the
   frame's idle cycles. A port B write of a member's record costs at most one
   read. The controller writes each member's record a few times in an epoch,
   at the visit that takes its string and in the edits of the pending list,
   which costs at most four columns in a frame. A queued word costs exactly
   one read, and only when the reads of its bank fill both cycles before a
   grant (Bank ports and conflicts), which needs two members of the group in
   one bank. With the members in different banks the fill therefore stays at
   21 or below, or 22 in a group of two.

   Members that share a bank share its cycles with their words, up to five
   for each member in a frame's 34 payload bytes (four in 25 for VC-11). With
   the members sending in turn, a reader that has lost ``L`` reads since it
   last waited for data is judged at a fill of at most ``15 + ceil((L + 2) /
   k)``. The words of a group of ``k`` members in one bank cost at most
   ``5k`` reads (``4k``), so they bring its fill to 21 at most (20 for VC-11),
   and every further ``k`` reads that port B takes in the frame add one. With
   bursts of five bytes of one member back to back, the reference's burst
   raises the pace as well, and a group of two in one bank reaches 23 for
   VC-12. The second overrun limit (Reading) allows 49 bytes for VC-12 and 40
   for VC-11, a whole frame's payload bytes above the read margin.

Usable delay
   The earliest member must not overwrite a byte before it is read, which
   the first overrun limit holds (Reading). With the fill below 24 the delay
   in payload bytes may reach ``R - 8 - 24``: 480 bytes for VC-12 (14.1
   frames, 1.76 ms) and 352 for VC-11 (14.1 frames, 1.76 ms). In byte
   times, which count the member's overhead bytes too, that is
   ``480 * 35 / 34 = 494`` and ``352 * 26 / 25 = 366``, rounded down. With a
   frame's bytes back to back and the members of a group in different banks,
   the fill stays at 22 or below (Reader lag), also while another group's
   reader catches up, so at the limit fill plus
   delay stays at 502 or below for VC-12 and 374 for VC-11, under the 504
   and 376 of the first overrun limit. A group whose members share a bank
   stays at 21 when they send in turn, and at 23 with bursts of five bytes
   of one member, so its usable delay is the delay limit too. Port B
   writes add one byte of fill for every ``k`` reads that they take from the
   group in a frame. Members in turn allow ``3k - 2`` of them (``4k - 2`` for
   VC-11), and the controller writes at most three records of a group at
   one visit. A group of two in one bank that sends bursts of five has no
   such allowance at the VC-12 limit, so a port B write of its record during
   the burst that raises its fill to 23 brings it to the first overrun
   limit.

Throughput
   At 85.54 MHz a frame has 10,692 cycles. A full VC-12 load brings 8,820 bytes
   (82.5% of the cycles) and sends 8,568 payload bytes (80.1%). Bank writes
   are 1,071 a frame (10.0%). At 89.42 MHz the frame has 11,177 cycles.

Controller time
   336 visits of at most 16 cycles take 5,376 cycles, half a frame at
   85.54 MHz. A visit that takes a string costs 44 to 96 cycles, two of
   them for the group's extra word, so a sweep in which every member takes
   one lasts at most 252 * 96 = 24,192 cycles at VC-12 and 336 * 96 =
   32,256 at VC-11, 3.02 frames at 85.54 MHz. The
   controller takes a member's write state in a cycle with no byte on the
   port, or as the write stage writes that member's record. At full load
   every member's record is written for each of its bytes, so a burst of
   bytes does not stop the visits.

Scan chains
   Every flop is a scan flop in one of nine chains: eight in the core
   domain and one in the APB domain. A chain holds at most 1,250 flops, so
   that a load takes at most 50 us at the 25 MHz shift clock, and the eight
   core chains are balanced within one flop. The bound allows for the
   design's size, which came out about 30% above the estimate of 31,000
   cells at the lowest accepted group count (9,469 core flops).

Initialization
--------------

After ``core_rst_n`` is released, an initialization walk writes zero to all 512
records of every state memory, one record a cycle, and clears the group state.
``dm_ready`` stays low from reset assertion until the walk ends, and the core
accepts no byte, credit or mailbox request until then. The configuration is
then empty: no member or group is provisioned, and the line type is VC-12.

Verification notes
------------------

The testbench does not observe the epoch close itself. It checks the close
rule given under Controller only through its effects, as the table shows.

.. list-table::
   :header-rows: 1

   * - Property of the close
     - Checked
     - How
   * - No close before a member within the delay limit has reported
     - Yes
     - Such a member would show FAIL on ``lr_status`` or be missing from the
       payload list. The cases have skews up to 12 frames, members exactly at
       the limit, two members 30 bytes apart, and a member's first NORM string
       after it joins from IDLE (VC-12).
   * - No close later than needed, in a group whose list does not change
     - Yes
     - Boundary stall check, also in groups with a member past the limit
   * - Which condition closed the epoch, and the count of reports
     - No
     -
   * - A counted report's member owed one both before and after it
     - No
     -
   * - Status of the string in which a member leaves IDLE
     - No
     -
   * - Reader's wait at the boundary and the reference member while a member
       joins from IDLE behind the reference
     - In part
     - Regression cases ``late_join_vc12`` and ``catch_up_pair_vc12``
       check every byte and the reference member after such a wait, and
       the return cases a wait that ends with a member's return. The wait
       itself shows only as a gap at the boundary
   * - Timer close and end-of-sweep close
     - No
     - Neither is observed on its own
