# stcpm

stcpm is the detector chip of a dual-transmitter telemetry receiver. It takes 8-bit I/Q samples of two space-time coded Tier II multi-h CPM signals (quaternary, h = 4/16 and 5/16, 3RC) that reach one antenna over two paths, tracks both paths with their own interpolator, timing loop and pilot-based gain, and decodes both transmitters jointly in a 64-state trellis with per-survivor pi bits. It is one flat chip, `stcpm_chip`: 64 pads in IHP SG13G2 around a core of six units and seven SRAMs, clocked at 115.2 MHz.

![routed chip](runs/layout.png)

The routed chip (build/p7g, `make picture`): survivor RAMs on the east edge below the kept-free corner, sample buffers and gain RAM in the south-west, the signal pads on the open core edges and the supply pads in front of the SRAMs and the corner.

## Status

The chip is routed, filled and sealed, and `signoff run` has run in full on it; it is not signed off. The routed layout is build/p4: the RTL of commit e82efb7, the floorplan and global-route scripts of commits 02ea94a and ddc62ef, routed with no router violation, its GDS filled by the script of commit 6d9c5f3. The sign-off figures below come from `signoff run signoff/stcpm_chip.toml --record` on that layout from a clean worktree of commit 6d9c5f3 (build/signoff_full2, `runs/signoff.rst`, `runs/signoff.csv`), the own scripts from `make scan-sim`, `xprop-sim`, `power` and `clock-report` on its final database with the hand-off SPEF. The runs are in `runs/runs.rst` and `runs/route.rst`.

The flow of commit 9ddee0a answers that run's failures (review R24 to R27): wells halo and gap round the SRAMs, port budgets at the pad, split clock leaves, repair on the global route's parasitics. Its second layout, build/p7g, takes the placement and tree of build/p6 through global route with delay lines at the head of scan chain 0 (commit 425af68), the detailed route (no violation, no antenna net) and the GDS (no density marker). Its sign-off run was cut off by a machine shutdown after 17 checks had reported; none of the four that failed on build/p4 for structure, antenna, sdc and routing fails there (`runs/signoff.rst`).

Placed timing now meets its goal of 5% of the period (-0.43 ns) in both modes: build/p9, `make place` at commit 7408028, reads -0.371 ns in func (TNS -3.7 ns) and +1.247 ns in shift at the slow corner with scan flops, clock gates, 5% derates and 0.26 ns uncertainty (`runs/place_timing.rst`); the landing check reproduced the same placement. The gain comes from removing chained repair buffers after each setup repair and continuing by sizing (review R28). build/p8 took that placement repair through the tree and global route: -0.437 ns after the tree and -1.083 ns at global route (`runs/route.rst`). build/p10b carries the netlist of commit 7408028 through the tree, with the test clock inputs delayed so that the ADC and host domains meet the shift port skew (review R31), and through global route with no overflow: func setup -1.134 ns, hold met at the fast corner alone (-0.247 ns on three output ports in the two-corner session), shift met (commit 9f7fdf6, `runs/route.rst`). build/p10c repeats that global route with the output ports out of the two-corner hold repair and is detail-routed with no violation and no antenna violation; its timing on extracted parasitics, its GDS and its sign-off are still to come.

Closed:
- specification, interface and review table (`doc/`), reference model with bench vectors;
- every unit at full size with N = 2 ACS units, chosen by the planned-size rule from 132,991 logic cells at N = 4 and 110,722 at N = 2 (`runs/cell_count.rst`);
- the chip bench: all 12 runs pass on the RTL, with the check of no SRAM enable in idle (review R30), and on the synthesized and the final netlist in the sign-off gate simulation; coverage 98.85% of lines and 97.23% of branches;
- scan: four chains of 5,810 to 5,811 flops with two lockup latches, the ADC falling-edge flops first in chain 0, shifted through on the final database (`make scan-sim`, `runs/scan.rst`); the four-state reset simulation passes there too;
- placed timing within 5% of the period in both modes: func -0.371 ns, shift +1.247 ns (build/p9, commit 7408028);
- floorplan: core 2479.68 um, die 3206 um, kept-free corner 6.03%, signal pads only in front of open core edge, rows 4 um from every SRAM and back-to-back SRAMs 4 um apart (`make check-floorplan` on build/p6);
- global route with no overflow after the clock tree (review R8), in build/p4, build/p6, build/p8 and build/p10b (`runs/route.rst`, `runs/congestion.png` of build/p10b);
- detailed route with no violation, GDS with seal ring and fill that meets the density rules and the fill width and space rules (`runs/gds.rst`); in build/p7g also no antenna net after three repair rounds;
- LVS of build/p4 with the refilled GDS;
- in `signoff run`: lock, design, bench, coverage, gatesim, size, equiv, placement, macros, grid, ir, parasitics, corners, power, exceptions, constrained, crossings, goals, lvs on build/p4; structure, antenna, sdc and routing on build/p7g, whose run stopped before slack, electrical, equiv, grid, parasitics, lvs and goals had reported;
- 99.69% of flops behind clock gates.

Open (each with its figure in `signoff/pending`):
- setup in func on a routed layout: -5.55 ns at the slow corner on build/p4, 1,530 endpoints, on the ACS store's write-group broadcast; at global route on its own parasitics build/p6 (and build/p7g) read -1.905 ns, build/p8, with the placement repair of commit 425af68, -1.083 ns (TNS -132.2 ns), and build/p10b -1.134 ns (TNS -124.7 ns), on the estimator's correlator multiplier and accumulators, which commit 117f894 pipelines (review R32): its global route reads -0.799 ns (TNS -61.7 ns) with the estimation unit at -0.68 ns and hold -0.133 ns in func, -0.050 ns in shift; not yet read on a routed layout after the placement repair;
- hold on build/p4: -0.378 ns (slow), -0.151 ns (fast), about 160 endpoints in each mode; recovery -0.065 ns on 16 reset pins; at global route build/p7g reads -0.028 ns in func and -0.025 ns in shift (delay lines at the chain head, from -4.339 ns), build/p8 -0.137 ns in func with the hold repair capped at 0.3% of the cells, build/p10b -0.247 ns in func on `out_valid`, `out_d[2]` and `out_d[3]` against the forwarded `out_clk` after 769 hold buffers (cap 0.5%), a reading of the two-corner session that a session with the fast corner alone puts at +7.0 ns, and met in shift;
- electrical: 214 slew, 112 capacitance and 9 fan-out misses at the slow corner on build/p4, not reported on build/p7g;
- clocks: register clock at the shift ports 1.668 ns from the mean against 1.2 ns on the falling-edge ADC flops (build/p7g; the clock slew item passes there); the tree stage of commit 9f7fdf6 delays the test clock inputs, which brings both test-clocked domains within -0.922 and +0.800 ns of the mean on build/p10b's tree at placement parasitics (review R31), not yet read by the clocks check; core-domain skew on build/p4's final layout 1.484 ns against 0.6 ns;
- drc: 219 wells faults where build/p4's rows stand 1 um from the SRAMs; build/p7g keeps 4 um and is not yet checked;
- rtl: 2,669 registers reported to differ from the RTL on build/p4; the traced causes lie in synthesis (register merging, state recoding, memory widening), which commit 7408028 turns off (`runs/cell_count.rst`), not yet checked on a layout;
- a post-route repair (``flow/eco.tcl`` on extracted parasitics) took hold to -0.192 ns and cleared the slew and capacitance misses in a trial (build/p4eco), but setup fell to -10.86 ns on the same broadcast, so it is not in the final layout;
- idle power, mutants (25 of 30 against 26), and the detector's floor of about 0.7% block errors at high SNR (design plan, Performance; review R20);
- the cell count is 3 times the planned 33,000 and within about 1,400 of the size limit.

## RTL freeze

The RTL is frozen at commit e82efb7, the RTL of build/p2 and build/r2. At 52% utilization it gives a square core of 2479.68 x 2479.68 um and a die of 3206 x 3206 um (10,278,436 um2, pad ring and seal ring included), the outline that can join the limits as a goal on die_area_um2. Later RTL changes need a reason from a report, a review finding or a failing test. Commit 7408028 changed only the synthesis settings, so that every RTL register stays its own flop for the rtl check (97,594 logic cells against 96,827); the core and die stay the same (build/p9). Commit daf9d9f added only a simulation check to `stcpm_core` (review R30), inside a block that synthesis leaves out. Commits 5d7938a, e302282, f790686 and 117f894 pipeline the channel-estimation unit for the setup paths that led global route on build/p10c (review R32, `runs/estimator_timing.rst`): 97,231 logic cells, the same core and die, and 227 cycles of estimation after a pilot, within Delta. At global route its layout (build/flow, commit 117f894) reads -0.799 ns (TNS -61.7 ns), now led by the traceback and the branch-metric unit, with the estimation unit's worst path at -0.68 ns.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), slow corner with OCV | func setup -5.55 ns, 1,530 endpoints on the routed layout of build/p4 (-1.440 ns placed); build/p6: -1.524 ns placed, -1.905 ns (TNS -337.4 ns) at global route on its own parasitics; build/p8: -0.384 ns placed, -1.083 ns at global route; build/p10b: -0.371 ns placed, -0.553 ns after the tree, -1.134 ns (TNS -124.7 ns) at global route | `signoff run` on build/p4 (build/signoff_full2); build/p6, build/p8 and build/p10b stage reports |
| placed timing | within 5% of the period (-0.43 ns) in both modes | func -0.371 ns (TNS -3.7 ns), shift +1.247 ns | build/p9, `make place` at commit 7408028 |
| scan shift | 25 MHz | setup met in every corner on build/p4; met at global route on build/p6, build/p7g, build/p8 and build/p10b | `signoff run` on build/p4; stage reports |
| hold | every corner | build/p4: -0.378 ns (slow), -0.215 ns (typical), -0.151 ns (fast), same in both modes; build/p7g at global route: -0.028 ns in func, -0.025 ns in shift (-4.339 ns at the head of chain 0 before the delay lines); build/p10b at global route: -0.247 ns in func on three output ports, met in shift | `signoff run` on build/p4; build/p7g, build/p10b |
| ACS units N | 2 to 8 | 2 (FIGURE acs_units 2) | bench `+test=workload` |
| cycles per trellis step | at most 64/N + 8 = 40 | 40 (FIGURE symbol_cycles 40) | bench `+test=workload` |
| throughput 2000 / (period x C) | at least 5.76 Mbit/s | 5.76 Mbit/s by the formula; a step carries 4 bits, so the trellis capacity is 11.5 Mbit/s and the channel rate at SPS = 2 is 9.6 Mbit/s (payload 8.47 Mbit/s at D = 256, P = 34) | bench `+test=workload` |
| planned size | about 33,000 cells, at most 99,000 synthesized | 97,231 logic cells at commit 117f894 (97,594 at commit 7408028, 96,827 before it) | build/p9; `runs/estimator_timing.rst` |
| core utilization | 52% | 51.87% at global placement, core 2479.68 um, die 3206 um | build/p4 |
| kept-free corner | 6% of the core | 6.03%, hard blockage | `make check-floorplan` |
| skew in the core domain | 0.6 ns | 1.484 ns on the final layout (slow SPEF); 0.457 ns after the tree | `make clock-report` on build/p4 |
| flops behind clock gates | at least 95% | 99.69% (23,177 of 23,249) | `make clock-report` on build/p4 |
| SRAM enable in idle | none | none in the 12 bench runs (simulation check in `stcpm_core`, seen to fail on a bad copy) | `make bench`, `make sram-idle-bad` (`runs/bench.rst`) |
| idle power | at most 20% of full load | 20.5% (18.56 of 90.38 mW, typical SPEF) | `make power` on build/p4 |
| quarter-rate power | at most 40% of full load | 31.1%; sample-rate share C = -0.124 | `make power` on build/p4 |
| routing | no overflow, Metal1 to Metal5 | no global-route overflow (build/p4, build/p6, build/p8), detailed route without violation; no antenna net and routing passes in `signoff run` on build/p7g (4 antenna nets and the signal ports on TopMetal2 in build/p4) | build/p7g; `signoff run` (build/signoff_p7g) |
| IR drop | 1.6% at the workload's power | passes | `signoff run` on build/p4 |
| density | the kit's density rules | no marker (Metal2 37.64%) | `make gds` on build/p4, fill of commit 6d9c5f3 |
| scan chains | four, balanced | chains of 5,810 to 5,811 flops shift through, scan_out low in func | `make scan-sim` on the final database |
| control outputs after reset | never unknown | every output known in 1,200 samples | `make xprop-sim` on the final database |
| DRC, LVS | no marker, every pin on its net | LVS passes; DRC fails on 135 NW.b1, 67 NBL.d and 17 NBL.c wells faults at the SRAMs' 1 um row halo (4 um in build/p7g, not yet checked); no fill fault | `signoff run` on build/p4 with the refilled GDS (build/signoff_full2) |

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | specification: signal format, trellis, units, memories, clocks, resets, test, floorplan |
| `doc/interface.rst` | pads, port timing, packets, registers, frames, where requests meet |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `model/README.rst` | the reference model, its fixed-point rules and results |
| `runs/` | table of runs and a record of each run that decided something |

## Building and checking

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with its built-in slang front end), Verilator, Python 3 with NumPy, GNU make, and the sign-off command `signoff`, which judges the design (`signoff help`).

| command | what it does |
|---|---|
| `make ci` | the landing check, run by `.ci/run`: the chip testbench with coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, synthesis, floorplan and placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the chip testbench on the RTL |
| `make place` | synthesis, floorplan and placement in `build/flow/`, with placed timing in both modes |
| `make cts`, `make grt`, `make route` | clock tree with leaf splitting and latency balance, global route with design-rule, setup and hold repair on its own parasitics (hold in both modes), and detailed route on the placed database (`flow/Makefile.route.inc`) |
| `make final`, `make gds`, `make handoff`, `make picture` | final database, GDS with seal ring and fill, hand-off views, layout picture (`flow/Makefile.finish.inc`) |
| `flow/extract.tcl`, `flow/eco.tcl` | post-route repair on extracted parasitics, run by hand so far (`runs/route.rst`) |
| `make scan-sim`, `make xprop-sim` | scan shift through every chain and the four-state reset simulation on a netlist, each with its bad-input run (`tests/Makefile.inc`) |
| `make power`, `make clock-report` | power at idle, quarter and full rate, core-domain skew and the gated-flop share (`flow/Makefile.report.inc`) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` in full and the scripts above |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, and shows it fails on a broken floorplan |
| `make sram-idle-bad` | the bench's idle SRAM check on a copy of the RTL with every SRAM chip enable held high, which must fail (`runs/bench.rst`) |
| `make unit-chest`, `make unit-chest-bad` | the channel-estimation unit bench with its bound on the estimation time, and the same bench with the bound one cycle short, which must fail (`tests/Makefile.inc`) |
| `make tables`, `make vectors`, `make model` | regenerate the constants package, the bench vectors, and run the model's performance cases |

`build/` is scratch and is never committed.
