Clock tree and global route
===========================

The first pass of the clock tree and global route ran on the placement of the current RTL (100,299 logic cells, placed func WNS -1.859 ns) in ``build/route``, at eight threads. The clock tree was built and repaired, global routing ended with overflow, and detailed routing was not started.

Clock tree
----------

``flow/cts.tcl`` builds the tree with clusters of at most 8 sinks, root buffers every 200 um, level balancing across the clock gates and no non-default rule, then reads the SDC again with the tree in place and repairs design rules, setup (500 iterations) and hold (0.1 ns margin). A first build with 100 um between buffers gave a register clock spread of 4.218 ns. With 200 um and level balancing it is 3.857 ns, against the 0.6 ns of the specification::

    clk register arrivals: 21595 flops, 1.695 to 5.552 ns, spread 3.857 ns

The spread comes from the gate hierarchy, not from inside a gated net, since every gated net is within 0.4 ns. The 36 ungated control flops arrive at 1.8 ns, the unit gates' flops at 2.1 to 4.0 ns, and the correlator's table store behind its second gate level at 5.5 ns. That store's gated net has 4,608 sinks spread over 1.8 mm, so its own tree is ten levels deep. The builder balances levels but not latency across gates. The fix still to be tried is a delay chain ahead of each shallow gate up to the latency of the deepest branch, or placing the table store closer to its gate.

.. list-table::
   :header-rows: 1

   * - after the tree
     - func setup WNS / TNS (ns)
     - func hold WNS / TNS (ns)
     - shift setup WNS (ns)
     - shift hold WNS / TNS (ns)
     - spread (ns)
   * - 100 um, no balancing
     - -1.366 / -502.4
     - -2.984 / -508.0
     - not run
     - not run
     - 4.218
   * - 200 um, level balancing
     - -1.411 / -360.4
     - -1.629 / -19.0
     - -0.059
     - -2.435 / -70.5
     - 3.857

Hold repair inserted 5,099 buffers and stopped with RSZ-0064. The remaining hold misses follow the spread, in shift too, where the chains cross between gate levels. Design-rule repair also buffered ``scan_en``, which the flow leaves free during repair (4,041 buffers in 25 nets). The tree stage took 10.3 minutes and 1.9 GB.

Global route
------------

``flow/grt.tcl`` routes signals and clocks on Metal2 to Metal5 with the floorplan's tracks and capacity reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The router stopped after 50 extra iterations (21 minutes, 2.7 GB)::

    Total            5171568       1320870           25.54%            10 / 13 / 122
    [ERROR GRT-0116] Global routing finished with congestion.

The 39 congested regions of the report all lie at the survivor-RAM channels, at their west mouths (x of 2000 to 2200 um) and at their east ends by the core edge (2800 um), among the RAMs' read data and the ACS store's gated clocks (``runs/congestion.png``, drawn from the failed database by ``make congestion-map GRT_MAP_ODB=build/route/5_1_grt_failed.odb``). This breaks the no-overflow rule of the design review (R8). Average usage is low (44% on Metal2), so smaller reductions on Metal2 and Metal3 are the next trial, together with a wider soft blockage at the channel mouths.

Not run: repair and timing at global route, antenna repair, fillers and detailed routing, and the DRC count.
