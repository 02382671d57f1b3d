# stcpm

stcpm is the detector chip of a dual-transmitter telemetry receiver. It takes 8-bit I/Q samples of two space-time coded Tier II multi-h CPM signals (quaternary, h = 4/16 and 5/16, 3RC) that reach one antenna over two paths, tracks both paths with their own interpolator, timing loop and pilot-based gain, and decodes both transmitters jointly in a 64-state trellis with per-survivor pi bits. It is one flat chip, `stcpm_chip`: 64 pads in IHP SG13G2 around a core of six units and seven SRAMs, clocked at 115.2 MHz.

![routed chip](runs/layout.png)

The routed chip (build/p10c finished as build/stcpm_chip, `make picture`): survivor RAMs on the east edge below the kept-free corner, sample buffers and gain RAM in the south-west, the signal pads on the open core edges and the supply pads in front of the SRAMs and the corner.

## Status

The chip is not signed off. The latest complete layout is build/p10c: the netlist of commit 7408028, its tree and global route of commits 9f7fdf6 and a753de1, routed with no router violation and no antenna net, and finished to GDS, SPEF and timing views by the scripts of commit 345939f (build/stcpm_chip). `signoff run` was run on it in three parts, because the first full run was killed by the kernel's out-of-memory handler: build/signoff_p10c (killed after 16 checks), build/signoff_p10c_b (the remaining checks except drc, four cores) and build/signoff_p10c_drc (drc alone). The figures, the causes read from the paths and the fixes are in `runs/closure.rst`; the runs are in `runs/runs.rst`.

On build/p10c, 23 checks pass, among them bench, coverage, equiv, gatesim, structure, crossings (after the fix of commit fc55458), clocks (the shift port skew of review R31 is met), placement, routing, antenna, grid, ir, power and lvs. Open:

- slack: func setup -1.273 ns at the slow corner on 459 endpoints (TNS -152 ns), led by the channel-estimation unit's multiplier and the ACS store's group-gate enables; hold -0.083 ns (slow), -0.063 ns (typical) and -0.076 ns (fast) in func on 11 to 59 scan inputs, and -0.276 ns in shift at the head of chain 0;
- electrical: 58 slew and 45 capacitance misses at the slow corner, 25 capacitance misses at the typical corner on survivor-RAM data outputs (111.6 fF against 64 fF);
- rtl: 25 of 23,342 registers differ from the RTL (2,669 on build/p4), all from two register bits held at 1 whose flops synthesis drops, which commit 12ce21d makes constants (`runs/rtl_points.rst`);
- drc: passes with no counted marker in every deck, the six extra rule sets and the wells included (build/signoff_p10c_drc, 14,203 s); the 866 Pad.fR markers inside the kit's pad cells are recommended rules that the check does not count. `make signoff` runs the main rules and density only, as a release does above 10,000 cells, since the extra rule sets take about four hours on this die;
- known functional weaknesses: the detector's floor of about 0.7% block errors at high SNR (design plan, Performance; review R20), and acquisition can put transmitter 2 on the grid point beyond its start, from which the timing loop needs more than the long case's four intervals to pull in, so the bench's long and noisy cases accept the model's decisions for each start (`model/gen_vectors.py`);
- our own scripts: core-domain skew 1.193 ns against 0.6 ns, idle power 22.5% against 20% (over a window now wholly in acquisition, `runs/power.rst`); quarter rate 31.7%, IR drop 1.217% (VDD) and 1.192% (VSS) at 1.25 times full load against 2%, scan shift and the four-state simulation pass.

Since build/p10c, the RTL pipelines the channel-estimation unit (review R33, placed func +0.032 ns against -0.371 ns), puts local clock gates on the correlator's spread gated nets (one gate per table column, staging column and pipeline section), and fixes a rate request that a second rate packet could leave pending forever (review R32). The flow buffers every SRAM data output in placement, repairs setup at global route with a margin of 0.3 ns measured on build/p10c, and has the post-route repair as a stage (`make eco`), whose two runs on build/p10c were rejected by its own check: they cleared most electrical misses and the fast corner's func hold, but the design-rule repair's small buffers lost 0.2 to 0.4 ns of setup, on the traceback's read and then on the ACS array's broadcast nets. build/p11 carries all of these but the last gate revision (RTL of commit acc0e38) through placement, tree and global route: the latest register before balance moved from 6.19 to 5.69 ns, the tree stage needed 5,782 hold buffers against 7,825, and global route ended with no overflow at -1.505 ns and TNS -66.4 ns against -1.134 ns and -124.7 ns on build/p10c. The worst paths are now the branch-metric unit's cross products, which have since taken a register stage like the estimator's (review R35), and the traceback's read of the survivor RAMs. build/p11 is not detail-routed yet (`runs/closure.rst`).

Closed:
- specification, interface, integration notes and review table (`doc/`), reference model with bench vectors;
- every unit at full size with N = 2 ACS units (`runs/cell_count.rst`); 97,694 logic cells at commit f283521, inside the planned size of 196,000, in the frozen outline;
- the chip bench: all 12 runs pass on the RTL, the synthesized and the final netlist, with the checks of no SRAM enable in idle (review R30) and a test-mode stay; coverage 98.89% of lines and 98.48% of branches;
- scan: four chains of 5,839 to 5,840 flops with two lockup latches, shifted through on the final database (`make scan-sim`, `runs/scan.rst`); the four-state reset simulation passes there too;
- floorplan: core 2479.68 um, die 3206 um (10,278,436 um2, the die-area goal), kept-free corner 6.03%, signal pads only in front of open core edge, rows 4 um from every SRAM and back-to-back SRAMs 4 um apart (`make check-floorplan`);
- global route with no overflow, detailed route with no violation and no antenna net, GDS with seal ring and fill that meets the density rules (build/p10c);
- LVS, IR drop and the power grid on build/p10c; the pad list of 64 pads (`doc/interface.rst`, `runs/handoff.rst`);
- shift port skew within 1.2 ns of the mean (review R31);
- 99.69% of flops behind clock gates;
- mutants: 26 of 30 on the RTL of commit bfa83c2 (`runs/mutants.rst`);
- the landing check: rehearsals of `.ci/run` on clean clones with an empty HOME passed in 989 s (commit acc0e38) and 1,161 s (commit f283521) under load (`runs/closure.rst`).

## RTL freeze

The RTL is frozen at commit e82efb7, the RTL of build/p2 and build/r2. At 52% utilization it gives a square core of 2479.68 x 2479.68 um and a die of 3206 x 3206 um (10,278,436 um2, pad ring and seal ring included), the outline that can join the limits as a goal on die_area_um2. Later RTL changes need a reason from a report, a review finding or a failing test. Commit 7408028 changed only the synthesis settings, so that every RTL register stays its own flop for the rtl check (97,594 logic cells against 96,827); the core and die stay the same (build/p9). Commit daf9d9f added only a simulation check to `stcpm_core` (review R30), inside a block that synthesis leaves out. Commits 5d7938a, e302282 and f790686 pipeline the channel-estimation unit for the setup paths that led global route on build/p10c (review R33, `runs/estimator_timing.rst`): 97,317 logic cells, the same core and die, and 211 cycles of estimation after a pilot, within Delta; commit 117f894 puts back the multiplier's third stage and the interpolator's difference operands, which that unit's own global route still needed (227 cycles). Commits 7c417cc to 10d7ef8 (merged at bfa83c2 and after it) give the correlator's spread gated nets local clock gates with the same enables, with the tree report of build/p10 as their reason (review R34, 223 to 324 gates, `runs/clock_gates.rst`, `runs/closure.rst`); on their own they synthesized to 98,201 logic cells and one floorplan step more, while merged with the pipelined estimator the cells fit the frozen outline, and commit 53fce50 makes the rate request one cycle per packet after the bench found it stuck (review R32). Commit 0448a35 registers the correlator's cross-term operand a cycle ahead of its multiples and moves the kappa products a stage earlier, for the cross-term paths that led global route on build/p11 (review R35, run record "Cross-term setup paths"): 97,483 logic cells and 2,511,004 um2 of cells, the same core and die, and the same tables at the same cycles. Commit 12ce21d turns five register bits that hold one value for every input into constants, because synthesis drops their flops and the rtl check of build/p10c reported the two bits at 1 (`runs/rtl_points.rst`).

## Targets and results

Figures of build/p10c come from its sign-off runs and our scripts on its final database (see Status); the later runs are named where they appear.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), slow corner with OCV | func setup -1.273 ns, 459 endpoints, TNS -152 ns on build/p10c (-5.55 ns on build/p4); build/p11 at global route -1.505 ns, TNS -66.4 ns (placed -0.374 ns) | build/signoff_p10c_b; build/p11 stage reports (`runs/closure.rst`) |
| placed timing | within 5% of the period (-0.43 ns) in both modes | func +0.032 ns (TNS 0), shift +1.293 ns at commit f790686; func -0.374 ns (TNS -1.1 ns), shift met in build/p11 (commit acc0e38) | `make place` (`runs/estimator_timing.rst`, `runs/closure.rst`) |
| scan shift | 25 MHz | setup met in every corner | build/signoff_p10c_b |
| hold | every corner | func -0.083 ns (slow), -0.063 ns (typical), -0.076 ns (fast); shift -0.276 ns (slow) at the head of chain 0 | build/signoff_p10c_b |
| ACS units N | 2 to 8 | 2 (FIGURE acs_units 2) | bench `+test=workload` |
| cycles per trellis step | at most 64/N + 8 = 40 | 40 (FIGURE symbol_cycles 40) | bench `+test=workload` |
| throughput 2000 / (period x C) | at least 5.76 Mbit/s | 5.76 Mbit/s by the formula; a step carries 4 bits, so the trellis capacity is 11.5 Mbit/s and the channel rate at SPS = 2 is 9.6 Mbit/s (payload 8.47 Mbit/s at D = 256, P = 34) | bench `+test=workload` |
| planned size | 196,000 cells (the first synthesis, 97,594, twice), at most 1.5 times that | 97,694 logic cells at commit f283521 (96,991 at acc0e38, 97,594 in build/p10c) | landing-check rehearsals; size check of build/signoff_p10c |
| die area | at most 10,278,436 um2 | 3206 x 3206 um, 10,278,436 um2 | floorplan |
| core utilization | 52% | 52.38% at global placement, core 2479.68 um | build/p10 |
| kept-free corner | 6% of the core | 6.03%, hard blockage, outline (2233.98, 2233.98) to (2842.56, 2842.56) um | `make check-floorplan`; `doc/integration.rst` |
| skew in the core domain | 0.6 ns | 1.193 ns on the routed layout (slow SPEF); 0.525 ns after the tree | `make clock-report` on build/p10c |
| flops behind clock gates | at least 95% | 99.69% (23,293 of 23,365) | `make clock-report` on build/p10c |
| SRAM enable in idle | none | none in the 12 bench runs (simulation check in `stcpm_core`, seen to fail on a bad copy) | `make bench`, `make sram-idle-bad` (`runs/bench.rst`) |
| idle power | at most 20% of full load | 22.5% (21.12 of 94.02 mW, typical SPEF, window wholly in acquisition) | `make power` on build/p10c (`runs/power.rst`) |
| quarter-rate power | at most 40% of full load | 31.7%; sample-rate share C = -0.136; off 2.5% | `make power` on build/p10c |
| routing | no overflow, Metal1 to Metal5 | no global-route overflow, detailed route with no violation and no antenna net; routing and antenna pass | build/p10c; build/signoff_p10c |
| IR drop | 2% at 1.25 times full load (1.6% at full load) | VDD 0.974% and 1.217%, VSS 0.954% and 1.192% at 1.0 and 1.25 times, fed at the pads; ir passes | `make ir-report` (`runs/ir.rst`); build/signoff_p10c_b |
| density | the kit's density rules | no marker (Activ 39.17%, Metal2 37.51%, Metal5 54.51%) | `make gds` on build/p10c |
| scan chains | four, balanced | chains of 5,839 to 5,840 flops shift through, scan_out low in func | `make scan-sim` on build/p10c's final database |
| control outputs after reset | never unknown | every output known | `make xprop-sim` on build/p10c's final database |
| DRC, LVS | no marker, every pin on its net | both pass; DRC with no counted marker in any deck, extra rule sets included (wells 0, against 219 wells faults on build/p4); 866 Pad.fR markers inside the kit's pad cells, which are recommended rules and not counted | build/signoff_p10c_b, build/signoff_p10c_drc (`runs/closure.rst`) |
| mutants | at least 26 of 30 | 26 of 30 on the RTL of commit bfa83c2 (25 of 30 on build/p10c's RTL) | landing-check rehearsal; build/signoff_p10c_b (`runs/mutants.rst`) |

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
| `make eco`, `make eco-check-bad` | post-route repair on extracted parasitics as a stage on `5_route.odb`, timed one corner and mode a session before and after, and rejected by `flow/eco_check.py` if setup or electrical misses end worse or the route is not clean; the check once on a recorded bad case. Its runs on build/p10c (build/p10e, build/p10f) were rejected, so `make final` still takes `5_route.odb` (`runs/closure.rst`) |
| `make scan-sim`, `make xprop-sim` | scan shift through every chain and the four-state reset simulation on a netlist, each with its bad-input run (`tests/Makefile.inc`) |
| `make power`, `make clock-report` | power at idle, quarter and full rate, core-domain skew and the gated-flop share (`flow/Makefile.report.inc`) |
| `make ir-report`, `make pad-list`, `make pad-table` | static IR drop of both rails at 1.0 and 1.25 times full load fed at the pads, the pad list from the final database and its table in `doc/interface.rst`, each with a bad-input run (`ir-report-bad`, `pad-list-bad`) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` in full and the scripts above |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and shows it fails on a broken floorplan |
| `make sram-idle-bad` | the bench's idle SRAM check on a copy of the RTL with every SRAM chip enable held high, which must fail (`runs/bench.rst`) |
| `make unit-chest`, `make unit-chest-bad` | the channel-estimation unit bench with its bound on the estimation time, and the same bench with the bound one cycle short, which must fail (`tests/Makefile.inc`) |
| `make tables`, `make vectors`, `make model` | regenerate the constants package, the bench vectors, and run the model's performance cases |

`build/` is scratch and is never committed.
