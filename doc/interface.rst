Interface specification
=======================

This page gives everything that you see at the ports and registers of the
deskew engine, with the outcome wherever two requests meet on one address or
resource. The function behind it is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 11.690 ns (85.54 MHz), 11.183 ns (89.42 MHz) in the second revision
   * - ``core_rst_n``
     - in
     - Core reset, low active, asynchronous assertion; released through a two-stage synchronizer
   * - ``apb_clk``
     - in
     - APB clock, 20 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - APB reset, low active, asynchronous assertion; released through a two-stage synchronizer
   * - ``scan_en``
     - in
     - Scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - Scan mode; 0 in functional mode. It hands each domain the port's reset directly and holds every memory disabled
   * - ``scan_in[8:0]``
     - in
     - Scan chain inputs, chains 0 to 7 in the core domain and 8 in the APB domain
   * - ``scan_out[8:0]``
     - out
     - Scan chain outputs, driven by the last flop of each chain; in functional mode they carry that flop's value and are not used

In functional mode the scan ports are budgeted at 40% of the core period in
and out. In scan shift every port is budgeted at 25% of the 40 ns period in and
out.

Each reset must be held low for at least 8 cycles of the slower clock in use
(160 ns in functional mode, 320 ns in scan shift). That covers the two-stage
synchronizers and the mailbox handshake in both domains.

Pointer processor port (west)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pp_valid``
     - in
     - A byte is present
   * - ``pp_data[7:0]``
     - in
     - The byte; bit 1 of K4 is ``pp_data[7]``
   * - ``pp_member[8:0]``
     - in
     - Member number of the byte
   * - ``pp_fs``
     - in
     - With ``pp_valid``: first byte of a 125 us frame
   * - ``pp_ovh``
     - in
     - With ``pp_valid``: the byte is V5, J2, N2 or K4
   * - ``pp_k4``
     - in
     - With ``pp_valid`` and ``pp_ovh``: the byte is K4

One byte can arrive in every cycle, and all of a frame's bytes may come back to
back with the frame's idle cycles at its end. The engine takes every byte from the first
cycle after its initialization walk ends (``dm_ready`` high) and ignores the port
while the core is in reset or initializing; bytes sent then are lost. A member
may send bytes in consecutive cycles. Within a frame the members of one group
must send in turn, one byte each as a TU multiplex does, or in bursts of at
most five bytes of one member, so that no member falls more than five bytes
behind another of its group with the same delay (specification, Sizes and
margins, Read margin). The member of a group of one may send all of its
frame's bytes in a row.

Demapper port (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dm_ready``
     - out
     - High once the initialization walk has ended; low from the assertion of ``core_rst_n``
   * - ``dm_valid``
     - out
     - A payload byte is present
   * - ``dm_data[7:0]``
     - out
     - The byte
   * - ``dm_group[5:0]``
     - out
     - Its group
   * - ``dm_credit``
     - in
     - One credit for the group on ``dm_credit_group``
   * - ``dm_credit_group[5:0]``
     - in
     - Group of the credit

The demapper sends its whole pool (eight credits a group) after each rise of
``dm_ready`` and forgets its outstanding credits at each fall. The engine's
credit counts start at 0 at reset. A credit sent while ``dm_ready`` is low is
ignored. Each ``dm_valid`` byte uses one credit of its group, so the engine
never sends more bytes of a group than it holds credits. A group's count
saturates at 15, and a credit beyond it sets ``CORE_STATUS.credit_overflow``.
A credit for a group at or above ``NUM_GROUPS`` is ignored.

Bytes of one group leave in payload order: SQ order within a payload column,
then the next column. The order between groups is free (round robin). A
credit and a grant for the same group in one cycle both take effect: the count
changes by the credit less the grant.

Latency, counted in clock edges from the edge at which the demapper launches
``dm_credit``: for a group with data, the demapper captures the byte at edge 8,
so ``dm_valid`` is high in the cycle after edge 7. A burst of ``k`` credits for
one group in consecutive cycles ends with its last byte captured at edge
``k + 7``. Each byte of another group sent in between moves the end by an edge,
and so does each cycle in which the group's next read waits for its bank or for
a write of its member's state, and a string boundary within the burst moves it
by two (specification, section Reading).

LCAS report port (east)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lr_valid``
     - out
     - One report in this cycle
   * - ``lr_group[5:0]``
     - out
     - Group of the member
   * - ``lr_member[8:0]``
     - out
     - Member number
   * - ``lr_sq[5:0]``
     - out
     - Received SQ of the member, to which ``lr_status`` applies
   * - ``lr_status``
     - out
     - 0 OK, 1 FAIL
   * - ``lr_in_group``
     - out
     - The member's received CTRL is ADD, NORM, EOS or DNU (always 1 in a group without LCAS)
   * - ``lr_rs_ack``
     - out
     - The group's sink RS-Ack value
   * - ``lr_rx_mst[7:0]``
     - out
     - MST bits of the member's last good string, first bit in bit 7
   * - ``lr_rx_mst_base[2:0]``
     - out
     - That string's MFI modulo 8; the bits cover SQ ``8 * base`` to ``8 * base + 7``
   * - ``lr_rx_rs_ack``
     - out
     - RS-Ack bit of the member's last good string

``lr_rx_mst``, ``lr_rx_mst_base`` and ``lr_rx_rs_ack`` are valid only in a
report with ``lr_status`` 0; a report with ``lr_status`` 1 may carry 0 in them,
and the transmit side must not take them from it. ``lr_in_group`` follows the
member's last good CTRL. Each group's sink RS-Ack value is 0 after reset and
while the group is disabled. A report goes out for a provisioned member after each visit of the controller
that took a new string of the member, good or bad, after each visit that
changed its status or SQ. The transmit side forms MST bit ``n`` as OK while at least one member
reported in its group with SQ ``n`` is OK. Reports leave at most one a cycle, in the order of the visits.

APB port (south)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - APB3 control
   * - ``apb_addr[11:0]``
     - in
     - Byte address; bits 1 and 0 are ignored
   * - ``apb_wdata[31:0]``
     - in
     - Write data
   * - ``apb_rdata[31:0]``
     - out
     - Read data in the access phase of a read, held for one cycle after it, and 0 in every other cycle
   * - ``apb_ready``
     - out
     - Transfer done; a transfer takes two cycles (no wait states), except that ``apb_ready`` stays low while the APB logic is still in reset, so that a transfer in the first cycles after ``apb_rst_n`` rises waits until the reset synchronizer has released it
   * - ``apb_slverr``
     - out
     - Error response
   * - ``apb_irq``
     - out
     - Interrupt, high while any enabled interrupt bit is set

Registers
~~~~~~~~~

Addresses that the table does not list read 0, ignore writes and answer with
``apb_slverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5643_4C01
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``core_ready`` (the core is out of reset and its walk has ended), bit 1 ``mb_busy``, bit 2 ``mb_error`` (the last command failed)
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 ``mb_done``, bit 1 ``alarm`` (a member turned OK or FAIL, a group stopped on an overrun, a disable or a stop at a boundary, or an epoch close raised or cleared a group's sequence or excess-delay alarm; a change of SQ, CTRL, RS-Ack or the CRC count alone does not set it), bit 2 ``core_reset`` (the core went into reset)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - Same bits as ``IRQ_STATUS``
   * - 0x010
     - ``MB_ADDR``
     - RW
     - bits 15:12 space, bits 11:0 index
   * - 0x014
     - ``MB_WDATA``
     - RW
     - Write data of the next command
   * - 0x018
     - ``MB_CMD``
     - WO
     - Write 1 to read, 2 to write; other values are ignored
   * - 0x01C
     - ``MB_RDATA``
     - RO
     - Read data of the last read command

Mailbox
~~~~~~~

The core's configuration and status live in the core domain. You reach them
through the mailbox: set ``MB_ADDR`` (and ``MB_WDATA``), write ``MB_CMD``, and
wait until ``STATUS.mb_busy`` is 0 (or ``IRQ_STATUS.mb_done``).
``IRQ_STATUS.mb_done`` is set one APB cycle after ``mb_busy`` falls, so the
next command can be written as soon as it reads 1. A command in spaces 0 to 2
takes at most 9 APB cycles. A command in spaces 3 and 4 takes up to 14 core
cycles more, and it also waits for a core cycle in which the write stage
leaves the write-state port free, so a run of
back-to-back bytes delays it by its length. At full load with a frame's bytes
back to back it takes up to 5,170 APB cycles at 85.54 MHz, 4,950 at
89.42 MHz and 4,740 at 93.31 MHz, and with one byte of each member in turn
spread over the frame a ``MEMBER_CONFIG`` write took up to 158 (run
``controller_time``). A ``MEMBER_CONFIG`` write that follows another also
waits until the controller has cleared the state of the first one's member,
within one visit. Writing ``MB_ADDR``, ``MB_WDATA`` or ``MB_CMD`` while
``mb_busy`` is 1 is refused with ``apb_slverr`` and changes nothing. A command
issued while the core is in reset or initializing completes at once with
``mb_error`` set and no effect. A command to a space above 4, to an index past
its space (space 0 index 2 and up, a group at or above ``NUM_GROUPS``, a
member at or above the line type's count), or a write to space 2 or 4, ends
with ``mb_error`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Space
     - Index
     - Access
     - Fields
   * - 0
     - 0
     - RW
     - ``CORE_CONFIG``: bit 0 line type (0 VC-12, 1 VC-11). Write it only while every group is disabled
   * - 0
     - 1
     - RO
     - ``CORE_STATUS``: bit 0 ``bad_member``, bit 1 ``credit_overflow`` (sticky, cleared by writing 1 through the mailbox)
   * - 1
     - group
     - RW
     - ``GROUP_CONFIG``: bit 0 enable, bit 1 LCAS
   * - 2
     - group
     - RO
     - ``GROUP_STATUS``: bits 1:0 state (0 idle, 1 aligning, 2 active), bit 2 sequence alarm, bit 3 overrun alarm (the group stopped on an overrun; cleared when it is active again or stops for another reason), bit 4 excess delay (a member in its group lies past the delay limit), bit 5 RS-Ack, bits 14:6 reference member, bits 26:16 differential delay in byte times (saturating)
   * - 3
     - member
     - RW
     - ``MEMBER_CONFIG``: bit 0 enable, bits 6:1 group. Change it only while the member's group (old and new) is disabled, and set the group's LCAS bit before you provision its members, since their first reports follow it
   * - 4
     - member
     - RO
     - ``MEMBER_STATUS``: bit 0 aligned, bit 1 FAIL, bit 2 joined (a good string of the member lay within the delay limit since its group and the member last aligned, so it has a read origin, whatever its CTRL; it stays 1 after the member leaves the list, until the member loses its alignment), bits 8:3 SQ, bits 12:9 CTRL, bits 20:13 CRC error count (saturating)

A ``GROUP_CONFIG`` write takes effect at the controller's next service of the
group. Groups are serviced in turn after each visit, epoch closes first, so
that service comes within ``2 * NUM_GROUPS`` visits after the command ends. A
visit with its service takes at most 94 core cycles with groups of up to 11
members, and 4 more for each further member that its list insertion passes,
which gives 4,600 core cycles at ``NUM_GROUPS`` 24 (run
``controller_time``). A close that takes its reference by fill, after the
latest members of its epoch lost their alignment (specification, section
Sequence lists), adds about 7 cycles for each listed member, and with a
frame's bytes back to back up to one round of the burst for each. A disabled group sends its last byte at most 6 cycles
after that service, and an enabled group reads aligning in ``GROUP_STATUS``
from the next cycle.

A mailbox access and the controller meet on the read-state port; the
controller's access in that cycle goes first and the mailbox waits a cycle. A
configuration write and a byte in flight for the same member: the byte uses the
old group, and every later byte the new one. A disabled group holds no list,
sends no byte, and its credits still count.

Reset behaviour
~~~~~~~~~~~~~~~

``core_rst_n`` alone
   The core clears its configuration, state memories (by the walk), credit
   counts and lists. ``dm_ready`` falls at once. The APB side stays up: reads of
   its own registers work, ``STATUS.core_ready`` reads 0 within four APB
   cycles, ``IRQ_STATUS.core_reset`` is set, and a mailbox command in flight
   ends with ``mb_error``. A command that the core had already carried out
   before the reset may instead end with the core's own outcome, as it would
   without the reset (for a good read, no ``mb_error`` and the value read in
   ``MB_RDATA``). Which of the two happens is free once the reset comes more
   than three core cycles after the command was written.

   ``IRQ_STATUS`` keeps the bits it held. The reset adds ``core_reset``, and
   ``mb_done`` when a command was in flight, but not ``alarm``. An alarm
   event in the last three APB cycles before the reset may go unrecorded.

``apb_rst_n`` alone
   The APB registers go to their reset values (``IRQ_ENABLE`` 0, ``mb_busy`` 0).
   The core keeps running on its configuration, which the APB reset does not
   touch. The mailbox address, data and command registers have no reset, so a
   command that the core has already taken completes with the values it was
   given; the core then finishes its handshake alone, and a new command waits
   until the old acknowledge has fallen.

   ``IRQ_STATUS`` reads 0 after the release and records only the events that
   follow. An alarm event during the reset or in the first four APB cycles
   after ``apb_rst_n`` rises may go unrecorded.

Both together
   As ``core_rst_n`` alone, and the APB side as ``apb_rst_n`` alone.
   ``IRQ_STATUS`` reads 0 after the releases, since the APB side does not
   see the core's ready fall, and ``core_reset`` stays 0.

In scan mode the reset synchronizers are bypassed and each domain takes its port
reset directly.
