Runs
====

Every flow run that decided something, newest last. Timing is the slow corner with 5% derates and 0.26 ns setup uncertainty, ideal clocks after placement and propagated clocks after the tree; cells are logic cells without buffers and ties.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - N
     - cells
     - func WNS (ns)
     - func TNS (ns)
     - shift WNS (ns)
     - core (um)
     - record
   * - build/flow
     - placement
     - 4
     - 132,991
     - -15.093
     - -39,385
     - +0.671
     - 2600.64
     - ``cell_count.rst``, ``place_n2.rst``
   * - build/flow_n2
     - placement
     - 2
     - 110,722
     - -9.842
     - -31,624.7
     - +0.607
     - 2449.44
     - ``place_n2.rst``
   * - build/flow_n2a
     - placement
     - 2
     - 98,925
     - -9.237
     - -31,079.5
     - met
     - 2449.44
     - ``place_n2.rst``
   * - build/tc_run1
     - placement with repair
     - 2
     - 112,463
     - -1.103
     - -184.2
     - +0.646
     - 2449.44
     - ``place_timing.rst``
   * - build/tc
     - placement with repair
     - 2
     - 98,621
     - -2.957
     - -1,413.8
     - +0.874
     - 2479.68
     - ``place_timing.rst``

   * - CI rehearsal (clean clone, empty HOME, ``.ci/run``)
     - placement with repair
     - 2
     - 100,299
     - -1.859
     - -1,080.1
     - +0.877
     - 2479.68
     - ``place_timing.rst``

   * - build/p2, commit 60021e7 (RTL re-timing and sharing, scan by clock source)
     - placement with repair
     - 2
     - 96,827
     - -1.784
     - -447.5
     - met
     - 2479.68
     - ``place_timing.rst``, ``scan.rst``
   * - build/route, placement of build/p1 (RTL of commit 4402747)
     - clock tree, global route (overflow)
     - 2
     - 100,299
     - -1.411 (hold -1.629)
     - -360.4
     - -0.059 (hold -2.435)
     - 2479.68
     - ``route.rst``
   * - build/r2, placement of build/p2
     - clock tree with latency balance (spread 0.475 ns); global route at 0.2 / 0.1 in build/r2d (150 overflows)
     - 2
     - 96,827
     - -1.120 (hold -1.950, -0.680 with the scan-path exception)
     - -128.2
     - met (hold -0.681)
     - 2479.68
     - ``route.rst``, ``power.rst``
   * - build/p3, soft blockage over the survivor channels (not kept)
     - placement, clock tree, global route at 0.5 / 0.35 (6,160 overflows)
     - 2
     - 96,827
     - -1.007 placed, -1.255 after the tree
     - -174.6 placed
     - met
     - 2479.68
     - ``route.rst``
   * - build/r3, tree of build/r2
     - global route with the repair on placement parasitics (150 overflows); detailed route stopped for build/p4
     - 2
     - 96,827
     - -4.557 at global route (hold -0.228)
     - -1,088.9
     - met (hold -0.228)
     - 2479.68
     - ``route.rst``
   * - build/r3b, global route of build/r2d before repair
     - detailed route: clean in 67 minutes, 348 antenna nets, one repair round clean with 52 left; stopped for build/p4
     - 2
     - 96,827
     - not timed
     -
     -
     - 2479.68
     - ``route.rst``, ``gds.rst``
   * - build/p5, routability-driven placement (not kept)
     - placement
     - 2
     - 96,827
     - -2.058
     - -246.9
     - met
     - 2479.68
     - ``route.rst``
   * - build/p4, channels at 30% and mouths at 50% density
     - placement (-1.440 ns), clock tree (spread 0.457 ns), global route with no overflow, detailed route with no violation (4 antenna nets), GDS meeting the density rules, full sign-off run
     - 2
     - 96,827
     - -2.281 after the tree (hold -0.727); -5.550 routed (hold -0.378)
     - -110.9 after the tree
     - met (hold -0.378)
     - 2479.68
     - ``route.rst``, ``gds.rst``, ``power.rst``
   * - build/p4eco, post-route repair of build/p4 (not kept)
     - repair on extracted parasitics, detailed route with no violation (37 antenna nets)
     - 2
     - 96,827
     - -10.855 (hold -0.192)
     - -1,597.2
     - met (hold -0.038)
     - 2479.68
     - ``route.rst``
   * - build/p6, flow of commit 9ddee0a: wells halo and gap, pad-edge port budgets, split clock leaves, repair on global-route parasitics
     - placement (-1.524 ns), clock tree (spread 0.476 ns, 1,598 split buffers), global route with no overflow and repair on its own parasitics; not yet detail-routed
     - 2
     - 96,827
     - -1.524 placed; -2.341 after the tree; -1.905 at global route (hold -0.028)
     - -215.2 placed; -337.4 at global route
     - -5.365 placed with ideal clocks (shift inputs before the tree's latency exists); met at global route, hold -4.339 into the falling-edge chain head
     - 2479.68
     - ``route.rst``
   * - build/p7g, tree database of build/p6 through the global-route stage of commit 425af68 (hold cap 0.5%, no chained-buffer removal), detailed route and finishing
     - global route, detailed route, final, GDS, partial sign-off
     - 2
     - 96,827
     - -1.905 at global route (hold -0.028)
     - -337.4 at global route
     - hold -0.025 at global route with 91 delay-line cells
     - 2479.68
     - ``route.rst``, ``signoff.rst``
   * - build/p8, flow of commit 425af68 on the synthesis of build/p2: chained repair buffers removed, sizing repair, two rounds
     - placement, clock tree
     - 2
     - 96,827
     - -0.384 placed; -0.437 after the tree (hold -0.912)
     - -2.1 placed; -12.0 after the tree
     - +1.342 placed, with the tree's latency on the register clock pins (timing script of commit 355fc56)
     - 2479.68
     - ``place_timing.rst``
   * - build/p9, ``make place`` at commit 7408028: synthesis that keeps every RTL register
     - synthesis, placement
     - 2
     - 97,594
     - -0.371
     - -3.7
     - +1.247
     - 2479.68
     - ``place_timing.rst``, ``cell_count.rst``
   * - build/p10 (``make place`` at commit 7408028) and build/p10b (its tree with the test clock inputs delayed, global route of commit 9f7fdf6)
     - placement, clock tree, global route with no overflow; not detail-routed
     - 2
     - 97,594
     - -0.371 placed; -0.553 after the tree (hold -1.123); -1.134 at global route (hold -0.247)
     - -3.7 placed; -17.3 after the tree; -124.7 at global route
     - +1.247 placed; met at global route (hold met, 66 delay-line cells)
     - 2479.68
     - ``route.rst``
   * - build/p10c: build/p10b's tree through the global-route stage of commit a753de1 (output ports out of the two-corner hold repair)
     - global route with no overflow; detailed route with 0 violations and 0 antenna violations (104 minutes, ten threads); not finished to GDS
     - 2
     - 97,594
     - -1.134 at global route (hold -0.034 on two ACS store scan inputs)
     - -124.7 at global route
     - met at global route (hold met, 66 delay-line cells)
     - 2479.68
     - ``route.rst``
   * - build/flow_v4, ``make place``, ``cts`` and ``grt`` at commit f790686: the channel-estimation unit pipelined, two-stage multiplier (design review R33)
     - synthesis, placement, clock tree, global route with no overflow
     - 2
     - 97,317
     - +0.032 placed; -0.008 after the tree (hold -1.066); -0.905 at global route (hold -0.021)
     - 0 placed; -0.008 after the tree; -65.4 at global route
     - +1.293 placed; met at global route
     - 2479.68
     - ``estimator_timing.rst``
   * - build/flow, ``make place``, ``cts`` and ``grt`` at commit 117f894: three-stage multiplier and the interpolator's difference operands
     - synthesis, placement, clock tree, global route with no overflow
     - 2
     - 97,231
     - -0.304 placed; -0.127 after the tree (hold -0.898); -0.799 at global route (hold -0.133)
     - -1.1 placed; -1.1 after the tree; -61.7 at global route
     - +1.257 placed; setup met at global route, hold -0.050
     - 2479.68
     - ``estimator_timing.rst``
   * - build/cg1, build/cg2 and build/cg3, ``make place FLOW_THREADS=4`` at commits 7c417cc, cd1cd75 and 10d7ef8: local clock gates in the correlator (and at first in the ACS array)
     - synthesis, placement; the tree alone in a probe session
     - 2
     - 97,680; 96,291; 98,201
     - -0.435; -0.667; -0.317
     - -2.6; -9.5; -1.0
     - +1.080; +1.469; +1.184
     - 2509.92; 2479.68; 2509.92
     - ``clock_gates.rst``

Closure runs
------------

The runs of the closure work (``closure.rst``), with the stage reached, slow-corner func setup, the worst hold of any corner and mode, global-route overflow, the router's and the sign-off's DRC count, and the outline.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - build/p10c finished as build/stcpm_chip (netlist of commit 7408028; finish scripts of commit 345939f; sign-off in build/signoff_p10c, _b and _drc)
     - GDS, sign-off without a single verdict (first run killed for memory)
     - -1.273
     - -152
     - -0.276 (shift, slow); -0.076 (func, fast)
     - 0
     - router 0; decks: 0 counted markers in every rule set, extra rule sets included, 866 Pad.fR (not counted); drc passes
     - core 2479.68 um, die 3206 um
   * - release 1.0: ``make signoff`` from a clean clone of commit 1ec105c, flow at 12 threads (``release.rst``)
     - GDS, hand-off views, full sign-off (SIGNOFF FAIL: 25 pass, clocks fails, rtl, slack and electrical open)
     - -1.298 (-1.005 at global route)
     - -69.85
     - -0.121 (func and shift, fast); -0.118 (slow)
     - 0
     - router 0, antenna 0; drc passes with the main rules and density
     - core 2479.68 um, die 3206 um
   * - build/p10e: ``make eco`` on build/p10c's route (commit bd85e8b)
     - post-route repair, rejected by its check
     - -1.639 (from -1.244 on the own extraction)
     - -184.7 (from -138.6)
     - +0.045 (func, fast); -0.259 (shift, slow)
     - n/a
     - router 0, antenna 0
     - same
   * - build/cg1: the tree stage on the placement of the local clock gates (commit 7c417cc, placed -0.435 ns)
     - clock tree
     - -0.977
     - -20.3
     - met in func after 4,929 hold buffers
     - n/a
     - n/a
     - core 2509.92 um
   * - build/p10f: ``make eco`` on build/p10c's route with the SRAM outputs left out and 0.3 ns kept for hold buffers (commit 917ccc5)
     - post-route repair, rejected by its check
     - -1.467 (from -1.244)
     - -185.0 (from -138.6)
     - +0.045 (func, fast); -0.260 (shift, slow)
     - n/a
     - router 0, antenna 0
     - same
   * - build/p10g: ``make eco`` on build/p10c's route with buf_1 and buf_2 barred from the design-rule repair
     - post-route repair, rejected by its check
     - -1.345 (from -1.244)
     - -252.1 (from -138.6)
     - +0.001 (func, slow), +0.047 (func, fast); -0.259 (shift, slow)
     - n/a
     - router 0, antenna 0
     - same
   * - build/r1e: ``make eco`` on the release run's route (commit 1ec105c) with delay cells barred from the design-rule repair and the forwarded outputs out of the hold repair (commit 7007ea0)
     - post-route repair, rejected by its check
     - -1.514 (from -1.262)
     - -23.4 (from -61.9)
     - +0.050 (func, slow), +0.047 (func, fast); -0.078 (shift, fast)
     - n/a
     - router 0, antenna 1
     - same
   * - build/p11: ``make place``, ``cts`` and ``grt`` at commit acc0e38 (eight threads)
     - global route, not detail-routed
     - -0.374 placed; -0.612 after the tree; -1.505 at global route
     - -1.1 placed; -3.7 after the tree; -66.4 at global route
     - met after the tree (5,782 buffers); -0.061 at global route (cap of 748 buffers reached); shift met
     - 0
     - n/a
     - core 2479.68 um, die 3206 um
   * - build/n1: ``make place``, ``cts`` and ``grt`` at three threads on the RTL after release 1.0 (cross-term stage, estimator third stage, constant register bits, SRAM clock offsets, frozen outline)
     - global route, not detail-routed
     - -0.238 placed; -0.349 after the tree; -0.994 at global route
     - -0.2 placed; -32.5 at global route
     - met at global route in both modes (821 hold buffers, 59 delay-line cells)
     - 0
     - n/a
     - core 2479.68 um, die 3206 um
   * - build/s1: build/p11's placement through ``make cts`` and ``make grt`` at commit 4e8f74b (SRAM clocks balanced ahead of the flops, three threads; ``sram_clock.rst``)
     - global route, not detail-routed
     - -0.612 after the tree; -1.506 at global route (traceback read +0.237, was -0.903)
     - -3.7 after the tree; -62.7 at global route
     - met after the tree (5,282 buffers); -0.038 at global route on 34 ACS inputs at the fast corner (cap of 1,491 buffers reached); shift met
     - 0
     - n/a
     - core 2479.68 um, die 3206 um
   * - build/n1: ``make signoff`` from build/n1's global route in a checkout of commit 300161d (route at 12 threads)
     - routed, finished, signed off (SIGNOFF OPEN, 25 checks passed)
     - -1.850 (sign-off, 180 endpoints)
     - -59.95
     - -0.063 (slow), -0.016 (typical), -0.004 (fast)
     - 0
     - router 0, antenna 0; drc and lvs pass
     - core 2479.68 um, die 3206 um
   * - build/n1: ``make eco`` on that route, fifth run (four threads)
     - post-route repair, accepted by its check
     - -0.791 (sign-off, 66 endpoints; from -1.850)
     - -5.47
     - -0.004 (fast, one scan input); met at the slow corner
     - n/a
     - router 0, antenna 0
     - same
   * - build/a1: ``make place`` (eight threads) with the registered group selects, without the sign-copy bits and with the test clock inputs moved (commit 8e5a658)
     - placement only
     - -0.222 placed
     - n/a
     - n/a
     - n/a
     - n/a
     - core 2479.68 um, die 3206 um
   * - build/t1: build/a1's netlist placed timing-driven, with late balance cells trimmed (commit 3259e09), through ``make route`` at four and eight threads
     - routed, not finished
     - +0.120 placed; met after the tree; -0.668 at global route; -1.466 routed (four traceback endpoints)
     - 0 placed; 0 after the tree; -2.6 at global route; -5.2 routed
     - met after the tree (2,952 buffers); met at global route in both modes (969 buffers); -0.285 (slow) and -0.129 (fast) routed, on scan inputs
     - 0
     - router 0, antenna 0 after three repair rounds
     - core 2479.68 um, die 3206 um
   * - build/i1: the RTL of commit f3300d1 (the estimator's idle power changes added), through ``make grt`` at eight threads (timing-driven placement aborted, placed without it), then routed, repaired (design-rule margin of commit 8f5e80b) and finished at ten threads; GDS made again with the fill of commit e82a8ab
     - routed, repaired, finished; sign-off without the GDS checks (build/signoff_i1)
     - +0.100 placed; -0.039 after the tree; -0.655 at global route; -0.515 routed; -0.224 repaired; -0.247 in sign-off
     - 0 placed; -0.1 after the tree; -37.4 at global route; -9.2 routed; -1.6 repaired; -1.99 in sign-off
     - met after the tree (1,646 buffers); met at global route (1,158 buffers); -0.213 routed; +0.011 (slow) and -0.043 (fast shift) repaired; -0.018 (shift, slow) in sign-off
     - 0
     - router 0, antenna 0 after three repair rounds, and after the repair's two
     - core 2479.68 um, die 3206 um
   * - build/x1: build/i1's netlist placed with one timing-driven reweight at an overflow of 0.64 (commit e1b9834, three threads), tree and global route at four threads
     - global route, not detail-routed
     - +0.084 placed; met after the tree; -0.284 at global route
     - 0 placed; 0 after the tree; -3.4 at global route
     - met after the tree (3,797 buffers); met at global route in both modes (640 buffers)
     - 0
     - n/a
     - core 2479.68 um, die 3206 um
   * - build/k1: commit 8f5e80b (traceback candidate registers, the single reweight) through ``make grt`` at four threads
     - global route
     - +0.101 placed; met after the tree; -0.495 at global route
     - 0 placed; 0 after the tree; -6.3 at global route
     - -0.074 after the tree (5,971 buffers); -0.157 at global route on one scan input (32 buffers)
     - 0
     - n/a
     - core 2479.68 um, die 3206 um
   * - clean clone of commit c6bd3fe: ``make grt`` at the committed twelve threads (71 minutes), the start of the next ``make signoff``
     - global route
     - the same as build/k1 at every stage, to the last digit
     - the same as build/k1
     - the same as build/k1
     - 0
     - n/a
     - core 2479.68 um, die 3206 um
   * - build/q1: the clean clone of commit c6bd3fe brought to commit afdd0ec (post-route repair with the sizing and shift hold steps, Metal2 fill pieces), then ``make route`` and ``make signoff`` at twelve threads
     - routed, repaired, finished, full sign-off run and our scripts
     - -0.495 at global route; -0.048 routed; -0.008 repaired; -0.027 in sign-off on one endpoint
     - -6.3 at global route; -0.147 routed; -0.008 repaired; -0.027 in sign-off
     - -0.232 (slow) and -0.108 (fast) routed; met in both modes at both corners after the repair (162 buffers); met in sign-off at every corner
     - 0
     - router 0, antenna 0 after three repair rounds, and after the repair's one; density deck no marker
     - core 2479.68 um, die 3206 um
   * - build/o1: build/q1's placement with the SRAM clock offsets at zero, tree and global route at three threads, detailed route at six
     - routed (flow's own extraction; core-domain skew 1.282 ns)
     - met after the tree; -0.503 at global route; -0.699 routed
     - 0 after the tree; -6.3 at global route; -10.3 routed
     - -0.074 after the tree (6,524 buffers); -0.157 (slow) and -0.091 (fast) routed
     - 0
     - router 0, antenna 0 after two repair rounds
     - core 2479.68 um, die 3206 um
   * - build/w1: build/q1's clone brought to commit 9270842 (wire order of split nets, ADC domain balance, setup margin 0.1 ns in the post-route repair), then ``make signoff`` at twelve threads from the repair on
     - repaired, finished, full sign-off run and our scripts
     - -0.048 routed; -0.009 repaired; -0.028 in sign-off on one endpoint
     - -0.147 routed; -0.009 repaired; -0.028 in sign-off
     - met in both modes at both corners after the repair (144 buffers in func, 25 in shift); met in sign-off at every corner
     - 0
     - router 0, antenna 0 after the repair's one round; drc passes (main rules and density), lvs 24 of 24
     - core 2479.68 um, die 3206 um
   * - build/w2: as build/w1 with the routed clock tree trimmed in the repair (commit a9fb255)
     - repaired, rejected by the repair's check
     - -0.048 routed; -0.153 repaired
     - -0.147 routed; -0.327 repaired
     - -0.112 (slow) and -0.009 (fast) after the repair (104 buffers)
     - 0
     - router 0, 1 antenna net after two repair rounds
     - core 2479.68 um, die 3206 um
   * - build/sz (probe): as build/w2 with the SRAM clock pins trimmed with the flops
     - repaired, rejected by the repair's check
     - -0.048 routed; -0.109 repaired
     - -0.147 routed; -0.205 repaired
     - -0.164 (slow) and -0.045 (fast) after the repair (607 buffers)
     - 0
     - router 0, 1 antenna net
     - core 2479.68 um, die 3206 um
   * - build/r2nd (probe): the repair stage once more on build/w1's repaired layout and extraction
     - repaired again (flow's own extraction)
     - -0.009 before; -0.046 after
     - -0.009 before; -0.046 after
     - 0.078 (slow) and 0.052 (fast)
     - 0
     - router 0, antenna 0
     - core 2479.68 um, die 3206 um
   * - build/nps (probe): as build/w1 with setup sizing without pin swaps (commit b33718c), then ``make final`` and sign-off's timing checks
     - repaired, final database, partial sign-off run (lock, electrical, parasitics, clocks, slack)
     - -0.048 routed; +0.031 repaired; +0.025 in sign-off
     - -0.147 routed; 0 repaired; 0 in sign-off
     - met in both modes at both corners after the repair (169 buffers); +0.037 in sign-off at the fast corner
     - 0
     - router 0, antenna 0 after the repair's one round
     - core 2479.68 um, die 3206 um
   * - build/m1: build/w1's clone brought to commit 791d7d4 (setup sizing without pin swaps), then ``make signoff`` at twelve threads from the repair on
     - repaired, finished, full sign-off run (SIGNOFF PASS) and our scripts (core-domain skew 1.771 ns)
     - -0.048 routed; +0.031 repaired; +0.025 in sign-off
     - -0.147 routed; 0 repaired; 0 in sign-off
     - met in both modes at both corners after the repair (144 buffers in func, 25 in shift); +0.037 in sign-off at the fast corner
     - 0
     - router 0, antenna 0 after the repair's one round; drc passes (main rules and density), lvs 24 of 24
     - core 2479.68 um, die 3206 um
   * - build/mac (probe): build/q1's placement, tree with buffers at the SRAM ends and no SRAM clock offset (commit 33ee6dd with ``FLOW_CTS_SRAM_ENDS=1``, offsets 0), tree at four threads, global route at six, detailed route at eight
     - routed (flow's own extraction; core-domain skew 0.766 ns, flops 0.716 ns); repaired, rejected by the repair's check
     - met after the tree; -0.435 at global route; -0.330 routed; -0.283 repaired
     - 0 after the tree; -6.1 at global route; -1.592 routed; -1.096 repaired
     - -0.072 after the tree (6,494 buffers); met in func at global route; -0.125 (slow) and -0.105 (fast) routed; +0.071 and +0.004 repaired
     - 0
     - router 0, antenna 0 after two repair rounds; after the repair router 0, 1 antenna net
     - core 2479.68 um, die 3206 um
   * - build/v1: clean clone of commit 7757ee8 (the fixed RTL of design review R56 to R62), ``make signoff`` at twelve threads; the route stage resumed from its saved first route (commit 004481b), then one round of post-route repair, final, GDS, the full sign-off run and our scripts
     - finished; sign-off FAIL on slack, electrical and clocks (25 checks passed); our scripts: core-domain skew 1.534 ns, the rest passed
     - +0.101 placed; +0.019 at global route; +0.054 routed; +0.087 repaired; +0.050 in sign-off
     - 0 from global route on
     - routed -0.076 (fast) and -0.251 (slow shift); repaired -0.062 (slow) and -0.040 (fast) on one scan hop; -0.067 in sign-off (R64)
     - 0
     - router 0, antenna nets 164, 9, 1, 0 after three rounds; after the repair router 0, antenna 0 after one round; drc passes (main rules and density), lvs 24 of 24
     - core 2479.68 um (52.50% expected), die 3206 um
   * - build/v2: copy of build/v1's clone brought to commit fb2bc10 (a second repair round), then to commit 1e7c5fa (both rounds again, R64)
     - at fb2bc10 the second round rejected by its check (slew misses 9, were 8; hold -0.336 slow); at 1e7c5fa both rounds passed; final, full sign-off run: FAIL on clocks (1.346 ns) alone, slack and electrical met (their pending rows left to remove); our scripts: core-domain skew 1.554 ns, the rest passed
     - +0.070 after the first round; +0.175 after the second; +0.150 in sign-off
     - 0
     - +0.016 (slow) and +0.011 (fast) after the first round; +0.078 and +0.050 after the second; +0.050 in sign-off
     - 0
     - router 0 and antenna 0 after each round (one antenna round each)
     - as build/v1
   * - build/v3: clean clone of commit 1768ae0 (the estimator fix of review R65) at twelve threads, placement with the timing-driven reweight at 0.64
     - global route; the detailed route stopped (review R67)
     - +0.076 placed; -0.056 after the tree; -0.536 at global route (TNS -3.010)
     - 0
     - -0.023 at global route
     - 0
     - not routed
     - core 2479.68 um, die 3206 um
   * - probes of global placement on build/v3's floorplan, four threads (runs/closure.rst, "build/v3")
     - global placement, repair_design, legalization and global route without the tree or setup repair
     - global route -1.463 (reweight at 0.64), -0.817 (0.5), -0.543 (0.4); a second reweight at 0.49 aborted OpenROAD
     - -89.8, -25.2, -10.6
     - not timed
     - not read (global route allowed to go on past congestion)
     - not routed
     - as build/v3
   * - build/v3 placed again at commit d10e0dc (the reweight at 0.4), same clone, synthesis and floorplan kept; global route run again from the tree's database in the next session
     - detailed route and its extraction; core-domain skew 1.823 ns routed (build/v1 1.534), so not repaired further
     - +0.141 placed; 0.000 after the tree; +0.038 at the end of the global route's repair; -0.207 routed (slow func, flow's extraction)
     - -0.365 routed
     - met after the tree (6,828 buffers); -0.204 at global route (repair stalled, 23 buffers); -0.064 slow, -0.096 fast routed
     - 0
     - router 0, antenna 1 after three rounds
     - core 2479.68 um, die 3206 um
   * - build/v4: build/v3's placement in a clean clone of commit 4de5000, tree with buffers at the SRAM ends and survivor offset 0.35 ns (``FLOW_CTS_SRAM_ENDS=1 FLOW_CTS_SRAM_OFFSETS="0.35 0.0 0.0"``), three threads
     - global route; clock spread 0.840 ns there (build/v3 1.866)
     - 0.000 after the tree; -0.254 at global route (survivor RAM 2 read)
     - -0.390 at global route
     - met after the tree (7,194 buffers); -0.071 at global route
     - 0
     - not routed
     - as build/v3
   * - build/v5: as build/v4 with survivor offset 0.7 ns (``FLOW_CTS_SRAM_OFFSETS="0.7 0.0 0.0"``), three threads for the tree, four for global route
     - global route; clock spread 1.232 ns there
     - 0.000 after the tree; +0.064 at global route
     - 0.000
     - met after the tree (7,028 buffers); -0.071 at global route
     - 0
     - not routed (RTL since changed)
     - as build/v3
   * - build/y1: clean clone of commit 43dd888 (fixes of R69 and R70, tree with buffers at the SRAM ends and survivor offset 0.7 ns by default), twelve threads; sign-off at commit 7d24ca6
     - ``make signoff``: SIGNOFF FAIL, 26 checks passed, drc (one M2.b marker, patched since) and clocks (only its pending row) failed; clock spread 1.084 ns at global route, core-domain skew 1.152 ns routed and 1.144 ns final
     - +0.110 placed; -0.494 at global route (BMU ``kappa_first_im``); -0.040 routed; +0.165 after the repair's two rounds; +0.143 in sign-off
     - -4.1 at global route; -0.040 routed; 0 after the repair
     - met after the tree (5,914 buffers) and at global route; -0.223 slow and -0.075 fast routed; +0.083 and +0.050 after the repair; +0.075 slow and +0.050 fast in sign-off
     - 0
     - 0 violations, 0 antenna after three rounds and after each repair round; one M2.b marker in sign-off
     - as build/v3
   * - build/y2: build/y1's placement and tree in a clean clone of commit 94b1bd8 (design-rule repair at half the slew limit)
     - global route, stopped when build/y1's extraction came in
     - not run
     - not run
     - met after the tree
     - not run
     - not routed
     - as build/v3

Other records: ``idle_power.rst`` (the estimator's idle power), ``sram_clock.rst`` (SRAM clock offsets), ``bench.rst`` (bench checks), ``cross_timing.rst`` (the cross-term register stage, synthesis and benches only), ``rtl_points.rst`` (the rtl check's points on build/p10c), ``mutants.rst`` (mutant draw and survivors), ``power.rst`` (power, skew and gating scripts), ``gds.rst`` (finishing scripts on a placed database).
