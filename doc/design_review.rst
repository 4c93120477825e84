Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it by hand. A second reading added five more
cases (R1 to R5), and the change of the ECO plan to one stepping (R6), the
consecutive read and the bank grant (R7), the close that takes its
reference by fill (R8) and the fill judged while the reference is quiet (R9)
were read the same way. Each row gives the failing case,
its severity, the fix now in the specification, and the test or run that covers
it. A row stays open until that test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR1
     - One anchor served as read origin and delay measure. It moves by 256 bytes (VC-11: 128) at every string start, so a skewed group read stale data for most of each string.
     - serious
     - Read origin written once when a member joins, fixed while it stays; string-start records only measure delay; offset and count modulo ``8R``.
     - Regression cases ``skew_vc12`` and ``skew_vc11``: groups of 2 at 0, 2, 5 and 12 frames and a 63-member group over 0 to 12 frames, read across the boundaries of strings 31, 32 and 33 with every byte checked (run ``regression_first``); testbench runs ``workload`` and ``vc11``; assertion that a member's read address steps by 1 modulo the region.
     - closed (from the default start state)
   * - DR2
     - Credits sent during reset or the initialization walk were lost, and credits outstanding at a core reset were stranded, so the credit loop deadlocked.
     - serious
     - ``dm_ready`` low from reset until the walk ends; the demapper resends its pool on each rise; the engine's counts restart at 0.
     - Testbench run ``resets``: pool in the first cycles after a common reset, core-only resets in mid-traffic, a credit in the first cycle after each reset; credit-conservation assertion per group.
     - closed (from the default start state)
   * - DR3
     - In scan mode the reset synchronizers, which are scan flops, reset every flop during shift.
     - serious
     - A ``scan_mode`` mux after each synchronizer selects the port's reset; separate ``func`` and ``shift`` reset crossings.
     - Scan shift simulation of the placed netlist, all nine chains, zeros then 0011; a netlist with one flop left out of a chain fails it.
     - closed
   * - DR4
     - Grant to port took 7 cycles plus 2 for the credit, 9 against the 8 the demapper's pool is sized for.
     - serious
     - Grant to port 6 cycles (the address add sits at the start of R2, since the read state arrives late in R1), credit to byte 8, a burst of ``k`` credits ``k + 7`` with the consecutive read of R7.
     - Assertion that every grant reaches ``dm_data`` at R5; run ``resets`` checks one credit to an idle engine and bursts of 2 and 4 credits at edge 8 and ``k + 7``; ``workload`` prints 8,568.
     - closed (from the default start state)
   * - DR5
     - The write-state record needed 130 to 153 bits against 128.
     - moderate
     - The second copy of the string is dropped; the record is 128 bits exactly (specification, Write stage).
     - Elaboration-time width check in each state-memory wrapper; regression cases ``full_vc12`` and ``full_vc11``: every member of a full load takes a new SQ and MST in string 30, each seen in its report at ``lr_`` (run ``regression_first``).
     - closed (from the default start state)
   * - DR6
     - One leaf buffer for a bank clock pin and its 64 capture flops broke the fanout limit, and a clock gate on the capture flops added a stage that the bank pin lacks.
     - moderate
     - No clock gate on the capture registers; the bank pin and eight leaf buffers of eight hang from one buffer.
     - Sign-off electrical (fanout 8 on every clock net) on the base layout; the flow's clock report gives each bank's pin arrival and its capture registers' (within 0.07 ns), and the 11.183 ns path report lists the bank-to-capture paths (run ``route_base``).
     - closed
   * - DR7
     - An APB reset alone cleared the line type and group enables that the core uses.
     - moderate
     - The working configuration lives in the core domain, loaded through the mailbox, cleared only by ``core_rst_n``.
     - Three APB resets alone at random points at full load, each followed by a configuration read in the first APB cycle after it: testbench run ``workload`` (VC-12) and regression case ``full_vc11`` (VC-11, run ``regression_first``).
     - closed (from the default start state)
   * - DR8
     - A 3.0 ns neighbor offset on every port and corner made fast-corner output hold impossible to meet within ``lr_`` setup.
     - moderate
     - Tree balanced to the neighbors (mean about 2.7 ns slow); the remaining offset only on ``pp_`` and ``dm_``, scaled per corner.
     - Sign-off slack on ``pp_``, ``dm_`` and ``lr_`` ports; the flow's clock report prints the mean arrival at each port group's registers for each corner.
     - closed: sign-off setup and hold on every port pass at 11.690 ns and at 11.183 ns in both modes and at every corner, port skew 0.116 ns (run ``release_1_0``)
   * - DR9
     - The ECO revision had no limits at 11.183 ns.
     - moderate
     - A separate ECO configuration and limits file with ``core_clk`` at 11.183 ns and 0.336 ns.
     - ``signoff validate`` on both configurations; the ECO configuration's ``sdc`` and ``slack`` checks on round 1 (run ``release_1_0``).
     - closed
   * - DR10
     - Counting bytes by output time could print 8,537 over a short window.
     - moderate
     - The bench counts the bytes delivered from each input frame, over whole frames, once all have left.
     - Regression case ``full_vc12``: windows of 1, 2 and 3 frames with regular and with gapped credits each deliver 8,568 bytes a frame, and 8,400 at VC-11 in ``full_vc11`` (run ``regression_first``); testbench run ``workload`` over 1 and 2 frames.
     - closed (from the default start state)
   * - DR11
     - The credit inputs had no locked budget.
     - moderate
     - A locked ``dm_credit*`` entry at 45%.
     - Sign-off ``sdc`` on the base layout, with the locked ``dm_credit*`` entry (run ``route_base``).
     - closed
   * - R1
     - The LCAS report gave the member but not its received SQ, so the transmit side could set the MST bit of the wrong SQ.
     - serious
     - ``lr_sq`` carries the received SQ to which ``lr_status`` applies; a report goes out whenever a member's SQ changes.
     - Testbench run ``vc12``: member 201 with SQ 0 and member 5 with SQ 1, member 5 fails for one string; the transmit-side model finds it by ``lr_sq``.
     - closed (from the default start state)
   * - R2
     - A member added to a running group took its origin from a string other than the group's, 256 bytes (VC-11: 128) away after an odd number of strings.
     - serious
     - The group keeps an anchor (MFI and offset); a joining member's origin is its string-start pointer less the offset of that same string.
     - Testbench runs ``vc12`` (added at an odd and an even string count) and ``vc11`` (added one string after alignment), every byte checked. Regression case ``join_35_vc11``: a VC-11 member that comes up 35 strings after its group aligned joins with every byte correct from eight seeds; it takes its origin at read offset 1,408 from its ADD in string 64 and is read from string 66 (run ``release_1_5``).
     - closed (from the default start state)
   * - R3
     - A one-bit string tag accepted members two strings (32 ms) apart.
     - moderate
     - The controller normalizes each string's start time by its full MFI over a 4,096-frame range before comparing.
     - Testbench run ``vc12``: a member 33 ms (264 frames) behind is in excess delay and FAIL.
     - closed (from the default start state)
   * - R4
     - An APB reset during a mailbox write could let the core sample cleared address and data and overwrite another member's configuration.
     - moderate
     - Mailbox address, data and command registers have no reset; only the request clears, and a new command waits for the old acknowledge to fall.
     - Testbench run ``resets``: an APB reset in each APB cycle of a mailbox write, then every configuration read back.
     - closed (from the default start state)
   * - R5
     - Frame-resolution stamps could pick a reference member that is not the latest, and read 512 bytes early near the delay limit.
     - moderate
     - The stamp holds the member's byte index within the frame (halved); its error of one byte is inside the read margin.
     - Testbench run ``vc12``: two members start a string in one frame 30 bytes apart, the later at the delay limit; no byte error.
     - closed (from the default start state)
   * - R6
     - The 89.42 MHz revision was the routed base unchanged, since round 0 found nothing to repair at 11.183 ns. The sign-off ``frozen`` check stops on a layout that is its own start, so the revision could not be signed off, and its worst paths (the scheduler's ``blocked`` flags) kept their 0.316 ns.
     - moderate
     - One ECO stepping, the routed base after the rounds aimed at 10.716 ns, binned at 89.42 or 93.31 MHz. Each revision keeps its own limits, constraints and ``[frozen]`` table. The stepping's Liberty views serve both clocks and take the larger setup uncertainty into ``minimum_period``.
     - Whole sign-off runs and release bars of ``vcat_deskew_eco`` and ``vcat_deskew_eco93`` on the stepping, and the view check of both revisions' constraints (run ``release_1_3``). The base of the mended RTL meets 10.716 ns at round 0, so no round has work, the stepping is the base unchanged, and the ``frozen`` check stops on both revisions again (run ``release_1_5``).
     - open
   * - R7
     - With a frame's bytes back to back a group read every second cycle lagged by half a frame's payload bytes, so a group within 10 (VC-12) or 6 (VC-11) byte times of the delay limit overran. The change to a consecutive read was read the same way, by cases worked cycle by cycle and probe runs: members of one group that share a bank still overran at the VC-12 limit, because each pair of their words cost three reads (two members in bank 0 at 0 and 494 byte times reached a fill of 24, fill plus delay 504), and with bursts of five bytes of one member the pace alone brought such a group to 24.
     - serious
     - A group that no other group competes with, or whose reference sent the latest reference byte, is read again in the cycle of its R1 for its next member, from the late read-state data, so a group whose bytes come back to back keeps their pace while another group catches up after waiting at its boundary. A bank is granted when its queued words fit into the cycles before the read that the reads in R2 and R1 leave free, so each word costs its bank one read. The read margin is 15, the 14 that words, arrival order and stamp need and one for the count's four cycles, and the second overrun limit follows it to 50 (41). A group whose members share a bank then stays at a fill of 21 with its members in turn and 23 with bursts of five, within the first limit at the delay limit, while port B takes few of its reads (specification, Usable delay).
     - Regression cases ``limit_burst_vc12`` and ``limit_burst_vc11`` (members in different banks) and ``shared_bank_limit_vc12`` and ``shared_bank_limit_vc11`` (two members of one bank at 0 and the delay limit, in both orders) pass; a bank probe with the final margin read fills of 21 (VC-12) and 20 (VC-11) in 8 draws each with the members in turn and 23 in 8 draws of VC-12 bursts of five (run ``regression_1_8``). No case runs a port B write during such a group's burst at the limit (README, Weaknesses). A group at the limit whose bytes come group by group while another group's reader catches up, which overran while it was read every second cycle, is run by regression cases ``limit_catch_up_vc12`` and ``limit_catch_up_vc11`` (run ``regression_1_9``).
     - closed (from the default start state)
   * - R8
     - The epoch kept the times of its two latest members only. When both lost their alignment after their reports, the close found no reference among the members left in the list and stopped the group, though a member was OK at the close. A third slot only moves the case to three losses.
     - serious
     - A close that finds the latest member and its stand-in lost walks the pending list and reads each member's write pointer; the member with the least fill against the reader is the latest and becomes the reference. The hint for the count's jump comes from the same measurement, the pace is marked unknown so that the next close measures its hint too, and the delay is the spread of the listed members' fill.
     - Regression cases ``lost_two_latest_vc12`` and ``lost_two_latest_vc11``; probes of three losses and of a second member left in the list (run ``regression_1_8``). A lost latest member that stops sending altogether is row R9.
     - closed (from the default start state)
   * - R9
     - The fill was judged only at the reference member's payload bytes. A reference that lost its alignment after its report and stopped sending, while a silent member held the epoch open, left the waiting reader's close unjudged: the epoch ran to its timer, by which the earliest member had written a region past the reader, and the group read a region late.
     - serious
     - Each group entry flags a reference that sent no payload byte from one frame start to the next. An aligned reference sends in every frame, so the flag means that the count stands. A reader that waits at its boundary then asks for the close as at a fill plus delay of 470 (351), and the close, within two frames of the reference's last byte, takes the second latest member as the reference.
     - Regression case ``lost_reference_silent_vc12`` (run ``regression_1_9``), and groups 10 and 11 of the sign-off bench's ``stops`` run, a reader that waits for a later member while its reference sends and a reference lost after its report. A reference that stops within about two frames' payload of the 470 (351) limit, one that stops in mid-string, and one that falls silent before its report are not mended (README, Weaknesses).
     - closed (from the default start state)
