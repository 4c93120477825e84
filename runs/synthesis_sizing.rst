Synthesis sizing of NUM_GROUPS
==============================

The first synthesis of the full RTL ran at the planned 32 groups, with the
project's synthesis script at the slow corner (11.690 ns), keeping every
register. A second run at 24 groups, the lowest accepted value, gave the cost
of a group. Logic cells count every standard cell except buffers, tie cells
and the fourteen memories; flip-flops and the 162 clock gates are included.

.. list-table::
   :header-rows: 1

   * - ``NUM_GROUPS``
     - All cells
     - Buffers and ties
     - Flip-flops
     - Logic cells
   * - 32
     - 43,962
     - 3,155
     - 10,468
     - 40,793
   * - 24
     - 38,409
     - 2,828
     - 9,244
     - 35,567

A group costs about 650 logic cells, 153 of them flip-flops. The planned
31,000 would need about 17 groups, below the accepted range, so
``NUM_GROUPS`` is set to 24, the accepted value nearest the plan. The design
is then 15% above the planned size and well inside the ceiling of 62,000.

The eight core scan chains then hold about 9,100 flip-flops, about 1,140 a
chain, against the plan's bound of under 1,000 a chain. The bound came from
the plan's estimate of the register count and stays listed as a miss.
