# stcpm

stcpm is the detector chip of a dual-transmitter telemetry receiver. It takes 8-bit I/Q samples of two space-time coded Tier II multi-h CPM signals (quaternary, h = 4/16 and 5/16, 3RC) that reach one antenna over two paths, tracks both paths with their own interpolator, timing loop and pilot-based gain, and decodes both transmitters jointly in a 64-state trellis with per-survivor pi bits. It is one flat chip, `stcpm_chip`: 64 pads in IHP SG13G2 around a core of six units and seven SRAMs, clocked at 115.2 MHz.

![routed chip](runs/layout.png)

The routed chip of build/y1 (`make picture`): survivor RAMs on the east edge below the kept-free corner, sample buffers and gain RAM in the south-west, the signal pads on the open core edges and the supply pads in front of the SRAMs and the corner.

## Status

The chip is not signed off. build/y1 is the layout of the present RTL (commit 43dd888, with the estimator fixes of review R65 and R69 and the search restart of R70): a clean clone, laid out at twelve threads, repaired after routing in two rounds, and taken through `make signoff` at commit 7d24ca6. That run ended SIGNOFF FAIL with 26 checks passed. Two failed. Clocks failed only because its pending row was still listed (the register clock at the shift ports is now within 0.805 ns of the mean), and the row is removed. DRC found one Metal2 spacing marker (M2.b) inside one net, a 5 nm step between a wire and its via that the router's own check passes (review R72). A metal patch stage after the repair (`flow/metal_patch.py`, commit 5c99167) fills that step. Neither `make signoff` nor the sign-off command's DRC has yet run on the patched layout, so no run of this RTL has given SIGNOFF PASS. Records: `runs/closure.rst`, "build/y1".

Release 1.0 (commit 1ec105c, `runs/release.rst`) is still the last release, and build/m1 (the RTL before the port fixes) the last run that ended SIGNOFF PASS.

Closed on build/y1 (sign-off run at commit 7d24ca6, our scripts on its final database):
- 26 sign-off checks: design, size, structure, equiv, antenna, crossings, placement, bench, grid, parasitics, electrical, slack, corners, coverage, rtl, power, constrained, exceptions, sdc, macros, routing, gatesim, ir, mutants, lvs and goals; the lock check had nothing to compare in that clone, and `make ci` runs it;
- func setup +0.143 ns at the slow corner, hold +0.075 ns slow and +0.050 ns fast in both modes, no slew, capacitance or fanout miss;
- the register clock at the shift ports, 0.805 ns from the mean against 1.2 ns (build/v2 1.346 ns), with the repair's test clock balance of commit fdfdd78 (review R66);
- our scripts: the floorplan check, scan shift through four chains of 5,936 to 5,937 flops, the four-state reset simulation, idle power 17.0% of full load (19.874 of 99.859 mW) against 20%, quarter rate 31.2% against 40%, IR drop 0.960% (VDD) and 0.925% (VSS) at full load against 1.6% and 1.200% and 1.157% at 1.25 times against 2%, and 99.55% of flops behind clock gates;
- the bench, all 12 runs, and every unit bench on the RTL of commit 43dd888 (tests of commit 42b9257).

Open:
- SIGNOFF PASS for the layout of the present RTL: `make signoff` on build/y1 with the metal patch (review R72), which is expected to remove the one DRC marker and leave every other figure as it is;
- our scripts (in `signoff/pending` as clock_skew): core-domain skew 1.144 ns on build/y1 against 0.6 ns, from survivor RAM 2's clock pin at 4.502 ns, which the tree puts 0.7 ns ahead of the flops for the survivor read, to a BMU register at 5.646 ns; the flops alone span 0.907 ns. Four attempts have missed (review R52): the late-branch trim of R43 (build/i1, 1.406 ns), the tree with no SRAM offset (build/o1, 1.282 ns, read setup -0.699 ns), a trim of the routed tree in the repair (build/w2 and build/sz, 1.150 to 1.180 ns, setup -0.109 to -0.153 ns, rejected), and buffers at the SRAM ends with no SRAM offset (probe build/mac, 0.766 ns over every pin, but the survivor RAM read missed by 0.330 ns). The flow now keeps the buffers at the SRAM ends with a survivor offset of 0.7 ns (R68), which gave build/y1's 1.144 ns against build/v1's 1.534 ns. What limits it: the routed clock differs from the tree's estimate, most where clock wires go round the SRAMs (review R55), and the survivor read needs its RAM's clock further ahead of the flops than the limit leaves. Whether the 0.6 ns limit covers the SRAM clock pins, which the tree offsets on purpose, is undecided, so our check counts them;
- the bench's runs take 51 s in the landing-check rehearsal of commit 42b9257 against the 40 s aim; the `pilots` check adds about 3 s to the `rates` run and the gap tries about 4 s to the `resets` run;
- the new checks of R69 and R70 are narrow: the estimator's unit bench switches the descriptor at one fixed point of the pass and its `long_pilot` check does not fail on the R69 fault, and the `resets` gap tries are three fixed offsets around pilot 0;
- the `pilots` check tests 34 to 66 only, and on its case only the interval that the new pilot closes catches the old fault (the opened interval had 9 wrong blocks, under its bound of 10);
- the metal patch names one net of build/y1's route, so a layout that routes differently stops at the patch stage and needs its own sign-off review of the router's steps (R72).

Known functional weaknesses: the detector's floor of about 0.7% block errors at high SNR (design plan, Performance; review R20), and acquisition can put either transmitter on the grid point beyond its start when that start lies near the middle of two grid points. Its first interval then decodes poorly, and the timing loop can need more than the long case's four intervals to pull it in, so the bench's long and noisy cases accept the model's decisions for each start (`model/gen_vectors.py`).

## RTL freeze

The RTL is frozen at commit e82efb7, the RTL of build/p2 and build/r2. At 52% utilization it gives a square core of 2479.68 x 2479.68 um and a die of 3206 x 3206 um (10,278,436 um2, pad ring and seal ring included), the outline that can join the limits as a goal on die_area_um2. Later RTL changes need a reason from a report, a review finding or a failing test. Commit 7408028 changed only the synthesis settings, so that every RTL register stays its own flop for the rtl check (97,594 logic cells against 96,827); the core and die stay the same (build/p9). Commit daf9d9f added only a simulation check to `stcpm_core` (review R30), inside a block that synthesis leaves out. Commits 5d7938a, e302282 and f790686 pipeline the channel-estimation unit for the setup paths that led global route on build/p10c (review R33, `runs/estimator_timing.rst`): 97,317 logic cells, the same core and die, and 211 cycles of estimation after a pilot, within Delta; commit 117f894 puts back the multiplier's third stage and the interpolator's difference operands, which that unit's own global route still needed (227 cycles). Commits 7c417cc to 10d7ef8 (merged at bfa83c2 and after it) give the correlator's spread gated nets local clock gates with the same enables, with the tree report of build/p10 as their reason (review R34, 223 to 324 gates, `runs/clock_gates.rst`, `runs/closure.rst`); on their own they synthesized to 98,201 logic cells and one floorplan step more, while merged with the pipelined estimator the cells fit the frozen outline, and commit 53fce50 makes the rate request one cycle per packet after the bench found it stuck (review R32). Commit 0448a35 registers the correlator's cross-term operand a cycle ahead of its multiples and moves the kappa products a stage earlier, for the cross-term paths that led global route on build/p11 (review R35, run record "Cross-term setup paths"): 97,483 logic cells and 2,511,004 um2 of cells, the same core and die, and the same tables at the same cycles. Commit 12ce21d turns five register bits that hold one value for every input into constants, because synthesis drops their flops and the rtl check of build/p10c reported the two bits at 1 (`runs/rtl_points.rst`). Commit 8459cce registers the ACS store's group selects one-hot a cycle ahead for the release's worst setup path (review R40), commit da9a95b holds the registers that copied a sign bit at the width of their values for the rtl check of build/n1 (R41), and commits 79c8708 to 197224c cut the estimator's idle clocking for the idle power miss (R39, `runs/idle_power.rst`): 98,465 logic cells (23,642 flops) and 2,529,493 um2 of cells, 52.24% of the same core.

The fixes for the faults found at the pads (review R56 to R62, merged at commits 85b6706 to 7757ee8) change the parser and host FIFO, the pilot search, the estimator, the capture FIFO and ADC side, the core's unit gates, the framer and the traceback: 99,314 logic cells (23,717 flops) and 2,544,656 um2 of cells, 52.50% of the same core and die (build/v1).

## Targets and results

Figures come from build/y1: a clean clone of commit 43dd888 (the present RTL and flow), routed and repaired there, with its final database, GDS, full sign-off run and our scripts at commit 7d24ca6 (`runs/closure.rst`, "build/y1"). That layout is the one before the metal patch of commit 5c99167, which changes one net's Metal2. Other runs are named where they appear; build/m1, the last passing sign-off (the RTL before the port fixes), and release 1.0 are in `runs/closure.rst` and `runs/release.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), slow corner with OCV | func setup +0.143 ns in sign-off; -0.494 ns at global route, -0.040 ns routed and +0.165 ns after the repair's two rounds by the flow's own extraction (review R71) | build/y1 |
| placed timing | within 5% of the period (-0.43 ns) in both modes | +0.110 ns, timing-driven, shift met | build/y1 |
| scan shift | 25 MHz | setup met at every corner (+3.561 ns at the slow corner) | build/y1 |
| hold | every corner | +0.075 ns slow and +0.050 ns fast in sign-off, both modes | build/y1 |
| ACS units N | 2 to 8 | 2 (FIGURE acs_units 2) | bench `+test=workload` |
| cycles per trellis step | at most 64/N + 8 = 40 | 40 (FIGURE symbol_cycles 40) | bench `+test=workload` |
| throughput 2000 / (period x C) | at least 5.76 Mbit/s | 5.76 Mbit/s by the formula; a step carries 4 bits, so the trellis capacity is 11.5 Mbit/s and the channel rate at SPS = 2 is 9.6 Mbit/s (payload 8.47 Mbit/s at D = 256, P = 34) | bench `+test=workload` |
| planned size | 196,000 cells (the first synthesis, 97,594, twice), at most 1.5 times that | 99,230 cells in the size check, buffers and ties aside | build/y1 |
| die area | at most 10,278,436 um2 | 3206 x 3206 um, 10,278,436 um2 | floorplan |
| core utilization | 52% | within 52 +- 2% on the placed database by the floorplan check; core 2479.68 um | `make check-floorplan` in build/y1 |
| kept-free corner | 6% of the core | 6.03%, hard blockage, outline (2233.98, 2233.98) to (2842.56, 2842.56) um | `make check-floorplan`; `doc/integration.rst` |
| skew in the core domain | 0.6 ns | missed: 1.144 ns (slow SPEF), from survivor RAM 2's clock pin at 4.502 ns to a BMU register at 5.646 ns; the flops alone 0.907 ns; build/v1 1.534 ns; four attempts missed (build/i1, build/o1, build/w2, probe build/mac at 0.766 ns with the read at -0.330 ns) | `make clock-report` on build/y1's final database; review R52, R55, R68 |
| register clock at the shift ports | within 1.2 ns of the mean | 0.805 ns at the slow corner in shift, the host FIFO's read-pointer synchronizer, 0 of 2,886 port registers over (build/v2 1.346 ns) | build/y1 |
| flops behind clock gates | at least 95% | 99.55% (23,644 of 23,752) | `make clock-report` in build/y1 |
| SRAM enable in idle | none | none in the 12 bench runs (simulation check in `stcpm_core`, seen to fail on a bad copy) | `make bench`, `make sram-idle-bad` (`runs/bench.rst`) |
| idle power | at most 20% of full load | 17.0% (19.874 of 99.859 mW, typical SPEF from the final database) | `make power` in build/y1 (method in `runs/power.rst`) |
| quarter-rate power | at most 40% of full load | 31.2% (33.598 mW); off 6.204 mW with the pads, 2.6% of the cells | `make power` in build/y1 |
| routing | no overflow, Metal1 to Metal5 | no global-route overflow, detailed route with no violation and no antenna net after three repair rounds, and after each of the post-route repair's two rounds | build/y1 |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | VDD 0.960% and 1.200%, VSS 0.925% and 1.157% at 1.0 and 1.25 times, fed at the pads | `make ir-report` in build/y1 (method in `runs/ir.rst`) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met in sign-off | build/y1 |
| density | the kit's density rules | no marker | `make gds` in build/y1 |
| scan chains | four, balanced | chains of 5,936 to 5,937 flops shift through, scan_out low in func | `make scan-sim` in build/y1 |
| control outputs after reset | never unknown | every output known | `make xprop-sim` in build/y1 |
| DRC, LVS | no marker, every pin on its net | LVS passes (24 of 24 items); DRC found one M2.b marker inside net `_085125_` (review R72), which the metal patch of commit 5c99167 fills, not yet checked; the extra rule sets passed on build/p10c; 866 Pad.fR markers inside the kit's pad cells, which are recommended rules and not counted | build/y1; build/signoff_p10c_drc (`runs/closure.rst`) |
| mutants | at least 26 of 30 | 28 of 30, and 18 of 20 in the control draw (one more equivalent, one set aside by rule) | build/y1 |

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | specification: signal format, trellis, units, memories, clocks, resets, test, floorplan |
| `doc/interface.rst` | pads, port timing, packets, registers, frames, where requests meet |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: pad ring, kept-free corner, bring-up, output timing, scan, hand-off views |
| `model/README.rst` | the reference model, its fixed-point rules and results |
| `runs/` | table of runs and a record of each run that decided something |

## Building and checking

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with its built-in slang front end), Verilator, Python 3 with NumPy, GNU make, and the sign-off command `signoff`, which judges the design (`signoff help`).

| command | what it does |
|---|---|
| `make ci` | the landing check, run by `.ci/run`: the chip testbench with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, every unit bench (`make unit`), then synthesis, floorplan and global placement legalized without timing repair or timing-driven placement in `build/ci` (8 threads), with the constraint checks, `signoff run --early` and the floorplan check on that database |
| `make bench` | the chip testbench on the RTL |
| `make place` | synthesis, floorplan and timing-driven placement in `build/flow/`, with placed timing in both modes; where OpenROAD aborts inside timing-driven global placement, the stage says so and places without it (review R42) |
| `make cts`, `make grt`, `make route` | clock tree with leaf splitting and latency balance, global route with design-rule, setup and hold repair on its own parasitics (hold in both modes), and detailed route on the placed database (`flow/Makefile.route.inc`); `FLOW_CTS_SRAM_ENDS` (1 by default) adds buffers at the SRAM ends for clock nets across an SRAM and `FLOW_CTS_SRAM_OFFSETS` (0.7 0.0 0.0 by default) puts the survivor RAMs' clocks 0.7 ns ahead of the flops and the other SRAMs' with them (review R55, R68); `FLOW_DRT_RESUME=1` lets `make route` go on from the first detailed route that a stopped session of the same build saved |
| `make final`, `make gds`, `make handoff`, `make picture` | final database, GDS with seal ring and fill, hand-off views, layout picture (`flow/Makefile.finish.inc`) |
| `make eco`, `make eco-check-bad`, `make split-nets-bad`, `make wire-order-bad` | post-route repair on extracted parasitics in two rounds, `5_route.odb` to `5_3_eco.odb` and then from that round's extraction to `5_4_eco.odb`, each: the ADC domain's own clock balance, the ADC and host test clock inputs centred on the port registers' mean, design rules, drivers still over a limit by the extraction, setup by sizing, hold in func and then in shift, and a reroute of the touched nets and of every net whose extraction falls in two parts (`flow/split_nets.py`); then every net that the extractor's own wire order leaves in parts is written again as one tree with the same geometry (`flow/wire_order.py`, review R51); each round timed one corner and mode a session before and after, and rejected by `flow/eco_check.py` if setup or electrical misses end worse, if the route is not clean or if a split net is left; each check once on a recorded or made bad case. A metal patch stage (`flow/metal_patch.py`, `5_5_patch.odb`) then fills the router's steps that sign-off's DRC found, on the nets it names, and stops on a layout that lacks them (`make metal-patch-bad`, review R72); `make final` takes its database, so a rejected repair stops `make signoff`. Four runs were rejected (build/p10e, p10f, p10g, r1e) before the fifth, on build/n1's route, passed (review R45); build/w2 and build/sz, which trimmed the routed clock tree, were rejected too |
| `make scan-sim`, `make xprop-sim` | scan shift through every chain and the four-state reset simulation on a netlist, each with its bad-input run (`tests/Makefile.inc`) |
| `make power`, `make power-units`, `make power-groups`, `make clock-report` | power at idle, quarter and full rate, the same split by unit and clock tree, the estimator's split by register group and the tree's by the gates above it, core-domain skew (every register clock pin, with the flops' own spread beside it) and the gated-flop share (`flow/Makefile.report.inc`) |
| `make ir-report`, `make pad-list`, `make pad-table` | static IR drop of both rails at 1.0 and 1.25 times full load fed at the pads, the pad list from the final database and its table in `doc/interface.rst`, each with a bad-input run (`ir-report-bad`, `pad-list-bad`) |
| `make signoff` | everything from a clean checkout to GDS with the flow at 12 threads and the post-route repair, then `signoff run --record` in full on four cores (the kit's extra DRC rule sets left out) with the scripts above beside it; on build/y1 the repair took 82 minutes at twelve threads, and final, GDS, hand-off views and the sign-off run with the scripts 2 h 49 min more (lvs, the last check, at 7,474 s); release 1.0 took 5 h 8 min without the repair |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and shows it fails on a broken floorplan |
| `make sram-idle-bad` | the bench's idle SRAM check on a copy of the RTL with every SRAM chip enable held high, which must fail (`runs/bench.rst`) |
| `make unit` | every unit bench against its reference vectors: capture, estimation, branch metrics and ACS array at N = 2, 4 and 8, survivor memory and control (`tests/Makefile.inc`) |
| `make unit-chest`, `make unit-chest-bad` | the channel-estimation unit bench with its bound on the estimation time, and the same bench with the bound one cycle short, which must fail (`tests/Makefile.inc`) |
| `make tables`, `make vectors`, `make model` | regenerate the constants package, the bench vectors, and run the model's performance cases |

`build/` is scratch and is never committed.
