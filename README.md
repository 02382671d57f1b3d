# stcpm

stcpm is the detector chip of a dual-transmitter telemetry receiver. It takes 8-bit I/Q samples of two space-time coded Tier II multi-h CPM signals (quaternary, h = 4/16 and 5/16, 3RC) that reach one antenna over two paths, tracks both paths with their own interpolator, timing loop and pilot-based gain, and decodes both transmitters jointly in a 64-state trellis with per-survivor pi bits. It is one flat chip, `stcpm_chip`: 64 pads in IHP SG13G2 around a core of six units and seven SRAMs, clocked at 115.2 MHz.

![routed chip](runs/layout.png)

The routed chip of release 1.0 (`make picture`): survivor RAMs on the east edge below the kept-free corner, sample buffers and gain RAM in the south-west, the signal pads on the open core edges and the supply pads in front of the SRAMs and the corner.

## Status

Release 1.0 is commit 1ec105c, built from a clean clone by one `make signoff` run (`runs/release.rst`). The chip is not signed off: the run ended SIGNOFF FAIL, with 25 checks passed, clocks failed, and rtl, slack and electrical open. The figures below come from that run unless another run is named, and `runs/signoff.csv` holds what its `--record` wrote.

Closed in release 1.0:
- in the sign-off command: lock, design, size, structure, equiv, bench, crossings, antenna, coverage, grid, placement, parasitics, corners, exceptions, constrained, sdc, power, macros, ir, routing, gatesim, mutants, drc, lvs and goals;
- our scripts: the floorplan check, scan shift through all four chains (5,849 to 5,850 flops, two lockup latches), the four-state reset simulation, 99.69% of flops behind clock gates, IR drop of 1.693% (VDD) and 1.148% (VSS) at 1.25 times full load against 2%, and 1.354% and 0.918% at full load against 1.6%;
- DRC with the main rules and density on the release GDS; the kit's extra rule sets, left out of `make signoff` because they take about four hours on this die (a release above 10,000 cells leaves them out too), last ran on build/p10c with no marker; the 866 Pad.fR markers inside the kit's pad cells are recommended rules that the check does not count;
- the landing check: a rehearsal of `.ci/run` on a clean clone with an empty HOME passed in 1,027 s at commit 9120cd4 (the RTL after the release), and mutants reach the bar there.

Open in release 1.0, each in `signoff/pending` with its figure:
- slack: func setup -1.298 ns at the slow corner on 250 endpoints (TNS -69.85 ns, against -1.273 ns and -152 ns on build/p10c), led by the ACS store's group-gate enables, the ACS read network and the traceback's read; hold -0.114 to -0.121 ns at every corner and mode on 2 to 19 endpoints;
- electrical: 108 slew and 25 capacitance misses at the slow corner, 1 slew and 12 capacitance misses at the typical corner;
- clocks: the register clock at the shift ports lies up to 2.002 ns from the mean (limit 1.2 ns) on the falling-edge ADC flops, whose domain's tree came out late and spread in this layout; the check passed on build/p10c;
- rtl: 39 of 23,364 registers differ from the RTL, 25 of them fixed in the RTL since (commit 12ce21d, `runs/rtl_points.rst`) and 14 not yet traced;
- our scripts: core-domain skew 1.137 ns against 0.6 ns, idle power 21.9% against 20% (the clock tree and the estimator's pilot search carry most of it, `runs/power.rst`); quarter rate 31.3% is within its limit;
- post-route repair: `make eco` is a stage, but none of its four runs passed its own check, so the final database is the unrepaired route; the fourth (build/r1e, on the release route) took TNS from -61.9 to -23.4 ns, met func hold and cleared four fifths of the electrical misses, but the ACS group-gate enable lost 0.25 ns and one antenna net was left (`runs/closure.rst`).

Known functional weaknesses: the detector's floor of about 0.7% block errors at high SNR (design plan, Performance; review R20), and acquisition can put transmitter 2 on the grid point beyond its start, from which the timing loop needs more than the long case's four intervals to pull in, so the bench's long and noisy cases accept the model's decisions for each start (`model/gen_vectors.py`).

After the release, main carries RTL and flow changes that are not in a routed layout yet: the cross-term register stage (review R35), the estimator's third multiplier stage, the five constant register bits of the rtl points, the SRAM clocks 1.1 ns (survivor RAMs) and 0.7 ns (gain RAM) ahead of the flops for their read paths (`runs/sram_clock.rst`), the frozen outline as a floorplan input, longer chain-head delay lines and the fourth post-route repair's rules. Through global route (build/n1) they read -0.994 ns with TNS -32.5 ns and hold met in both modes, against -1.005 ns and -61.5 ns for the release run at the same stage (`runs/closure.rst`). The SRAM clock offsets count against the core-domain skew as `make clock-report` measures it today; whether the 0.6 ns limit should hold over the SRAM clock pins as well is open.

## RTL freeze

The RTL is frozen at commit e82efb7, the RTL of build/p2 and build/r2. At 52% utilization it gives a square core of 2479.68 x 2479.68 um and a die of 3206 x 3206 um (10,278,436 um2, pad ring and seal ring included), the outline that can join the limits as a goal on die_area_um2. Later RTL changes need a reason from a report, a review finding or a failing test. Commit 7408028 changed only the synthesis settings, so that every RTL register stays its own flop for the rtl check (97,594 logic cells against 96,827); the core and die stay the same (build/p9). Commit daf9d9f added only a simulation check to `stcpm_core` (review R30), inside a block that synthesis leaves out. Commits 5d7938a, e302282 and f790686 pipeline the channel-estimation unit for the setup paths that led global route on build/p10c (review R33, `runs/estimator_timing.rst`): 97,317 logic cells, the same core and die, and 211 cycles of estimation after a pilot, within Delta; commit 117f894 puts back the multiplier's third stage and the interpolator's difference operands, which that unit's own global route still needed (227 cycles). Commits 7c417cc to 10d7ef8 (merged at bfa83c2 and after it) give the correlator's spread gated nets local clock gates with the same enables, with the tree report of build/p10 as their reason (review R34, 223 to 324 gates, `runs/clock_gates.rst`, `runs/closure.rst`); on their own they synthesized to 98,201 logic cells and one floorplan step more, while merged with the pipelined estimator the cells fit the frozen outline, and commit 53fce50 makes the rate request one cycle per packet after the bench found it stuck (review R32). Commit 0448a35 registers the correlator's cross-term operand a cycle ahead of its multiples and moves the kappa products a stage earlier, for the cross-term paths that led global route on build/p11 (review R35, run record "Cross-term setup paths"): 97,483 logic cells and 2,511,004 um2 of cells, the same core and die, and the same tables at the same cycles. Commit 12ce21d turns five register bits that hold one value for every input into constants, because synthesis drops their flops and the rtl check of build/p10c reported the two bits at 1 (`runs/rtl_points.rst`).

## Targets and results

Figures come from the release 1.0 run (commit 1ec105c, `runs/release.rst`): its sign-off run (build/signoff_full of that clone) and our scripts on its final database with the hand-off SPEF. Other runs are named where they appear.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), slow corner with OCV | func setup -1.298 ns, 250 endpoints, TNS -69.85 ns (build/p10c: -1.273 ns, TNS -152 ns); the RTL after the release reads -0.994 ns, TNS -32.5 ns at global route (build/n1) | release run; build/n1 (`runs/closure.rst`) |
| placed timing | within 5% of the period (-0.43 ns) in both modes | func -0.319 ns after the last placement repair round; build/n1 -0.238 ns, shift met | release run; build/n1 |
| scan shift | 25 MHz | setup met at every corner | release run |
| hold | every corner | func -0.118 ns (slow), -0.114 ns (typical), -0.121 ns (fast); shift the same, on 2 to 19 endpoints | release run |
| ACS units N | 2 to 8 | 2 (FIGURE acs_units 2) | bench `+test=workload` |
| cycles per trellis step | at most 64/N + 8 = 40 | 40 (FIGURE symbol_cycles 40) | bench `+test=workload` |
| throughput 2000 / (period x C) | at least 5.76 Mbit/s | 5.76 Mbit/s by the formula; a step carries 4 bits, so the trellis capacity is 11.5 Mbit/s and the channel rate at SPS = 2 is 9.6 Mbit/s (payload 8.47 Mbit/s at D = 256, P = 34) | bench `+test=workload` |
| planned size | 196,000 cells (the first synthesis, 97,594, twice), at most 1.5 times that | 97,694 logic cells; 97,641 after the release (commit 9120cd4) | size check of the release run; landing-check rehearsal |
| die area | at most 10,278,436 um2 | 3206 x 3206 um, 10,278,436 um2 | floorplan |
| core utilization | 52% | within 52 +- 2% on the placed database, core 2479.68 um; 52.03% expected from the cells after the release | `make check-floorplan` in the release run; floorplan of build/n1 |
| kept-free corner | 6% of the core | 6.03%, hard blockage, outline (2233.98, 2233.98) to (2842.56, 2842.56) um | `make check-floorplan`; `doc/integration.rst` |
| skew in the core domain | 0.6 ns | 1.137 ns on the routed layout (slow SPEF); 0.616 ns over the flops after the tree | `make clock-report` in the release run |
| register clock at the shift ports | within 1.2 ns of the mean | 2.002 ns (slow), 1.348 ns (typical) at the falling-edge ADC flops; passed on build/p10c | release run |
| flops behind clock gates | at least 95% | 99.69% (23,334 of 23,406) | `make clock-report` in the release run |
| SRAM enable in idle | none | none in the 12 bench runs (simulation check in `stcpm_core`, seen to fail on a bad copy) | `make bench`, `make sram-idle-bad` (`runs/bench.rst`) |
| idle power | at most 20% of full load | 21.9% (20.864 of 95.171 mW, typical SPEF, window wholly in acquisition) | `make power` in the release run (`runs/power.rst`) |
| quarter-rate power | at most 40% of full load | 31.3%; sample-rate share C = -0.135; off 2.4% | `make power` in the release run |
| routing | no overflow, Metal1 to Metal5 | no global-route overflow, detailed route with no violation and no antenna net after three repair rounds; routing and antenna pass | release run |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | VDD 1.354% and 1.693%, VSS 0.918% and 1.148% at 1.0 and 1.25 times, fed at the pads; ir passes | `make ir-report` in the release run (`runs/ir.rst`) |
| density | the kit's density rules | no marker (Activ 39.14%, Metal2 37.52%, Metal5 54.50%) | `make gds` in the release run |
| scan chains | four, balanced | chains of 5,849 to 5,850 flops shift through, scan_out low in func | `make scan-sim` in the release run |
| control outputs after reset | never unknown | every output known | `make xprop-sim` in the release run |
| DRC, LVS | no marker, every pin on its net | DRC passes with the main rules and density; LVS passes (24 of 24 items); the extra rule sets passed on build/p10c; 866 Pad.fR markers inside the kit's pad cells, which are recommended rules and not counted | release run; build/signoff_p10c_drc (`runs/closure.rst`) |
| mutants | at least 26 of 30 | 26 of 30 caught (four survivors, one more proved equivalent), 18 of 20 in the control draw | release run; the check passes in the landing-check rehearsal of commit 9120cd4 |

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
| `make ci` | the landing check, run by `.ci/run`: the chip testbench with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, then synthesis, floorplan and global placement legalized without timing repair in `build/ci` (8 threads), with the constraint checks, `signoff run --early` and the floorplan check on that database |
| `make bench` | the chip testbench on the RTL |
| `make place` | synthesis, floorplan and placement in `build/flow/`, with placed timing in both modes |
| `make cts`, `make grt`, `make route` | clock tree with leaf splitting and latency balance, global route with design-rule, setup and hold repair on its own parasitics (hold in both modes), and detailed route on the placed database (`flow/Makefile.route.inc`) |
| `make final`, `make gds`, `make handoff`, `make picture` | final database, GDS with seal ring and fill, hand-off views, layout picture (`flow/Makefile.finish.inc`) |
| `make eco`, `make eco-check-bad` | post-route repair on extracted parasitics as a stage on `5_route.odb`, timed one corner and mode a session before and after, and rejected by `flow/eco_check.py` if setup or electrical misses end worse or the route is not clean; the check once on a recorded bad case. Its runs on build/p10c (build/p10e, build/p10f, build/p10g) and on the release route (build/r1e) were rejected, so `make final` still takes `5_route.odb` (`runs/closure.rst`) |
| `make scan-sim`, `make xprop-sim` | scan shift through every chain and the four-state reset simulation on a netlist, each with its bad-input run (`tests/Makefile.inc`) |
| `make power`, `make power-units`, `make power-groups`, `make clock-report` | power at idle, quarter and full rate, the same split by unit and clock tree, the estimator's split by register group and the tree's by the gates above it, core-domain skew and the gated-flop share (`flow/Makefile.report.inc`) |
| `make ir-report`, `make pad-list`, `make pad-table` | static IR drop of both rails at 1.0 and 1.25 times full load fed at the pads, the pad list from the final database and its table in `doc/interface.rst`, each with a bad-input run (`ir-report-bad`, `pad-list-bad`) |
| `make signoff` | everything from a clean checkout to GDS with the flow at 12 threads, then `signoff run --record` in full on four cores (the kit's extra DRC rule sets left out) with the scripts above beside it; it took 5 h 8 min for release 1.0 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and shows it fails on a broken floorplan |
| `make sram-idle-bad` | the bench's idle SRAM check on a copy of the RTL with every SRAM chip enable held high, which must fail (`runs/bench.rst`) |
| `make unit-chest`, `make unit-chest-bad` | the channel-estimation unit bench with its bound on the estimation time, and the same bench with the bound one cycle short, which must fail (`tests/Makefile.inc`) |
| `make tables`, `make vectors`, `make model` | regenerate the constants package, the bench vectors, and run the model's performance cases |

`build/` is scratch and is never committed.
