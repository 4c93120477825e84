Timing correlation with sign-off
================================

The base layout of the second whole sign-off run (commit eee3b6c, core_clk
at 11.690 ns) was timed three ways at the slow corner in functional mode.
The flow's own final report read +0.684 ns of setup slack, and the sign-off
command read +1.452 ns. Timing ECO rounds choose their fixes with the flow's
timer, so the 0.77 ns between the two was traced before any round.

Cause
-----

The layout stages have the layout tool aim its timing at sign-off, through
the hook that runs after the constraints are read (tools README, section
Layout hooks). The routed database keeps that aim, so every session that
reads it times with it. The aim multiplies late data delays and adds a
delay for neighbouring wires that switch, on top of the 5% derates of the
constraints. The sign-off command times with OpenSTA on tables alone, with
the same 5% derates and no such factors. On the bank read path, which is
the worst in both reports, the aim added 0.766 ns of the 0.773 ns:

- the clock-to-output of the bank memory grew from 9.479 ns to 10.058 ns
  (6.1%)
- the 4.6 fF wire from ``rebuffer6356`` to the capture register grew from
  0.000 ns to 0.181 ns
- ``rebuffer6356`` itself grew from 0.113 ns to 0.119 ns

The other 7 ps come from the wires. The flow's final report extracts once,
at nominal capacitance, while sign-off's SPEF carries 1.12 times the
capacitance at the slow corner (``*C_UNIT 1.12 PF``) and 0.88 times at the
fast one, with nominal resistance. Both use the same rules file. The clock
then reaches the registers 0.16 ns earlier in the flow (mean arrival
2.565 ns against 2.725 ns). That moves launch and capture alike on register
paths, but not the neighbour offset that the constraints derive from the
mean arrival for the port budgets.

Libraries, derates in the constraints, propagated clocks and the
constraints themselves were the same in both. Sign-off reads a copy of the
bank's Liberty that differs only in the unit of one ``max_capacitance``.

Side by side
------------

The flow's worst path (its final report, slow corner):

.. code-block:: text

   2.540 ^ u_bank_port_5.u_bank_sram.u_macro/A_CLK
  10.058   12.597 ^ u_bank_port_5.u_bank_sram.u_macro/A_DOUT[41]
   0.119   12.716 ^ rebuffer6356/X (sg13g2_buf_1)
   0.181   12.897 ^ u_bank_port_5.capture[41]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           14.033 ^ u_bank_port_5.capture[41]$_DFF_P_/CLK
   0.215          clock reconvergence pessimism
   0.684          slack (MET)

The same endpoint on sign-off's parasitics without the aim, from a session
with the script's steps below. The sign-off command recorded 1.456858 ns
for this endpoint.

.. code-block:: text

   2.6667 ^ u_bank_port_5.u_bank_sram.u_macro/A_CLK
   9.4787   12.1454 ^ u_bank_port_5.u_bank_sram.u_macro/A_DOUT[41]
   0.1127   12.2581 ^ rebuffer6356/X (sg13g2_buf_1)
   0.0003   12.2584 ^ u_bank_port_5.capture[41]$_DFF_P_/D (sg13g2_sdfrbpq_1)
            14.1545 ^ u_bank_port_5.capture[41]$_DFF_P_/CLK
   0.2267           clock reconvergence pessimism
   1.4569           slack (MET)

With the aim set to plain tables, and the flow's own extraction, the flow
read +1.4477 ns setup and +0.3238 ns hold at the slow corner, and
+4.2032 ns and +0.1029 ns at the fast one. Hold read pessimistic under the
aim as well: the flow's worst slow hold endpoint,
``u_write_state_3.u_macro/B_DIN[16]``, read +0.201 ns in the flow and
+0.523 ns in sign-off.

Fix
---

``flow/signoff_timing.tcl`` times one mode at one corner on the SPEF that
sign-off extracted for that corner, in the order that the sign-off command
uses. The parasitics are read first, and the constraints follow behind the
tree with ``SIGNOFF_ROLE``, ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER`` set.
Clocks are propagated, on-chip variation and the recovery, removal and
gated-clock checks are turned on, and the parasitics are read again. The
script writes WNS, TNS, the 20 worst setup and hold endpoints of each path
group and the worst path of each check to
``reports/signoff_timing_MODE_CORNER.txt``. Run it on a layout folder and
that layout's sign-off output folder:

.. code-block:: text

   make signoff-timing TIMING_LAYOUT=build/vcat_deskew TIMING_SIGNOFF=build/signoff/vcat_deskew

``TIMING_MODES``, ``TIMING_CORNERS`` and ``TIMING_THREADS`` (2) narrow or
widen the run, and ``CORE_PERIOD=11.183`` times the ECO clock through the
functional constraints. The script only notes a constraints file that
differs from the one sign-off read. With ``TIMING_READ=def`` (the default) OpenROAD reads the
DEF, in 44 to 57 s a session and 0.93 GB. With ``TIMING_READ=odb`` the
layout tool reads the routed database in about 3 s a session, and the
hook ``plain_timing`` ends the aim first. The script stops when an input is
missing, when the sign-off folder was run on another DEF (its
``report.json`` hash of ``final.def``), when the SPEF fails to read, or when
a routed net with a load has no parasitics. ``make signoff-timing-bad``
shows each of these failures on a spoiled copy of the sign-off folder.

Results
-------

Worst slack in ns on the base layout, from ``make signoff-timing`` with
each reading. TNS was zero throughout. The flow's own reports do not time
the shift mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Flow's final report
     - Script, database
     - Script, DEF
     - Sign-off command
   * - func, slow
     - setup
     - +0.684
     - +1.4516
     - +1.4517
     - +1.4517
   * - func, slow
     - hold
     - +0.201
     - +0.3105
     - +0.3099
     - +0.3099
   * - func, fast
     - setup
     - +3.745
     - +4.2315
     - +4.2867
     - +4.2867
   * - func, fast
     - hold
     - +0.059
     - +0.0858
     - +0.0857
     - +0.0857
   * - shift, slow
     - setup
     -
     - +14.9032
     - +15.0601
     - +15.0601
   * - shift, slow
     - hold
     -
     - +0.3105
     - +0.3099
     - +0.3099
   * - shift, fast
     - setup
     -
     - +16.1220
     - +16.1772
     - +16.1772
   * - shift, fast
     - hold
     -
     - +0.0858
     - +0.0857
     - +0.0857

In a one-off comparison, every endpoint's slack was set against the one
that the sign-off command recorded for it (25,972 setup and 25,929 hold endpoints in func mode, 24,839
and 19,323 in shift). Read from the DEF, each agreed to 0.1 ps in both modes
at both corners. Read from the database, register endpoints agreed to
0.049 ns, but ports timed against a ``-reference_pin`` read up to 0.157 ns
worse at the slow corner and 0.069 ns at the fast one, because the layout
tool takes the early derate on the reference register's clock path. That
is why the database reading misses the fast and shift setup figures, whose
worst endpoints are the LCAS report outputs. Use the DEF reading for port
paths and for any figure that is recorded.

At the ECO clock of 11.183 ns the flow's final report read +0.192 ns setup
at the slow corner. On sign-off's parasitics from the DEF the same layout
reads +0.9597 ns setup and +0.3099 ns hold at the slow corner, and
+4.0735 ns and +0.0857 ns at the fast one (``CORE_PERIOD=11.183 make
signoff-timing TIMING_MODES=func``). Sign-off itself has not timed the
layout at that period.

What was not checked
--------------------

- The typical corner, which the script does not time.
- A layout other than the base, in particular the smaller outline that
  comes next, and an ECO candidate before sign-off has extracted it. The
  script refuses a sign-off folder of another DEF, so each round needs the
  sign-off command's parasitics of its own layout first.
- The hand-off timing views, which still carry the aim.
- Timing repair with the aim ended. The stages still aim, so their repairs
  aim at a setup 0.77 ns worse and a slow hold up to 0.32 ns worse than
  sign-off reads.

On the release layout
---------------------

``make signoff-timing`` read the layout and the sign-off parasitics of run
``release_1_0`` (commit 8dcbbf1, 52% outline), one mode and corner a
session, and gave sign-off's worst figures to the picosecond:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Script, setup / hold (ns)
     - Sign-off, setup / hold (ns)
   * - func, slow
     - +1.4477 / +0.3033
     - +1.4477 / +0.3033
   * - func, fast
     - +4.3127 / +0.0619
     - +4.3127 / +0.0619
   * - shift, slow
     - +15.2032 / +0.3033
     - +15.2032 / +0.3033
   * - shift, fast
     - +16.2032 / +0.0619
     - +16.2032 / +0.0619

ECO round 1, which reads the routed database in the layout tool with its
aim turned off, read +0.956 ns setup at the slow corner and +0.062 ns hold
at the fast one at 11.183 ns, where sign-off of the ECO configuration read
+0.956 and +0.062 ns.
