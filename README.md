# stcpm

stcpm is the detector chip of a dual-transmitter telemetry receiver. It takes 8-bit I/Q samples of two space-time coded Tier II multi-h CPM signals (quaternary, h = 4/16 and 5/16, 3RC) that reach one antenna over two paths, tracks both paths with their own interpolator, timing loop and pilot-based gain, and decodes both transmitters jointly in a 64-state trellis with per-survivor pi bits. It is one flat chip, `stcpm_chip`: 64 pads in IHP SG13G2 around a core of six units and seven SRAMs, clocked at 115.2 MHz.

![routed chip](runs/layout.png)

The routed chip of build/n1 (`make picture`): survivor RAMs on the east edge below the kept-free corner, sample buffers and gain RAM in the south-west, the signal pads on the open core edges and the supply pads in front of the SRAMs and the corner.

## Status

The chip is not signed off. Release 1.0 (commit 1ec105c, `runs/release.rst`) is still the last `make signoff` from a clean clone. The latest complete sign-off run is build/n1: the RTL and scripts of commit 300161d, placed, clocked and globally routed at three threads, then taken through the rest of `make signoff` (detailed route at 12 threads, finishing, hand-off, `signoff run --record` and our scripts). It ended SIGNOFF OPEN: 25 checks passed, and rtl, slack, clocks and electrical stay open under their pending rows. The post-route repair then passed its own check for the first time on that route, and the sign-off command's slack, electrical and clocks checks on a final database made from the repaired route give the figures marked "repaired" below (`runs/closure.rst`, "build/n1 routed, repaired and signed off"). `runs/signoff.csv` holds what build/n1's `--record` wrote.

Closed in build/n1:
- in the sign-off command: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals;
- our scripts: the floorplan check, scan shift through all four chains (5,882 to 5,883 flops, two lockup latches), the four-state reset simulation, 99.69% of flops behind clock gates, IR drop of 1.241% (VDD) and 1.389% (VSS) at 1.25 times full load against 2%, and 0.993% and 1.111% at full load against 1.6%;
- DRC with the main rules and density; the kit's extra rule sets, left out of `make signoff` because they take about four hours on this die (a release above 10,000 cells leaves them out too), last ran on build/p10c with no marker; the 866 Pad.fR markers inside the kit's pad cells are recommended rules that the check does not count;
- the landing check: a rehearsal of `.ci/run` on a clean clone with an empty HOME passed in 1,197 s at commit f3300d1 (the RTL on main, with every unit bench), with mutants at 27 of 30.

Open, each in `signoff/pending` with its figure:
- slack: func setup -0.791 ns at the slow corner on 66 endpoints (TNS -5.47 ns) repaired, led by the branch-metric unit's `product_high` and the ACS array's `read_x` inputs; -1.850 ns on 180 endpoints (TNS -59.95 ns) on the unrepaired route of the full run; hold -0.004 ns on one scan input at the fast corner repaired, -0.063 ns (slow) to -0.004 ns (fast) on 1 to 7 endpoints unrepaired;
- electrical: 23 slew and 12 capacitance misses at the slow corner repaired (61 and 19 unrepaired), and up to 6 capacitance misses at the typical and fast corners;
- clocks: the register clock at the shift ports lies 1.38 ns from the mean (limit 1.2 ns) at the ADC domain's `pair_valid`, whose test clock input sits on a leaf of the core tree in this layout (review R37);
- rtl: 14 registers differ from the RTL, all behind the sign-copy bits that commit da9a95b removes (review R41);
- our scripts: core-domain skew 3.143 ns against 0.6 ns (one ACS store group's gated net, 7.36 ns against a 99th percentile of 6.05 ns; review R43), idle power 21.6% against 20% (quarter rate 31.2% is within its limit); the RTL on main reads 16.3% at the tree stage (build/i1, `runs/closure.rst`).

Known functional weaknesses: the detector's floor of about 0.7% block errors at high SNR (design plan, Performance; review R20), and acquisition can put transmitter 2 on the grid point beyond its start, from which the timing loop needs more than the long case's four intervals to pull in, so the bench's long and noisy cases accept the model's decisions for each start (`model/gen_vectors.py`).

Main at this commit carries changes that no complete layout has yet, each with its review row: the ACS store's group selects registered one-hot a cycle ahead (R40), no register bits that copy a sign bit (R41), the estimator's idle power changes (R39, estimated at 4.8 mW less in idle, `runs/idle_power.rst`), the test clock inputs moved ahead of the core tree (R37), timing-driven placement with a fallback for OpenROAD's abort in it (R42), the tree's late balance cells taken out after its repair (R43), the post-route repair as the source of the final database (R45), and every unit bench in the landing check (R44). Through global route, build/t1 (all but the idle power changes, placed timing-driven) reads -0.668 ns with TNS -2.6 ns, hold met in both modes and a register spread of 0.542 ns after the tree, and build/i1 (this RTL, placed without timing-driven placement after its abort) reads -0.655 ns with TNS -37.4 ns, hold met in both modes and a spread of 0.529 ns (`runs/closure.rst`). build/t1 is detail-routed with no violation: before any post-route repair it misses setup only at the traceback's four read registers (-1.466 ns, TNS -5.2 ns against build/n1's -53.0 ns), with hold misses on scan inputs that the repair cleared on build/n1. The next step is one `make signoff` of this commit from a clean clone, which with the post-route repair takes about six and a half hours. The SRAM clock offsets count against the core-domain skew as `make clock-report` measures it; whether the 0.6 ns limit holds over the SRAM clock pins as well is open.

## RTL freeze

The RTL is frozen at commit e82efb7, the RTL of build/p2 and build/r2. At 52% utilization it gives a square core of 2479.68 x 2479.68 um and a die of 3206 x 3206 um (10,278,436 um2, pad ring and seal ring included), the outline that can join the limits as a goal on die_area_um2. Later RTL changes need a reason from a report, a review finding or a failing test. Commit 7408028 changed only the synthesis settings, so that every RTL register stays its own flop for the rtl check (97,594 logic cells against 96,827); the core and die stay the same (build/p9). Commit daf9d9f added only a simulation check to `stcpm_core` (review R30), inside a block that synthesis leaves out. Commits 5d7938a, e302282 and f790686 pipeline the channel-estimation unit for the setup paths that led global route on build/p10c (review R33, `runs/estimator_timing.rst`): 97,317 logic cells, the same core and die, and 211 cycles of estimation after a pilot, within Delta; commit 117f894 puts back the multiplier's third stage and the interpolator's difference operands, which that unit's own global route still needed (227 cycles). Commits 7c417cc to 10d7ef8 (merged at bfa83c2 and after it) give the correlator's spread gated nets local clock gates with the same enables, with the tree report of build/p10 as their reason (review R34, 223 to 324 gates, `runs/clock_gates.rst`, `runs/closure.rst`); on their own they synthesized to 98,201 logic cells and one floorplan step more, while merged with the pipelined estimator the cells fit the frozen outline, and commit 53fce50 makes the rate request one cycle per packet after the bench found it stuck (review R32). Commit 0448a35 registers the correlator's cross-term operand a cycle ahead of its multiples and moves the kappa products a stage earlier, for the cross-term paths that led global route on build/p11 (review R35, run record "Cross-term setup paths"): 97,483 logic cells and 2,511,004 um2 of cells, the same core and die, and the same tables at the same cycles. Commit 12ce21d turns five register bits that hold one value for every input into constants, because synthesis drops their flops and the rtl check of build/p10c reported the two bits at 1 (`runs/rtl_points.rst`). Commit 8459cce registers the ACS store's group selects one-hot a cycle ahead for the release's worst setup path (review R40), commit da9a95b holds the registers that copied a sign bit at the width of their values for the rtl check of build/n1 (R41), and commits 79c8708 to 197224c cut the estimator's idle clocking for the idle power miss (R39, `runs/idle_power.rst`): 98,465 logic cells (23,642 flops) and 2,529,493 um2 of cells, 52.24% of the same core.

## Targets and results

Figures come from build/n1 (the RTL and scripts of commit 300161d): its full sign-off run on the unrepaired route, the sign-off command's slack, electrical and clocks checks on the repaired route (build/signoff_eco), and our scripts on its final database with the hand-off SPEF (`runs/closure.rst`). Other runs are named where they appear; release 1.0's figures are in `runs/release.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), slow corner with OCV | func setup -0.791 ns on 66 endpoints, TNS -5.47 ns after the post-route repair; -1.850 ns, 180 endpoints, TNS -59.95 ns on the unrepaired route; build/t1 (main's flow, without the idle power changes) reads -0.668 ns, TNS -2.6 ns at global route and -1.466 ns, TNS -5.2 ns routed before repair, all at the traceback's read | build/n1 repaired (build/signoff_eco) and full run; build/t1 (`runs/closure.rst`) |
| placed timing | within 5% of the period (-0.43 ns) in both modes | func -0.238 ns, shift met; +0.100 ns for the RTL on main (build/i1), +0.120 ns timing-driven (build/t1) | build/n1; build/i1, build/t1 |
| scan shift | 25 MHz | setup met at every corner | build/n1 |
| hold | every corner | -0.004 ns at the fast corner on one scan input after the post-route repair, met at the slow corner; -0.063 ns (slow), -0.016 ns (typical), -0.004 ns (fast) on 1 to 7 endpoints unrepaired | build/n1 repaired and full run |
| ACS units N | 2 to 8 | 2 (FIGURE acs_units 2) | bench `+test=workload` |
| cycles per trellis step | at most 64/N + 8 = 40 | 40 (FIGURE symbol_cycles 40) | bench `+test=workload` |
| throughput 2000 / (period x C) | at least 5.76 Mbit/s | 5.76 Mbit/s by the formula; a step carries 4 bits, so the trellis capacity is 11.5 Mbit/s and the channel rate at SPS = 2 is 9.6 Mbit/s (payload 8.47 Mbit/s at D = 256, P = 34) | bench `+test=workload` |
| planned size | 196,000 cells (the first synthesis, 97,594, twice), at most 1.5 times that | 97,694 logic cells; 97,641 after the release (commit 9120cd4); 98,465 for the RTL on main (commit f3300d1) | size check of the release run; landing-check rehearsals |
| die area | at most 10,278,436 um2 | 3206 x 3206 um, 10,278,436 um2 | floorplan |
| core utilization | 52% | within 52 +- 2% on the placed database, core 2479.68 um; 52.24% expected from the cells of the RTL on main | `make check-floorplan` in build/n1; floorplan of build/i1 |
| kept-free corner | 6% of the core | 6.03%, hard blockage, outline (2233.98, 2233.98) to (2842.56, 2842.56) um | `make check-floorplan`; `doc/integration.rst` |
| skew in the core domain | 0.6 ns | 3.143 ns on the routed layout (slow SPEF), a survivor RAM pin earliest and one ACS store group's flops latest; over the flops 4.58 to 7.36 ns; 0.529 ns over the flops after the tree on main's RTL and scripts | `make clock-report` in build/n1; build/i1 |
| register clock at the shift ports | within 1.2 ns of the mean | 1.38 ns at the ADC domain's `pair_valid` (slow), repaired and unrepaired; after the tree on main both test clock domains are centred within 0.13 ns | build/n1; build/t1, build/i1 |
| flops behind clock gates | at least 95% | 99.69% (23,466 of 23,538) | `make clock-report` in build/n1 |
| SRAM enable in idle | none | none in the 12 bench runs (simulation check in `stcpm_core`, seen to fail on a bad copy) | `make bench`, `make sram-idle-bad` (`runs/bench.rst`) |
| idle power | at most 20% of full load | 21.6% (20.797 of 96.269 mW, typical SPEF); on the tree stage with placement parasitics the RTL on main reads 16.3% against 21.2% for the RTL before its idle changes | `make power` in build/n1, build/t1 and build/i1 (`runs/closure.rst`; method in `runs/power.rst`) |
| quarter-rate power | at most 40% of full load | 31.2%; sample-rate share C = -0.133; off 2.4% | `make power` in build/n1 |
| routing | no overflow, Metal1 to Metal5 | no global-route overflow, detailed route with no violation and no antenna net after three repair rounds, and after the post-route repair's two; routing and antenna pass | build/n1 |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | VDD 0.993% and 1.241%, VSS 1.111% and 1.389% at 1.0 and 1.25 times, fed at the pads; ir passes | `make ir-report` in build/n1 (`runs/closure.rst`; method in `runs/ir.rst`) |
| density | the kit's density rules | no marker (Activ 39.14%, Metal2 37.52%, Metal5 54.46%) | `make gds` in build/n1 |
| scan chains | four, balanced | chains of 5,882 to 5,883 flops shift through, scan_out low in func | `make scan-sim` in build/n1 |
| control outputs after reset | never unknown | every output known | `make xprop-sim` in build/n1 |
| DRC, LVS | no marker, every pin on its net | DRC passes with the main rules and density; LVS passes (24 of 24 items); the extra rule sets passed on build/p10c; 866 Pad.fR markers inside the kit's pad cells, which are recommended rules and not counted | build/n1; build/signoff_p10c_drc (`runs/closure.rst`) |
| mutants | at least 26 of 30 | 26 of 30 caught (four survivors), 18 of 20 in the control draw; 27 of 30 and 17 of 20 on the RTL on main | build/n1; landing-check rehearsal of commit f3300d1 |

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
| `make cts`, `make grt`, `make route` | clock tree with leaf splitting and latency balance, global route with design-rule, setup and hold repair on its own parasitics (hold in both modes), and detailed route on the placed database (`flow/Makefile.route.inc`) |
| `make final`, `make gds`, `make handoff`, `make picture` | final database, GDS with seal ring and fill, hand-off views, layout picture (`flow/Makefile.finish.inc`) |
| `make eco`, `make eco-check-bad` | post-route repair on extracted parasitics as a stage on `5_route.odb`, timed one corner and mode a session before and after, and rejected by `flow/eco_check.py` if setup or electrical misses end worse or the route is not clean; the check once on a recorded bad case. `make final` takes its database, so a rejected repair stops `make signoff`. Four runs were rejected (build/p10e, p10f, p10g, r1e); the fifth, on build/n1's route, passed (review R45) |
| `make scan-sim`, `make xprop-sim` | scan shift through every chain and the four-state reset simulation on a netlist, each with its bad-input run (`tests/Makefile.inc`) |
| `make power`, `make power-units`, `make power-groups`, `make clock-report` | power at idle, quarter and full rate, the same split by unit and clock tree, the estimator's split by register group and the tree's by the gates above it, core-domain skew and the gated-flop share (`flow/Makefile.report.inc`) |
| `make ir-report`, `make pad-list`, `make pad-table` | static IR drop of both rails at 1.0 and 1.25 times full load fed at the pads, the pad list from the final database and its table in `doc/interface.rst`, each with a bad-input run (`ir-report-bad`, `pad-list-bad`) |
| `make signoff` | everything from a clean checkout to GDS with the flow at 12 threads and the post-route repair, then `signoff run --record` in full on four cores (the kit's extra DRC rule sets left out) with the scripts above beside it; release 1.0 took 5 h 8 min without the repair, which adds about 80 minutes at four threads |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and shows it fails on a broken floorplan |
| `make sram-idle-bad` | the bench's idle SRAM check on a copy of the RTL with every SRAM chip enable held high, which must fail (`runs/bench.rst`) |
| `make unit` | every unit bench against its reference vectors: capture, estimation, branch metrics and ACS array at N = 2, 4 and 8, survivor memory and control (`tests/Makefile.inc`) |
| `make unit-chest`, `make unit-chest-bad` | the channel-estimation unit bench with its bound on the estimation time, and the same bench with the bound one cycle short, which must fail (`tests/Makefile.inc`) |
| `make tables`, `make vectors`, `make model` | regenerate the constants package, the bench vectors, and run the model's performance cases |

`build/` is scratch and is never committed.
