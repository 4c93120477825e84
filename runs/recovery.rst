Base closed at its own clock, with power recovery
===================================================

Up to release 1.0 the base flow closed the base for the ECO revision's
clock as well. The tree and global route stages repaired setup 0.8 ns past
11.690 ns, and every stage timed with the layout tool's aim at sign-off,
which read setup about 0.77 ns worse than sign-off (run record
``timing_correlation``). The base shipped with +1.448 ns of sign-off slack
at 11.690 ns and +0.956 ns at 11.183 ns, so ECO round 1 found nothing
short and changed no cell (run record ``eco_round1``).

Fix
---

- The layout stages time by tables alone, as sign-off does, and estimate
  wires from the platform's extraction rules.
- Every setup repair aims at 11.690 ns, with a margin that covers the most
  that the stage's estimate read above sign-off at an endpoint of the
  finished layout: 0.10 ns after the tree and 0.15 ns on the global routes
  (Floorplan, section Timing margins). The fast-corner hold margin is
  0.15 ns.
- Repairs of slew and capacitance keep 15% of each limit in hand, and run
  again after setup repair. The buffer alone on each port's net is kept
  from the tree stage on.
- A power recovery stage after global route takes out setup repair's
  buffers that their driver can replace, downsizes or removes cells on
  paths with slack, and repairs limits, setup and hold again.

Runs
----

Every run built the base with eight threads from the same synthesized
netlist (43,994 cells). Slack figures are sign-off's: the sign-off
command's slack check, or ``make signoff-timing`` on sign-off's parasitics
of the same layout, in functional mode.

``aim_off``
   The release 1.0 layout (flow of commit 8dcbbf1, its setup and hold
   equal to run ``release_1_0``'s to the picosecond) with its stage databases timed
   again with the aim off, against its sign-off parasitics. It gave the
   residuals from which the tree and global route margins are derived.

``recovery_first``
   Aim off, margins of 0.10 and 0.15 ns, a first recovery stage, and a fast
   hold margin of 0.10 ns. Sign-off's slack check failed on hold:

   .. code-block:: text

      fail hold/func/fast_1p32V_m40C: -0.01436 ns (at least 0), u_controller.issue_data[30]$_DFFE_PP0P_/Q
          to u_read_state_0.u_macro/B_DIN[30]; 1 of 20357 endpoints miss, by 0.01436 ns in all

   The global routes' estimate had read that endpoint 0.137 ns better than
   sign-off, and the largest residual at a memory input was 0.149 ns, so
   the fast hold margin became 0.15 ns.

``recovery_second``
   Fast hold margin 0.15 ns. Slack passed, but sign-off's electrical check
   failed:

   .. code-block:: text

      fail slew/func/slow_1p08V_125C: 4 pins over; worst _56759_/D 2.703 ns (at most 2.507), _56758_/Y 2.7 ns (at most 2.507)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: pp_member[2]

   The nand4_1 ``_56758_`` drives a net 914 um long. The flow's repairs
   read it under the limit, with nominal capacitance and no margin.
   ``pp_member[2]`` lost its buffer in the tree stage's setup repair,
   because a timing buffer of global placement stood in for the port
   buffer and carried no protection.

``recovery_third``
   Slew and capacitance margins of 15% in every repair, and the buffers of
   ``buffer_ports`` kept. Electrical still failed: the port buffer of
   ``pp_member[2]`` was not one of those (see above), and an inv_1 of setup
   repair drove 344 fF against 300 (``rebuffer13328``), since setup repair
   keeps only the limit itself.

``recovery_fourth``
   The buffer alone on each port's net kept from placement on, and a
   second repair of the limits after setup repair. The changed placement
   gave a clock tree with nine registers below 2.4 ns (earliest 2.378 ns),
   and ``make final`` stopped at the clock report.

``recovery_fifth``
   The port buffers kept from the tree stage on instead, so the placement
   is that of ``recovery_second``. The tree met its targets, but
   electrical still failed on two slews (2.537 ns against 2.507) and two
   loads (319 fF against 300, ``rebuffer15961``). The global routes'
   estimate gave the net of ``rebuffer15961`` 0.135 pF of wire, and the
   flow's extraction 0.271 pF. The recovery, which then took out every
   setup repair buffer with slack whose driver stayed within the fanout
   limit, ended 0.23% larger, because the repairs put back more cells than
   it took out.

``recovery_sixth``
   Wire estimates from the extraction rules, and a recovery that takes out
   only buffers whose driver feeds them alone and is at least as strong.
   Slack, electrical and clock checks all passed. This is the flow of
   commit 8a833b0.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow, 11.690 / 11.183 ns
     - Hold, slow / fast
     - Cell area (um2)
     - Cells
     - Result
   * - ``release_1_0`` (``aim_off``)
     - +1.448 / +0.956
     - +0.303 / +0.062
     - 1,096,828
     - 63,864
     - signed off
   * - ``recovery_first``
     - +0.660 / +0.168
     - +0.082 / -0.014
     - 1,028,670
     - 57,593
     - hold miss
   * - ``recovery_second``
     - +0.574 / +0.082
     - +0.232 / +0.035
     - 1,035,242
     - 57,962
     - slew, port buffer
   * - ``recovery_third``
     - +0.761 / +0.269
     - +0.136 / +0.011
     - 1,039,504
     - 58,620
     - capacitance, port buffer
   * - ``recovery_fourth``
     -
     -
     - 1,040,108
     - 58,540
     - clock tree window
   * - ``recovery_fifth``
     - +0.918 / +0.426
     - +0.273 / +0.040
     - 1,041,923
     -
     - slew, capacitance
   * - ``recovery_sixth``
     - +0.808 / +0.316
     - +0.305 / +0.024
     - 1,038,573
     - 58,236
     - every check run passed

Cell area and count are those of the standard cells, without fill and
memories. In the last run the area is 5.3% under release 1.0's. Most of
that comes from repairs that no longer add slack that sign-off already
gave. The recovery stage saves 1.5% on the global routes, and the fast hold
repair after it gives part of that back. Cell area by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``release_1_0`` (um2)
     - ``recovery_sixth`` (um2)
   * - Placed
     - 1,024,065
     - 984,168
   * - Tree
     - 1,076,246
     - 1,021,097
   * - Global route
     - 1,092,889
     - 1,043,312
   * - Recovered
     -
     - 1,027,302
   * - Finished
     - 1,096,828
     - 1,038,573

The finished area lies above the recovered one because the fast hold
repair that follows puts back delay cells that recovery took out.

What the recovery changed
-------------------------

The stage's log in run ``recovery_sixth``, at the slow corner on the
global routes:

.. code-block:: text

   recover: before recovery, cell area 1043313 um2, 58520 instances, setup WNS 1.449 TNS 0.000, hold WNS 0.175 (slow corner)
   recover: 118 buffers with over 1.0 ns of setup slack to take out
   recover: after buffer removal, cell area 1042420 um2, 58402 instances, setup WNS 1.449 TNS 0.000, hold WNS 0.175 (slow corner)
   recover: after repair of the removal, cell area 1042903 um2, 58455 instances, setup WNS 1.449 TNS 0.000, hold WNS 0.026 (slow corner)
   recover: after downsizing, cell area 1026733 um2, 56804 instances, setup WNS 0.805 TNS 0.000, hold WNS 0.060 (slow corner)
   recover: after repair, cell area 1027302 um2, 56876 instances, setup WNS 0.735 TNS 0.000, hold WNS 0.188 (slow corner)

Its ``reports/recover_changes.txt``, by the group of each cell's worst
path (for a removed cell, the path through its driver):

.. code-block:: text

   group                     resized  removed    added
   apb_clk registers               9        1        1
   core_clk registers            468     1715      563
   driver also removed             0      269        0
   inputs                         26       30        8
   memory inputs                 243      362      133
   memory reads                  124       23       19
   outputs                        26        0        0
   unconstrained                  24        9       41
   cell area 1043313 um2 before, 1027302 um2 after (-1.53%)

The downsizing step resized 1,149 cells (1,094 smaller, 55 larger) and
took out 2,321 buffers, 193 of them delay cells of hold repair, which the
hold repair at the end of the stage and the fast hold stage partly put
back. The first removal takes out 118 buffers and the repairs put 53
cells back. Setup ends at +0.735 ns on the global routes, above the
margin, because the cells on the worst paths, the scheduler's ``blocked``
flags behind a read-state memory, are at their smallest sizes.

Timing margins measured
-----------------------

Residuals, stage slack less sign-off slack at the same endpoint, from
``scripts/timing_residual.py``:

.. list-table::
   :header-rows: 1

   * - Run, stage, check
     - Endpoints
     - Mean, 95th percentile, largest (ns)
   * - ``aim_off``, tree, setup
     - 537 under 2.5 ns
     - +0.004, +0.013, +0.091
   * - ``aim_off``, global routes, setup
     - 537 under 2.5 ns
     - -0.009, +0.015, +0.143
   * - ``recovery_first``, global routes, fast hold
     - 1,548 under 0.15 ns
     - +0.016, +0.052, +0.276 (+0.149 at a memory input)
   * - ``recovery_sixth``, recovery, setup
     - 24 under 1.0 ns
     - -0.133, -0.118, -0.118
   * - ``recovery_sixth``, global routes, fast hold
     - 1,033 under 0.15 ns
     - +0.032, +0.074, +0.113

In ``recovery_sixth`` the tree and global route stages read the
``blocked`` flags about 1 ns better than sign-off, because recovery later
slows those paths. The tree and global route margins therefore rest on
``aim_off``, whose later stages changed little.

Round 0
-------

Round 0 is sign-off of the ECO configuration on the routed base at
11.183 ns (``make eco-round-0``, run ``recovery_sixth``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 124 s
   figures: period_ns=11.183 setup_slack_ns=0.31634 hold_slack_ns=0.02427

Setup WNS is +0.316 ns and TNS 0, with no failing endpoint. The 24 worst
endpoints are the scheduler's ``blocked`` flags, one for each group, on
paths from a read-state memory output through the scheduler's eligibility
logic. The next are write stage records (+0.880 ns) and the bank read
captures. The worst 20, on sign-off's parasitics at the slow corner:

.. code-block:: text

   u_scheduler.blocked[22]$_DFF_PP0_/D 0.3163    u_scheduler.blocked[9]$_DFF_PP0_/D  0.3542
   u_scheduler.blocked[21]$_DFF_PP0_/D 0.3240    u_scheduler.blocked[10]$_DFF_PP0_/D 0.3713
   u_scheduler.blocked[23]$_DFF_PP0_/D 0.3291    u_scheduler.blocked[8]$_DFF_PP0_/D  0.3725
   u_scheduler.blocked[19]$_DFF_PP0_/D 0.3306    u_scheduler.blocked[1]$_DFF_PP0_/D  0.3748
   u_scheduler.blocked[17]$_DFF_PP0_/D 0.3331    u_scheduler.blocked[15]$_DFF_PP0_/D 0.3804
   u_scheduler.blocked[18]$_DFF_PP0_/D 0.3348    u_scheduler.blocked[12]$_DFF_PP0_/D 0.3813
   u_scheduler.blocked[20]$_DFF_PP0_/D 0.3374    u_scheduler.blocked[11]$_DFF_PP0_/D 0.3906
   u_scheduler.blocked[16]$_DFF_PP0_/D 0.3438    u_scheduler.blocked[5]$_DFF_PP0_/D  0.3926
   u_scheduler.blocked[13]$_DFF_PP0_/D 0.3485    u_scheduler.blocked[2]$_DFF_PP0_/D  0.3933
   u_scheduler.blocked[14]$_DFF_PP0_/D 0.3976    u_scheduler.blocked[6]$_DFF_PP0_/D  0.4001

The recovered base therefore meets the ECO clock everywhere, and no round
is written. The ECO revision is the base layout, and the ``frozen`` item
of ``vcat_deskew_eco`` stands in ``signoff/pending`` with that cause.

Static IR drop
--------------

Release 1.1 read a static drop of 0.677 mV on VDD, against 0.549 mV in
release 1.0, although its workload power fell from 47.15 to 46.48 mW. Run
``release_1_0_ir`` rebuilt commit 8dcbbf1 (release 1.0) and ran sign-off's
``power`` and ``ir`` checks alone on it. It gave 47.155 mW and 0.549 mV
again, so both figures are repeatable. Between the two releases the power
grid, the feed points (``signoff/vcat_deskew.power.toml``), the workload
(19,143,808 ns in both) and the memories' power (21.01 mW in both) are
unchanged, so the difference lies in where the cells stand and what they
draw.

.. code-block:: text

   release 1.0: 0.549 mV at _38284_ (766.081, 1659), 47 cells over 0.4 mV, all within 48 um of it
   release 1.1: 0.677 mV at rebuffer7455 (681.57, 1659.25), 377 cells over 0.4 mV, x 10 to 1026 um, y 1122 to 1660 um

Both worst points lie in the same row (y = 1659 um), below the
write-state memories WS0 and WS1. The standard cells west of x = 1100 um
between y = 1600 and 1700 um draw 1.198 mW in release 1.1 against 1.095 mW
in release 1.0 (+9%), while the whole core's cells draw 25.47 mW against
26.14 mW. The setup repair's buffers (``rebuffer*``) make the difference.
In that strip there are fewer of them (236 against 269), but they draw
0.490 mW against 0.242 mW, because the placement of release 1.1, made
with the aim turned off and the new margins, put them on busier nets
there. Over the whole core they fell from 14,447 to 9,970 and from 3.67
to 3.00 mW. The drop is 0.056% of the supply, against a limit of 2%.

.. code-block:: text

   python3 scripts/power_window.py power/instances.tsv final.def --box 0 1600 1100 1700 --prefix rebuffer
   release 1.0: box 0 1600 1100 1700 um, all: 5534 cells, 1.095 mW; rebuffer: 269 cells, 0.242 mW
   release 1.1: box 0 1600 1100 1700 um, all: 5512 cells, 1.198 mW; rebuffer: 236 cells, 0.490 mW

Not checked
-----------

- The round stages with one settings file each have not run, since no
  round exists. Their steps are those of round 1 in run ``release_1_0``.
- The residuals rest on one layout each, and they move with the layout, as
  the hold residual at a memory input did between runs.
- The runs above checked slack, electrical limits and the clock tree. The
  whole sign-off runs of this flow are those of release 1.1.
