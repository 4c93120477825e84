First placement
===============

The first placement of the full RTL (32 groups, about 40,400 cells and 9,650
registers after synthesis) ran through the flow's stages: floorplan with the
banks in two rows facing the band, power grid, scan swap, global placement,
scan stitch by location, then repair and legalization. The core is
4,330.56 x 2,706.48 um (1.60:1) with a band of 1,453 um between the bank rows.

Timing at the slow corner with ideal clocks, estimated wires, 5% OCV and the
specification's uncertainty met both periods:

.. list-table::
   :header-rows: 1

   * - Period
     - WNS
     - TNS
   * - 11.690 ns
     - +0.700 ns
     - 0
   * - 11.183 ns
     - +0.208 ns
     - 0

The worst paths at 11.183 ns end at the scheduler's per-group blocked flags,
the R0 eligibility logic:

.. code-block:: text

   u_scheduler.blocked[10]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.49   10.28    0.21 (MET)
   u_scheduler.blocked[12]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.52   10.25    0.27 (MET)
   u_scheduler.blocked[11]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.52   10.25    0.27 (MET)

Hold before the tree was -0.699 ns, at the memories' address and data pins,
which need about 1 ns of hold at the slow corner. Repair after the clock tree
has to cover them. Placed utilization was 49.9%, or 50.8% with 10% allowed
for the tree and later repair.

The floorplan check failed on one target: each of the eight core chains holds
about 1,190 flops against the plan's bound of under 1,000. The other targets
(outline, keep-outs, pin sides, orientations, routing layers) passed, and a
spoiled copy of the placed design failed all four of its planted faults.
