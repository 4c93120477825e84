Release 1.6
===========

Release 1.6 is commit 3c09fe3. It carries the mends of five faults of
release 1.5 in run record ``regression_1_6``, with the specification's
changed rules, and a new layout of both revisions' one netlist. No revision
is signed off: the sign-off command's mutant check misses its bar by one
mutant on this RTL, and ``signoff/pending`` lists that miss for each
revision, so every whole run ends open and the release bars, which allow no
open item, were not run.

Run release_1_6
---------------

Run ``release_1_6`` rebuilt commit 3c09fe3 from a clean clone with an
empty HOME, by ``make signoff`` with ``THREADS=8``, ``SIGNOFF_JOBS=5``,
``SIGNOFF_RECORD=1`` and ``SIGNOFF_RELEASE=1``, from 13:42 to 18:47.
Every step passed but the three whole runs, which ended open on their
``signoff/pending`` rows. No release bars were run:

.. code-block:: text

   signoff: pass layout (282 s)
   signoff: pass power_sources (0 s)
   signoff: pass parasitics (181 s)
   signoff: pass eco_round_0 (305 s)
   signoff: pass eco93_round_0 (309 s)
   signoff: pass eco (15 s)
   signoff: pass eco_equivalence (20 s)
   signoff: pass eco_reports (188 s)
   signoff: pass eco93_reports (9 s)
   signoff: pass views (118 s)
   signoff: pass xcheck (1 s)
   signoff: pass floorplan (4 s)
   signoff: pass clock (72 s)
   signoff: pass scan_shift (242 s)
   signoff: pass equivalence (24 s)
   signoff: pass equivalence_fault (135 s)
   signoff: pass timing_fault (31 s)
   signoff: pass regression (464 s)
   signoff: pass regression_fault (103 s)
   signoff: pass regression_seeds (3233 s)
   signoff: OPEN signoff (7848 s)
   signoff: not run release (a row of signoff/pending names its configuration)
   signoff: OPEN signoff_eco93 (7801 s)
   signoff: not run release_eco93 (a row of signoff/pending names its configuration)
   signoff: pass eco93_endpoints (129 s)
   signoff: OPEN signoff_eco (8923 s)
   signoff: pass eco_endpoints (130 s)
   signoff: not run release_eco (a row of signoff/pending names its configuration)
   signoff: pass record (0 s)
   signoff: steps not run: release release_eco93 release_eco
   signoff: failed steps: none
   23 passed, 3 open, 0 failed

.. code-block:: text

   SIGNOFF OPEN vcat_deskew (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN vcat_deskew_eco93 (not signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN vcat_deskew_eco (not signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, which is committed with this record.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Release bars
   * - ``vcat_deskew`` (base, 11.690 ns)
     - SIGNOFF OPEN, 28 passed, ``mutants`` open
     - not run, since the bars allow no open item
   * - ``vcat_deskew_eco`` (ECO stepping at 11.183 ns)
     - SIGNOFF OPEN, 28 passed, ``mutants`` and ``frozen`` (``tool:`` row) open
     - not run, since the bars allow no open item
   * - ``vcat_deskew_eco93`` (ECO stepping at 10.716 ns)
     - SIGNOFF OPEN, 28 passed, ``mutants`` and ``frozen`` (``tool:`` row) open
     - not run, since the bars allow no open item

Every check of the base but ``mutants`` passed, DRC with the kit's extra
rules, LVS, gate-level simulation, equivalence and the crossings among
them.

Mutants
~~~~~~~

In each whole run the mutant check caught 25 of 30 mutants over all
modules (83.3%, bar 85%) and 16 of 20 in control logic (80%, bar 70%):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4869 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are 18, 22, 25, 26 and 28 over all modules, and 90, 96, 100
and 104 in control logic, the draw of run record ``regression_1_6``. Four
of the first five change no output, and the check's proof did not decide
them: 22 inverts bit 2 of an anchor sum whose terms are multiples of 128,
25 saturates a lead past the delay limit at 1,023 instead of 2,047, and 26
and 28 leave a list mark of group 3 and the one-cycle restart pulse without
reset, both written before they are read. 18 makes the visit that takes a
lost member off the head of the pending list issue one spare read of the
group's SQ map and end two cycles later, so that the visit's report leaves
two cycles later, within every bound of the specification; the bench does
not time a report to the cycle, and no case catches it.

The rows that the run read gave the reason that none of the five changes
what the ports show. For 18 that holds only up to the two cycles, so
commit 4c095b7 words the three rows as above; it changes the reason alone.

Frozen and the ECO stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 0 timed the routed base at 11.183 ns and at 10.716 ns on sign-off's
parasitics and found no failing end: setup +0.954 and +0.501 ns at the slow
corner, hold +0.064 ns at the fast corner. No round runs, so the stepping is
the base layout. Both ECO runs stop in ``frozen`` as ``signoff/pending``
says:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 23 s
           error run: frozen.start is the final layout itself [open: tool: ...]

``make eco-bounds`` stands in. It measured the stepping against the base
as +0.000% cell area (1,072,146.5 um2 from the slow Liberty's areas), 0 of
60,400 cells moved, none added, removed or resized, and no clock cell
changed, and ``make eco-bounds-bad`` failed a copy of the base with 6% of
its cells moved and a clock buffer swapped for an inverter. ``make
eco-equivalence`` proved the stepping's netlist equal to the RTL (4,438 of
4,438 points).

Layout
~~~~~~

The layout step built the same files as run ``trial_1_6``: ``synth.v``
md5 f560a40f and ``final.def`` md5 1cf9290a. Against release 1.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_5``
     - ``release_1_6``
   * - Cells after synthesis, logic cells, registers
     - 45,034, 41,030, 9,716
     - 46,107, 41,949, 9,912
   * - Placed cells, cell area (memories and fill aside)
     - 59,441, 1,052,679 um2
     - 60,400, 1,072,394 um2
   * - Utilization, finished; scan chains (flow)
     - 51.67%; 1,197 or 1,198 flops
     - 51.85%; 1,221 or 1,222 flops
   * - Global route overflow; router violations
     - 31 tracks on 31 edges; 0
     - 70 tracks on 39 edges, all with free tracks; 0
   * - Setup, func, slow / fast, 11.690 ns
     - +1.079 / +4.200 ns
     - +1.446 / +4.321 ns
   * - Setup, func, slow, 11.183 ns and 10.716 ns (round 0 on the base)
     - +0.587 and +0.134 ns
     - +0.954 and +0.501 ns
   * - Hold, func, slow / fast
     - +0.320 / +0.094 ns
     - +0.316 / +0.064 ns
   * - Setup and hold, shift, slow / fast
     - +14.915 / +16.090, +0.362 / +0.099 ns
     - +15.068 / +16.211, +0.360 / +0.085 ns
   * - Clock latency, skew, port skew (sign-off)
     - 2.656, 0.390, 0.203 ns
     - 2.625, 0.203, 0.090 ns
   * - Registers, earliest to latest (flow)
     - 2.425 to 2.815 ns
     - 2.478 to 2.706 ns
   * - Power, base workload at 11.690 ns
     - 46.72 mW
     - 47.04 mW
   * - Static IR drop, base workload
     - 0.776 mV (0.065%)
     - 0.470 mV (0.039%)
   * - Coverage, lines / branches
     - 94.7% / 92.7%
     - 94.2% / 92.7%
   * - Mutants, all modules / control logic
     - 26 of 30 / 17 of 20
     - 25 of 30 / 16 of 20

The worst end at both ECO clocks is now a bank's read-data capture
(``u_bank_port_3.capture[51]``, +0.954 ns at 11.183 ns and +0.501 ns at
10.716 ns, round 0 on sign-off's parasitics), where in release 1.5 it was
one of the scheduler's ``blocked`` flags.

Regression
~~~~~~~~~~

``make -j 4 regression`` ran the thirty-eight cases from seed 1 in 464 s,
and ``make -j 4 regression-seeds`` the 304 runs from seeds 1 to 8 in
3,233 s. Every run passed, with no row of ``signoff/pending`` to judge
against, and ``make regression-bad`` passed. Full VC-12 load gave 8,568
bytes a frame and full VC-11 load 8,400, from every seed.

Beside the run
~~~~~~~~~~~~~~

- After the layout step, ``make scan-shift
  SCAN_NETLIST=build/vcat_deskew/final.v CHECKS_BUILD=build/checks_final``
  in the run's folder shifted all nine chains of the final netlist: each
  scan output equalled its input delayed by the chain's 1,221, 1,222 or
  137 flops. The release step shifts the placed netlist.
- Runs ``checker_1_6`` and ``probe_1_6`` (run record ``regression_1_6``)
  ran the regression cases from every seed with the lost-read checker, and
  with the catch-up probe, on main's later commits, whose RTL is the
  release's.

Not run
~~~~~~~

The release bars of all three revisions, as above. The release step of the
lost-read checker's fault check (``make regression-check-bad``) came after
commit 3c09fe3 and was run once by hand (run ``checker_1_6``). Not checked:
metal density, the inside of the memories and glitch power, as in release
1.5.
