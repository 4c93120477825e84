Controller time
===============

Run ``controller_time`` measured, on the RTL of this release, how long the
controller takes to visit a member whose string has completed, how long a
mailbox command takes in each space, when a ``GROUP_CONFIG`` write takes
effect, and how short a frame a large group can be read in. It used a copy
of the testbench with a probe of the controller, the write stage and the
APB registers, and with plusargs for a frame's bytes back to back, zero
skew, bursts and configuration traffic. The copy was a one-off and is not
in the repository; the figures that the documents take from it are derived
from the RTL as well, as below.

Visits at full load
-------------------

With a frame's bytes back to back, the write stage's bytes hold write-state
port A for the whole burst, and the controller's prefetch gets only the
idle cycles at the end of the frame: 1,872 at 11.690 ns, 2,357 at
11.183 ns and 2,845 at 10.716 ns for VC-12 (1,956, 2,441 and 2,929 for
VC-11). A visit that takes a string, with its group service, costs 42 to 46
cycles on average and up to 94, because it reads and writes the epoch
record and the SQ map and walks the pending list at four cycles a member. A
sweep in which every member takes a string therefore lasts several frames,
against the 4 frames for which a complete string stays intact:

.. list-table::
   :header-rows: 1

   * - Case (``full_vc12`` or ``full_vc11``, bytes back to back, seed 1)
     - Longest sweep (frames)
     - Strings missed
   * - VC-12, zero skew, 11.690 ns
     - 4.85
     - 80
   * - VC-12, zero skew, 11.183 ns
     - 4.01
     - 16
   * - VC-12, zero skew, 10.716 ns
     - 3.87
     - 0
   * - VC-12, the case's own skews, 11.690 ns
     - 
     - 5
   * - VC-11, zero skew, 11.690 ns
     - 4.91
     - 236
   * - VC-11, the case's own skews, 11.690 ns
     - 
     - 142

.. code-block:: text

   ERROR cycle 1454629: member 212: no report for            the completion of string 29 (SQ 3 MST a3)

The same copy of the testbench on the RTL of release 1.4 also missed
strings (VC-12 at 11.690 ns, bytes back to back: 2 strings with the case's
own skews and 3 before the run stopped at zero skew), so the fault is not
new. With the bytes spread over the frame, as the regression's full-load
cases send them, no run missed a string. The worst visit seen came 4.04
frames (4 frame starts) after the string completed, one frame start inside
the window of String time. The fault is open: the controller needs port A
cycles that a frame's burst does not leave it.

Frame length for a large group
------------------------------

A group is read at most every second cycle, and the round robin lets the
other groups take their turns between, so a frame must last two cycles for
each payload byte of the group and one for each payload byte of the others.
A probe case with one group of 31 members and three of 5, bytes back to
back, gave:

.. list-table::
   :header-rows: 1

   * - Frame (cycles)
     - Result
   * - 2,092
     - overruns and byte errors
   * - 2,140 (above 2 x 31 x 34 = 2,108)
     - overrun, the group stuck at string 30
   * - 2,620 (above 2,108 + 15 x 34 = 2,618)
     - pass

Frames between 2,140 and 2,620 were not run, so the second term is shown
to be enough, not to be needed in full.

Mailbox and group configuration
-------------------------------

A command in spaces 0 to 2 crosses, is decoded and acknowledged in at most
8 core cycles and 100 ns, 9 APB cycles, which about 290 commands of each
kind took. A command in spaces 3 and 4 also waits for a free cycle of the
write-state port, at most a frame's burst of bytes and 14 cycles:

.. list-table::
   :header-rows: 1

   * - Space 3 and 4, bytes back to back
     - Bound (APB cycles)
     - Longest seen
   * - VC-12, 11.690 ns
     - 5,168
     - 5,166 (``MEMBER_CONFIG`` read)
   * - VC-12, 11.183 ns
     - 4,944
     - 
   * - VC-12, 10.716 ns
     - 4,738
     - 4,736
   * - VC-11, 11.690 ns
     - 5,118
     - 5,116

With one byte of each member in turn spread over the frame, a
``MEMBER_CONFIG`` write took up to 158 APB cycles.

A ``GROUP_CONFIG`` write takes effect at the group's next service. Services
go round robin after each visit, epoch closes first, so it comes within
``2 * NUM_GROUPS`` visits, each at most 94 cycles with its service at groups
of up to 11 members: 4,512 core cycles at ``NUM_GROUPS`` 24. The longest
seen from the write to the service was 959 cycles, the longest gap between
two services of one group 2,047, from an enable to ``GROUP_STATUS``
aligning 962 and from a disable to the group's last byte 88. ``NUM_GROUPS``
48 was not run.
