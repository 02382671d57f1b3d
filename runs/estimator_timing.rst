Channel-estimation setup paths
==============================

Global route of build/p10c (the netlist of commit 7408028) read func setup -1.134 ns at the slow corner (TNS -124.7 ns), led by the channel-estimation unit: the shared multiplier's partial products (``u_cmul.ir_low``, ``ri_low``, ``ii_high``, ``rr_high``) and the estimator's chunk accumulator (``acc_im``, ``acc_re``). Placement of the same netlist had read -0.371 ns.

Cause
-----

We read the paths on the final global-route database in memory, with the corners and the func constraints loaded as the stage scripts load them and the global route redone with the stage's layers and adjustments. That reads -1.194 ns and 314 endpoints below zero (TNS -132.4 ns) against the stage's -1.134 ns. The estimation unit holds 150 of them and -78.1 ns: 43 in the multiplier, 10 in the rest of the correlator, 54 in the estimator and 43 in the pilot search. The branch-metric unit has 90, the ACS array 51, capture 18, the survivor memory 4 and control 1.

The worst multiplier path starts at the estimator's state register and ends at a partial-product register:

.. code-block:: text

   5.804 ^ u_core.u_chest.u_est.state[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
  14.689 ^ u_core.u_chest.u_corr.u_cmul.ir_low[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  13.829 ^ u_core.u_chest.u_corr.u_cmul.ir_low[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -1.152   slack (VIOLATED)

The estimator's registers hang on the balanced branch of the unit gate and take the edge 0.655 ns after the multiplier's, and the data take 8.885 ns: the state decode of the estimator's operand select, the correlator's select between its own samples and the estimator's operands, and a 12 x 4 partial product. The accumulator path (``acc_im[38]``, -1.068 ns) has the same launch, 0.593 ns of skew and 8.836 ns of data: the state decode of the result shift, the shift and the 40-bit sum. In the pilot search the sums took a phase decode (behind a hold delay cell) in front of the adder tree, and the gain interpolator, the drift update, the lost test and the timing-error step each put a select or a shift in front of their arithmetic.

Fix
---

Only the ``chest_`` files change:

* the multiplier registers its operands, forms the low and high nibble products summed in pairs, and sums them in a third stage;
* the chunk accumulator registers the shifted result ahead of the 40-bit sum;
* the interpolator registers each alpha digit, each multiplier byte and the operands of each difference a cycle before use, the drift difference is shifted in S_ROT and summed when the rotation result arrives, the lost test reads a magnitude registered in S_LOST, and each timing-error ratio is held before its product with SPS;
* the sample power is summed a cycle after its magnitude;
* the pilot search clears its sums at the take, takes the threshold bits from a shifting copy, scales the magnitude in the decision phase and decides in the cycle after, and registers the square's operand;
* the scale division starts in S_LOST of transmitter 1 and runs while the phase steps are found, which saves 15 cycles.

The multiplier's third stage adds 16 cycles to an estimation and the accumulator stage 8, so estimation now takes 227 cycles after the last pilot sample, against 218 before. Delta = 8 (P - 2) + 240 still covers it, so the sample-buffer fit rule and the parser's limits stay as they are. The acquisition's found pulse and start positions are unchanged.

The flops had to fit the outline. The floorplan sizes the core from the cell area after synthesis, in steps of 30.24 um, and the netlist of commit 7408028 left 5,757 um2 below the next step. The first revision (commits 5d7938a and e302282) also registered a turned sample per tap bank in the pilot search and more interpolator sums. Its 339 extra flops grew the cell area to 2,530,965 um2 and the core to 2509.92 um. Commit f790686 dropped those registers and the third multiplier stage. Its layout (build/flow_v4) met placed timing, but at global route the multiplier's single product stage still read -0.692 ns and the interpolator's difference came next in the unit, so commit 117f894 put back the third stage and the difference's operand registers.

Results
-------

Logic depth, from a synthesis of ``chest_top`` alone with the flow's settings, timed at the slow corner with ideal clocks, no wires and fan-out repair, as slack against 8.68 ns at the worst endpoint of each group. ABC maps against the full period at the typical corner, so these figures move by several tenths of a ns between syntheses of nearly the same logic.

.. list-table::
   :header-rows: 1

   * - endpoints
     - commit 7408028
     - commit 117f894
   * - multiplier products
     - 1.379 (``ir_low`` from ``u_est.state``)
     - 2.162 (``im_high`` from its operand register)
   * - chunk accumulator
     - 1.364 (``acc_im`` from ``cap_minor``)
     - 2.325 (``acc_im`` from ``addend_im``)
   * - alpha sum
     - 1.268 (from ``target``)
     - 2.555 (from ``alpha_digit``)
   * - interpolator products
     - 1.794 (from ``gain_state``)
     - 3.041 (from ``delta``)
   * - drift update
     - 1.722 (``drift_delta_re`` from ``tx``)
     - 2.729 (the same)
   * - sample power
     - 1.454
     - 3.354
   * - timing-error sums
     - 1.558
     - 3.088
   * - correlator sums
     - 1.689
     - 3.033
   * - pilot-search scaling, square, level
     - 1.572, 1.638, 2.600
     - 3.618, 3.225, 3.819
   * - pilot-search sums
     - 1.990
     - 1.938
   * - lost test, timing-error step, difference
     - 2.345, 2.632, 3.212
     - above 4.0

Only the pilot-search sums keep their depth, a nine-operand adder tree behind the turn select. Registering the turned samples ahead of it cost 160 flops, which the outline could not take.

.. list-table::
   :header-rows: 1

   * - synthesis
     - logic cells
     - flops
     - floorplan cell area (um2)
     - core (um)
   * - commit 7408028 (build/p10)
     - 97,594
     - 23,358
     - 2,509,371
     - 2479.68
   * - commits 5d7938a and e302282
     - 98,217
     - 23,697
     - 2,530,965
     - 2509.92
   * - commit f790686 (build/flow_v4)
     - 97,317
     - 23,399
     - 2,506,951
     - 2479.68
   * - commit 117f894 (build/flow)
     - 97,231
     - 23,497
     - 2,510,308
     - 2479.68

The logic-cell count falls although flops are added, because ABC maps the shorter cones with fewer cells; the cell area, which holds the flops, rises by 937 um2.

Layouts
-------

Both netlists went through placement, the tree and global route with the committed flow (``make place``, ``make cts`` and ``make grt`` with FLOW_THREADS=4). Commit f790686 was laid out in build/flow_v4 and commit 117f894 in build/flow. The stage reports read:

.. list-table::
   :header-rows: 1

   * - func, slow corner
     - build/p10 to p10c (commit 7408028)
     - build/flow_v4 (commit f790686)
     - build/flow (commit 117f894)
   * - placed setup, worst and TNS
     - -0.371, -3.7
     - +0.032, 0
     - -0.304, -1.1 (``u_bmu.u_cross.y11``)
   * - placed, worst in the estimation unit
     - -0.343 (``u_cmul.ir_low[14]``)
     - +0.123
     - +0.116
   * - after the tree, worst and TNS
     - -0.553, -17.3
     - -0.008, -0.008
     - -0.127, -1.1
   * - register clock spread after the tree
     - 0.525
     - 0.623
     - 0.498
   * - global route, worst and TNS
     - -1.134, -124.7
     - -0.905, -65.4
     - -0.799, -61.7
   * - global route, worst endpoint
     - ``u_cmul.ir_low[14]``
     - ``u_smu.u_traceback.branch_q[3]``
     - ``u_smu.u_traceback.branch_q[3]``
   * - global route, hold worst and TNS
     - -0.034, -0.037
     - -0.021, -0.021
     - -0.133, -1.174
   * - shift at global route
     - met
     - met
     - setup met, hold -0.050

None of the routes overflowed. The stage reports list only the ten worst endpoints, so we counted the endpoints below zero by unit with the global route redone as above. That reads -1.194, -0.924 and -0.918 ns for the whole chip, close to the stages:

.. list-table::
   :header-rows: 1

   * - estimation unit at global route
     - build/p10c
     - build/flow_v4
     - build/flow
   * - endpoints below zero
     - 150
     - 52
     - 51
   * - TNS
     - -78.1
     - -16.6
     - -13.1
   * - worst, multiplier
     - -1.152 (``ir_low[14]``)
     - -0.701 (``p_re[20]``)
     - -0.579 (``im_high[14]``)
   * - worst, estimator
     - -1.068 (``acc_im[38]``)
     - -0.468 (``delta[12]``)
     - -0.662 (``acc_re[39]``)
   * - worst, pilot search
     - -1.194 (``sum1_im[12]``)
     - -0.637 (``sum2_im[12]``)
     - -0.678 (``magnitude1[0]``)

The unit no longer leads, and its worst path gained about 0.5 ns, against the 1.5 ns that we wanted. Two things eat the gain. The gated branches of one block still take the edge up to 0.67 ns apart, with the launching registers late:

.. code-block:: text

   5.896 ^ u_core.u_chest.u_corr.u_cmul.x_re[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  14.096 ^ u_core.u_chest.u_corr.u_cmul.im_high[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  13.908 ^ u_core.u_chest.u_corr.u_cmul.im_high[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

and the data take 8.2 to 8.6 ns on the routed estimate where the unplaced synthesis gave 5.5 to 6.3 ns: the multiplier's product stage, the accumulator's clear and 40-bit sum (from ``addend_clear``), and the pilot search's adder tree. The third multiplier stage of commit 117f894 bought 0.12 ns on the multiplier for 98 flops and 16 cycles. The next steps are a split of the 40-bit sum into halves with a carry register (about 84 flops, 8 cycles), the turned tail samples of the pilot search, and a tree that balances the gated branches of one block against each other. The first two need more of the outline than the 4,820 um2 that is left below the next core step.

The channel-estimation unit bench passes with the bound of 227 cycles (``make unit-chest``) and fails with a bound of 226 (``make unit-chest-bad``). All 12 chip bench runs pass (``make bench``) with output identical to the RTL of commit 7408028. With commit f790686 (211 cycles) the resets run had answered two more status polls, because decoding ended a few cycles earlier against the bench's 3 us poll grid.

The hold misses of build/flow lie outside the estimation unit: the survivor memory's word register and the ACS store's read word in func, an ACS store entry in shift. Its func hold repair ended with the warning that it could not repair all hold checks within the margin (RSZ-0064), where build/p10c's had stopped at its cap of 769 buffers.

Not run on these netlists: the detailed route, the final database and sign-off.
