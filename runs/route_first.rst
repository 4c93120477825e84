First routed database
=====================

The first passes through clock tree, global and detailed route and fill ran
on trial databases of the RTL of that time (32 groups), while the stages were
being written. The excerpts below come from two of those trials, not from one
database, so they show what the stages reached, not one layout's figures. The sign-off command's layout and timing checks
were then run on it alone (placement, antenna, electrical, slack, clocks,
routing); the other checks were not run.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        39 of 39 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 196 s
   PASS  routing      6 of 6 items passed, 244 s
   figures: ... cell_area_um2=1.187e+06 ... period_ns=11.69 setup_slack_ns=1.4501 hold_slack_ns=0.08434

The flow's own clock report at the slow corner, on extracted wires:

.. code-block:: text

   core_clk: 9514 registers, 20 memory clock pins
     memory clock pins 2.511 to 2.614
     mean at the registers 2.707
   PASS insertion 2.803, at most 3.000
   PASS skew 0.322, at most 0.600
   PASS 0 registers outside 2.400 to 3.000
   PASS bank 0: 64 capture registers below clock_bank_0_root_buffer, pin 2.582, capture mean +0.053, farthest 0.059, at most 0.150

Global routing ended with one overflowed track, which detailed routing
cleared; the router's checker found no violation. The kit's KLayout deck,
run once on this GDS (48 minutes), found one rule class,
``metal1_pin_Offgrid``, which is still open.
