Run records
===========

Each row is one run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty; hold
is the worse of the slow and fast corners. Figures before the clock tree use
ideal clocks and estimated wires; after routing they use extracted wires.
The record of each run follows the table. ECO rounds, at 11.183 ns on the
ECO configuration and at 10.716 ns on the speed grade's, which since
release 1.3 judge one stepping:

.. list-table::
   :header-rows: 1

   * - Round
     - Changed
     - Setup WNS / TNS, func, slow / fast (ns)
     - Hold, slow / fast (ns)
     - Setup, shift, slow / fast (ns)
     - Area, cells moved
   * - 0, routed base of release 1.0 (run ``release_1_0``)
     - 
     - +0.956 / 0, +4.100 / 0
     - +0.303, +0.062
     - +15.203, +16.203
     - 1,096,828 um2
   * - 1 (:doc:`eco_round1`)
     - nothing
     - +0.956 / 0, +4.100 / 0
     - +0.303, +0.062
     - +15.203, +16.203
     - +0.000%, 0 of 63,864
   * - 0, routed base of release 1.1 (run ``release_1_1``, :doc:`recovery`)
     - 
     - +0.316 / 0, +4.014 / 0
     - +0.305, +0.024
     - +14.938, +16.118
     - 1,038,573 um2
   * - none in release 1.1 or 1.2 at 11.183 ns
     - no round: round 0 has no failing endpoint
     - 
     - 
     - 
     - 
   * - 0 at 10.716 ns, routed base (runs ``grade_round_0``, ``release_1_2``, :doc:`speed_grade`)
     - 
     - -0.137 / -2.019, +3.818 / 0
     - +0.305, +0.024
     - +14.938, +16.118
     - 1,038,573 um2
   * - 1 at 10.716 ns (runs ``grade_round_1``, ``release_1_2``, :doc:`speed_grade`)
     - 2 cells resized
     - +0.300 / 0, +3.818 / 0
     - +0.305, +0.024
     - +14.938, +16.118
     - +0.0005%, 0 of 58,236
   * - 1, the same stepping judged at 11.183 ns (run ``release_1_3``, :doc:`release_1_3`)
     - 2 cells resized
     - +0.753 / 0, +4.014 / 0
     - +0.305, +0.024
     - +14.938, +16.118
     - +0.0005%, 0 of 58,236
   * - 0 at 11.183 ns, routed base of release 1.5 (run ``release_1_5``, :doc:`release_1_5`)
     - 
     - +0.587 / 0, +3.986 / 0
     - +0.320, +0.094
     - +14.915, +16.090
     - 1,052,679 um2
   * - 0 at 10.716 ns, the same base (run ``release_1_5``)
     - 
     - +0.134 / 0, +3.790 / 0
     - +0.320, +0.094
     - +14.915, +16.090
     - 1,052,679 um2
   * - none in release 1.5 at either clock
     - no round: round 0 has no failing endpoint, so the stepping is the base
     - 
     - 
     - 
     - 
   * - 0 at 11.183 ns, trial base of main's RTL (run ``trial_1_6``, :doc:`regression_1_6`)
     - 
     - +0.954 / 0, +4.107 / 0
     - +0.316, +0.064
     - 
     - 1,072,394 um2
   * - 0 at 10.716 ns, the same base (run ``trial_1_6``)
     - 
     - +0.501 / 0, +3.911 / 0
     - +0.316, +0.064
     - 
     - 1,072,394 um2
   * - 0 at 11.183 ns, routed base of release 1.6 (run ``release_1_6``, :doc:`release_1_6`), the same file as the trial's
     - 
     - +0.954 / 0, +4.107 / 0
     - +0.316, +0.064
     - +15.068, +16.211
     - 1,072,394 um2
   * - 0 at 10.716 ns, the same base (run ``release_1_6``)
     - 
     - +0.501 / 0, +3.911 / 0
     - +0.316, +0.064
     - +15.068, +16.211
     - 1,072,394 um2
   * - none in release 1.6 at either clock
     - no round: round 0 has no failing endpoint, so the stepping is the base
     - 
     - 
     - 
     - 
   * - 0 at 11.183 ns, trial base of main's RTL (run ``trial_1_7``, :doc:`regression_1_7`)
     - 
     - +0.052 / 0
     - +0.077 fast
     - 
     - 1,105,292 um2
   * - 0 at 10.716 ns, the same base (run ``trial_1_7``)
     - 
     - -0.401 / 23 ends
     - +0.077 fast
     - 
     - 1,105,292 um2
   * - 1 at 10.716 ns (``eco/rounds/round_1.tcl``, run ``trial_1_7``)
     - 14 cells resized, none added
     - +0.010 / 0
     - +0.078 fast
     - 
     - +0.003%, 5 of 62,680
   * - 0 at 11.183 ns, routed base of release 1.8 (run ``release_1_8``, :doc:`release_1_8`)
     - 
     - +0.066 / 0
     - +0.055 fast
     - 
     - 1,115,357 um2
   * - 0 at 10.716 ns, the same base (run ``release_1_8``)
     - 
     - -0.387 / -1.056, 6 ends
     - +0.055 fast
     - 
     - 1,115,357 um2
   * - 1 at 10.716 ns (``eco/rounds/round_1.tcl``, run ``release_1_8``)
     - 3 cells resized, none added
     - +0.110 / 0 (whole run of the speed grade)
     - +0.055 fast
     - +14.385, +15.964
     - +0.000%, 0 of 63,799
   * - 0 at 11.183 ns, routed base of release 1.9 (run ``release_1_9``, :doc:`release_1_9`)
     - 
     - -0.144 / -1.700, 23 ends
     - +0.058 fast
     - 
     - 1,118,474 um2
   * - 0 at 10.716 ns, the same base (run ``release_1_9``)
     - 
     - -0.597 / -13.68, 41 ends
     - +0.058 fast
     - 
     - 1,118,474 um2
   * - 1 at 10.716 ns (``eco/rounds/round_1.tcl``, run ``release_1_9``)
     - 51 cells resized, none added
     - -0.003 / -0.003, 1 end (whole run of the speed grade)
     - +0.058 fast
     - 
     - +0.019%, 17 of 64,103
   * - 2 at 10.716 ns (``eco/rounds/round_2.tcl``, run ``release_1_9_eco``)
     - 4 more cells resized, none added
     - +0.082 / 0 (whole run of the speed grade)
     - +0.059 fast
     - +14.914, +16.067
     - +0.021%, 17 of 64,103

All runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Period (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``sizing`` (:doc:`synthesis_sizing`)
     - synthesis
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 765,004 (32 groups)
   * - ``place_first`` (:doc:`place_first`)
     - placement
     - 11.690 / 11.183
     - +0.700 / +0.208
     - 0 / 0
     - -0.699 (before the tree)
     - 
     - 
     - 1,013,048
   * - ``route_first`` (:doc:`route_first`)
     - detailed route
     - 11.690
     - +1.450
     - 0
     - +0.084
     - 0
     - 0 router, 1 rule class in the kit's deck
     - 1,187,000
   * - ``route_base`` (:doc:`route_base`)
     - final
     - 11.690 (11.183)
     - +1.453 sign-off (+0.828, +0.336 flow)
     - 0
     - +0.062
     - 0
     - 0 router; decks not run
     - 1,102,119
   * - ``mut2`` (:doc:`mutants_first`)
     - RTL and testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff_first`` (:doc:`signoff_first`)
     - whole sign-off
     - 11.690 (11.183)
     - +1.452 sign-off (+0.684, +0.192 flow)
     - 0
     - +0.086
     - 0
     - 0 router, 0 DRC, LVS clean
     - 1,090,400
   * - ``outline52a`` (:doc:`outline_52`)
     - final
     - 11.690 (11.183)
     - +0.783, +0.291 flow
     - 0
     - +0.016 (flow)
     - 124 tracks over the adjusted capacity on 94 edges, all with free tracks
     - 0 router
     - 1,105,274
   * - ``outline52b`` (:doc:`outline_52`)
     - whole sign-off
     - 11.690 (11.183)
     - +1.448 sign-off (+0.780, +0.288 flow)
     - 0
     - +0.053
     - 124 tracks on 92 edges, all with free tracks
     - 0 router, 0 DRC, LVS clean
     - 1,105,311
   * - ``timing_correlation`` (:doc:`timing_correlation`)
     - timing on sign-off's parasitics, layout of ``signoff_first``
     - 11.690 (11.183)
     - +1.452 (+0.960), equal to sign-off
     - 0
     - +0.086
     - 
     - 
     - 
   * - ``mutants_second``, ``mut3`` (:doc:`mutants_second`)
     - RTL and testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``regression_first``, ``regression_join`` (:doc:`regression_first`, :doc:`regression_join`)
     - RTL, long testbench cases
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``regression_seeds`` (:doc:`regression_seeds`)
     - RTL, long testbench cases from eight seeds
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``eco_round1`` (:doc:`eco_round1`)
     - ECO round 1, on the routed base
     - 11.183
     - +0.956 sign-off (+0.139 flow)
     - 0
     - +0.062
     - 
     - unchanged layout; +0.000% area, 0 cells moved
     - 1,096,828
   * - ``release_1_0`` (:doc:`release_1_0`)
     - whole sign-off and release bars of both revisions
     - 11.690 / 11.183
     - +1.448 / +0.956 sign-off (+0.631 / +0.139 flow)
     - 0
     - +0.062
     - 1 track on 1 edge, with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,096,828
   * - ``aim_off`` (:doc:`recovery`)
     - stage timing on sign-off's parasitics, layout of ``release_1_0``
     - 11.690
     - +1.448
     - 0
     - +0.062
     - 
     - 
     - 1,096,828
   * - ``recovery_first`` to ``recovery_fifth`` (:doc:`recovery`)
     - final, with sign-off's slack, electrical and clock checks
     - 11.690 (11.183)
     - +0.574 to +0.918 (+0.082 to +0.426)
     - 0
     - -0.014 to +0.040
     - 
     - each failed a check: hold, slew, capacitance, port buffer or clock window
     - 1,028,670 to 1,041,923
   * - ``recovery_sixth`` (:doc:`recovery`)
     - final, with sign-off's slack, electrical and clock checks; round 0
     - 11.690 (11.183)
     - +0.808 (+0.316) sign-off
     - 0
     - +0.024
     - 96 tracks over the adjusted capacity on 66 edges, all with free tracks
     - 0 router
     - 1,038,573
   * - ``release_1_1`` (:doc:`release_1_1`)
     - whole sign-off and release bars of both revisions
     - 11.690 / 11.183
     - +0.808 / +0.316 sign-off
     - 0
     - +0.024
     - 96 tracks on 66 edges, all with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,038,573
   * - ``release_1_0_ir`` (:doc:`recovery`, section Static IR drop)
     - release 1.0 rebuilt to GDS, sign-off's power and IR checks alone
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 1,096,828
   * - ``grade_round_0``, ``grade_round_1`` (:doc:`speed_grade`)
     - round 0 of the speed grade on the routed base, then round 1 routed, with sign-off's slack, electrical, frozen, placement, routing and antenna checks
     - 10.716
     - -0.137, then +0.300 sign-off
     - -2.019, then 0
     - +0.024
     - 
     - 0 router
     - 1,038,573, then +0.0005%
   * - ``release_1_2_oom`` (:doc:`release_1_2`)
     - three whole sign-off runs side by side; two ended by the kernel out of memory
     - 11.690 / 10.716 / 11.183
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_2`` (:doc:`release_1_2`)
     - whole sign-off of all three revisions, release bars of the base and the speed grade
     - 11.690 / 11.183 / 10.716
     - +0.808 / +0.316 / +0.300 sign-off
     - 0
     - +0.024
     - 96 tracks on 66 edges, all with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,038,573 (speed grade 1,038,579)
   * - ``release_1_3`` (:doc:`release_1_3`)
     - whole sign-off and release bars of all three revisions, the two ECO revisions on one stepping
     - 11.690 / 11.183 / 10.716
     - +0.808 / +0.753 / +0.300 sign-off
     - 0
     - +0.024
     - 96 tracks on 66 edges, all with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,038,573 (stepping 1,038,579)
   * - ``release_1_3_final`` (:doc:`release_1_3`)
     - release 1.3, commit 769a7f7: all 29 steps of ``make signoff`` passed, the same layouts and figures as ``release_1_3``
     - 11.690 / 11.183 / 10.716
     - +0.808 / +0.753 / +0.300 sign-off
     - 0
     - +0.024
     - 96 tracks on 66 edges, all with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,038,573 (stepping 1,038,579)
   * - ``regression_returns`` (:doc:`regression_returns`)
     - RTL, fourteen long testbench cases from eight seeds and the catch-up probe, commit 1ea4868: 35 listed misses in seven cases, every other run passed
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``coverage_before``, ``coverage_after`` (:doc:`regression_returns`)
     - RTL, coverage and mutants with the regression cases as a second bench, before and after the new cases
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_4`` (:doc:`release_1_4`)
     - release 1.4, commit a02f685: every step of ``make signoff`` passed but the two regression steps, which ended OPEN on their listed misses; the layouts and figures of release 1.3
     - 11.690 / 11.183 / 10.716
     - +0.808 / +0.753 / +0.300 sign-off
     - 0
     - +0.024
     - 96 tracks on 66 edges, all with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,038,573 (stepping 1,038,579)
   * - ``regression_judgement`` (:doc:`regression_judgement`)
     - RTL and testbench of release 1.4, the fourteen long cases from eight seeds under the rewritten judgement: the same 35 listed misses, each on the first error of its row, every other run passed
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``regression_mends`` (:doc:`regression_mends`)
     - mended RTL, thirty long testbench cases from eight seeds: sixteen new cases fail on the RTL of release 1.4, and all 240 runs pass; trial layout of the base, whose whole sign-off run failed only ``record`` and whose flow clock report failed the register window
     - 11.690 / 10.716
     - +1.068 / +0.123 sign-off
     - 0
     - +0.089
     - 
     - 0 DRC with the extra rules, LVS clean
     - 1,053,000
   * - ``controller_time`` (:doc:`controller_time`)
     - mended RTL, a probe copy of the testbench: visit time at full load with a frame's bytes back to back (strings missed), frame length for a large group, mailbox and GROUP_CONFIG times
     - 11.690 / 11.183 / 10.716
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_5_first`` (:doc:`release_1_5`)
     - release run of commit f8b05c0, stopped after its layout step: the flow's final clock report found 169 registers under 2.4 ns
     - 11.690
     - 
     - 
     - 
     - 
     - 0 router
     - 1,053,000
   * - ``release_1_5`` (:doc:`release_1_5`)
     - release 1.5, commit a4fed0d: the base signed off; both ECO revisions open on ``frozen``, since the stepping is the base; ``views-bad`` failed on one spoiled set until commit 2210a0c
     - 11.690 / 11.183 / 10.716
     - +1.079 / +0.587 / +0.134 sign-off
     - 0
     - +0.094
     - 31 tracks on 31 edges, all with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,052,679
   * - ``regression_1_6`` (:doc:`regression_1_6`)
     - main's RTL, thirty-eight long testbench cases from eight seeds: eight new cases fail on the RTL of release 1.5, and all 304 runs pass; sign-off bench with coverage and mutants, whose mutant bar misses by one
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``trial_1_6`` (:doc:`regression_1_6`)
     - trial layout of main's RTL: the flow to GDS, sign-off slack, electrical and round 0 at both ECO clocks, and a whole sign-off run of the base
     - 11.690 / 11.183 / 10.716
     - +1.446 / +0.954 / +0.501 sign-off
     - 0
     - +0.064
     - 70 tracks on 39 edges, all with free tracks
     - 0 router
     - 1,072,394
   * - ``checker_1_6`` (:doc:`regression_1_6`)
     - main's RTL with the lost-read checker bound into the regression build: the checker fails a copy whose controller keeps a lost member in the pending list, and all 304 runs of the thirty-eight cases pass with it
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``probe_1_6`` (:doc:`regression_1_6`)
     - main's RTL, the catch-up probe over the thirty-eight cases from eight seeds: every run passed and gave its totals; the branch is reached in ``late_join_vc12``, ``catch_up_pair_vc12`` and ``full_burst_vc11``
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_6`` (:doc:`release_1_6`)
     - release 1.6, commit 3c09fe3: every whole run open on ``mutants`` (25 of 30, bar 26), the ECO revisions also on ``frozen``, since the stepping is the base; no release bars run, so no revision is signed off
     - 11.690 / 11.183 / 10.716
     - +1.446 / +0.954 / +0.501 sign-off
     - 0
     - +0.064
     - 70 tracks on 39 edges, all with free tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,072,394
   * - ``regression_1_7`` (:doc:`regression_1_7`)
     - main's RTL, nine new regression cases that fail on the RTL of release 1.6; the first mends left five of them failing, and the final RTL passes all 46 runs of the default bench from seed 1 and the 48-group case; the review of the consecutive read found members that share a bank still overrunning
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``trial_1_7`` (:doc:`regression_1_7`)
     - trial layout of main's RTL (commit 4b9258d): the flow to GDS, sign-off slack and electrical, round 0 at both ECO clocks, round 1 and ``frozen`` on the stepping; mutants and coverage of the RTL; no whole sign-off run
     - 11.690 / 11.183 / 10.716
     - +0.544 / +0.052 / -0.401 sign-off at round 0; +0.010 at 10.716 after round 1
     - 0
     - +0.077
     - 72 tracks on 70 edges, all with free tracks
     - 0 router; DRC and LVS not run
     - 1,105,292
   * - ``regression_1_8`` (:doc:`regression_1_8`)
     - release 1.8's RTL, seven new regression cases of which six fail on commit 4dcb3b4; a bank probe of shared-bank groups; the first forming timer failed the bench's ``vc12`` run and the first close by fill missed 11.183 ns in a trial; the final RTL passes all 53 runs from seed 1, and the sign-off bench with the ``stops`` run's new groups covers 93.1% of branches
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_8`` (:doc:`release_1_8`)
     - release 1.8, commit beb4424: whole runs of the base and the speed grade failed ``coverage`` (89.2% of branches, since met by the new bench) with ``mutants`` open (24 of 30, bar 26); the ECO revision's whole run had not ended at the landing, and a partial run passed its timing, power and IR drop; no release bars run, so no revision is signed off
     - 11.690 / 11.183 / 10.716
     - +0.558 at 11.690 sign-off; round 0 +0.066 / -0.387; +0.110 at 10.716 after round 1
     - 0
     - +0.055
     - 1,607 tracks on 1,030 edges, none short of tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,115,357
   * - ``mutant_group_config`` (:doc:`mutant_group_config`)
     - RTL and testbench, commit 47ff9e7: a fault that lets ``GROUP_CONFIG`` reads and refused writes past the groups change a group passed the five sign-off runs; the new check in ``vc12`` fails first on it in ``make bench-check-bad``, and the sign-off bench passes
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``regression_1_9`` (:doc:`regression_1_9`)
     - release 1.9's RTL, three new regression cases that fail on commit c1f0384 from every seed; the first form of the quiet-reference judgement passed them but broke the scan chain bound, and its replacement passes all 56 runs from seed 1 and the new cases from seeds 2 to 8
     - 11.690
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``release_1_9`` (:doc:`release_1_9`)
     - release 1.9, base of commit 1233218: whole run SIGNOFF OPEN, 28 passed, ``mutants`` open (24 of 30 with that commit's bench); 448 seed runs passed; round 1's stepping missed 10.716 ns by 0.003 ns at one end
     - 11.690 / 11.183 / 10.716
     - +0.348 at 11.690 sign-off; round 0 -0.144 / -0.597
     - 0
     - +0.058
     - 1,509 tracks on 937 edges, none short of tracks
     - 0 router, 0 DRC with the extra rules, LVS clean
     - 1,118,474
   * - ``release_1_9_eco`` (:doc:`release_1_9`)
     - ECO stepping of commit 079047c, rounds 1 and 2: speed grade's whole run passed 26 checks, DRC and mutants not ended at the landing; the ECO revision's whole run was ended for memory and a partial run passed 15 checks
     - 11.183 / 10.716
     - +0.535 at 11.183, +0.082 at 10.716
     - 0
     - +0.059
     - 
     - 0 router, LVS clean, DRC not ended
     - +0.021%
