stcpm: design review
====================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again after the trellis and the reset scheme changed. Each finding below has the case that fails, its severity, the fix or the reason for none, and the test or run that covers it. R1 to R13 come from the first round on the architecture, R14 to R19 from the second round on the plan, and R20 onwards from our own work.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - ``adc_rst_n`` pulsed with both FIFO pointers at 9: the write pointer jumps to 0 and the reader sees up to 31 stale samples; ``host_rst_n`` replays 16 old bytes as a packet
     - serious
     - each FIFO is reset as a whole; the read side takes the neighbour's reset as a synchronous clear (R17)
     - bench ``resets``: each reset alone in mid-traffic and in each cycle of a FIFO transfer
   * - R2
     - SPS = 2, P = 64, D = 928 fits the buffer, but the pilot pass delays the data read and 16 samples are overwritten
     - serious
     - fit rule counts the held pilot, Delta and the filter span (plan, Buffer fit)
     - bench ``long``: D = 922 at SPS = 2, the longest interval that fits, decodes with no overflow, and D = 924 is rejected; bench ``idle`` checks the accept and reject edges
   * - R3
     - SPS changed from 2 to 8 mid-interval: the reader decodes one interval at the wrong rate
     - serious
     - settings travel with the interval as a descriptor; a rate change applies at the next pilot boundary
     - bench ``rates``: one continuous stream from full to quarter rate and back, decoding exact again within two intervals of each change
   * - R4
     - ``host_rst_n`` cuts a packet after byte 3 and the parser completes it with the next packet
     - serious
     - start-of-packet bit in each FIFO entry, fixed lengths per command, the partial packet is dropped and reported
     - bench ``errors`` and ``resets``: a packet cut by ``host_rst_n`` gives the abort reply, the next packet is parsed
   * - R5
     - ``adc_clk`` stops for 10 us and nothing notices
     - serious
     - 48-cycle watchdog declares a sample gap; the detector returns to acquisition with a sticky flag
     - bench ``adcstop``
   * - R6
     - the data of interval k turn the phase by pi, and the interpolated gain is zero in mid-interval
     - serious
     - the phase step between pilots is rounded on its known-parity grid and removed before interpolation; it also gives the end state (R16)
     - model runs with random data; bench ``freq`` at 250 Hz, inside the stated 259 Hz
   * - R7
     - a 2.2 mm die cannot hold a 1.7 mm core and the pad ring
     - serious
     - die = core + 2 x 360 um, sized from the first synthesis
     - floorplan run and the floorplan check script
   * - R8
     - two survivor RAMs put 280 nets into a 40 um channel
     - serious
     - channels of at least 100 um between survivor RAM pairs, 60 um at the sample buffers, bit mask tied high
     - global route after the clock tree with the congestion map ``runs/congestion.png``. With the 100 um channels alone the route overflowed by 150 at the lower channel's west mouth and at the RAMs' east ends (build/r2d). Partial blockages that hold the channels to 30% and the strips in front of the mouths to 50% cell density brought it to no overflow (build/p4, ``runs/route.rst``)
   * - R9
     - N = 2 cannot sustain SPS = 2 when a step covers one symbol
     - serious
     - a step covers a two-symbol code block (R15), so N = 2 needs 20 cycles a symbol against 24; SPS below 2 does not exist
     - bench ``workload`` at the chosen N with no overflow
   * - R10
     - back-to-back status requests outrun the output port
     - minor
     - one outstanding request is the host's rule; a host FIFO overflow drops the packet and keeps detection running, and replies and data frames take turns at the output port (R62)
     - bench ``errors``: a burst of requests sets the overflow flag and no decoded data is lost, and a flood of requests over three intervals loses no interval (R62)
   * - R11
     - the throughput figure counts pilot symbols as data
     - minor
     - the channel rate and the payload rate 9.6 D / (D + P) are both reported
     - README figures
   * - R12
     - signal pads in front of macros or the kept-free corner
     - minor
     - supply pads take those slots
     - floorplan check script
   * - R13
     - meeting the idle limit does not guarantee the quarter-rate limit
     - minor
     - idle design target 14%, sample-rate share reported
     - power script on the routed netlist; not built yet
   * - R14
     - eight reduced states cannot hold the CPM phase: two paths a half-turn apart merge, and the next branch metrics depend on which one survived
     - serious
     - the reduced state is the phase modulo pi; the pi bit is kept with each survivor and applied as a sign inside the loop, and the tables are indexed by destination so the loop holds no multiplier
     - ACS unit test against the step arithmetic; model decoding; bench ``workload``
   * - R15
     - the trellis chose freely among 16 branches per symbol and accepted sequences that the code forbids, such as the two transmitters exchanged
     - serious
     - the code is defined (plan, Space-time code) and one step covers one code block, so the 16 branches are the 16 codewords
     - model decoding with equal gains; bench ``workload``
   * - R16
     - rounding the pilot phase step to pi/16 fails on ordinary noise (16% of intervals at P = 20 and 10 dB)
     - serious
     - the step is rounded on the pi/8 grid of its known parity after removing the predicted drift; the plan states the frequency-offset limit
     - model statistics; bench ``freq`` near the limit
   * - R17
     - a host or ADC reset asynchronously clears the FIFO read side while the parser or the reader samples it
     - serious
     - the neighbour's raw reset crosses through a two-flop synchronizer and acts as a synchronous clear; the write pointer crosses through three flops so the clear acts first
     - bench ``resets``: reset edges swept over the cycles of a transfer
   * - R18
     - a change from D = 240 to D = 40 at SPS = 2 loses descriptors in the two-entry queue
     - serious
     - a descriptor is queued only when the settings change and the reader reuses the last one; a change waits while the queue is full
     - bench ``rates``
   * - R19
     - the idle power run gated off the pilot hunt, so it measured a state the station never uses
     - serious
     - idle is acquisition with live samples and no pilot; the off state is reported separately
     - bench ``idle`` gives the activity; power script not built yet
   * - R20
     - the cross term between the transmitters, left out of a per-transmitter metric, gave symbol errors at 40 dB with equal gains
     - serious
     - the table X removes the within-block cross term; the pulse energies and the terms between blocks remain
     - model runs in ``model/README.rst``; still open: the floor of about 0.7% of blocks stays, and a per-branch energy term is the next step
   * - R21
     - the reader held interval k whole until its data pass ended, so at SPS = 2 any D above about 500 overflowed the sample buffer although the fit rule accepts 922
     - serious
     - the reader releases the buffer behind its read position during the data pass
     - bench ``long``, which fails on the old reader; capture unit bench at D = 922
   * - R22
     - a sample gap in the middle of a data pass left the correlator waiting for samples, so the next pass stalled and the buffer overflowed
     - serious
     - the correlator drops its pass when the receiver leaves tracking
     - bench ``adcstop``; correlator unit bench with an aborted pass
   * - R23
     - acquisition at the reset threshold locked onto random data with no pilot
     - serious
     - acquisition correlates all 64 reference samples, and transmitter 2 is searched only beside transmitter 1's peak after the pilots' leakage is removed
     - bench ``idle``
   * - R24
     - back-to-back SRAMs and rows 1 um from the SRAMs break the wells rules: 135 NW.b1, 67 NBL.d and 17 NBL.c faults in the drc check of build/p4, and more inside the SRAMs' cells along the abutments
     - serious
     - a 4 um gap between back-to-back SRAMs and a 4 um row halo around every SRAM
     - ``make check-floorplan`` (channel and row halo items, the halo item seen to fail on a row 1 um from an SRAM); the drc check of the next full sign-off
   * - R25
     - timing repair on placement parasitics missed the detours round the survivor RAM column: routed nets up to 2.5 times their pins' spread, 5.7 ns slews and -5.4 ns setup in build/p4
     - serious
     - repair after global routing runs on the global route's parasitics
     - global route and sign-off slack of build/p6
   * - R26
     - clock leaf nets of the metric store with sinks hundreds of um apart: up to 390 ps of clock slew at the typical corner against 150 ps
     - moderate
     - spread leaf nets are cut into groups within 120 um of their driver, each with its own buffer
     - clocks check of the next full sign-off
   * - R27
     - port budgets counted from the mean register arrival, where the specification's budgets hold at the pad
     - moderate
     - every port is timed against its clock's edge at the pad; in shift every input changes after the falling edge
     - sdc check of the next full sign-off
   * - R28
     - the setup repair strings chains of up to 40 ``sg13g2_buf_1`` in one spot on a single net, each driving only the next; on build/p6 they held 4 ns of the worst placed path and 368 such cells in all
     - serious
     - after each setup repair the chained buffers less than 50 um apart are removed and the repair goes on by sizing alone, in placement, after the tree and at global route
     - placed timing of build/p8 (``runs/place_timing.rst``)
   * - R29
     - in shift the inputs change from 2 ns after the pad's falling edge, and the falling-edge flops at the head of chain 0 take that edge about 8 ns after the pad: hold -4.339 ns at global route on build/p6
     - serious
     - delay lines of ``sg13g2_dlygate4sd3_1`` in front of each such endpoint at global route, until it holds with the margin at both corners
     - shift hold at global route of build/p7g; slack check of its sign-off run
   * - R30
     - the requirement of no SRAM enable in idle had no check: the bench's comment placed it inside the design, where there was none; a first check on the state alone failed 8 of the 12 runs on a data pass still finishing after the receiver had left tracking
     - moderate
     - a simulation check at the end of ``stcpm_core``: in off or acquisition, with the correlator, ACS array and survivor memory stopped, no SRAM chip enable; the design plan (Memories) now states the drain
     - all 12 bench runs pass with it; ``make sram-idle-bad`` fails the idle run on a copy of the RTL with every chip enable held high
   * - R31
     - in shift the ADC and host trees take clk from a leaf of the core tree through the test clock muxes, about 2 ns ahead of the core's balanced registers: on the tree of build/p10 their port registers arrive 2.016 ns and 1.599 ns before the mean of the 2,727 port registers, against 1.2 ns allowed (on build/p7g's tree the falling-edge ADC flops were 1.668 ns late instead)
     - serious
     - the shift session of the tree stage puts delay cells in front of each mux's test input, which only test_mode selects, until the middle of its domain's port registers lies within 0.15 ns of the mean
     - shift session of the tree stage of build/p10b; clocks check of the next full sign-off
   * - R32
     - a second rate packet sent while the first change waits for its pilot boundary never takes effect: the rate request was held while the capture writer was busy, and the writer restarts its pending change on every request, so it stayed busy and the state register read 0x0012 until a core reset
     - serious
     - the request is one cycle for each accepted packet, so the newer packet restarts the pending change and replaces it, as the interface document states
     - ``+test=errors`` ends with a second rate packet before the boundary; it failed on the RTL before the fix and passes after
   * - R33
     - global route of build/p10c misses func setup by 1.134 ns (TNS -124.7 ns), led by the estimation unit: the estimator's state decode, two operand selects and a partial product of the shared multiplier in one cycle, the result shift select, shift and 40-bit sum of the chunk accumulator in another, each with about 0.9 ns of skew from the estimator's clock branch; 223 of the 358 endpoints below zero in a probe on the route's guides are in this unit
     - serious
     - the multiplier registers its operands and has three stages, the accumulator registers the shifted result ahead of the sum, and the pilot search, interpolator, drift update, lost test, timing-error step and sample power take their selects a cycle ahead; the scale division overlaps the phase-step search, so estimation takes 227 cycles after the last pilot sample (218 before) and Delta holds; core unchanged. At global route of commit 117f894 alone the unit's worst path gains about 0.5 ns and still misses by 0.68 ns, so the split of the 40-bit sum and the pilot search's adder tree stay open
     - ``make unit-chest`` with its bound seen to fail one cycle short; all 12 bench runs; placement, tree and global route of commits f790686 and 117f894 (``runs/estimator_timing.rst``); global route of the next layout
   * - R34
     - one gated net per register group, however far its registers lie: the correlator's active tables (4,608 flops over 1283 x 2434 um) and its pipeline (1,111 flops over 1270 x 2434 um) need trees of twelve and more levels and arrive at 6.0 to 6.2 ns, every other branch is delayed to them, and on build/p10 the registers sit 5.52 to 6.05 ns behind the pad with 4.76 ns of skew on the worst clock-gate enable path
     - serious
     - the correlator's gated nets split into local gates with the same enables: the active tables by table and column, the staging tables by column and slot part, the pipeline by section (223 to 324 gates); the ACS array keeps its gates, since split there the subgates spread and its upper tree came out later; the depth above the unit gates is left to the tree stage
     - run record "Clock gates and their gated nets": gate probe on build/p10 and on three new placements, the tree alone on each, unit benches at N = 2, 4 and 8 and all 12 chip bench runs
   * - R35
     - global route of build/p11 misses func setup by 1.505 ns (TNS -66.4 ns), led by the correlator's cross terms (``u_bmu.u_cross.y11``, ``x11``): the token's half bit reaches the kappa select through 1.25 ns of buffers, and the select, the turn negation and the 21-bit sum x + 2x + 8x follow in the same cycle, 9.29 ns of data captured on the X-row gate 0.54 ns before the launch
     - serious
     - the cross unit registers its operand and forms the multiples 3 and 11 from that register a cycle later (34 flops), and the kappa products move one stage earlier, so the X rows still meet the L sums at the same stage and the tables and the unit's latency are unchanged; 97,483 logic cells and 2,511,004 um2 of cells in the frozen outline
     - ``make unit`` at N = 2, 4 and 8, with a cycle trace of the unit bench that matches the RTL before on every output; all 12 chip bench runs, whose output matches the RTL before; unit synthesis (run record "Cross-term setup paths"); global route of the next layout
   * - R36
     - the survivor RAMs are clocked with the flops, so the traceback's read (5.5 ns access, then three ``mux4_1`` and a ``mux2_1``) misses by 0.903 ns at global route of build/p11, with the RAM's clock pin 0.82 ns after the capturing flop's
     - serious
     - the tree stage balances the survivor RAMs 1.1 ns and the gain RAM 0.7 ns ahead of the flops, half the gap between each RAM's input-side and read slack; the sample buffers have no slack to trade and stay with the flops
     - tree and global route of build/s1 (traceback read +0.237 ns) and build/n1 (run records "SRAM clock offsets" and "Closure runs"); routed timing of the next layout
   * - R37
     - in release 1.0 the register clock at the shift ports lies up to 2.002 ns from the mean (limit 1.2 ns) at the falling-edge ADC flops: in shift the ADC domain's tree reaches its port registers from 5.41 to 7.56 ns against a core mean of 5.14 ns, and the tree stage can only delay an early test clock input
     - serious
     - the tree builder had hung each test clock mux's test input on a leaf of the core tree, as late as the core's registers; the shift session now moves that input to the net after the clock pad's first buffer, removes the buffers that fed it alone, and the delay line centres the domain (commit 8e5a658)
     - clocks check of release 1.0 (run record "Release 1.0"), where it fails; tree stage of build/t1, where the ADC port registers span 4.68 to 6.69 ns about a mean near 5.70 ns and the host port registers 4.77 to 6.58 ns; clocks check of the next sign-off run
   * - R38
     - the rtl check reports 25 registers of build/p10c whose next states differ from the RTL: two register bits hold 1 for every input (a carry of ACS unit 1 and a turn bit of the pilot search), synthesis drops their flops even under keep, and the check has nothing to pair them with
     - minor
     - commit 12ce21d makes those bits, and three more held at one value, constants in the RTL with unchanged function; release 1.0 shows 14 more points in the timing loop's error terms and the pilot search's square operand, not yet traced
     - synthesis of commit 12ce21d (run record "Register points of the rtl check"); all 12 chip bench runs; rtl check of the next layout
   * - R39
     - release 1.0 draws 21.9% of full-load standard-cell power in idle (limit 20%). In acquisition the pilot search rotates all 768 flops of its sample line in each of the eight tap groups of a grid point, nine clock edges where one shift changes the line, and the line and its gated tree take 6.5 mW of the 20.9 mW. The divider, sequencer, interval settings and correlator indices (138 flops) tick on the unit clock with no work.
     - serious
     - Banks 1 to 7 of the line shift once per grid point and feed the sums through 84 tail flops with a registered one-hot select. Bank 0 keeps rotating, because its stale samples after a search stopped in mid-correlation reach the first decisions after a restart. The other 138 flops move behind gates that are closed in acquisition. The unit gains 79 flops and three gates, and idle is estimated 4.8 mW lower, about 17% of full load.
     - unit bench chest and its bad run, the chip bench, and 40 random runs of the old and new pilot search side by side (run record "Idle power of the estimator"); timing and ``make power`` of the next layout
   * - R40
     - release 1.0 misses func setup by 1.298 ns at the ACS store's group clock gates: the write enable ``valid[8]`` and the group counter are decoded per group and fanned out through weak buffers to 32 gate enables, whose clocks arrive about 1.7 ns ahead of the flops; the fourth post-route repair made it -1.514 ns
     - serious
     - the group selects are a one-hot register loaded a cycle ahead from ``valid[7]`` and the next group count, one flop per gate, with the same function (commit 8459cce)
     - ACS unit bench at N = 2, 4 and 8, which checks the selects against ``valid[8]`` and the group counter every cycle and fails on a select one group late; all 12 chip bench runs; mutants 26 of 30; global route of build/t1, where no group gate is among the misses
   * - R41
     - the rtl check of release 1.0 lists 14 registers in the timing loop's error terms and the pilot search's square operand: their inputs are register bits that copy a sign bit (``ted_error1`` and ``ted_error2`` above bit 12, the loop's held error above bit 12, the leak terms above bit 9), which synthesis merges into one flop, so the check has no partner for them
     - minor
     - those registers are held at the width of their values and sign-extended where they are read (commit da9a95b)
     - unit benches cap, chest, acs, smu, bmu; all 12 chip bench runs; rtl check of the next sign-off run
   * - R42
     - on build/n1 the arithmetic units' product and sum registers sit up to several hundred um from their logic cones, and the cone's last gate drives the wire (an ``xor2_1`` on 0.18 pF, 1.8 ns at the slow corner, into ``u_bmu.product_high``); global placement did not weigh timing
     - serious
     - global placement is timing-driven where placement repairs (commit 3259e09); OpenROAD aborts inside it on the netlist of build/i1 (signal 6 at one, four and eight threads, with and without the resizer's changes kept), so the stage then places again without it and says so (commit f577eae)
     - placement of build/a1 and build/t1 on the same netlist: -0.222 ns without, +0.120 ns with; global route of build/t1 at -0.668 ns (TNS -2.6 ns) against -0.994 ns (TNS -32.5 ns) for build/n1; the fallback seen to run on a stand-in that aborts; build/i1 placed without it at +0.100 ns
   * - R43
     - after the tree stage's repair one ACS store group's gated net of build/n1 arrives at 5.96 ns against 5.34 ns for the rest (register spread 1.198 ns), and the balance, which only delays, cannot bring it back
     - serious
     - balance cells above branches whose every register arrives past the 98th percentile are taken out again after the repair, where that keeps the earliest of them above the 2nd percentile (commit 3259e09)
     - build/n1's tree: spread 1.210 to 0.747 ns at placement parasitics; tree stage of build/t1: spread 0.542 ns; clock report of the next sign-off run
   * - R44
     - the control unit's bench stopped compiling after the rate request became one cycle per packet (R32), and nothing ran it
     - minor
     - the bench checks one request cycle for each accepted rate packet, none for a rejected or malformed one; the landing check runs every unit bench (commits da8030a, 96eb100)
     - ``make unit``, all ten runs; the control bench fails on a request held for two cycles, on rejected packets accepted and on an unloaded pilot length
   * - R45
     - four post-route repair runs were rejected by their own check (build/p10e, p10f, p10g, r1e), the last because buffers on the ACS store's decoded group enables lost 0.25 ns, so the final database was the unrepaired route
     - serious
     - the repair keeps the rules of build/r1e; on build/n1's route, which still has the decoded enables, its buffers did not land on them, and since commit 8459cce those enables come from flops (R40); finishing now takes the repaired database (commit e11c4da)
     - fifth run, on build/n1's route: setup -1.795 to -0.769 ns (TNS -53.0 to -3.9 ns), func hold met at both corners, slew misses 53 to 17, capacitance 16 to 9, route clean; accepted by its check
   * - R46
     - on the routed layout of build/t1 the only setup misses are the traceback's four ``branch_q`` registers, down to -1.466 ns at the slow corner: the survivor RAM's access of 5.575 ns, a ``buf_4`` at its pin, then three ``mux4_1`` levels and a ``mux2_1`` of the field and group select, where the buffer and two of the muxes drive 0.18 to 0.25 pF of wire between the RAM column and the traceback
     - serious
     - each survivor RAM has a 4-bit candidate register behind its own clock gate, which loads the traced state's field from that RAM's output when that RAM was read, and the group is selected after the registers in the advance cycle. The engine's states and its three cycles per traced step are unchanged, and the unit has 12 more flops (16 candidate flops in place of ``branch_q``) and four more gates. The survivor RAMs' clock offset of 1.1 ns, which was set for the old read path, is kept until a layout shows the new slacks
     - unit bench smu, which now checks the branch and state of every traced step against the stored words and the reference path and fails on a copy of the RTL that takes the next group's candidate; ``make unit``, all ten runs; all 12 chip bench runs; ``make function`` with mutants 27 of 30 and 18 of 20 in control logic (the capture's group select proved equivalent), lines 98.94% and branches 98.57%; routed timing of the next layout
   * - R47
     - the fallback of R42 placed build/i1 without timing, and its global route read -0.655 ns with TNS -37.4 ns on the branch-metric unit's projections and products, paths that build/t1's timing-driven placement had cleared; OpenROAD aborts in its rebuffering whenever it reweights the nets at an overflow of 0.3 or below on that netlist (at the default second point of 0.2, and at 0.3 alone), while its first reweight at 0.64 passes
     - serious
     - global placement reweights the nets once, at an overflow of 0.64, and keeps the fallback of R42 (commit e1b9834)
     - build/x1 (build/i1's netlist placed this way, three and four threads): placed +0.084 ns, setup met after the tree, global route -0.284 ns with TNS -3.4 ns and no overflow; build/k1 (commit 8f5e80b) placed with timing at four threads, -0.495 ns with TNS -6.3 ns at global route
   * - R48
     - on build/n1 the post-route repair left 17 slew and 9 capacitance misses by its own extraction, and sign-off's extraction of the same layout read 23 and 12
     - minor
     - the post-route repair fixes design rules 20% inside their limits (commit 8f5e80b)
     - post-route repair of build/i1 and the electrical check of its sign-off run
   * - R49
     - build/i1's GDS fails the density deck's M2Fil.h in five 800 um windows of the core centre (24.93% of Metal2 against 25%), which build/n1 passed with the same fill
     - minor
     - the Metal2 fill squares in open areas grow from 3.5 to 4.0 um in their 5 um cells, which keeps 1.0 um between squares and 0.7 um to the wiring (commit e82a8ab)
     - density deck on build/i1's GDS made again from the same final database: Metal2 over the die from 37.40% to 42.40%, but four windows still short (24.79% to 24.95%). What the squares and bars leave free on Metal2 is now filled with pieces of the free area itself, cut on a 5.42 um grid with 0.42 um gaps, opened by 0.5 um, and dropped where a piece breaks the width or space rule on its own (commit 9cd722c). On build/i1's final database again: Metal2 42.75% over the die and no density marker, and a window-by-window check of all Metal2 fill found no shape under 1.0 um wide, none closer than 0.42 um to another or to the wiring, and none over 5 um
   * - R50
     - the post-route repair of build/i1 repaired hold in func only, so shift kept -0.018 ns on the host FIFO's overflow toggle into its synchronizer; and it left three survivor RAM data inputs at 0.60 to 0.62 ns (SRAM limit 0.595 ns) and one ``buf_1`` at 0.33 pF (limit 0.30), which its own extraction showed, because repair_design judges each net on its own estimate
     - serious
     - the repair sizes up the drivers of nets that the extraction puts over a limit, and of SRAM inputs over 80% of theirs, to at most four times their drive, and buffers an SRAM input that is still over; after the func hold repair it deletes the func clocks and exceptions, reads the shift constraints and repairs hold again (commit 9cd722c)
     - on build/k1's global route the switch of constraints inside one session gave the same 40 worst hold endpoints, setup and port paths as a shift session of its own; a session on build/i1's route with only the new steps (no design-rule, setup or func hold repair) found 100 pins over a limit, sized up 51 drivers, left no SRAM input over 80% and took shift hold from -0.213 to +0.050 ns with 298 buffers. build/q1's repair (both steps): 34 pins over a limit, 12 drivers sized up, shift hold from -0.099 to +0.050 ns with 20 buffers; sign-off then found hold met at every corner in both modes, no SRAM input or capacitance miss, and two nets whose drivers (``o21ai_1``, ``nor3_2``) have no stronger cell still over the slew limit (2.89 and 2.62 ns against 2.51). Such a driver now gets a ``buf_4`` beside it (commit 13714c3), which in a repair session on build/q1's route buffered 11 drivers and left no slew or capacitance miss on the flow's own extraction; no full run has it yet
   * - R51
     - sign-off's parasitics check fails build/q1 on one net, ``_147005_``, whose extracted resistor network leaves three loads apart from the driver; the DEF shows the Metal2 wire joined where a second path of the net starts, and the flow's own extraction of the route shows the same split
     - serious
     - the cause is the extractor's own wire order: it orders each routed wire into a tree from the driver before extracting (and skips a net already marked ordered), and on this net the second tree ends on a point of the first without a junction. Rerouting the net (commit 1719353) gave the same wire. ``flow/wire_order.py`` finds such nets, writes their wire again as one tree from the driver with the same geometry, and marks them ordered; the post-route repair runs it before its extraction and fails if a split net is left (commits 9270842 and a0aa763)
     - on build/q1's final database the script found this net and no other, and the flow's extraction of the rewritten database has no split net of 152,657; ``make wire-order-bad`` (one net cut open in the repaired database, on which the script must stop); build/w1's repair rewrote the net (0 of 152,728 split), and sign-off's parasitics check passes on build/w1 (run record "Split extraction: the extractor's wire order")
   * - R52
     - on build/q1's routed layout the core-domain skew is 1.784 ns against 0.6 ns: the survivor RAMs' clock pins are 1.1 ns ahead of the flops by the offset that the old traceback read needed, and the survivor memory's gated tree runs up to 6.25 ns behind its unit gate (``slgcp_1`` at 0.96 ns of slew on 0.153 pF)
     - serious
     - open after four attempts. With the traceback's candidate registers (R46) the offset is no longer needed for the read: build/o1 builds the tree with every SRAM offset at zero, which puts the SRAM clocks among the flops' after the tree, but routed they come out about 1 ns later, the skew is 1.282 ns with an SRAM pin the latest, and the read misses by 0.699 ns. build/w2 trims the routed tree in the post-route repair on the route's parasitics (commit a9fb255: a ``buf_16`` behind the survivor memory's gate and three tree buffers one size up, then 483 delay cells on early branches); the session put the flops at 5.243 to 5.808 ns, but after rerouting they span 4.561 to 5.741 ns, setup fell to -0.153 ns and hold to -0.112 ns, and the stage's check rejected it; with the SRAM pins trimmed as well (probe build/sz) every pin lies within 4.591 to 5.741 ns, with setup -0.109 ns. The trim is taken out again (commit 7d8220e). What limits it: the routed clock nets differ from the tree's estimate, and the repair's session cannot time edits of a routed tree (R54). A fourth attempt finds the larger part of that difference in the clock wires round the SRAMs (R55): probe build/mac, with buffers at the SRAM ends and no SRAM offset, routed at 0.766 ns over every pin (flops 0.716 ns), but its survivor RAM read then misses by 0.330 ns, so it is not adopted
     - build/o1 after the tree, at global route and routed (run record "SRAM clock offsets at zero (build/o1)"); build/w2 and build/sz, repair sessions on build/q1's route with the flow's own extraction after rerouting (run record "Trim of the routed clock tree"); build/w1: 1.779 ns, the flops alone 1.083 ns; build/m1: 1.771 ns, the flops alone 1.076 ns; probe build/mac routed: 0.766 ns (run record "Clock nets across the SRAMs (probe build/mac)")
   * - R53
     - in shift the ADC domain's registers on its ungated branch come out 1.78 ns ahead of the mean register clock at the ports on build/q1 (limit 1.2 ns, 20 of 2,793 port registers over): the registers behind the capture clock gate lie 2.2 ns after them, and one test clock input feeds both, so no delay there can centre the domain
     - serious
     - the post-route repair balances the ADC domain's own tree on the route's parasitics with the tree stage's procedure, each register's latency taken after the edge that clocks it (commit 9270842); on build/q1's route 53 delay cells on 15 branches took its 304 registers from 1.060-3.286 ns to 2.647-3.133 ns in func
     - build/w1: sign-off's clocks check passes in both modes at every corner (run record "The ADC domain's own tree in shift")
   * - R54
     - the post-route repair's session has no estimated parasitics under the route's extraction and falls back to wire-load models for the nets it changes (OpenROAD's EST-0027 warning), and its gains do not hold once those nets are rerouted: on build/w1 the session read +0.103 ns of setup after sizing with a 0.1 ns margin, and the rerouted layout -0.009 ns on the flow's extraction (sign-off -0.028 ns) at the acquisition's ``sum2_re[12]``, a path whose cells it had not changed; the clock trim of R52 came out 0.6 to 0.7 ns from the session's figures
     - serious
     - fixed for setup by sizing without pin swaps. Placement estimates under the route's extraction stop the repair with EST-0104 (inconsistent parasitics state, probe on build/q1's route). A second round of the repair on build/w1's repaired layout and its extraction (probe build/r2nd) fixed ``sum2_re[12]`` in its session with one pin swap (-0.009 to +0.030 ns, and +0.100 ns overall after ten swaps), and the rerouted layout read -0.046 ns on the same endpoint, so a pin swap on a routed net is the worst of the moves. The repair now sizes without pin swaps (commit b33718c): on build/q1's route (probe build/nps) its session ended at +0.038 ns with 20 cells resized, the rerouted layout read +0.031 ns on the flow's extraction, and sign-off's timing checks on that layout pass (setup +0.025 ns, hold +0.037 ns). The session still times changed nets without their wire; with sizing alone that gap stayed within the margin, and the complete run build/m1 (commit 791d7d4) passes sign-off's slack check at +0.025 ns, so the finding is closed for this layout. A repair that re-extracts between passes is still what a larger change would need
     - build/w1's repair log against the extraction of its repaired layout, build/w2's and build/sz's (run record "Trim of the routed clock tree"), the second round of probe build/r2nd (run record "A second repair round on build/w1's layout"), probe build/nps with a partial sign-off run (run record "Setup sizing without pin swaps (probe build/nps)"), and build/m1's full sign-off run (run record "build/m1: make signoff of commit 791d7d4")
   * - R55
     - clock nets whose driver and loads lie on opposite sides of an SRAM route round the SRAM's end while the tree builder, the latency balance and the leaf split estimate a wire through it: on build/q1 the survivor memory's leaves routed 200 to 730 um longer than their pins' spread, and its registers came 0.3 to 0.6 ns later than the tree's estimate, the latest of the core domain
     - serious
     - open. ``flow/clock_macros.tcl`` gives such loads a buffer at the SRAM's nearer end on their side, so that the estimate follows the route (commit 33ee6dd, off in the committed flow: ``make cts FLOW_CTS_SRAM_ENDS=1``). With it and no SRAM offset (probe build/mac) the core-domain skew on the route fell to 0.766 ns, but the survivor RAMs' clock pins still came 0.2 to 0.4 ns later, relative to the flops, than the tree put them, and the survivor RAM read missed by 0.330 ns; the flops alone span 0.716 ns, from a second, smaller difference on the trunk towards the south-west units that is not yet explained
     - probe build/mac to the detailed route with the flow's extraction and the clock report (run record "Clock nets across the SRAMs (probe build/mac)"); on build/q1's tree-stage database the estimate with the end buffers put the latest register at 6.229 ns against 6.238 ns routed on build/w1
   * - R56
     - a rate packet with SPS 3 (13 03 00 80 22 b2) is accepted, and acquisition, which takes every (SPS / 2)-th sample against 64 reference samples spaced two to a symbol, never finds the pilot at odd SPS
     - serious
     - SPS is even, 2 to 16; the parser rejects odd SPS with code 4 and flag 6, and the model's rate acceptance does the same
     - bench ``idle``: odd SPS 3 to 15 rejected with flag 6 and 0x03 unchanged, even SPS 4 to 14 accepted; unit bench ``ctl``
   * - R57
     - with ``adc_d`` held at 0 the pilot search takes 0 >= 0 as a pilot and the chip tracks a zero input; a pilot that is noise only, with both transmitters silent around it, is kept in 3 of 16 runs at D = 256, because the lost test against thr/2 times the pilot's own power sits where noise lies, and the interval interpolated towards it goes out complete with 32 of 128 blocks wrong
     - serious
     - a grid point counts only strictly above the threshold times the input power; a pilot is lost when a gain falls to a quarter of, or rises four times over, the same transmitter's gain at the last pilot, or is at most thr/8 times the pilot's power (plan, Channel estimation); tx2 is tracked down to 14 dB below tx1
     - bench ``idle``: zero input stays in acquisition for five intervals; bench ``adcstop``: the ``silent`` case (both transmitters off around pilot 3 at D = 256) sets flag 1 and returns to acquisition with no wrong interval sent complete; unit bench ``chest``: zero-input search, tx2 at 14 dB below tx1, a noise-only first pilot; the model's ``lost`` run (64 seeds at each tx2 level)
   * - R58
     - at P = 66 the table is sent twice, and a search begun 2 to 56 samples into a pilot takes the second copy's peak 64 samples late, so every pilot after it is lost
     - serious
     - at P = 66 a peak is taken only when the grid point 64 points later is above the threshold too, and the offsets come from the first copy; a search begun inside the first copy locks on the next pilot
     - bench ``noisy``: the ``pilot66`` case started 20 samples into a pilot decodes two intervals with no flag 1; unit bench ``chest``: seven P = 66 searches begun from 60 samples before to 80 samples into a pilot
   * - R59
     - tracking at 2/256/34, 2/922/34 applied at boundary 5 and 2/256/66 at boundary 6 are both accepted, but interval 5 held with pilot 6 needs 2,131 samples and the buffer overflows
     - serious
     - the fit rule holds for the interval before the boundary together with the new pilot (plan, Buffer fit), checked against the settings in use and the last accepted ones
     - bench ``long``: 2/256/66 rejected with code 4 while D = 922 is held, and every interval still decodes; unit bench ``ctl``: six pair cases
   * - R60
     - the off state stopped the capture unit's clock, and with it the ADC FIFO's read side, clear, synchronizers and watchdog: mode 0 then mode 1 with the ADC running set the sample gap flag in 5 of 6 cycles, an ADC reset in the off state left ten stale words to enter acquisition, and a mode 0 in the middle of a gain fetch left the gain RAM enabled in acquisition
     - serious
     - the FIFO's read side, clear and synchronizers run on the core clock ahead of the unit's gate and drop every word outside acquisition and tracking, the watchdog starts with the first word after mode 1, the capture and estimation gates stay open one edge after mode 0, and the gain RAM is accessed only in tracking
     - bench ``idle``: five rounds of mode 1, mode 0 and mode 1 with the ADC running and no gap flag; unit bench ``cap``: six off states with an ADC reset in every second one, no gap and no stale sample; bench ``adcstop``: three mode 0 packets placed one core cycle before, in and after the first gain fetch of a data pass, with the design's own idle SRAM check on (it fired on the RTL before the fix)
   * - R61
     - a 12-byte packet 11 06 00 v c 01 ... k cut by ``host_rst_n`` six host cycles in is carried out as a write, because the parser took the reset as the end of a packet whose counted bytes matched the command's length
     - serious
     - each host FIFO entry carries an end bit, and a packet whose last byte had not been followed by the end of the packet at the reset is aborted (interface, Host port)
     - bench ``errors``: write, read and rate packets that run on past their length, each cut in four successive host cycles, get the abort reply with no effect; unit bench ``ctl``
   * - R62
     - a read request every four host cycles over three intervals holds every data frame back, since each frame boundary went to a waiting reply, and the traceback's pending job is overwritten, so an interval goes out spliced and flagged complete
     - serious
     - replies and data frames take turns when both wait, so a data frame waits for at most one reply; the plan bounds the traceback job at 551 core cycles against at least 1,102 between jobs at N = 2, and a simulation check in the traceback fails the bench if a job arrives while one is pending
     - bench ``errors``: the flood on the ``short`` case, every interval decoded whole and in order; unit bench ``ctl``: 40 back-to-back requests while three data frames wait
   * - R63
     - the global-route stage went on past an overflow by default, so a congested netlist would run through hours of detailed routing
     - minor
     - the stage stops on an overflow again (``FLOW_GRT_ALLOW_CONGESTION`` = 0)
     - build/v1's global route
   * - R64
     - on build/v1 the post-route repair passed its own check but left three misses that sign-off found: a scan hop (``read_x[74]`` of an ACS unit straight into the SCD pin of a flop in the branch-metric unit's store) at -0.067 ns of hold, because the repair had sized its flop up and buffered its other load, which the session timed on estimates; and eight survivor RAM address pins at 0.61 to 0.71 ns of slew against 0.595 ns, most of it from the wire along the RAM column, behind a ``buf_4`` that the repair had put after a ``buf_16`` sized up for another pin of the same net
     - serious
     - each driver is sized once and no ``buf_4`` goes behind a buffer or inverter; an SRAM input over 80% of its limit by the extraction gets a ``buf_8`` beside the SRAM whatever the sizing did; a scan input on a net that the round changed gets a delay cell while its shift hold slack is under 0.4 ns; and the repair runs a second round from the first round's extraction (commits fb2bc10 and 1e7c5fa)
     - build/v1's sign-off run (the misses); build/v2, the repair of commit 1e7c5fa on build/v1's route (run record "build/v1"); build/y1's sign-off run, slack and electrical met after the two rounds (hold +0.050 ns)
   * - R65
     - after a rate packet that changes P alone in tracking, the first pilot with the new P was scaled, cross-corrected and tested against the lost floor as a pilot of the old length, because the estimator took the length at the end of the pilot pass, when the sample reader had usually moved on to the data interval's settings: at 34 to 66 its gain came out about twice that of the pilots beside it, and the two intervals beside it had 11 to 43 wrong blocks of 256
     - serious
     - the estimator latches the settings when the pilot pass takes its first sample, while the reader still holds the pilot's own descriptor: the pilot's P and SPS set the gain scale, the cross table, the lost floor and the error scale, and the interval that ends at the pilot takes its P and D from the previous pilot's descriptor, kept from the previous pass (commit 1768ae0; plan, Channel estimation)
     - bench ``rates`` (and ``+test=pilots`` on its own): after the rate changes, the ``pilots`` case changes P alone from 34 to 66 in tracking, and each interval beside the boundary may have at most 6% + 3 of its blocks wrong; on the RTL before the fix the closed interval had 21 of 128 and the run failed, after it both had 0 (run record in ``runs/bench.rst``); unit bench ``cap``: the pass's SPS with each pass
   * - R66
     - on build/v1 the register clock at the shift ports missed by 0.147 ns: the tree stage centres the host domain's port registers on the core's mean by placement estimates, and the routed core tree came out later, so in shift the host FIFO's registers sat 1.347 ns before the mean (build/v2, with the repair of commit 1e7c5fa, the same at 1.346 ns)
     - serious
     - each round of the post-route repair centres the ADC and host test clock inputs again on the extraction, before its shift hold repair (commit fdfdd78)
     - build/y1's sign-off run: the register clock at the shift ports within 0.805 ns of the mean at the slow corner, against 1.2 ns (the repair's first round gave the host test clock input two delay cells); probe session on build/v2's repaired route before it (run record "build/y1")
   * - R67
     - on build/v3 (the RTL of R65) global placement put the BMU's ``product_high`` registers 1.1 to 1.7 mm from their multipliers, beside their loads, and the global route's repair stopped at -0.536 ns on them, where build/v1 had +0.019 ns; the single timing-driven reweight at 0.64 overflow saw +0.455 ns of slack and weighted no net, a second reweight aborted OpenROAD at 0.49, and the register's output side has 4 to 7 ns of slack to give
     - serious
     - placement reweights its nets once at 0.4 overflow instead of 0.64 (commit d10e0dc); the probes of the global placement (run record "build/v3") found no setting that keeps those registers by their cones, but at 0.4 the design-rule buffers on their wires lie along them
     - build/v3 placed again: +0.141 ns placed, +0.038 ns at the end of the global route's repair, routed with no violation (run record "build/v3")
   * - R68
     - with the committed tree, build/v3's routed core-domain skew is 1.823 ns (survivor RAM 2's clock pin at 4.615 ns, a survivor-memory word register at 6.439 ns), over the 1.534 ns of build/v1 that the layout of R65's RTL must keep: the survivor memory's clock nets go round the SRAM ends (R55), 1.2 ns later at global route than the tree's estimate put them
     - serious
     - open: on the same placement, the tree with buffers at the SRAM ends and a survivor offset of 0.35 ns (build/v4) spread the clock arrivals over 0.840 ns at global route, against 1.866 ns, but the survivor RAM 2 read missed by 0.254 ns there, most of it a read multiplexer's 600 um net routed round the SRAMs; with a survivor offset of 0.7 ns (build/v5) its global route read 1.232 ns of spread with setup met; the flow takes both settings as its defaults (commit 43dd888), and on the layout of R69's and R70's RTL (build/y1) the global route's spread is 1.084 ns the routed core-domain skew 1.152 ns before its post-route repair, and 1.144 ns on its final database (flops 4.739 to 5.646 ns, survivor RAM 2's clock pin at 4.502 ns), still over the 0.6 ns limit
     - build/v3's route and ``make clock-report`` on it; build/v4's global route (run record "build/v3"); ``make clock-report`` on build/y1's final database
   * - R69
     - at a change of D or P, the interval that ends at the first pilot with the new settings was interpolated and its step rounded with that pilot's settings: the reader flags index 0 for both transmitters, so the estimator's pass start came twice per pilot pass and its second pulse formed the closed interval's length, parity and pilot half from the new descriptor (at 2/256 to 2/246, 11 wrong blocks of 123 at the interval's end)
     - serious
     - the pass starts on transmitter 1's first sample alone (commit 43dd888); the correlator counts each transmitter's index on its own, and the BMU's pass start is held off by its registered pass state, so no other per-pass event is taken from the flag alone
     - unit bench ``chest``: five pilot passes driven as the reader drives them, with D and P changing, and the closed interval's length, parity and pilot half checked after each; 8 errors on the RTL before the fix (run record "Settings of the interval that a pilot closes" in ``runs/bench.rst``)
   * - R70
     - an ADC reset in acquisition just after transmitter 1's pilot peak: the search kept its peak, countdown and line over the gap, placed the stream late by the samples lost, and the receiver sent every interval with chance-level blocks and no flag but the gap flag (4 of 48 random resets early in acquisition)
     - serious
     - a sample gap (ADC reset or watchdog) or an overflow stops the search for one cycle while it acquires, which clears its peak, confirmation and warm-up (commit 43dd888; plan, Channel estimation)
     - bench ``resets``: ADC resets at the start of pilot 0 and 62 and 70 samples into it, each followed by tracking, two exact intervals and the gap flag alone; fails on the RTL before the fix (run record "Sample gap in acquisition" in ``runs/bench.rst``)
   * - R71
     - build/y1's global route ended at -0.494 ns on the BMU's ``kappa_first_im`` bits: an o21ai_1 inside the kappa adder drove 0.157 pF (about 850 um) at 2.35 ns of slew, inside the library's 2.5 ns, for 1.8 ns of delay, and neither setup repair pass buffered that two-pin net
     - serious
     - none in the flow: build/y1's routed extraction read the path at -0.040 ns, its only setup miss, and the post-route repair's first round took it to +0.165 ns by sizing one gate; a design-rule repair at half the slew limit (commit 94b1bd8) was taken out again (commit cfb77cd) so that the flow stays the one that made build/y1
     - probe on build/y1's global-route database: the path from -0.494 to +0.072 ns with two buf_4 on the net; build/y1's extraction, repair and sign-off run (func setup +0.143 ns; run record "build/y1")
   * - R72
     - build/y1's sign-off run found one Metal2 spacing marker (M2.b, 0.21 um) that the router's own check passed: a wire 5 nm off the centre of its via on net ``_085125_`` left a 5 nm step 0.2099 um from an inner corner of the same net
     - serious
     - a metal patch stage after the post-route repair (``flow/metal_patch.py``, commit 5c99167) fills the step with one Metal2 rectangle on the net's own wire; the stage stops if the net or the point of its wire is not found, so it cannot land on another layout
     - build/y1's sign-off run (the marker, run record "build/y1"); ``make metal-patch-bad``; a sign-off run on the patched layout is still to come
