Closure runs
============

The closure work starts from build/p10c, the netlist of commit 7408028 routed with no router violation and no antenna net, and works through the sign-off's misses class by class. Each section gives what the tools printed, the cause we read from the paths, the fix and the figures before and after. The runs table in ``runs.rst`` has a row for each run.

Starting point: build/p10c finished and signed off
--------------------------------------------------

``make final gds handoff`` finished build/p10c's route into build/stcpm_chip (commit 345939f scripts): every supply pin on its net, seal ring, fill with no density marker (Activ 39.17%, Metal2 37.51%, Metal5 54.51%), and SPEF and timing views at the three corners. ``signoff run --record`` on it was killed by the kernel's out-of-memory handler after 1,325 s, when its own process held 14.5 GB and the drc deck's five KLayout runs started beside a post-route trial and two placement runs. The checks that had reported were run again with ``--only`` (build/signoff_p10c_b, four cores) and the drc check on its own (build/signoff_p10c_drc), so this layout has figures for every check but no single verdict.

.. code-block:: text

   OPEN  slack        35 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.2733 ns (at least 0), u_core.u_chest.u_est.state[4]$_DFFE_PN0P_/Q to u_core.u_chest.u_corr.u_cmul.rr_high[13]$_DFF_P_/D; 459 of 47394 endpoints miss, by 152 ns in all
         fail hold/func/fast_1p32V_m40C: -0.076471 ns (at least 0), u_core.u_chest.u_est.ted_error2[8]$_DFFE_PN0P_/Q to u_core.u_chest.u_acq.found$_DFF_PN0_/SCD; 59 of 47341 endpoints miss
         fail hold/shift/slow_1p08V_125C: -0.27639 ns (at least 0), scan_in[0] to u_core.u_cap.u_adc.q_fall[0]$_DFF_N_/SCD; 12 of 47374 endpoints miss
   OPEN  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 58 pins over; worst _343419_/S 2.989 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 45 pins over; worst _341706_/X 370 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 25 pins over; worst u_core.u_smu.u_ram2.g_256x64.u_macro/A_DOUT[13] 111.6 fF (at most 64)
   OPEN  rtl          5 of 6 items passed
         fail registers: 25 of 23342 registers' next states differ from the RTL: u_core.u_acs.g_unit[1].u_unit.next_pi[16], u_core.u_chest.u_acq.sum1_im[10], ...
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  crossings    7 of 8 items passed
         fail synchroniser/u_core.u_cap.u_adc.stop_toggle: u_core.u_cap.u_fifo.rd_bin[4]: matches no crossing that an earlier entry has not taken
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row stcpm_chip:clocks: remove the row

Lock, design, size, structure, bench, coverage, equiv, placement, antenna, parasitics, corners, grid, exceptions, constrained, sdc, power, routing, macros, gatesim, ir and lvs passed. The goals check needs the whole run's figures and errored in the partial one.

Two of the failures were stale configuration. With register merging off since commit 7408028, the ADC FIFO's read-pointer wrap bit is no longer the same flop as the Gray pointer's top bit and crosses nowhere, so it left the synchronizer list (``--only crossings``: 8 of 8). The register clock at the shift ports is now within 1.2 ns of the mean on every port register (review R31), so the clocks row left ``signoff/pending``.

The rtl check went from 2,669 registers that differ (build/p4) to 25, now that synthesis keeps every RTL register. Our own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make clock-report`` (slow SPEF)
     - core-domain skew 1.193 ns (5.390 ns at ``u_chest.u_est.alpha_sum[9]`` to 6.583 ns at ``u_smu.g_group[0].word_q[13]``), 99.69% of flops behind gates
   * - ``make ir-report``
     - VDD 0.974% at 1.0 times and 1.217% at 1.25 times full load, VSS 0.954% and 1.192% (``ir.rst``)
   * - ``make power``
     - idle 22.5%, quarter rate 31.7%, off 2.5% of full load (``power.rst``)
   * - ``make scan-sim``, ``make xprop-sim``
     - pass

Global route against the routed layout
--------------------------------------

build/p4 had lost 2 ns between global route and the routed layout. On build/p10c we timed the global-route database on its own parasitics and the final database on the hand-off SPEF, both with the slow corner alone, and compared the 2,461 endpoints that both list within 1 ns of failing:

.. list-table::
   :header-rows: 1

   * - parasitics
     - func WNS (ns)
     - TNS (ns)
     - endpoints below 0
   * - global route (5_1_grt.odb)
     - -1.179
     - -131.2
     - 320
   * - extracted, routed (final.odb, slow SPEF)
     - -1.244
     - -138.6
     - 430

On the 300 worst routed endpoints the routed slack is 0.27 ns below the global route's on average (median 0.30 ns, standard deviation 0.44 ns); over all 2,461 the mean difference is +0.03 ns. The outliers are the ACS store's group clock-gate enables, where the broadcast of ``write_group`` detours: ``g_group[28].u_cg`` reads +0.491 ns at global route and -0.955 ns routed, and ``g_group[31].u_cg`` +0.003 and -1.025 ns. Setup repair at global route therefore runs with a margin of 0.3 ns (``FLOW_GRT_SETUP_MARGIN``), up from 0.0.

The routed worst paths show where the time goes. At the group gate the data leave ``write_group[1]`` at 5.92 ns through four cells of drive 1 (a ``nand2b_1`` on 0.227 pF with 2.1 ns of slew), while the gate's clock arrives at 3.91 ns, since the gate sits above its own 2 ns of tree. The multiplier's products start at the estimator's state register and take 8.3 ns of logic (fixed in the RTL, ``estimator_timing.rst``). The traceback reads the survivor RAM 5.5 ns after its clock, whose pin sits 0.67 ns later than the capturing flop.

Post-route repair
-----------------

``make eco`` is now a stage on the routed database (``flow/eco.tcl``). It extracts the route and times it one corner and mode a session, repairs design rules, setup by sizing alone and hold with setup held above a margin of 0.05 ns, legalizes with every unchanged cell locked, reroutes only the nets on new or changed cells, and times the result the same way. ``flow/eco_check.py`` rejects the result if slow-corner setup or the electrical misses end worse, or if the route is not clean; ``make eco-check-bad`` shows it failing on a recorded bad case.

Its first run on build/p10c (build/p10e, six threads) added 76 buffers and resized 4 cells for design rules, sized up 287 cells and swapped pins on 389 for setup, and added 449 hold buffers. 1,689 nets were rerouted, the farthest cell moved 71.4 um, and the route ended with no violation and no antenna net after one repair round.

.. list-table::
   :header-rows: 1

   * - view
     - build/p10c route
     - after the repair
   * - slow func setup WNS / TNS (ns)
     - -1.244 / -138.6
     - -1.639 / -184.7
   * - slow func slew / capacitance / fanout misses
     - 50 / 44 / 29
     - 13 / 20 / 13
   * - fast func hold WNS / TNS (ns)
     - -0.105 / -3.356
     - +0.045 / 0
   * - slow shift hold WNS (ns)
     - -0.276
     - -0.259

The check rejects it. The new worst path reads the survivor RAM through a ``sg13g2_buf_1`` that the design-rule repair put at ``A_DOUT[21]`` for its capacitance miss: it drives 0.142 pF in 0.72 ns, and the traceback's read went from -1.07 to -1.64 ns. The cause lies before the repair: an SRAM data output may drive 64 fF and the routed outputs drive up to 112 fF at the typical corner. Placement now puts a ``sg13g2_buf_4`` in the row beside every data output pin (352 outputs), which the next layout shows.

A second run (build/p10f) left the SRAM data outputs out of the design-rule repair (``set_dont_touch``) and kept 0.3 ns of setup for the hold buffers. It added 68 design-rule buffers, sized up 284 cells and added 448 hold buffers; 1,670 nets were rerouted, again with no violation and no antenna net:

.. code-block:: text

   slow func: setup -1.244 -> -1.467 ns, hold -0.078 -> -0.032 ns, slew 50 -> 13, capacitance 44 -> 29
   slow shift: setup 0.943 -> 0.538 ns, hold -0.276 -> -0.260 ns, slew 50 -> 13, capacitance 44 -> 29
   fast func: setup 4.702 -> 4.663 ns, hold -0.105 -> 0.045 ns, slew 0 -> 0, capacitance 7 -> 8
   FAIL slow func setup -1.467 ns, was -1.244 ns
   FAIL slow func setup TNS -185.036 ns, was -138.584 ns
   FAIL fast capacitance misses 8, were 7

The traceback's read is no longer among the worst paths, but the check rejects this run too. The new worst path runs from the ACS array's ``row_shift[2]`` through its fan-out tree into ``g_unit[0].read_metric[222]``: the design-rule repair inserted ``fanout53281``, a ``sg13g2_buf_1`` that drives 0.248 pF with 1.56 ns of slew (1.32 ns), ahead of five more ``buf_1`` stages. So the repair's own buffering, which picks the smallest buffer that meets the limit on estimated wires, is what loses setup on the routed layout, on the SRAM outputs in the first run and on the broadcast nets in the second. The next attempt keeps the post-route design-rule repair to sizing and to buffers of drive 4 and more, and moves the fan-out repair of these broadcast nets ahead of routing. ``make final`` still takes the unrepaired route.

The third run (build/p10g, three threads, 96 minutes for the repair and its route) barred ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from the design-rule repair. It added 68 design-rule buffers, sized up 249 cells and added 448 hold buffers; 1,568 nets were rerouted, with no violation and no antenna net after one repair round:

.. code-block:: text

   slow func: setup -1.244 -> -1.345 ns, hold -0.078 -> 0.001 ns, slew 50 -> 13, capacitance 44 -> 31, fanout 29 -> 12
   slow shift: setup 0.943 -> 0.063 ns, hold -0.276 -> -0.259 ns
   fast func: setup 4.702 -> 4.658 ns, hold -0.105 -> 0.047 ns
   fast shift: hold -0.113 -> -0.117 ns
   FAIL slow func setup -1.345 ns, was -1.244 ns
   FAIL slow func setup TNS -252.130 ns, was -138.584 ns

Func hold now holds at both corners, but the check rejects the run again, and for the same net. With the small buffers barred, the repair put ``sg13g2_dlygate4sd3_1``, a delay cell, in place of ``fanout53281`` on the ``row_shift`` broadcast (0.251 pF, 1.583 ns of slew, 1.759 ns), and another on the core reset's fan-out tree (``fanout53282``, 1.435 ns), which took 14 recovery checks in the estimator below zero. The resizer counts delay cells among its buffers. The next run bars them from the design-rule repair as well, and leaves the forwarded output ports out of the hold repair, as global route does: the last 180 of the 448 hold buffers went to ``out_valid``, which holds by about 7 ns once the fast corner is timed alone.

The fourth run (build/r1e, four threads, 71 minutes for the repair and its route) started from the release run's route (commit 1ec105c) with delay cells barred from the design-rule repair as well, and the forwarded outputs out of the hold repair. It added 109 design-rule buffers of drive 4 and up, sized up 180 cells and added 99 hold buffers; 810 nets were rerouted:

.. code-block:: text

   slow func: setup -1.262 -> -1.514 ns, TNS -61.939 -> -23.402 ns, hold -0.124 -> 0.050 ns, slew 105 -> 17, capacitance 25 -> 7, fanout 58 -> 21
   slow shift: setup 0.416 -> 0.659 ns, hold -0.124 -> 0.050 ns
   fast func: setup 4.978 -> 4.923 ns, hold -0.115 -> 0.047 ns
   fast shift: hold -0.115 -> -0.078 ns
   FAIL slow func setup -1.514 ns, was -1.262 ns
   FAIL route left 0 violations and 1 antenna violations

This run did most of what the stage is for. TNS fell to a third, func hold holds at both corners with 0.05 ns, and the electrical misses fell by four fifths. The check still rejects it, on the worst path and on one antenna net that two repair rounds left. The worst path is the ACS store's group gate ``g_group[1].u_cg``, whose enable comes from ``write_group[3]`` through two ``or2_1`` cells. The repair put drive-4 buffers (``fanout47242``, ``fanout47236``) in front of them, so each ``or2_1`` now drives 0.29 and 0.13 pF of rerouted wire (1.50 and 1.01 ns), while the gate's clock arrives 1.7 ns before the flops'. Buffering on this net cannot win, since the enable's logic is the weak part and the gate sits at the top of its own tree. The fix belongs in the ACS store, with a registered copy of the group enable beside each group gate (item 2 of the closure plan), and the stage stays out of ``make final`` until a run passes its check. Four runs with four different causes have now been rejected, so post-route repair stays an open class with the best figure of this run.

Hold readings by corner
-----------------------

Timed with one corner loaded, build/p10's tree reads -1.123 ns of hold at the slow corner and -0.708 ns at the fast corner after the tree stage's repair (7,825 buffers). The slow miss is the host data input ``host_d[3]`` into ``u_ctl.u_fifo.byte_q[3]``: the host clock reaches the register 4.48 ns after its pad (0.89 ns in the test clock mux, 0.80 ns in the root buffer of the muxed clock and 0.57 ns in the input gate), against 2 ns of input hold. The repair put one ``dlygate4sd3_1`` (0.84 ns) on it and stopped. The two-corner session of the stage read the same -1.123 ns, so the core's own clocks are read correctly there; only the forwarded out_clk mixes the corners, and it stays out of the repair at global route. On the routed build/p10c the hold misses are small and at every corner (above); the first ``make eco`` run took the fast corner's func hold to +0.045 ns.

Clock gates
-----------

The tree builder balances each gated net on its own, so the registers sit about 6 ns behind the clk pad and the latest gated net sets that latency for all. On build/p10's tree (``clock_gates.rst``) the largest gated nets were the branch tables' active set (4,608 flops on one gate, spread over 1,283 x 2,434 um), the ACS stage registers (1,580 and 992), the branch-metric pipeline (1,111) and the ACS read bank (1,024). The local gates of the merge commit bfa83c2 put one gate on each table column, staging column, pipeline section and read-bank bit, with the same enables (223 to 346 gates; 97,680 logic cells against 97,594).

Tree stage of the placement of that RTL (build/cg1, six threads, from the placement in the clock-gate work's own folder):

.. list-table::
   :header-rows: 1

   * - tree
     - latest sink before balance (ns)
     - register spread after balance (ns)
     - hold buffers
     - func setup after the tree (ns)
   * - build/p10 (one gate per net)
     - 6.2
     - 0.525
     - 7,825
     - -0.553
   * - build/cg1 (local gates)
     - 5.964
     - 0.641
     - 4,929
     - -0.977

The local gates took 0.24 ns off the latest branch and 37% off the hold buffers, but not the 3 ns we aimed for. Every gate still sits on the unit gate's net, whose own tree reaches across the unit before the local trees start, so the depth from the pad is about the same. Setup after the tree is led by the branch-metric unit's cross products (``u_bmu.u_cross.y11``) and the estimator's products, paths that the gates do not touch. This is the first of the attempts on the clock tree class.

Landing check
-------------

The landing check now stops after global placement, legalized without timing repair (``FLOW_PLACE_REPAIR=0``, eight threads, its own folder ``build/ci``), and keeps the constraint checks of the placed-timing step, ``signoff run --early`` and the floorplan check on that database. A rehearsal of ``.ci/run`` on a clean clone of commit acc0e38 with an empty HOME passed in 989 s, against 66 minutes before, while a placement, a global route, a second placement and the drc deck ran beside it. Its synthesis counted 96,991 logic cells (23,399 flops), and the mutant check passed with 26 of 30. A second rehearsal, of commit f283521 with the ACS read bank back on one gate, passed in 1,161 s under the same kind of load: 97,694 logic cells whose 2,507,285 um2 keep the 2479.68 um core and the 3206 um die, and the mutant check again passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 388 s
   logic cells 96991 (flops 23399), buffers 100155, ties 2, pads 64, SRAMs 7
   SIGNOFF PARTIAL stcpm_chip (not signed off): 4 passed; not applicable: placement; ...
   rc 0 elapsed 989 s

A third rehearsal, of commit 9120cd4 with the RTL after release 1.0 (cross-term stage, the estimator's third multiplier stage, the constant register bits) and the frozen outline as a floorplan input, passed in 1,027 s: 97,641 logic cells, the mutant check passed, and the floorplan check passed on the placed database with the known bad floorplan failing it.

build/p11: the merged RTL through placement, tree and global route
--------------------------------------------------------------------

build/p11 runs the RTL of commit acc0e38 (the pipelined estimator, the local clock gates of commit cd1cd75 and the one-cycle rate request) through ``make place``, ``make cts`` and ``make grt`` at eight threads, with the SRAM output buffers in placement and the setup margin of 0.3 ns at global route. Synthesis gave 96,991 logic cells and 23,399 flops; the cells take 2,504,456 um2, so the core stays at 2479.68 um and the die at 3206 um. Commit 10d7ef8, merged after this run started, puts the ACS read bank back on one gate and is not in build/p11.

.. list-table::
   :header-rows: 1

   * - stage
     - build/p10 (commit 7408028)
     - build/p11 (commit acc0e38)
   * - placed func WNS / TNS (ns)
     - -0.371 / -3.7
     - -0.374 / -1.1
   * - placed shift WNS (ns)
     - +1.247
     - met
   * - latest register before balance (ns)
     - 6.192
     - 5.687
   * - register arrivals after the tree stage (ns)
     - 5.524 to 6.049, spread 0.525
     - 5.002 to 5.581, spread 0.579
   * - balance delay cells
     - 2,322
     - 1,666
   * - hold buffers at the tree stage
     - 7,825
     - 5,782
   * - func setup after the tree (ns)
     - -0.553 (TNS -17.3)
     - -0.612 (TNS -3.7)

The estimator's paths are gone from the top of the list. What fails after the tree is the branch-metric unit's cross products (``u_bmu.u_cross.y11[17..19]``, ``x11[19]``), where the token register's decode, an operand select and a multiplier take 8 ns in one cycle, the same shape that the estimator had; it needs the same kind of register stage with about 0.7 ns of room to win.

Global route of build/p11, with the setup repair's margin at 0.3 ns, routed with no overflow (Metal2 at 66.6% of its tracks, the worst gcell at its capacity, at the mouths of the survivor-RAM channels as before; ``congestion.png``). The hold repair stopped at its cap of 748 buffers.

.. code-block:: text

   tns max -66.389
   wns max -1.505
   tns min -0.061
   wns min -0.061

.. list-table::
   :header-rows: 1

   * - global route
     - build/p10c
     - build/p11
   * - func WNS / TNS (ns)
     - -1.134 / -124.7
     - -1.505 / -66.4
   * - func hold (ns)
     - -0.034
     - -0.061
   * - shift
     - met, 66 delay-line cells
     - met, delay lines on 9 endpoints
   * - worst paths
     - estimator multiplier and accumulators
     - branch-metric cross products (``u_bmu.u_cross.y11``, ``x11``), then the traceback's read of the survivor RAMs (``branch_q``, -0.903 ns)

The total is half of build/p10c's and the estimator is gone from the list, but the worst path is worse: the cross products' token decode, operand select and multiple-of-11 sum take 8 ns in one cycle and do not repair by sizing. The next RTL step is a register stage in front of ``bmu_cross``, with the latency carried through the branch-metric unit, as was done for the estimator. The traceback's read is the SRAM's 5.5 ns access plus a mux tree of ``mux4_1`` cells, with the RAM clock pin later than the capturing flop; moving the survivor RAMs' clocks earlier than the core registers, which their write side's slack allows, is the flow-side step. build/p11 was not detail-routed in this session.

build/n1: the next RTL through global route
-------------------------------------------

build/n1 runs the RTL and scripts that follow the release layout, through ``make place``, ``make cts`` and ``make grt`` at three threads: the cross-term register stage (review R35), the estimator's third multiplier stage and the interpolator's difference operands (commit 117f894), the five constant register bits of the rtl check (commit 12ce21d), the SRAM clock offsets (``sram_clock.rst``), the frozen outline as a floorplan input and chain-head delay lines with 0.4 ns more margin. Synthesis gave 97,641 logic cells and 23,531 flops in 2,517,061 um2, 52.03% of the 2479.68 um core with the SRAMs and the placement allowance.

.. list-table::
   :header-rows: 1

   * - stage
     - build/p11 (commit acc0e38)
     - release run (commit 1ec105c)
     - build/n1
   * - placed func setup (ns)
     - -0.374
     - -0.319
     - -0.238
   * - after the tree: setup (ns), hold buffers
     - -0.612, 5,782
     - n/a, 4,312
     - -0.349, 4,026
   * - global route: setup (ns), TNS (ns)
     - -1.505, -66.4
     - -1.005, -61.5
     - -0.994, -32.5
   * - global route: hold (ns), hold buffers
     - -0.061, 748 (cap)
     - -0.028, 765
     - met, 821
   * - chain-head delay line at scan_in[0]
     - 6 cells, hold 0.283 ns
     - n/a
     - 7 cells, hold 0.756 ns

The cross terms and the traceback's read are gone from the worst paths. At global route the branch-metric unit's products (``u_bmu.product_high[0][15]`` at -0.994 ns, ``product[0][32]``), the interpolator's products (``u_farrow.product5``, ``product1``, -0.64 ns) and the pilot search's sums (``u_acq.sum1_im``, ``leak_im``) lead, each a multiplier or adder tree in one cycle. After the tree's repair one ACS store flop (``g_group[13].entry[8]``) reads 5.941 ns against 5.335 ns for the latest sink after balancing, which we have not traced yet. build/n1 is not detail-routed.

build/n1 routed, repaired and signed off
----------------------------------------

``make signoff`` went on from build/n1's global route in a checkout of commit 300161d (the same RTL and scripts): detailed route at 12 threads in 102 minutes, with no violation and no antenna net after three repair rounds, then finishing, hand-off, the sign-off command and our scripts. Placement, tree and global route ran at three threads, so this is not the clean-clone run that a release needs.

The flow's own extraction of the route (``make eco`` times it before repairing) read:

.. code-block:: text

   timing 5_route slow func: setup -1.795 ns (TNS -53.025), hold -0.052 ns (TNS -0.192), slew 53, capacitance 16, fanout 41 misses
   timing 5_route fast func: setup 5.034 ns (TNS 0.000), hold -0.006 ns (TNS -0.023), slew 0, capacitance 1, fanout 41 misses

The worst paths are the ACS read network into the units' ``read_metric`` (an ``o21ai_1`` of the start-image mux on 0.228 pF of routed wire, 3.4 ns of slew) and the ACS store's decoded group enables (``g_group[24].u_cg`` at -1.731 ns), both weak drivers on wires that routing made longer.

The fifth run of the post-route repair, on this route at four threads with the rules of build/r1e, is the first that its check accepts:

.. code-block:: text

   eco: 121 cells added, 137 resized or moved, 545 nets rerouted
   eco: 0 routing violations, 0 antenna violations after 2 repair rounds
   slow func: setup -1.795 -> -0.769 ns, hold -0.052 -> 0.044 ns, slew 53 -> 17, capacitance 16 -> 9
   fast func: setup 5.034 -> 5.021 ns, hold -0.006 -> 0.002 ns, slew 0 -> 0, capacitance 1 -> 0

What is left after it is the branch-metric unit's ``product_high[0][15]`` (-0.769 ns, the ``xor2_1`` at the end of the multiplier on a long wire to its register) and ACS inputs ``read_x`` (-0.410 ns and less). ``make final`` now takes the repaired database (commit e11c4da). The full sign-off run below still ran on the unrepaired route, because it had started before the repair ended. The checks that the repair changes were run again on a final database made from the repaired route (``make final`` with ``FINISH_ROUTE_ODB`` set to it, then ``signoff run --only slack,electrical,clocks``, build/signoff_eco):

.. code-block:: text

   OPEN  slack        39 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.79117 ns (at least 0), u_core.u_bmu.kappa_xk[0][1]$_DFF_P_/Q to u_core.u_bmu.product_high[0][15]$_DFF_P_/D; 66 of 47841 endpoints miss, by 5.465 ns in all
         fail hold/func/fast_1p32V_m40C: -0.004482 ns (at least 0), u_core.u_acs.g_unit[1].u_unit.read_l2[48]$_DFF_P_/Q to u_core.u_acs.u_store.g_group[14].entry[24]$_DFF_P_/SCD; 1 of 47792 endpoints miss
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 23 pins over; worst _282792_/A1 2.652 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 12 pins over; worst _296599_/X 388.7 fF (at most 300), fanout29224/X 380 fF (at most 300)
   OPEN  clocks       15 of 16 items passed
         fail port_skew/shift/slow_1p08V_125C/clk: 1.3835 ns (at most 1.2), u_core.u_cap.u_adc.pair_valid$_DFF_PN0_/CLK at 3.586, mean 4.97; 20 of 2758 port registers over

The full run on the unrepaired route (``make signoff``'s build/signoff_full of that checkout, ``--record``):

.. code-block:: text

   OPEN  slack        35 of 42 items passed
         fail setup/func/slow_1p08V_125C: -1.8502 ns (at least 0), u_core.u_acs.row_shift[1]$_DFFE_PN0P_/Q to u_core.u_acs.g_unit[0].u_unit.read_metric[28]$_DFF_P_/D; 180 of 47841 endpoints miss, by 59.95 ns in all
         fail hold/func/slow_1p08V_125C: -0.062571 ns (at least 0), u_core.u_chest.u_est.interp_gain[0][5]$_DFFE_PP_/Q to u_core.u_bmu.cross_a[5]$_DFF_P_/D; 7 of 47792 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.016162 ns; 4 of 47792 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.003704 ns; 1 of 47792 endpoints miss
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 61 pins over; worst _284434_/A2 3.407 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 19 pins over; worst fanout29214/X 427.5 fF (at most 300)
   OPEN  clocks       15 of 16 items passed
         fail port_skew/shift/slow_1p08V_125C/clk: 1.3797 ns (at most 1.2), u_core.u_cap.u_adc.pair_valid$_DFF_PN0_/CLK at 3.588, mean 4.968; 20 of 2758 port registers over
   OPEN  rtl          5 of 6 items passed
         fail registers: 14 of 23493 registers' next states differ from the RTL: u_core.u_cap.u_loop.error_i[13], ...

The run ended ``SIGNOFF OPEN stcpm_chip (not signed off): 25 passed; open: rtl, slack, clocks, electrical``, with lock, design, bench, coverage, mutants (26 of 30, control 18 of 20), gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs (24 of 24), corners, parasitics, sdc, constrained, exceptions and goals passed. ``runs/signoff.csv`` holds what its ``--record`` wrote.

The rtl check's 25 points of build/p10c are gone (commit 12ce21d), and the 14 left are the sign-copy registers that commit da9a95b removes (R41). The shift port skew now fails the other way from the release: build/n1's delay line at the ADC test clock input was sized on the tree stage's estimate, and the routed ADC domain comes out 1.38 ns ahead of the mean at ``pair_valid``. In the tree stage of build/t1 the same domain's port registers spread over 2.0 ns in shift, which leaves little room either way (R37).

Our scripts on the same final database: the floorplan check, scan shift through all four chains (5,882 to 5,883 flops, two lockup latches) and the four-state reset simulation pass; IR drop is 0.993% and 1.241% on VDD, 1.111% and 1.389% on VSS at 1.0 and 1.25 times full load; idle power is 21.6% of full load (quarter rate 31.2%, C = -0.133), and the core-domain skew is 3.143 ns:

.. code-block:: text

   clk arrival: earliest 4.220 ns at u_core.u_smu.u_ram1.g_256x64.u_macro/A_CLK
   clk arrival: latest 7.363 ns at u_core.u_acs.u_store.g_group[13].entry[10]$_DFF_P_/CLK
   core-domain skew 3.143 ns (limit 0.600)
   flops behind clock gates: 23466 of 23538 (99.69%, limit 95%)

The earliest pin is a survivor RAM, 1.1 ns ahead by design (``sram_clock.rst``). Over the flops alone the arrivals run from 4.58 ns to 7.36 ns, with the 1st and 99th percentiles at 4.67 and 6.05 ns and 285 flops past 6.0 ns. The late ones are ACS store group 13, the branch that after the tree's repair read 5.94 ns: its balance chain's ``buf_2`` cells drive 0.13 to 0.16 pF of routed wire, and below its gate five levels of buffers reach flops spread over the array, with up to 0.28 pF on a level. The trim of late balance cells (R43) takes that branch back at the tree stage; the routed growth of such spread gated nets is not fixed yet.

After build/n1: group selects, test clock inputs, placement and the tree's late branches
-----------------------------------------------------------------------------------------

Five changes answer what build/n1 and the release showed, each with its own review row.

* The ACS store's group clock gates take their enables from a one-hot register loaded a cycle ahead (R40, commit 8459cce), in place of ``valid[8]`` and the group counter decoded at each gate. The ACS unit bench checks the register against the counter every cycle.
* Register bits that only copied a sign bit are gone from the estimator's error steps, the timing loop's held error and the pilot search's leak terms (R41, commit da9a95b), which the rtl check of the release listed.
* In the tree stage's shift session each test clock mux's input moves from its leaf of the core tree to the net after the clock pad's first buffer before the delay line centres its domain (R37, commit 8e5a658).
* Global placement is timing-driven where placement repairs (R42, commit 3259e09). OpenROAD aborts inside it on the netlist of build/i1 (signal 6 in the required-time search of its rebuffering), at one, four and eight threads and with the resizer's changes kept or not, so the stage then places again without it and prints that it did (commit f577eae). The landing check places without it.
* After the tree's repair, balance cells above branches whose every register arrives past the 98th percentile come out again, where that keeps their earliest register above the 2nd percentile (R43, commit 3259e09). On build/n1's tree that takes the register spread from 1.210 to 0.747 ns at placement parasitics.

The estimator's idle power changes (R39, ``idle_power.rst``) came after these and are in build/i1 only.

build/a1 and build/t1 share the netlist of the first three changes; build/a1 was placed without timing-driven placement and stopped there, build/t1 was placed with it and went on through the tree and global route at eight threads (detailed route below). build/i1 adds the idle power changes, at eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - build/n1
     - build/a1
     - build/t1
     - build/i1
   * - RTL
     - commit 300161d
     - registered group selects, no sign-copy bits
     - the same as build/a1
     - and the estimator's idle power changes
   * - timing-driven placement
     - no
     - no
     - yes
     - aborted, placed without it
   * - placed func setup (ns)
     - -0.238
     - -0.222
     - +0.120
     - +0.100
   * - after the tree: setup (ns), hold buffers
     - -0.349, 4,026
     - n/a
     - met, 2,952
     - -0.039 (TNS -0.108), 1,646
   * - after the tree: register spread (ns)
     - 1.198
     - n/a
     - 0.542
     - 0.529
   * - global route: setup (ns), TNS (ns)
     - -0.994, -32.5
     - n/a
     - -0.668, -2.6
     - -0.655, -37.4
   * - global route: hold, hold buffers
     - met in both modes, 821
     - n/a
     - met in both modes, 969
     - met in both modes, 1,158

On build/t1 the tree stage's shift session moved both test clock inputs and needed 13 delay cells: the ADC domain's port registers then span 4.68 to 6.69 ns and the host domain's 4.77 to 6.58 ns about the port registers' mean of 5.81 ns. Both lie within the 1.2 ns that the clocks check allows, the ADC domain's earliest register by only 0.07 ns, because that domain's own tree spreads its port registers over 2.0 ns in shift. Global route leaves four endpoints below -0.12 ns, all in the traceback's read of the survivor RAMs (``branch_q[0..3]``, -0.29 to -0.67 ns): the SRAM's access of 5.6 ns at the slow corner, then three ``mux4_1`` levels whose outputs drive 0.15 to 0.19 pF of wire between the RAM column and the traceback. The same path read +0.87 ns after the tree on placement parasitics, so the wires, not the logic, cost the difference. The group gates are no longer among the misses.

build/t1's detailed route at eight threads took 137 minutes and ended with no violation and no antenna net after three repair rounds. Its extraction, before any post-route repair:

.. code-block:: text

   timing 5_route slow func: setup -1.466 ns (TNS -5.185), hold -0.285 ns (TNS -21.190), slew 13, capacitance 3, fanout 19 misses
   timing 5_route slow shift: setup 1.221 ns (TNS 0.000), hold -0.285 ns (TNS -21.189), slew 13, capacitance 3, fanout 19 misses
   timing 5_route fast func: setup 5.056 ns (TNS 0.000), hold -0.129 ns (TNS -12.968), slew 0, capacitance 0, fanout 19 misses

Setup misses only at the traceback's four ``branch_q`` registers (-1.105 to -1.466 ns), and the total is a tenth of build/n1's unrepaired -53.0 ns; slew and capacitance misses fall from 53 and 16 to 13 and 3. The hold misses are scan inputs of the branch-metric store (``u_bmu.u_store``, up to -0.285 ns), where neighbouring flops' clocks moved apart in the routed tree; this is the kind of miss that the post-route repair cleared on build/n1. The post-route repair and finishing were not run on build/t1 in this session. The traceback's read is the one path that timing-driven placement made worse: build/n1's placement kept it off the list, while here its ``mux4_1`` levels drive long wires between the RAM column and the traceback. A register stage after the survivor RAMs' data outputs, or a larger clock offset for those RAMs, is the next step there.

build/i1 carries the estimator's idle power changes as well (R39), and timing-driven placement aborted on its netlist, so it was placed without it. The tree stage holds the register spread at 0.529 ns and centres both test clock domains within 0.13 ns, and global route has no overflow. Its misses at global route are wider than build/t1's (37 endpoints at -0.655 ns), led by the branch-metric unit's projection (``u_project.x11``, ``y11``, ``proj``, ``b_q``, the select and multiple-of-11 sum that ``bmu_cross`` had before its register stage, R35), the ACS units' branch sums and the interpolator's ``product3``: the kind of path that build/t1's timing-driven placement took off the list. A register stage in ``bmu_project`` like R35's, and a way round the placer's abort, are the next steps for this class.

Power on the tree-stage databases, with placement parasitics and the bench's activity (``make power`` with ``REPORT_ODB`` at each ``4_cts.odb``, typical corner), compares the two netlists on the same flow:

.. list-table::
   :header-rows: 1

   * - run
     - build/t1 (mW)
     - build/i1 (mW)
     - build/t1 share
     - build/i1 share
   * - workload
     - 94.748
     - 94.507
     - 1.000
     - 1.000
   * - idle
     - 20.082
     - 15.413
     - 0.212
     - 0.163
   * - quarter
     - 29.246
     - 28.997
     - 0.309
     - 0.307
   * - off
     - 2.077
     - 1.771
     - 0.022
     - 0.019

The estimator's changes take 4.67 mW off idle, close to the 4.8 mW that ``idle_power.rst`` estimated from the release's figures, and idle drops from 21.2% to 16.3% of full load, inside the 20% limit at this stage. These are standard-cell figures without routed wires; build/n1 read 21.6% on its routed layout with the typical SPEF against 21.2% here for the older RTL, so routing added about 0.4 points there.

Timing-driven placement of main's netlist, and the traceback's read
--------------------------------------------------------------------

OpenROAD's abort in timing-driven placement (R42) comes from its rebuffering when it reweights the nets. With the reweight points set by hand on build/i1's floorplan, the first reweight at an overflow of 0.64 passes every time, while any at 0.3 or below aborts:

.. code-block:: text

   reweight at 0.64 and 0.30:  Timing-driven iteration 2/2 ... overflow: 0.294 ... Signal 6 received
   reweight at 0.30 alone:      Signal 6 received
   reweight at 0.64 alone:      repair round: worst setup slack 0.084 ns

Placement now reweights once, at 0.64 (R47, commit e1b9834). The weights then hold for the rest of the placement, and the fallback of R42 stays for a netlist on which even that reweight aborts. build/x1 takes build/i1's netlist through this placement (three threads), the tree and global route (four threads):

.. list-table::
   :header-rows: 1

   * - stage
     - build/i1 (no timing-driven placement)
     - build/x1 (reweight at 0.64)
     - build/k1 (commit 8f5e80b)
   * - placed func setup (ns)
     - +0.100
     - +0.084
     - +0.101
   * - after the tree: setup, hold (ns)
     - -0.039, met
     - met, met
     - met, -0.074
   * - after the tree: hold buffers, register spread (ns)
     - 1,646, 0.529
     - 3,797, 0.656
     - 5,971, 0.555
   * - global route: setup (ns), TNS (ns)
     - -0.655, -37.4
     - -0.284, -3.4
     - -0.495, -6.3
   * - global route: hold (ns)
     - met in both modes
     - met in both modes
     - -0.157 on one scan input (``u_smu.g_group[0].word_q[18]``)
   * - global route: overflow
     - none
     - none
     - none

On build/x1 the interpolator's ``product3`` leads at global route. build/k1 is the RTL and scripts of commit 8f5e80b at four threads: the traceback's candidate registers (R46), this placement and the post-route repair's design-rule margin (R48). Synthesis gave 97,369 logic cells and 23,654 flops in 2,526,381 um2 (52.19% of the same core). Its global route misses at the branch-metric unit's ``product_high``, ``product`` and ``kappa_first_re`` (-0.34 to -0.50 ns) and the estimator's acquisition sums and squares (-0.20 to -0.39 ns). The traceback left the list: on global-route parasitics the candidate registers have 1.37 ns of slack and ``trace_state_q`` 4.89 ns, where build/t1's ``branch_q`` read -0.67 ns at the same stage. Hold repair at the tree stage took 5,971 buffers (+2.8% of cell area) against 1,646 on build/i1 (+3.0%), with smaller cells.

A clean clone of commit c6bd3fe ran ``make grt`` at the committed twelve threads in 71 minutes. Its placement reweighted once without an abort, and every figure above, from the placed slack to the hold buffers and the global route's -0.495 ns, equals build/k1's at four threads, so these stages repeat across thread counts on this machine. Its detailed route was not started in this session.

build/i1 routed, repaired and checked
-------------------------------------

build/i1 (the RTL and scripts of commit f3300d1, placed without timing-driven placement after the abort) went on from its global route through ``make signoff`` at ten threads, with the design-rule margin of R48 in its post-route repair. Detailed route took 133 minutes and ended with no violation and no antenna net after three repair rounds. Its extraction before and after the post-route repair (53 minutes, 258 design-rule buffers, 101 cells sized up for setup, 330 hold buffers, 1,426 nets rerouted, clean after two antenna rounds):

.. code-block:: text

   timing 5_route slow func: setup -0.515 ns (TNS -9.247), hold -0.213 ns (TNS -9.556), slew 54, capacitance 27, fanout 64 misses
   timing 5_route fast func: setup 5.055 ns (TNS 0.000), hold -0.076 ns (TNS -1.863), slew 0, capacitance 1, fanout 64 misses
   timing 5_3_eco slow func: setup -0.224 ns (TNS -1.579), hold 0.050 ns (TNS 0.000), slew 3, capacitance 1, fanout 9 misses
   timing 5_3_eco slow shift: setup 0.718 ns (TNS 0.000), hold 0.011 ns (TNS 0.000), slew 3, capacitance 1, fanout 9 misses
   timing 5_3_eco fast func: setup 5.120 ns (TNS 0.000), hold 0.045 ns (TNS 0.000), slew 0, capacitance 0, fanout 9 misses
   timing 5_3_eco fast shift: setup 2.967 ns (TNS 0.000), hold -0.043 ns (TNS -0.043), slew 0, capacitance 0, fanout 9 misses

Setup on the unrepaired route is already better than global route's -0.655 ns (TNS -37.4 ns), and the repair passed its check.

Finishing then stopped at the density deck: five 800 um windows in the core centre held 24.93% of Metal2 against the 25% of M2Fil.h (window (800, 800) to (1600, 1600) um, 420 um2 short). build/n1 had passed with the same fill. The Metal2 fill squares in open areas grow from 3.5 to 4.0 um (commit e82a8ab), and the GDS was made again from the same final database. That took Metal2 over the die from 37.40% to 42.40% but left four of the windows short (24.79% to 24.95%), since the core centre has few open areas and its fill sits in the gaps between wires. A trial that also cut what was still free between the wires into pieces of up to 5 x 5 um, each as wide as its gap, passed the density deck (Metal2 42.76%, no marker), but a probe of one 800 um window of it found 17 places where parts of those pieces stand less than 0.42 um apart, so it was not committed. build/i1 therefore has no GDS that passes the density deck, and drc and lvs did not run on it.

The sign-off command ran on that final database for every check that does not read the GDS (``--only rtl,slack,clocks,electrical,power,ir,routing,antenna,placement,crossings``, four cores, build/signoff_i1):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed: nothing fails under the pending row stcpm_chip:rtl: remove the row
   OPEN  slack        setup/func/slow: -0.24722 ns, read_x[156] to branch_sum[194] of ACS unit 1; 22 of 48067 endpoints miss, by 1.993 ns in all
                      hold/shift/slow: -0.017745 ns, u_ctl.u_fifo.ovf_toggle_q to u_ovf_sync.stage1; 1 of 48050 endpoints
   OPEN  electrical   slew/func/slow: 3 pins over, survivor RAM 0's A_DIN[62] 0.6288 ns (at most 0.5952)
                      capacitance/func/slow: 1 pin over, fanout24957/X 336.9 fF (at most 300); 311.8 fF at the typical corner
   OPEN  clocks       port_skew/shift/slow/clk: 1.3355 ns, u_ctl.u_fifo.dropping_q at 3.667 against a mean of 5.002; 36 of 2797 port registers over
   PASS  placement, crossings, antenna, power, routing, ir

The rtl check now finds no register whose next state differs from the RTL, so the sign-copy fix (R41) holds on a layout and its pending row is gone. Setup misses on 22 endpoints by at most 0.247 ns (TNS -1.99 ns against -5.47 ns on build/n1 after its repair), led by the ACS array's read network into ``branch_sum`` and ``read_metric`` and the branch-metric unit's projection; hold misses once, in shift, into the overflow synchronizer of the host FIFO. The electrical misses fall from 23 slew and 12 capacitance to 3 and 1: the slew misses are survivor RAM data inputs against the SRAM's own input limit of 0.595 ns, which the repair's margin did not cover (the nets are not yet traced), and the capacitance miss is one fan-out buffer. The ADC domain's ``pair_valid`` is no longer the worst port register in shift; the miss moved to the host domain, whose port registers come out up to 1.34 ns ahead of the mean on the routed tree.

Our scripts ran on the same final database with typical and slow SPEF written from it by the hand-off script (the hand-off target itself waits for the GDS). Idle power is 16.3% of full load (15.679 of 95.984 mW) and quarter rate 30.7%, both within their limits on a routed layout for the first time, with the estimator's idle changes (R39); 99.70% of flops sit behind clock gates. The core-domain skew reads 1.406 ns against 0.6 ns, from survivor RAM 1's clock pin at 4.197 ns, 1.1 ns ahead of the flops by design, to a branch-metric store flop at 5.603 ns; build/n1 read 3.143 ns with one ACS store group's gated net at 7.36 ns, and no store group is the latest here. Scan shift, the four-state simulation and IR drop had not finished on build/i1 when these records were written.

Metal2 fill pieces and the repair's leftovers
----------------------------------------------

The Metal2 fill now takes pieces of the free area itself where squares and bars leave room (review R49, commit 9cd722c). What is left free after them, less 0.225 um, is cut on a 5.42 um grid with 0.42 um gaps, so that no piece is over 5 um (M2Fil.a2), and opened by 0.5 um, so that none is under 1 um wide. A piece that still breaks the width or space rule on its own, where the opening leaves a step, is dropped. Made again from build/i1's final database:

.. code-block:: text

   fill: Metal2 424237 cells and 13228 shapes in 163 s
   Metal2       42.75%  Min = 35.00%,  Max = 60.00%
   density: no markers

A probe read the Metal2 fill of the whole die window by window (400 um windows with 10 um overlap) and found no fill shape under 1.0 um wide, none closer than 0.42 um to another fill shape or to the wiring, and none whose outline exceeds 5 um. The kit's filler rule decks (M2Fil.a1, .b, .c, .a2) were not run on this GDS.

The post-route repair gains two steps (review R50, commit 9cd722c). After repair_design, the drivers of nets that the extraction still puts over a slew or capacitance limit, and of SRAM inputs over 80% of their 0.595 ns, are sized up to at most four times their drive, and an SRAM input still over 80% gets a ``buf_8`` beside the SRAM. After the func hold repair, the session deletes the func clocks and the exceptions on the scan and reset ports, reads the shift constraints and repairs hold again. On build/k1's global route (placement parasitics, one thread) the switch gave the same 40 worst hold endpoints, the same setup and the same port paths as a shift session of its own. A session on build/i1's route with only the new steps (no design-rule, setup or func hold repair) found 100 pins over a limit, sized up 51 drivers, left no SRAM input over 80% and took shift hold from -0.213 to +0.050 ns with 298 buffers. The full repair with both steps has not run on a route at this commit.

Design rules on build/p10c
--------------------------

The drc check ran on its own on build/p10c's GDS (build/signoff_p10c_drc, four cores). The run went on after the session's other runs had stopped and finished in 14,203 s, of which the maximum rule set took 13,602 s on its own. No deck reports a fault that the check counts:

.. list-table::
   :header-rows: 1

   * - deck
     - markers
   * - wells (NWell and nBuLay tables)
     - 0 (build/p4: 135 NW.b1, 67 NBL.d, 17 NBL.c at the 1 um SRAM halo)
   * - front end (Activ, Cont, GatPoly and the rest), density, the six extra rule sets
     - 0
   * - back end
     - 866, all Pad.fR (507 on Metal2, 103 on TopMetal2, 64 on TopMetal1, 64 on Metal5 and the rest on the other metals), the recommended rules inside the kit's pad cells, which the check does not count

The check itself failed only on its pending row, which nothing failed under any more, and the row is removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 14203 s
           fail pending/*: nothing fails under the pending row stcpm_chip:drc: remove the row
           note: not counted: 866 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Because the extra rule sets take about four hours on this die, ``make signoff`` runs the main rules and density only (``extra_rules = false`` in the sign-off configuration), which is what a release checks above 10,000 cells. The extra rule sets were last run on build/p10c, with the result above.

The 4 um halo and the 4 um gap between back-to-back SRAMs (review R24) clear the wells faults of build/p4.
