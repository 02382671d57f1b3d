SRAM clock offsets
==================

At the global route of build/p11 the traceback's read of the survivor RAMs missed setup by 0.903 ns (``u_ram3`` ``A_DOUT[10]`` into ``u_traceback.branch_q[2]``, and ``branch_q[1]`` by 0.836 ns). The path is the RAM's access of 5.478 ns at the slow corner, the placement's output buffer, three ``mux4_1`` and a ``mux2_1``, and the repair at global route could not shorten it. The path report has the RAM's clock at 5.643 ns and the capturing flop's at 4.825 ns, because the latency balance delays every early sink, SRAM clock pins included, to within 0.2 ns of the latest one.

Cause
-----

A late SRAM clock costs on both sides of the macro. The read paths lose the difference directly. At the inputs the macro's hold time (about 0.4 ns at the slow corner) is measured from that late edge, so the tree stage's hold repair put buffers on the address and data pins of every SRAM. On build/p11's tree every one of the seven SRAMs had its worst input hold at the repair's margin of 0.1 ns, and sbuf0's worst address path at global route carries two ``dlygate4sd3_1`` hold cells (1.38 ns).

We timed the seven SRAM pins of build/p11's global-route database with its own parasitics, the func constraints and both corners, and took the worst path per side for each kind of macro (ns):

.. list-table::
   :header-rows: 1

   * - macros
     - read setup (A_DOUT to flop)
     - input setup (to A_ADDR, A_DIN, enables)
     - read hold, fast corner
   * - survivor RAMs ``u_smu.u_ram0`` .. ``u_ram3``
     - -0.903
     - 1.252 (``write_q`` to ``A_MEN`` of ram2 and ram3)
     - 2.631
   * - sample buffers ``u_cap.u_sbuf0``, ``u_sbuf1``
     - 0.041
     - 0.159 (ADC FIFO pointer to ``A_ADDR[7]`` of sbuf0)
     - 2.312
   * - gain RAM ``u_chest.u_gain``
     - 1.686
     - 3.090
     - 1.700

Fix
---

Moving an SRAM's clock earlier by d adds d to its read slack and takes d from its input setup, so the offset that leaves both sides with the same slack is half their difference: 1.1 ns for the survivor RAMs, 0.7 ns for the gain RAM and 0.06 ns for the sample buffers. The last lies below the balance threshold of 0.1 ns, so the sample buffers stay with the flops. Hold out of the SRAMs has at least 1.7 ns at the fast corner, and the earlier edge only adds hold slack at their inputs.

``balance_clock_latency`` now takes a list of master patterns and offsets, and a sink that matches aims at the latest arrival less the window and its offset. The latest arrival is taken over every sink as before, so an offset never makes the flops later. ``report_clock_spread`` leaves the offset sinks out, and the tree report (``4_cts_func.rpt``) lists every SRAM's clock arrival with its worst read and input paths at both corners. The offsets and their figures are in ``flow/cts.tcl`` (commit 4e8f74b).

Results
-------

build/s1 is build/p11's placement through ``make cts`` and ``make grt`` at commit 4e8f74b, with three threads (tree 2,070 s, global route 1,970 s and 238 s). The tree stage printed:

.. code-block:: text

   clk sink arrivals: 22897 sinks, 2.002 to 5.687 ns, spread 3.685 ns
   clock balance clk: latest sink 5.687 ns, 1048 nodes delayed, 1611 cells
   [INFO RSZ-0032] Inserted 5282 hold buffers.
   clk register arrivals: 22895 flops, 5.035 to 5.581 ns, spread 0.546 ns
   sram u_core.u_smu.u_ram3.g_256x64.u_macro: A_CLK 4.157 ns
     read setup slow     1.370 u_core.u_smu.u_ram3.g_256x64.u_macro/A_DOUT[1] -> u_core.u_smu.u_traceback.branch_q[1]$_DFFE_PN0P_/D
     input setup slow    2.830 u_core.u_smu.u_traceback.trace_state_q[5]$_DFFE_PN0P_/Q -> u_core.u_smu.u_ram3.g_256x64.u_macro/A_MEN
   wns max -0.612

and the global route:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1491 hold buffers.
   hold repair: stopped at the buffer count (RSZ-0060)
   tns max -62.686
   wns max -1.506
   tns min -0.421
   wns min -0.038

The same read at global route, before and after (``report_checks`` on each database):

.. code-block:: text

   build/p11   5.643 ^ u_core.u_smu.u_ram3.g_256x64.u_macro/A_CLK
              11.121 ^ u_core.u_smu.u_ram3.g_256x64.u_macro/A_DOUT[10]
              13.505   capture clock network delay, branch_q[2]
              -0.903   slack (VIOLATED)
   build/s1    4.611 ^ u_core.u_smu.u_ram3.g_256x64.u_macro/A_CLK
              10.091 ^ u_core.u_smu.u_ram3.g_256x64.u_macro/A_DOUT[62]
              13.584   capture clock network delay, branch_q[2]
               0.237   slack (MET)

Stage-wide figures come from each stage's own report. The SRAM figures of build/p11's tree, and every SRAM figure and endpoint count at global route, come from sessions on the saved databases with the same corners, constraints and parasitics as the stage.

.. list-table::
   :header-rows: 1

   * - stage and figure
     - build/p11
     - build/s1
   * - tree: func WNS / TNS (ns)
     - -0.612 / -3.681
     - -0.612 / -3.681
   * - tree: flop arrivals (ns)
     - 5.002 to 5.581
     - 5.035 to 5.581
   * - tree: SRAM clock arrivals, survivor / gain / sample (ns)
     - 5.214 to 5.219 / 5.276 / 5.354
     - 4.149 to 4.158 / 4.555 / 5.335
   * - tree: balance cells, hold buffers
     - 1,666, 5,782
     - 1,657, 5,282
   * - tree: survivor RAM read / input setup (ns)
     - +0.305 / +3.766
     - +1.370 / +2.830
   * - tree: worst read hold out of an SRAM, fast corner (ns)
     - +1.676 (gain RAM)
     - +1.407 (gain RAM)
   * - global route: func WNS / TNS (ns)
     - -1.505 / -66.389
     - -1.506 / -62.686
   * - global route: slow func endpoints below zero
     - 193 (4 in the survivor memory)
     - 191 (none in the survivor memory)
   * - global route: SRAM clock arrivals, survivor / gain / sample (ns)
     - 5.643 to 5.766 / 5.446 / 5.465
     - 4.611 to 4.659 / 4.837 / 5.556
   * - global route: survivor RAM read / input setup (ns)
     - -0.903 / +1.252
     - +0.237 / +0.209
   * - global route: gain RAM read / input setup (ns)
     - +1.686 / +3.090
     - +2.384 / +3.139
   * - global route: sample buffer read / input setup (ns)
     - +0.041 / +0.159
     - +0.041 / +0.146
   * - global route: worst read hold out of an SRAM, fast corner (ns)
     - +1.700 (gain RAM), survivor RAMs +2.631
     - +1.431 (gain RAM), survivor RAMs +2.200
   * - global route: worst SRAM input hold, fast corner (ns)
     - +0.079
     - +0.080
   * - global route: func hold (ns)
     - -0.061 on one survivor-memory scan input, 748 buffers (cap 0.5%)
     - -0.038 on 34 ACS ``read_x`` inputs at the fast corner, 1,491 buffers (cap 1%)
   * - global route: overflow, shift
     - 0, met
     - 0, met (delay lines on 9 endpoints)

The traceback's read left the list of failing paths, and the survivor RAMs' read and enable paths now have about the same slack, as the offset intended. The worst path is still the branch-metric unit's cross product (``u_bmu.u_cross.y11[19]``), which this change does not touch, and TNS fell by 3.7 ns. The tree stage saved 500 hold buffers.

Open points
-----------

``make clock-report`` on the tree of build/s1 fails the specification's core-domain skew with 1.464 ns, from 4.146 ns at ``u_ram0`` ``A_CLK`` to 5.610 ns at ``u_bmu.token[28]``, against 0.612 ns on build/p11's tree, which already missed. The script counts the SRAM clock pins with the flops, so the offsets read as skew. Over the flops alone the tree stage read a spread of 0.546 ns. Whether the 0.6 ns limit covers a scheduled offset at the SRAMs is not settled, and the script and the limit were left as they are.

Both survivor RAM sides end at global route below the repair's setup margin of 0.3 ns (read +0.237, enable +0.209), and build/p10c's routed layout read 0.27 ns worse than its global route on its 300 worst endpoints, so either side can miss by a few tens of picoseconds once routed. The enable path still runs from ``write_q`` through four ``buf_1`` fan-out buffers (2.9 ns), so it is the cheaper side to size.

The hold figures of the two global routes are not comparable, because the hold repair's cap was raised from 0.5% to 1% between them. The 34 ``read_x`` endpoints of build/s1 reach no SRAM, and the repair stopped at its cap with -0.047 ns on ``read_x[50]`` unchanged from its 20th iteration on.

build/s1 was not detail-routed, extracted or signed off, and the typical corner was not timed.
