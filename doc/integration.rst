stcpm: integration notes
========================

``stcpm_chip`` is one flat chip: a ring of 64 pads in IHP SG13G2 around the detector core, which holds six units and seven SRAMs and runs at 115.2 MHz. The die is 3206 um square. The core is 2479.68 um square and starts 362.88 um inside each die edge, so it spans 362.88 to 2842.56 um in both directions. Every coordinate in these notes is in um from the die's lower-left corner, as in the DEF and GDS. The notes are written for chip finishing and for the board that carries the chip.

These notes describe release 1.0 (commit 1ec105c), whose layout and views come from one ``make signoff`` run (run record Release 1.0). The chip is not signed off.


Pad ring and supplies
---------------------

Each side holds 16 pad cells (80 x 180 um) between the corner cells, on a pitch of 160.375 um, so adjacent bond pads are 160 or 161 um apart once the positions are rounded to whole um. The bond pads are 70 um square and lie outside the pad cells, with their centres 105 um inside the die edge. The interface document lists every pad with its cell, net, drive and bond pad centre (Pads, Pad list). That table is generated from the final database and is the bonding reference.

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - cell
     - where
   * - VDD, core 1.2 V
     - 5
     - sg13g2_IOPadVdd
     - west 2, north 12, east 8, south 0 and 2
   * - VSS, core ground
     - 5
     - sg13g2_IOPadVss
     - west 3, north 13, east 11, south 1 and 3
   * - IOVDD, pad ring 3.3 V
     - 8
     - sg13g2_IOPadIOVdd
     - west 0 and 5, north 11 and 15, east 7, 10, 13 and 15
   * - IOVSS, pad ring ground
     - 7
     - sg13g2_IOPadIOVss
     - west 1 and 4, north 14, east 6, 9, 12 and 14

The positions count from the south end of the west and east sides and from the west end of the north and south sides, starting at 0. Supply pads take the slots in front of the SRAMs and the kept-free corner, which is why the east side holds ten of them. Every supply pad must be bonded.

The core VDD and VSS also run through every pad cell as the pad ring's own core rails. The core ring (TopMetal1 and TopMetal2, 5 um wide) is tied to those rails by short TopMetal2 stubs at nearly every pad and filler slot. Inside the ring, VDD and VSS stripes 2.2 um wide run on TopMetal1 (vertical) and TopMetal2 (horizontal) at a pitch of 75.6 um, Metal1 follow-pins feed the rows, and Metal5 stripes are used only over the SRAMs. Signals use Metal2 to Metal5, and every signal port is brought out on the Metal5 shape of its bond pad.

Our static IR analysis (``make ir-report``) feeds the grid only from the five VDD and five VSS pads, through the stubs within one pad pitch of each pad, and leaves out the pad ring's rails, which could only add current paths. On the release layout at 1.25 times the full-rate workload's power (124.6 mW), it found a worst drop of 20.3 mV (1.69% of 1.2 V) on VDD and 13.8 mV (1.15%) on VSS, against a limit of 2%; at full load the figures are 1.35% and 0.92% against 1.6% (run record Release 1.0).


Kept-free corner
----------------

The north-east corner of the core is kept free for the process monitor. Its outline is the square from (2233.98, 2233.98) to (2842.56, 2842.56) um, 608.58 um on a side and 6.0% of the core area. The database holds a hard placement blockage and obstructions on Metal1 to Metal5 over exactly that square, and its rows are removed.

On the final layout the corner holds no cell, no row, no Metal1 rail and no wiring of ours on Metal1 to Metal5, signal or supply. Only the grid crosses it: eight VDD and eight VSS stripes on TopMetal1 (x = 2266.48 to 2833.48 um) and the same on TopMetal2 (y = 2266.48 to 2833.48 um), 2.2 um wide. The core ring passes just outside its north and east edges, and the survivor RAM ``u_smu/u_ram3`` abuts its south edge with its pin edge facing away from it.

The GDS is filled over the corner like everywhere else, because an empty 608 um square would break the density windows of Metal1 to Metal5. Measured on the final GDS, fill covers about 49% of the corner on Metal1 to Metal5, 26% on TopMetal1 and TopMetal2, 39% on Activ and 24% on GatPoly.

The process monitor may be placed anywhere inside the outline and may use every layer up to Metal5 after the fill there has been removed. It can take its supply from the TopMetal1 and TopMetal2 stripes that cross it, but it must keep clear of them otherwise. The density check must be run again after the fill has been cut back. All 64 pads are assigned, so the monitor cannot borrow a pad of this chip.

The abstract LEF does not show any of this. It covers the whole die with one obstruction on every layer, so the outline above, not the LEF, is the reference for the corner.


Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``clk``
     - core clock at 115.2 MHz (8.68 ns), and the scan clock in shift at up to 25 MHz
   * - ``adc_clk``
     - clock forwarded by the ADC, 9.6 MHz, asynchronous to ``clk``
   * - ``host_clk``
     - host port clock, 25 MHz, asynchronous to both others
   * - ``rst_n``, ``adc_rst_n``, ``host_rst_n``
     - active-low resets of the core, ADC and host domains, asserted asynchronously and released through a synchronizer in their own domain
   * - ``test_mode``, ``scan_en``
     - both 0 in functional mode and both 1 in shift, held static while the chip runs

The minimum reset lengths are those of the design plan (Clocks, resets and test, Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 4 core cycles and 3 cycles of each running ``adc_clk`` and ``host_clk`` (0.32 us)
   * - ``adc_rst_n``
     - 3 ``adc_clk`` cycles (0.32 us)
   * - ``host_rst_n``
     - 3 ``host_clk`` cycles (0.12 us)

The bring-up that the testbench uses, and that we recommend, is:

#. Apply VDD and IOVDD with all three resets low, ``test_mode`` and ``scan_en`` low.
#. Start ``clk``, ``adc_clk`` and ``host_clk``. The resets only count cycles of running clocks.
#. Hold the resets for at least their minimum length, then release ``adc_rst_n``, ``host_rst_n`` and ``rst_n``, in that order. The bench holds them for 1 us and releases them within 0.1 us of each other. With ``rst_n`` last, the running core never sees a neighbour domain in reset.
#. Wait two ``host_clk`` cycles after ``host_rst_n`` rises, and keep ``host_valid`` low for at least one cycle, before the first packet. Bytes sent earlier are dropped.
#. Read the capability register (address 0x00) to see the chip answer, write the configuration registers that differ from their reset values, and send the mode packet (0x14, mode 1) to start acquisition. The receiver leaves reset in the off state.

A reset of one domain alone, later in operation, behaves as the design plan states: the core sees a sample gap after ``adc_rst_n`` in acquisition or tracking, and a packet cut by ``host_rst_n`` gets an abort reply (interface, Host port).


Output port and forwarded clock
-------------------------------

``out_clk`` is ``clk`` divided by four (28.8 MHz), made by a register of the framer and driven through its own 16 mA pad like the data. The output registers (``out_d[3:0]``, ``out_valid``) load only in the core cycle after the one in which the divider raises ``out_clk``. The board samples ``out_d`` and ``out_valid`` on the rising edge of ``out_clk`` as it arrives at the board's receiver.

At the pins, the outputs change about one core cycle (8.68 ns) after a rising edge of ``out_clk`` and then hold for the rest of the 34.72 ns period, which leaves about 26 ns of setup before the next edge. The constraints only promise the interface budget of the next section: valid 15 ns before the edge, held 0 ns after it. The board should route ``out_clk`` with the data bus and keep their lengths matched, so that the hold margin at the receiver stays close to the 8.7 ns at the pins.


Board loads and port timing
---------------------------

The port timing is constrained at the pads against each clock's edge at its own pad, as the board sees it (``flow/stcpm_func.sdc`` and ``flow/stcpm_shift.sdc``). Every input is driven as by an ``sg13g2_IOPadOut16mA`` output, and every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - board budget
   * - ``adc_d[7:0]``
     - both edges of ``adc_clk``
     - valid at most 20 ns after the edge, held at least 2 ns after the next edge
   * - ``host_d[7:0]``, ``host_valid``
     - rising ``host_clk``
     - valid at most 16 ns after the edge, held at least 2 ns
   * - ``out_d[3:0]``, ``out_valid``
     - rising ``out_clk``
     - valid at least 15 ns before the edge and held at least 0 ns after it, as a multicycle path of three core cycles from ``clk`` to ``out_clk``
   * - ``scan_out[3:0]`` in func
     - rising ``clk``
     - held low, and timed as an output with 15 ns and 0 ns
   * - ``scan_in[3:0]``, resets in func
     - none
     - asynchronous, bounded to one core period inside the chip
   * - every input in shift
     - falling ``clk`` at 40 ns
     - valid at most 16 ns after the falling edge, held at least 2 ns
   * - every output in shift
     - rising ``clk`` at 40 ns
     - valid at least 15 ns before the edge, held at least 0 ns

Timing uses 0.26 ns of setup and 0.05 ns of hold uncertainty and 5% derates on cells and wires.


Scan
----

Scan uses four chains from ``scan_in[3:0]`` to ``scan_out[3:0]`` on dedicated pads. In shift, ``test_mode`` and ``scan_en`` are 1, ``clk`` clocks every flop (the test clock muxes put it on the ADC and host domains), every clock gate is open, and ``rst_n`` drives every asynchronous reset directly, so it must stay high while shifting. ``adc_clk`` and ``host_clk`` are ignored in shift.

On the final database of release 1.0 the chains hold 5,849, 5,850, 5,850 and 5,850 flops, and ``make scan-sim`` shifts a single one and random bits through all four in exactly those lengths. Chain 0 starts with the falling-edge ADC capture flops ``q_fall[0]`` to ``q_fall[7]`` in bit order, followed by the rest of the ADC domain, the host domain and core flops, and it holds the chip's two lockup latches (``sg13g2_dllrq_1``) where it passes from one clock tree to the next. The other chains hold core flops only. No chain ends on a synchronizer's first stage.

The tester must change the scan inputs in the low phase of ``clk``, after its falling edge, and strobe ``scan_out`` before the next rising edge. With the inputs applied that way each chain returns a bit after exactly its length in shift cycles, including chain 0 with its falling-edge head. ``scan_out`` is gated with ``test_mode`` and stays low in functional mode. The constraints cover shift and the functional mode only. Capture with ``scan_en`` low and ``test_mode`` high has no constraints of its own, and no test patterns are part of the hand-off. The stitching and the shift simulation are described in the run record Scan chains and netlist simulations.


Hand-off views
--------------

``make handoff`` writes the views, the pad list among them, into ``build/stcpm_chip/handoff`` from the final database. ``make power`` and ``make ir-report`` write the power and IR reports next to the power runs.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
   * - layout
     - ``stcpm_chip.gds``
     - with the kit's seal ring, the kit's cell, pad and SRAM layouts, and fill
   * - abstract
     - ``stcpm_chip.lef``
     - signal pins on the Metal5 shape of each bond pad, supply pins on TopMetal2 (VDD and VSS also on the core ring), one obstruction over the die on every layer
   * - timing models
     - ``stcpm_chip_slow_1p08V_125C.lib``, ``stcpm_chip_typ_1p20V_25C.lib``, ``stcpm_chip_fast_1p32V_m40C.lib``
     - functional mode only, each from its own corner's parasitics
   * - netlists
     - ``stcpm_chip.v`` and ``stcpm_chip_pg.v``
     - the first without supplies or fill, decap, pad filler and corner cells, the second with supplies and every cell for LVS
   * - parasitics
     - ``stcpm_chip_slow_1p08V_125C.spef``, ``stcpm_chip_typ_1p20V_25C.spef``, ``stcpm_chip_fast_1p32V_m40C.spef``
     - one extraction with the platform's nominal rules, scaled by 1.11 for slow and 0.89 for fast
   * - constraints
     - ``stcpm_func.sdc``, ``stcpm_shift.sdc``
     - functional mode and scan shift
   * - pad list
     - ``pad_list.csv``
     - the final database
   * - power
     - ``power.rpt``
     - typical corner, full rate, idle, quarter rate and off
   * - IR drop
     - ``ir.rpt``
     - typical corner, full-rate workload, 1.0 and 1.25 times full load

The timing models cover the functional mode only, and shift timing is found in the SDC and the netlist.

Some figures rest on the kit's SRAM models, which are abstract or typical only, and are estimates:

- SRAM power comes from the typical Liberty view alone, and it has not been checked against the SRAM datasheet. It enters both the power and the IR report.
- The IR analysis ends at the SRAMs' supply pins in their abstract LEF, so any drop inside the arrays is not included.
- SRAM timing in every view comes from the kit's Liberty views. The fast SRAM view is characterized at -55 C, while the standard cells and pads of the fast corner are at -40 C.


Open items
----------

The open items and their figures are kept in one place, the open list of the README, with each miss also in ``signoff/pending``. For integration the items that matter most are the routed timing of the final layout (func setup -1.298 ns at the slow corner, hold -0.12 ns at every corner), the register clock at the shift ports (2.0 ns from the mean on the falling-edge ADC flops, against 1.2 ns), the core-domain skew (1.137 ns against 0.6 ns) and idle power (21.9% of full load against 20%). The layout described here is the final database of release 1.0, built from commit 1ec105c (run record Release 1.0).
