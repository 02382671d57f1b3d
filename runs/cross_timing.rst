Cross-term setup paths
======================

Global route of build/p11 (RTL of commit acc0e38) read func setup -1.505 ns at the slow corner, and its worst endpoints all lie in the correlator's cross-term unit:

.. code-block:: text

   u_core.u_bmu.u_cross.y11[19]   -1.505
   u_core.u_bmu.u_cross.y11[18]   -1.498
   u_core.u_bmu.u_cross.y11[17]   -1.363
   u_core.u_bmu.u_cross.x11[19]   -0.974
   u_core.u_bmu.u_cross.x11[18]   -0.935
   u_core.u_bmu.u_cross.y11[16]   -0.852
   u_core.u_bmu.u_cross.x11[17]   -0.817
   u_core.u_bmu.u_cross.x11[15]   -0.816

Cause
-----

At N = 2 a group of four slots passes the X stage in the order (first kappa, part 0), (first, part 1), (second, part 0), (second, part 1). Part 0 loads kappa, and part 1 loads the turned copy (-im, re) from the unit's own register. The worst path started at the token register ``token[22]``, whose half bit selects the first or second kappa for every bit through 1.25 ns of buffers. The select (0.36 ns), the turn mux, the negation and the three-operand sum x + 2x + 8x of the 21-bit multiple followed in the same cycle, about 30 levels of ``a221oi``, ``o21ai`` and ``a22oi`` cells. The data took 9.29 ns and arrived at 14.761 ns against 13.257 ns required. The capture flop sits on the X-row gate (``u_x_row_cg``), whose clock arrived 0.54 ns before the token's (4.931 against 5.473 ns).

Fix
---

Commit 0448a35 splits the unit's cycle in two. The operand registers ``x_operand`` and ``y_operand`` take the select and the turn, and ``x3``, ``y3``, ``x11`` and ``y11`` are formed from them in the next cycle, beside ``x`` and ``y``, which now hold a copy of the operand aligned with its multiples. The turn reads ``x_operand`` and ``y_operand``, so the sequence of values is the one before. This costs 34 flops.

The extra cycle is taken out of the kappa path, which moves one stage earlier (``K_STAGE`` from 3 + SHARE to 2 + SHARE). That path depends only on the slot's branch and on conj(g1) g2. The next step's conj(g1) g2 is complete before the step's first slot is issued, and it changes only after that slot's gain load at ``W_STAGE`` - 1, which comes after the new kappa load at ``K_STAGE`` - 1. So the X rows meet the L sums at ``LAST`` as before, the L path and the write stage are unchanged, and the unit's latency to the ACS array stays the same. A generate check stops elaboration if the X rows and the L sums ever reach different stages, and it fired when ``K_STAGE`` was set back to 3 + SHARE.

We did not add a registered copy of the half bit beside the muxes. After the split the token reaches the operand registers through 9 cells in 1.96 ns (next table), so even with the fan-out buffering and the skew seen on build/p11 that path keeps several nanoseconds of room.

Results
-------

Logic depth, from a synthesis of ``bmu_top`` alone at N = 2 with the flow's synthesis settings at two threads, timed at the slow corner with ideal clocks, 0.26 ns of uncertainty, no wires and no fan-out repair. Each entry gives the arrival at the worst endpoint of the group and the cells on that path, buffers included:

.. list-table::
   :header-rows: 1

   * - paths
     - before (commit 1ec105c)
     - after (commit 0448a35)
   * - into the cross unit, worst
     - 6.678 ns, ``y`` to ``x11[18]``, 43 cells (17 buffers)
     - 5.493 ns, ``y_operand`` to ``y11[19]``, 39 cells (16 buffers)
   * - from a token into the cross unit
     - 6.420 ns, ``token[21]`` to ``x11[18]``, 42 cells
     - 1.961 ns, ``token[30]`` to ``x_operand[15]``, 9 cells
   * - from the kappa registers into the cross unit
     - 6.054 ns, to ``y11[18]``, 42 cells
     - 0.574 ns, to ``y_operand[15]``, 3 cells
   * - turn and negation
     - inside the first row
     - 3.581 ns, ``y_operand`` to ``x_operand[16]``
   * - from the cross unit to the X rows (``x_held``)
     - 6.978 ns, 46 cells
     - 6.045 ns, 40 cells
   * - worst in ``bmu_top``
     - 6.978 ns (``x_held``)
     - 6.171 ns (``cross_product``, the conj(g1) g2 multiplier)

A cycle leaves 7.0 ns for logic and wires after 0.5 ns of clock-to-output, 0.4 ns of setup, 0.26 ns of uncertainty and 0.5 ns of skew. The multiple-of-11 sum takes 5.2 ns of logic here, and it now starts and ends at registers on the X-row gate, so it sees no skew from the pipeline gate. The sums of the X rows into ``x_held`` stay the longest path of the unit. Their RTL did not change, and the two figures differ by ABC's mapping alone.

The chip synthesis (``make synth FLOW_BUILD=build/flow FLOW_THREADS=2``) and the floorplan's cell area, against the 2,515,128 um2 that the frozen outline holds. The RTL of commit 1ec105c is that of commit f283521, and its two-thread synthesis repeats the landing-check rehearsal's eight-thread figures exactly:

.. list-table::
   :header-rows: 1

   * - synthesis
     - logic cells
     - flops
     - floorplan cell area (um2)
     - core (um)
   * - commit 1ec105c
     - 97,694
     - 23,399
     - 2,507,285
     - 2479.68
   * - commit 0448a35
     - 97,483
     - 23,433
     - 2,511,004
     - 2479.68

The 34 flops take about 2,000 um2 and ABC's mapping the rest of the 3,719 um2, which leaves 4,124 um2 below the outline's limit.

The correlator's unit bench passes at N = 2, 4 and 8 (``make unit``). A trace of the same bench, cycle by cycle, matches the RTL before the change on every output of ``bmu_top`` at each N (1,181, 818 and 754 cycles). Inside, ``x_held`` differs in one cycle after the pipeline restarts, when it holds no slot and nothing is written. All 12 chip bench runs pass (``make bench``), and their output matches the RTL before the change line for line.

Not run: placement, the clock tree, global route and sign-off on this netlist, so the placed and routed slack of the new paths is not yet known.
