ECO round 1 at 11.183 ns
========================

The ECO revision raises ``core_clk`` to 11.183 ns (89.42 MHz) with a setup
uncertainty of 0.336 ns, by scripted rounds on the routed base database.
Round 1 ran in ``make signoff`` of run ``release_1_0`` (commit 8dcbbf1), on
a copy of the base's final database, with sign-off's parasitics of the base
layout at the slow and fast corners and the layout tool's aim at sign-off
turned off.

Starting point
--------------

The whole sign-off run of the ECO configuration on the unchanged base layout
gives the starting figures. The base meets 11.183 ns in both modes at every
corner before any change, with no negative slack anywhere:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.956
     - 0
     - +0.303
   * - func
     - fast
     - +4.100
     - 0
     - +0.062
   * - shift
     - slow
     - +15.203
     - 0
     - +0.303
   * - shift
     - fast
     - +16.203
     - 0
     - +0.062

The worst setup path at the slow corner is a bank read return, as at
11.690 ns:

.. code-block:: text

   Startpoint: u_bank_port_0.u_bank_sram.u_macro
   Endpoint: u_bank_port_0.capture[2]$_DFF_P_
        2.7258 ^ u_bank_port_0.u_bank_sram.u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
       12.2051 ^ u_bank_port_0.u_bank_sram.u_macro/A_DOUT[2] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
       12.3248 ^ rebuffer6113/X (sg13g2_buf_1)
       12.3251 ^ u_bank_port_0.capture[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The round read the same layout and parasitics in the layout tool and found
the same worst figures, so nothing in its reports fell short of the
specification's targets:

.. code-block:: text

   eco round 1, slow corner, as sign-off extracted it: setup WNS 0.956 TNS 0.000 (0 ends), hold WNS 0.303 TNS 0.000 (0 ends), 0 cell pins and 512 memory pins over a slew, capacitance or fanout limit
   eco round 1: setup holds at the slow corner (worst slack 0.956 ns) with no cell over a slew, capacitance or fanout limit, so the stage changes nothing
   eco round 1, fast corner, after setup repair: setup WNS 4.050 TNS 0.000 (0 ends), hold WNS 0.062 TNS 0.000 (0 ends), 0 cell pins and 512 memory pins over a slew, capacitance or fanout limit
   eco round 1: hold holds at the fast corner (worst slack 0.062 ns), so the stage changes nothing
   eco round 1: the repairs added or resized no cell, so the round writes the start layout unchanged as its own

The 512 memory pins are the banks' data outputs, which the layout tool
holds to a capacitance limit near zero that the kit's Liberty gives and
sign-off does not apply. A round can't change a memory, so the round leaves
them out of its decision. Sign-off's electrical check passed on them.

Round 1
-------

Round 1 changed nothing, so the ECO revision's DEF, netlist and GDS are the
base's (the DEFs have the same SHA-256). Its figures are therefore the
starting figures.

.. list-table::
   :header-rows: 1

   * - Bound (against the frozen base)
     - Limit
     - Round 1
   * - Cell area
     - at most +3%
     - +0.000% (1,097,246.8 um2)
   * - Cells moved
     - at most 5%
     - 0 of 63,864
   * - Cells added, resized, removed
     - 
     - 0, 0, 0
   * - Clock cells whose master changed
     - buffers of the same function only
     - 0 of 1,954
   * - Memories moved or changed
     - none
     - 0

``make eco-equivalence`` proved the round's netlist equal to the frozen RTL
in about 15 s, with the whole register search. Every other target held as
at the base: clock latency 2.719 ns and skew 0.281 ns (sign-off),
port skew 0.116 ns, insertion 2.825 ns at the latest register and 2.966 ns
on its late edge (flow), every port budget, electrical limits, router, DRC
with the kit's extra rules and LVS clean.

Failed or unchecked
-------------------

- The whole run of the ECO configuration failed ``power`` and ``ir``: the
  configuration ran the power workload at the base's 11.690 ns, and the
  command asks for the signed-off period. The workload passes at 11.183 ns
  with the same 8,568 bytes a frame, and commit b9e20c9 passes that period.
  The release runs of run ``release_1_0`` read the mended configuration.
- The ``frozen`` check stops with "frozen.start is the final layout itself",
  since the ECO revision equals the base. It stays in ``signoff/pending`` as
  a fault of the command, and ``make eco-bounds`` stands in for it.
- The 512 bank data-output pins over the layout tool's capacitance limit
  were left to sign-off's electrical check, which passed.
- No round after the first ran, and no resize of a clock buffer was
  exercised, since nothing asked for one.
