Base layout through routing
===========================

The RTL after the testbench's fault fixes (24 groups, one clock gate a group
entry) was taken through the whole flow with ``make final``: synthesis
(43,991 cells, 9,604 registers), floorplan, power grid, scan swap, global
placement, scan stitch, placement, clock tree, global and detailed route,
fill and the final views, in about five minutes on eight threads. The
sign-off command's layout and timing checks were then run on the final DEF
(``--only`` placement, macros, grid, antenna, routing, electrical, slack,
clocks, sdc, constrained, exceptions, corners, parasitics, size, structure).
Power, IR drop, DRC, LVS, gate-level simulation and equivalence of the final
netlist were not run.

.. code-block:: text

   PASS  size         2 of 2 items passed, 5 s
   FAIL  structure    5 of 6 items passed, 17 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1]
   PASS  placement    3 of 3 items passed, 22 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  macros       11 of 11 items passed, 100 s
   PASS  electrical   19 of 19 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  slack        39 of 39 items passed, 104 s
   PASS  corners      12 of 12 items passed, 104 s
   PASS  constrained  19 of 19 items passed, 187 s
   PASS  clocks       16 of 16 items passed, 187 s
   PASS  exceptions   3 of 3 items passed, 187 s
   PASS  sdc          21 of 21 items passed, 187 s
   PASS  routing      6 of 6 items passed
   figures: ... setup_slack_ns=1.4533 hold_slack_ns=0.062128 ...

The two unread inputs are the byte address bits below the word, which the
register map ignores by design; they are now listed under ``[[allow]]`` with
that reason.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow, 11.690 ns
     - +1.453 ns
   * - Hold slack, func, fast / slow
     - +0.062 / +0.254 ns
   * - Setup slack, shift, slow
     - +15.445 ns
   * - Clock latency (mean at the registers, slow)
     - 2.739 ns
   * - Clock skew
     - 0.273 ns
   * - Port skew
     - 0.109 ns
   * - Clock slew at the registers, typical
     - 119 ps
   * - Cell area, utilization
     - 1,102,119 um2, 50.67%
   * - Core
     - 4,330.56 x 2,706.48 um
   * - Router violations
     - 0
   * - Wire length (Metal2 to Metal5)
     - 958,433 / 1,592,997 / 1,038,661 / 1,524,670 um

The flow's own reports, with its own extraction, read setup +0.828 ns at
11.690 ns and +0.336 ns at 11.183 ns, and hold +0.172 ns (slow) and
+0.031 ns (fast). The worst setup paths in both are the bank data into the
capture registers, the 9 ns read of the banks:

.. code-block:: text

   u_bank_port_6.capture[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)   13.19   12.85    0.34 (MET)
   u_bank_port_4.capture[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)   13.16   12.82    0.34 (MET)

The flow's clock report at the slow corner gave insertion 2.865 ns
(midpoint of early and late; the late edge alone reaches about 3.0 ns), skew
0.300 ns, mean 2.751 ns, no register outside 2.4 to 3.0 ns, and each bank's
capture registers within 0.03 to 0.07 ns of the bank's clock pin.

The floorplan check passed on the placed design except the chain length: the
eight core chains hold 1,183 or 1,184 flops, over the bound of 999. This is
listed as an open item.

The flow was run again on commit dc46728, whose only changes open the group
entries' clock gates during reset. The flow's own figures hardly moved:
44,127 cells after synthesis, setup +0.826 ns at 11.690 ns and +0.335 ns at
11.183 ns, hold +0.167 ns (slow) and +0.067 ns (fast), insertion 2.856 ns,
skew 0.350 ns, mean 2.736 ns. The sign-off checks were not rerun on it.
