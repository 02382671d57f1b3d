# stcpm

stcpm is the detector chip of a dual-transmitter telemetry receiver. It takes 8-bit I/Q samples of two space-time coded Tier II multi-h CPM signals (quaternary, h = 4/16 and 5/16, 3RC) that reach one antenna over two paths, tracks both paths with their own interpolator, timing loop and pilot-based gain, and decodes both transmitters jointly in a 64-state trellis with per-survivor pi bits. It is one flat chip, `stcpm_chip`: 64 pads in IHP SG13G2 around a core of six units and seven SRAMs, clocked at 115.2 MHz.

![routed chip](runs/layout.png)

The routed chip of build/n1 (`make picture`): survivor RAMs on the east edge below the kept-free corner, sample buffers and gain RAM in the south-west, the signal pads on the open core edges and the supply pads in front of the SRAMs and the corner.

## Status

The chip is not signed off. Release 1.0 (commit 1ec105c, `runs/release.rst`) is still the last `make signoff` from a clean clone, and build/n1 (the RTL and scripts of commit 300161d) is the latest run of the sign-off command in full: SIGNOFF OPEN with 25 checks passed (`runs/closure.rst`, "build/n1 routed, repaired and signed off"; `runs/signoff.csv` holds what its `--record` wrote).

The latest layout is build/i1: the RTL of commit f3300d1, placed, clocked and globally routed at eight threads, then taken through detailed route, the post-route repair (with the design-rule margin of commit 8f5e80b) and finishing at ten threads. Its GDS failed the density deck by 0.07% of Metal2 in five windows, and the fill of commit e82a8ab made it again from the same final database. The sign-off command then ran every check that does not read the GDS on it (build/signoff_i1; `runs/closure.rst`, "build/i1 routed, repaired and checked"). drc, lvs and the checks that need the whole run (goals, record) have not run on build/i1.

Closed:
- in build/n1's full run: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals;
- in build/i1: rtl (no register of the layout differs from the RTL, review R41), with placement, crossings, antenna, power, routing and ir passing again;
- our scripts on build/i1: idle power 16.3% of full load (15.679 of 95.984 mW, typical SPEF) against 20%, quarter rate 30.7% against 40%, and 99.70% of flops behind clock gates; scan shift, the four-state simulation and IR drop were still running on build/i1 at this commit;
- our scripts on build/n1: the floorplan check, scan shift through all four chains (5,882 to 5,883 flops, two lockup latches), the four-state reset simulation, 99.69% of flops behind clock gates, IR drop of 1.241% (VDD) and 1.389% (VSS) at 1.25 times full load against 2%, and 0.993% and 1.111% at full load against 1.6%;
- DRC with the main rules and density on build/n1; the kit's extra rule sets, left out of `make signoff` because they take about four hours on this die (a release above 10,000 cells leaves them out too), last ran on build/p10c with no marker; the 866 Pad.fR markers inside the kit's pad cells are recommended rules that the check does not count;
- the landing check: a rehearsal of `.ci/run` on a clean clone of commit 8f5e80b with an empty HOME passed in 1,839 s at low priority beside two layout runs, with mutants at 27 of 30 and every unit bench.

Open, each in `signoff/pending` with its figure:
- slack: func setup -0.247 ns at the slow corner on 22 endpoints (TNS -1.99 ns) on build/i1 after its repair, led by the ACS array's read network and the branch-metric unit's projection (-0.791 ns and TNS -5.47 ns on build/n1); hold -0.018 ns in shift on one endpoint;
- electrical: 3 slew misses on survivor RAM data inputs and 1 capacitance miss on build/i1 (23 and 12 on build/n1);
- clocks: the register clock at the shift ports lies 1.34 ns from the mean (limit 1.2 ns) at the host FIFO's `dropping_q` on build/i1, while the ADC domain, 1.38 ns off on build/n1, no longer leads (review R37);
- density: build/i1's GDS misses the density deck's M2Fil.h in four 800 um windows of the core centre (24.79% to 24.95% of Metal2 against 25%) with the larger Metal2 fill of commit e82a8ab, so drc and lvs have not run on it (`runs/closure.rst`);
- our scripts: core-domain skew 1.406 ns against 0.6 ns on build/i1, from a survivor RAM's clock pin, 1.1 ns ahead of the flops by design, to a branch-metric store flop (3.143 ns on build/n1).

Main at this commit carries changes that no routed layout has yet: the traceback's branch candidates registered beside each survivor RAM (review R46), timing-driven placement with one reweight at an overflow of 0.64, which places the present netlist where the default reweights made OpenROAD abort (R47), the post-route repair's design-rule margin (R48) and the larger Metal2 fill (R49). Through global route, build/x1 (build/i1's netlist with that placement) reads -0.284 ns with TNS -3.4 ns against build/i1's -0.655 ns and -37.4 ns, and build/k1 (commit 8f5e80b, four threads) reads -0.495 ns with TNS -6.3 ns, no overflow, and the traceback off the list with 1.37 ns of slack on its candidate registers. A clean clone of commit c6bd3fe ran `make grt` at the committed twelve threads in 71 minutes with the same figures as build/k1 to the last digit; the next step is `make signoff` of this commit from a clean clone, which with the post-route repair takes about six hours.

Known functional weaknesses: the detector's floor of about 0.7% block errors at high SNR (design plan, Performance; review R20), and acquisition can put transmitter 2 on the grid point beyond its start, from which the timing loop needs more than the long case's four intervals to pull in, so the bench's long and noisy cases accept the model's decisions for each start (`model/gen_vectors.py`).

## RTL freeze

The RTL is frozen at commit e82efb7, the RTL of build/p2 and build/r2. At 52% utilization it gives a square core of 2479.68 x 2479.68 um and a die of 3206 x 3206 um (10,278,436 um2, pad ring and seal ring included), the outline that can join the limits as a goal on die_area_um2. Later RTL changes need a reason from a report, a review finding or a failing test. Commit 7408028 changed only the synthesis settings, so that every RTL register stays its own flop for the rtl check (97,594 logic cells against 96,827); the core and die stay the same (build/p9). Commit daf9d9f added only a simulation check to `stcpm_core` (review R30), inside a block that synthesis leaves out. Commits 5d7938a, e302282 and f790686 pipeline the channel-estimation unit for the setup paths that led global route on build/p10c (review R33, `runs/estimator_timing.rst`): 97,317 logic cells, the same core and die, and 211 cycles of estimation after a pilot, within Delta; commit 117f894 puts back the multiplier's third stage and the interpolator's difference operands, which that unit's own global route still needed (227 cycles). Commits 7c417cc to 10d7ef8 (merged at bfa83c2 and after it) give the correlator's spread gated nets local clock gates with the same enables, with the tree report of build/p10 as their reason (review R34, 223 to 324 gates, `runs/clock_gates.rst`, `runs/closure.rst`); on their own they synthesized to 98,201 logic cells and one floorplan step more, while merged with the pipelined estimator the cells fit the frozen outline, and commit 53fce50 makes the rate request one cycle per packet after the bench found it stuck (review R32). Commit 0448a35 registers the correlator's cross-term operand a cycle ahead of its multiples and moves the kappa products a stage earlier, for the cross-term paths that led global route on build/p11 (review R35, run record "Cross-term setup paths"): 97,483 logic cells and 2,511,004 um2 of cells, the same core and die, and the same tables at the same cycles. Commit 12ce21d turns five register bits that hold one value for every input into constants, because synthesis drops their flops and the rtl check of build/p10c reported the two bits at 1 (`runs/rtl_points.rst`). Commit 8459cce registers the ACS store's group selects one-hot a cycle ahead for the release's worst setup path (review R40), commit da9a95b holds the registers that copied a sign bit at the width of their values for the rtl check of build/n1 (R41), and commits 79c8708 to 197224c cut the estimator's idle clocking for the idle power miss (R39, `runs/idle_power.rst`): 98,465 logic cells (23,642 flops) and 2,529,493 um2 of cells, 52.24% of the same core.

## Targets and results

Figures come from build/i1 (the RTL of commit f3300d1, repaired and finished with the scripts of commit 8f5e80b) where it has them: the sign-off command's checks that do not read the GDS (build/signoff_i1) and our scripts on its final database with SPEF written from it. The rest come from build/n1 (the RTL and scripts of commit 300161d) and its full sign-off run (`runs/closure.rst`). Other runs are named where they appear; release 1.0's figures are in `runs/release.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), slow corner with OCV | func setup -0.247 ns on 22 endpoints, TNS -1.99 ns after the post-route repair (-0.515 ns, TNS -9.2 ns before it); build/n1 -0.791 ns, TNS -5.47 ns repaired; on main build/k1 reads -0.495 ns, TNS -6.3 ns at global route | build/i1 (build/signoff_i1); build/n1; build/k1 (`runs/closure.rst`) |
| placed timing | within 5% of the period (-0.43 ns) in both modes | func -0.238 ns, shift met; +0.100 ns on build/i1; +0.101 ns for the RTL on main, timing-driven (build/k1) | build/n1; build/i1, build/k1 |
| scan shift | 25 MHz | setup met at every corner | build/n1 |
| hold | every corner | -0.018 ns in shift at the slow corner on one endpoint after the post-route repair, met in func at every corner | build/i1 (build/signoff_i1) |
| ACS units N | 2 to 8 | 2 (FIGURE acs_units 2) | bench `+test=workload` |
| cycles per trellis step | at most 64/N + 8 = 40 | 40 (FIGURE symbol_cycles 40) | bench `+test=workload` |
| throughput 2000 / (period x C) | at least 5.76 Mbit/s | 5.76 Mbit/s by the formula; a step carries 4 bits, so the trellis capacity is 11.5 Mbit/s and the channel rate at SPS = 2 is 9.6 Mbit/s (payload 8.47 Mbit/s at D = 256, P = 34) | bench `+test=workload` |
| planned size | 196,000 cells (the first synthesis, 97,594, twice), at most 1.5 times that | 97,694 logic cells; 97,641 after the release (commit 9120cd4); 98,465 for commit f3300d1; 97,369 (23,654 flops) for the RTL on main (commit 8f5e80b) | size check of the release run; landing-check rehearsals |
| die area | at most 10,278,436 um2 | 3206 x 3206 um, 10,278,436 um2 | floorplan |
| core utilization | 52% | within 52 +- 2% on the placed database, core 2479.68 um; 52.24% expected from the cells of the RTL on main | `make check-floorplan` in build/n1; floorplan of build/i1 |
| kept-free corner | 6% of the core | 6.03%, hard blockage, outline (2233.98, 2233.98) to (2842.56, 2842.56) um | `make check-floorplan`; `doc/integration.rst` |
| skew in the core domain | 0.6 ns | 1.406 ns on the routed layout (slow SPEF), from survivor RAM 1's clock pin at 4.197 ns (1.1 ns ahead of the flops by design) to a branch-metric store flop at 5.603 ns; 3.143 ns on build/n1; after the tree 0.529 ns over the flops on build/i1 and 0.555 ns on build/k1 | `make clock-report` in build/i1 and build/n1 |
| register clock at the shift ports | within 1.2 ns of the mean | 1.336 ns at the host FIFO's `dropping_q` (slow, 36 of 2,797 port registers over); 1.38 ns at the ADC domain's `pair_valid` on build/n1 | build/i1 (build/signoff_i1); build/n1 |
| flops behind clock gates | at least 95% | 99.70% (23,577 of 23,649) | `make clock-report` in build/i1 |
| SRAM enable in idle | none | none in the 12 bench runs (simulation check in `stcpm_core`, seen to fail on a bad copy) | `make bench`, `make sram-idle-bad` (`runs/bench.rst`) |
| idle power | at most 20% of full load | 16.3% (15.679 of 95.984 mW, typical SPEF from the final database); 21.6% on build/n1 | `make power` in build/i1 and build/n1 (`runs/closure.rst`; method in `runs/power.rst`) |
| quarter-rate power | at most 40% of full load | 30.7%; sample-rate share C = -0.087; off 1.9% | `make power` in build/i1 |
| routing | no overflow, Metal1 to Metal5 | no global-route overflow, detailed route with no violation and no antenna net after three repair rounds, and after the post-route repair's two; routing and antenna pass | build/n1 |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | VDD 0.993% and 1.241%, VSS 1.111% and 1.389% at 1.0 and 1.25 times, fed at the pads; ir passes | `make ir-report` in build/n1 (`runs/closure.rst`; method in `runs/ir.rst`) |
| density | the kit's density rules | no marker (Activ 39.14%, Metal2 37.52%, Metal5 54.46%) | `make gds` in build/n1 |
| scan chains | four, balanced | chains of 5,882 to 5,883 flops shift through, scan_out low in func | `make scan-sim` in build/n1 |
| control outputs after reset | never unknown | every output known | `make xprop-sim` in build/n1 |
| DRC, LVS | no marker, every pin on its net | DRC passes with the main rules and density; LVS passes (24 of 24 items); the extra rule sets passed on build/p10c; 866 Pad.fR markers inside the kit's pad cells, which are recommended rules and not counted | build/n1; build/signoff_p10c_drc (`runs/closure.rst`) |
| mutants | at least 26 of 30 | 27 of 30 and 18 of 20 in the control draw on the RTL on main; 26 of 30 in build/n1's full run | landing-check rehearsal of commit 8f5e80b; build/n1 |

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
