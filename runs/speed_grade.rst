Speed grade at 93.31 MHz
========================

The speed grade runs ``core_clk`` at 10.716 ns (24/5 of the 19.44 MHz
reference) with 0.322 ns of setup uncertainty, and is made by ECO rounds
on the routed base of release 1.1. Its limits repeat the base's in every
other item, and its ``[frozen]`` table holds ports, pins, pin order,
outline, logic and clock tree to the base. The rounds may resize cells and
add buffers, within 3% more cell area and 5% of the cells moved, counted
against the base (``make eco-bounds``).

Round 0
-------

Run ``grade_round_0`` is ``make eco-round-0 ECO_NAME=eco93``: sign-off's
``slack`` check of the routed base at 10.716 ns, then the endpoint slacks
on sign-off's parasitics. The base's ``final.def`` is that of run
``release_1_1``.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 175 s
           fail setup/func/slow_1p08V_125C: -0.13666 ns (at least 0), u_read_state_0.u_macro/A_DOUT[1] to u_scheduler.blocked[22]$_DFF_PP0_/D; 24 of 20395 endpoints miss, by 2.019 ns in all
   figures: period_ns=10.716 setup_slack_ns=-0.13666 hold_slack_ns=0.02427

Every failing endpoint is a ``blocked`` flag of the scheduler, and every
failing path starts at a data output of the read-state memory RS0. The
endpoints nearest to them, by register group, are these (slow corner, func):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Path
     - Ends under 1.2 ns
     - Worst slack (ns)
   * - ``u_scheduler.blocked``
     - Read-state memory RS0 to the scheduler (read-state cone)
     - 24
     - -0.137
   * - ``u_write_stage.w3_record``
     - Register to register, the write stage's record
     - 51
     - +0.427
   * - ``u_bank_port_N.capture``
     - Bank memory reads, all eight banks
     - 512
     - +0.504
   * - ``u_scheduler.r1_head``
     - Register to register
     - 6
     - +0.506
   * - Bank 0 ``A_ADDR``
     - Memory input
     - 1
     - +0.625
   * - ``lr_*`` outputs
     - Ports
     - 0
     - +2.639

Hold is +0.305 ns at the slow corner and +0.024 ns at the fast one, as at
11.183 ns. The fast corner's worst is the scan data input of
``u_bank_port_7.entry[1].data_q[1]``.

The worst path, from the run's setup report:

.. code-block:: text

   2.8086 ^ u_read_state_0.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.6538 v u_read_state_0.u_macro/A_DOUT[1]             6.8452
   9.9007 v rebuffer14276/X (sg13g2_buf_1)               0.2469
  10.1066 ^ _43165_/Y (sg13g2_a22oi_1)                   0.2059
  10.7066 v _43167_/Y (sg13g2_nand2_1)    67.8 fF  slew 0.6390  0.6000
  11.1899 ^ rebuffer15581/Y (sg13g2_inv_1)  32.5 fF  slew 0.3345  0.4834
  ...
  12.9415 ^ u_scheduler.blocked[22]$_DFF_PP0_/D
          -0.1367   slack (VIOLATED)

The memory's access takes 6.85 ns of the 10.716 ns. Behind it, a
``nand2_1`` drives five loads and 68 fF at a 0.64 ns slew, and the
inverter after it drives four. Power recovery in the base flow left both at
the smallest drive, because at 11.690 ns the path met with 0.8 ns to
spare. The capture clock arrives 0.24 ns before the memory's, so a later
capture clock would also help, but that moves hold at 24 registers and
changes the tree, whereas resizing two gates touches neither.

Round 1
-------

``eco/eco93/round_1.tcl`` allows resizing and buffering with 0.08 ns kept
in hand. Run ``grade_round_1`` is ``make eco-rounds ECO_NAME=eco93`` on
the base's sign-off parasitics, followed by sign-off's ``slack``,
``electrical``, ``frozen``, ``placement``, ``routing`` and ``antenna``
checks on the routed round.

The first try of this round ran the setup repair with every cell locked,
as the ECO stage then did. The repair resizes no locked cell, so it fixed
the 24 ends with 135 added inverters and buffers. The stage now leaves the
cells unlocked, since its move options already keep every cell in place
(commit "Let the ECO setup repair resize cells"), and the same round then
changed two cells:

.. code-block:: text

   resized _43167_ sg13g2_nand2_1 sg13g2_nand2_2
   resized rebuffer15581 sg13g2_inv_1 sg13g2_inv_2

.. code-block:: text

   eco round 1, slow corner, as sign-off extracted it: setup WNS -0.147 TNS -2.272 (24 ends), hold WNS 0.305 TNS 0.000 (0 ends), ...
   eco round 1, slow corner, after setup repair: setup WNS 0.290 TNS 0.000 (0 ends), hold WNS 0.305 TNS 0.000 (0 ends), ...
   eco round 1: hold holds at the fast corner (worst slack 0.024 ns), so the stage changes nothing
   eco round 1: 2 cells added or resized; placing and routing them
   eco round 1: 4 nets rerouted
   eco round 1: antenna pass 1, 0 violations
   eco round 1: 0 routing violations, 0 antenna violations
   eco round 1, slow corner, routed, own extraction: setup WNS 0.459 TNS 0.000 (0 ends), hold WNS 0.295 TNS 0.000 (0 ends), ...

Neither resized cell moved. On the routed round, sign-off gives:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 112 s
   PASS  slack        39 of 39 items passed, 112 s
   figures: period_ns=10.716 setup_slack_ns=0.30034 hold_slack_ns=0.02427
   PASS  placement    3 of 3 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  frozen       6 of 6 items passed, 157 s

The setup repair cost hold at one place only. On sign-off's parasitics at
the fast corner, no hold endpoint lost more than 1.2 ps, the most at the
address input ``A_ADDR[7]`` of RS0 (+0.2709 to +0.2697 ns), and the worst
hold slack stays +0.024 ns at the same scan data input. No hold repair was
needed, so no margin was given away for it.

.. code-block:: text

   eco-bounds: PASS cell area 1038342.8 um2 against 1038337.3 um2 of the base, +0.001% (at most +3%)
   eco-bounds: PASS cells moved 0 of 58236, 0.000% (at most 5%)
   eco-bounds: PASS clock cell masters changed 0, 0 to another function or from a cell that is no buffer
   eco-bounds: cells added 0, resized 2, of which clock cells 0

The round's netlist is equal to the RTL (``make eco-equivalence
ECO_NAME=eco93``, 15 s). No clock buffer was resized, so the ``[frozen]``
table lists no exception. One round reaches 10.716 ns, so no second round
or other attempt was made.

Release run
-----------

Run ``release_1_2`` rebuilt the same round from a clean clone, and its
``final.def`` is the same file as that of run ``grade_round_1``. The whole
sign-off run gave SIGNOFF PASS with 30 checks passed, ``frozen`` among
them, and the release bars SIGNOFF PASS with 31 (run record
``release_1_2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 0
     - Round 1
   * - Setup, func, slow / fast
     - -0.137 / +3.818 ns, 24 ends, TNS -2.019 ns
     - +0.300 / +3.818 ns, TNS 0
   * - Hold, func, slow / fast
     - +0.305 / +0.024 ns
     - +0.305 / +0.024 ns
   * - Setup and hold, shift, slow
     - +14.938 / +0.332 ns
     - +14.938 / +0.332 ns
   * - Setup and hold, shift, fast
     - +16.118 / +0.024 ns
     - +16.118 / +0.024 ns
   * - Cells resized, added, moved
     - 
     - 2, 0, 0 of 58,236
   * - Cell area
     - 1,038,573 um2
     - 1,038,579 um2 (+0.0005%)
   * - Router, DRC, LVS, antennas
     - 
     - 0 violations, clean with the kit's extra rules, clean, 0
