Idle power of the estimator
===========================

Release 1.0 draws 20.864 mW of standard-cell power in idle against 95.171 mW at full load, 21.9% against the limit of 20% (run record "Power, skew and clock gating before routing", last sections). By unit, the clock tree took 8.4 mW of idle and the channel-estimation unit 6.7 mW. We split both further, changed the estimator where clock edges do no work in acquisition, and estimated the saving. No layout of the new RTL exists yet, so every figure for the new RTL below is an estimate.

Where idle goes
---------------

``make power-groups`` (``flow/power_groups.tcl``) reads the same database, typical SPEF and activity as ``make power-units``. It sums the estimator's power by register group (the register name without its indices) and by the logic cone in front of each group's D pins and gate enables. A logic cell that feeds several groups is shared out evenly. Logic cells carry no unit in their names, so ``power-units`` counted these cones under other, and the unit comes to 9.134 mW here against 6.708 mW there. Tree cells are sorted by the gates above them, found by walking up the functional clock input of each cell. On copies of the release files in ``build/release``::

   make power-groups REPORT_BUILD=build/release REPORT_ODB=build/release/final.odb \
     REPORT_SPEF=build/release/stcpm_chip_typ_1p20V_25C.spef -o build/release/obj/sim

.. code-block:: text

   group                                     flops  reg full  reg idle cone full cone idle      idle  gate
   u_acq.line_re                               384     0.000     2.291     0.000     0.056     2.347  u_acq.u_cg_line
   u_acq.line_im                               384     0.002     2.281     0.000     0.061     2.342  u_acq.u_cg_line
   u_acq.sum2_re                                13     0.000     0.076     0.000     0.392     0.468  u_acq.u_cg_line
   u_est.u_div.remainder                        24     0.119     0.118     0.000     0.000     0.118  u_core.u_chest_cg
   unit total, full load 2.118                                                                 9.134

The estimator's largest items (mW, typical corner):

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - clock
     - idle
     - full load
   * - pilot search sample line, flops and cone
     - 768
     - ``u_acq.u_cg_line``, 9 edges per grid point
     - 4.689
     - 0.002
   * - pilot search sums, the adder trees in their cone
     - 52
     - ``u_acq.u_cg_line``
     - 1.774
     - 0.000
   * - leak and magnitude of transmitter 1
     - 33
     - ``u_acq.u_cg_result``
     - 0.546
     - 0.000
   * - serial divider
     - 68
     - unit clock
     - 0.335
     - 0.338
   * - quarter-turn signs
     - 29
     - ``u_acq.u_cg_line``
     - 0.190
     - 0.000
   * - estimator sequencer (state, blocks, flags)
     - 36
     - unit clock
     - 0.180
     - 0.174
   * - threshold level
     - 28
     - ``u_acq.u_cg_sample``
     - 0.159
     - 0.000
   * - input power and newest count
     - 28
     - ``u_acq.u_cg_sample``
     - 0.111
     - 0.000
   * - interval settings
     - 19
     - unit clock
     - 0.094
     - 0.094
   * - correlator sample indices
     - 15
     - unit clock
     - 0.075
     - 0.074
   * - rest of the unit
     - 
     - 
     - 0.981
     - 1.436
   * - unit total
     - 
     - 
     - 9.134
     - 2.118

The clock tree, by the gates above each cell:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - idle (mW)
     - full load (mW)
   * - ``clk`` pad to the unit gates, buffers
     - 50
     - 1.056
     - 1.056
   * - ``clk`` pad to the unit gates, delay cells
     - 114
     - 0.427
     - 0.427
   * - ``clk`` pad to the unit gates, gate cells
     - 12
     - 0.053
     - 0.105
   * - capture unit net, buffers
     - 142
     - 2.129
     - 2.129
   * - capture unit net, delay cells and gate cells
     - 60
     - 0.161
     - 0.182
   * - capture group gates, ADC capture gate
     - 444
     - 0.047
     - 0.748
   * - estimator unit net, buffers
     - 90
     - 1.451
     - 1.451
   * - estimator unit net, delay cells
     - 124
     - 0.419
     - 0.419
   * - estimator unit net, gate cells
     - 31
     - 0.077
     - 0.057
   * - behind the pilot search's line gate
     - 194
     - 1.765
     - 0.000
   * - behind the estimator's other group gates
     - 659
     - 0.579
     - 0.653
   * - host and ADC clock roots
     - 36
     - 0.148
     - 0.148
   * - control's group gates
     - 160
     - 0.100
     - 0.092
   * - correlator, ACS array and survivor memory
     - 7,298
     - 0.005
     - 17.444
   * - total
     - 9,414
     - 8.417
     - 24.909

The sample line of the pilot search is the largest single item. It holds 64 taps of 12 bits in eight banks, and to bring one tap of each bank to the sums per cycle, every bank rotated once per tap group. Each grid point therefore clocked all 768 flops nine times (the take and eight groups), although only one shift per grid point changes what the line holds. Together with the tree behind its gate, the line took 6.5 mW of idle. The divider, the sequencer, the interval settings and the correlator's indices sit on the unit clock and tick in every cycle of acquisition, where they have no work.

Changes
-------

The function is unchanged at the unit's ports. Only ``rtl/chest_acq.sv``, ``chest_corr.sv``, ``chest_div.sv`` and ``chest_est.sv`` change.

* Banks 1 to 7 of the line shift once per grid point on ``u_cg_line``, now opened by the take alone. Each of them hands its taps to the sums through a tail register (84 flops), loaded a cycle ahead through a one-hot AND-OR select (7 flops) on the new group gate ``u_cg_group``. Tap 63 loses its 12 flops, because its tail takes the sample from tap 62 at the take.
* Bank 0 still rotates through the groups and serves as its own tail. After a search that stopped in the middle of a correlation, release 1.0 left the line turned as far as the search got, and the stale samples of bank 0 reach the transmitter-2 history at the first decisions after a restart. A first version that stopped the whole line gave a different ``start2`` in one of 16 random runs, at the first decision after such a restart. With bank 0 rotating, the old and new line differ only in samples that no decision can reach.
* A binary select into ``mux4_1`` cells cost 0.91 mW in a gate-level run of the pilot search, most of what the rotation had cost, so the select is one-hot and registered. Its cone measured 0.08 mW in the same run.
* ``power`` and ``newest`` load on the line's clock, since they only change at the take.
* The divider's 68 flops sit behind ``u_cg_div``, opened by start or busy. The correlator's sample indices (15 flops) load on its sample gate, opened by the take. The sequencer's 36 flops stop their clock outside tracking once every register that it clears is clear (``u_cg_sequencer``). The interval settings (19 flops) load on ``u_cg_work``, which is open at ``pass_done``.

.. list-table::
   :header-rows: 1

   * - register group
     - release 1.0
     - new
   * - sample line
     - 768 flops, all on the line gate
     - 660 on the line gate, 96 in bank 0 on the group gate
   * - tails and their select
     - none
     - 91 flops on the group gate
   * - clock gates in the estimator
     - 28
     - 31 (``u_cg_group``, ``u_cg_div``, ``u_cg_sequencer``)

The unit gains 79 flops. The chip's synthesis (``make synth``) gives 4,271,120 um2 of cells with the SRAMs and pads, 98,465 logic cells and 23,642 flops, against 4,273,725 um2, 97,931 logic cells and 23,563 flops for the parent commit 8e5a658. The selects and tails cost about as much as the bank-head multiplexers and sum logic that went, and the difference of 2,605 um2 is within what synthesis moves between runs. Scan replacement will add about 11 um2 to each of the 79 new flops.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make unit-chest``
     - passes, 11 pilots (1 lost), 88 gain requests, acquisition found after live sample 192 at starts 124 and 127
   * - ``make unit-chest-bad``
     - fails as it must, estimation latency 227 cycles against the bound 226
   * - ``make unit UNIT_RUNS=chest UNIT_THREADS=3``
     - passes
   * - ``signoff run signoff/stcpm_chip.toml -j 3 --only lock,design,bench``
     - lock 2 of 2, design 14 of 14, bench 17 of 17 passed (111 s)
   * - old and new ``chest_acq`` side by side, 40 random runs
     - no difference on ``found``, ``start1`` or ``start2`` in any cycle, and none in the sums of any grid point after the 55th since a restart

The side-by-side run is a scratch testbench in ``build/``, not part of the project. Each run has 40 searches at random SPS (2 to 16), thresholds and sample spacing, with samples sometimes back to back. Half the runs also stop searches at random, including in mid-correlation. Over 1,370,949 grid points it saw 1,132 found pulses.

Estimated saving
----------------

The estimate counts clock edges in an RTL simulation of the bench's idle window (``+test=idle``, status replies 46 to 57, 41.9 to 323.9 us, 32,496 core cycles) with SAIF tracing, for release 1.0 and for the new RTL. It then scales the release figures above by the change.

.. list-table::
   :header-rows: 1

   * - gated clock
     - release 1.0 (edges)
     - new (edges)
   * - ``u_acq.gclk_line``
     - 24,371
     - 2,708
   * - ``u_acq.gclk_group``
     - none
     - 24,371
   * - ``u_acq.gclk_sample``
     - 24,371
     - 24,371
   * - divider, sequencer, settings, correlator indices
     - 32,496 (unit clock)
     - 0

The samples arrive every 12 cycles (SPS = 2), and each grid point opens the line and group clocks for nine edges. For the pilot search's own cells we took the ratio from a gate-level run, because the new tails and select have no release figure. Both versions of ``chest_acq`` were synthesized alone, simulated with samples every 12 cycles for 33,600 cycles, and read by OpenSTA without wires: 6.446 mW before and 4.172 mW after, clock gate cells left out. The tree behind a group gate is scaled by sinks times edges. The line gate had 849 sinks at 9 edges per grid point. The new line gate has 688 sinks at one edge and the group gate 268 at nine. The sample gate goes from 56 to 28 sinks.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 idle (mW)
     - estimate (mW)
     - scaled by
   * - pilot search cells and cones
     - 8.139
     - 5.268
     - gate-level ratio 4.172 / 6.446
   * - tree behind the line gate (now line and group gates)
     - 1.765
     - 0.716
     - sink edges 3,100 / 7,641
   * - tree behind the sample gate
     - 0.333
     - 0.167
     - sink edges 252 / 504
   * - divider, sequencer, settings, indices
     - 0.684
     - 0.000
     - no edges in the window
   * - three new gate cells
     - 0.000
     - 0.011
     - per gate cell of the unit net
   * - total
     - 10.921
     - 6.162
     - 

The estimated saving is 4.8 mW, and idle comes to about 16.1 mW, 16.9% of the release's full load. Scaling every release figure by its edge count alone, with the per-flop power of the old line for the tails, gives 5.0 mW. Full load should fall by about 0.4 mW too, because the divider and the settings rarely tick in tracking. That leaves the share near 17.0%. The tree above the group gates is not counted. In idle, 138 of the about 260 sinks of the estimator's unit net (1.947 mW) now sit behind closed gates, so part of that net's buffers and of its 124 delay cells may also drop once the tree is rebuilt.

The clock tree in idle
----------------------

The flow is unchanged, so the tree figures stand as measured on the release. In idle the tree runs from the ``clk`` pad to the unit gates (1.536 mW, of which 0.427 mW in 114 delay cells), through the capture unit net (2.290 mW) and the estimator unit net (1.947 mW, of which 0.419 mW in 124 delay cells), and behind the estimator's open group gates (2.344 mW before the change, 1.765 mW of it behind the line gate). Control's gates, the host and ADC roots and the ADC capture gate add 0.295 mW. The trellis units' trees draw 5 uW, so their gates work as planned.

The largest part left after this change is the capture unit net, 142 buffers at 2.129 mW, the same in idle as at full load. It drives capture's ungated registers and its 25 group gates. Putting the registers that acquisition does not use (the reader, the interpolators and the timing loops) behind a gate would take their branches of that net off in idle. The balance delay cells come next, about 0.96 mW in idle ahead of and just below the capture and estimator gates. They delay the early branches to the late trellis branches, so they would shrink only with a shorter insertion delay behind the correlator and ACS gates, or if the balance went below the gates of branches that are off in idle. Both are changes to the tree stage and were not tried here.

Not checked
-----------

* No synthesis, placement, tree or route of the new RTL was run, so its timing is not known. The tails come from flops, so the sums' paths (the pilot search's worst, -0.18 ns on ``sum2_re`` at the slow corner of the release) start as before. The enables of the three new gates and the tails' select are short paths. Placed and routed timing of the next layout must show both.
* The saving is an estimate. The gate-level run has no wires and a random input stream, and the tree scaling assumes that a gated net's power follows its sinks and edges. ``make power`` on the next layout gives the measured figure.
* The rtl, equivalence and mutant checks of sign-off were not run. The side-by-side testbench is the only equivalence evidence for ``chest_acq``, and it is a random test, not a proof.
* The area comes from synthesis only. Placement, scan replacement and repair of the new netlist were not run.
