Power, skew and clock gating before routing
============================================

We measure power on a gate netlist written from the database. The chip testbench runs on that netlist in Verilator, with cell models read from the typical Liberty by Yosys, hand models for the clock gates and pads, and the PDK's SRAM models. A wrapper opens a SAIF window in the steady state of each run, and OpenROAD reads it with the placement estimate (or a SPEF) at the typical corner, which is the corner that the sign-off power check uses. Every run is driven only through the pads, and no run failed inside its window.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - simulation
   * - ``+test=workload``
     - data frames 5 to 17, three pilot intervals (237.5 to 418.8 us)
     - 164 s, 2.6 us/s
   * - ``+test=idle``
     - 20 to 300 us of acquisition
     - 38 s, 7.8 us/s
   * - ``+test=quarter``
     - data frames 3 to 9, three pilot intervals (503.4 to 908.4 us)
     - 114 s, 8.0 us/s

Building the simulator takes about 16 minutes at three threads. The window opens at the same times as in the RTL bench, within one core cycle.

Results on the placed database
------------------------------

The figures come from ``build/p1/3_place.odb`` (current RTL, N = 2, no clock tree) with placement parasitics. Every pin that the tool counts is annotated.

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - SRAMs (mW)
     - pads (mW)
     - share of full load
   * - workload
     - 104.39
     - 0.21
     - 4.14
     - 1.000
   * - idle
     - 21.08
     - 0.02
     - 3.92
     - 0.202 (limit 0.20)
   * - quarter
     - 39.34
     - 0.04
     - 3.91
     - 0.377 (limit 0.40)

The sample-rate share is C = (Q - 0.25) / 0.75 - I = -0.033, so quarter rate costs a little less than the plan's model predicts. Idle misses its limit by 0.2 points, and ``make power`` fails on it::

    FAIL idle standard-cell power is 20.2% of full load, at most 20% allowed

Sequential cells carry most of it (17.7 of 21.1 mW in idle), because capture and estimation stay clocked in acquisition. The database has no clock tree yet, so the tree's buffers, which toggle in idle too, will raise the idle share further.

Clock tree
----------

``make clock-report`` on ``build/route/4_cts.odb`` (placement parasitics, slow corner) gives::

    clk arrival: earliest 1.695 ns at u_core.u_ctl.u_fifo.ovf_prev_q$_DFF_PN0_/CLK
    clk arrival: latest 5.552 ns at u_core.u_bmu.u_store.active_x[36]$_DFF_P_/CLK
    core-domain skew 3.857 ns (limit 0.600)
    flops behind clock gates: 22032 of 22104 (99.67%, limit 95%)

The tree builder's own report on that database has the same spread (1.52 to 5.53 ns). The correlator store's flops sit behind two levels of gates and are not balanced against the free branches, so the skew limit is missed by 3.3 ns. Gating is met, and the 72 ungated flops are on the core, ADC and host clock roots. No SDC sets ``set_max_transition -clock_path`` today, so the slew check has no limit to hold.

Balanced tree
-------------

On the balanced tree of ``build/r2/4_cts.odb`` (current RTL, placement parasitics) ``make clock-report REPORT_BUILD=build/clock_r2`` passes::

    clk arrival: earliest 5.590 ns at u_core.u_bmu.token[31]$_DFF_PN0_/CLK
    clk arrival: latest 6.065 ns at u_core.u_acs.u_store.g_group[7].entry[30]$_DFF_P_/CLK
    core-domain skew 0.475 ns (limit 0.600)
    flops behind clock gates: 23177 of 23249 (99.69%, limit 95%)

Power on the same database (``make power REPORT_BUILD=build/power_cts``) still misses idle:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - SRAMs (mW)
     - pads (mW)
     - share of full load
   * - workload
     - 88.81
     - 0.55
     - 3.96
     - 1.000
   * - idle
     - 18.10
     - 0.02
     - 3.75
     - 0.204 (limit 0.20)
   * - quarter
     - 27.35
     - 0.09
     - 3.74
     - 0.308 (limit 0.40)

In idle the tool puts 6.7 mW in the clock network (20.6 mW at full load) and 9.1 mW in sequential cells. The two databases hold different RTL (build/p1 before the re-timing, build/r2 after it), so their full-load figures of 104.4 and 88.8 mW are not a like-for-like comparison. The sample-rate share is C = -0.126, again below the plan's model.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result
   * - ``power-bad``
     - idle and workload activity swapped
     - fails, idle 495.3% and quarter 186.7% of full load
   * - ``clock-report-bad``
     - copy with the ACS array's 73 gates bypassed and ``u_core.u_acs.active`` clocked from the pad
     - fails, skew 5.310 ns and 77.81% gated
   * - clock-path slew
     - copy of the func SDC with ``set_max_transition 0.15 -clock_path [all_clocks]``
     - fails, 732 of 34,659 tree pins over, worst 0.954 ns

The slew case ran by hand on ``build/route/4_cts.odb``, from a scratch folder holding ``clock_report.tcl`` and the edited SDCs.

Final layout
------------

On the final database of build/p4 with the hand-off SPEF of the typical corner (``make power REPORT_SPEF=build/stcpm_chip/handoff/stcpm_chip_typ_1p20V_25C.spef``), every pin annotated:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - SRAMs (mW)
     - pads (mW)
     - total (mW)
   * - workload
     - 90.378
     - 0.546
     - 3.949
     - 94.874
   * - idle
     - 18.564
     - 0.024
     - 3.730
     - 22.318
   * - quarter
     - 28.121
     - 0.086
     - 3.720
     - 31.927

::

    idle share I 0.205 (limit 0.20)
    quarter-rate share Q 0.311 (limit 0.40)
    sample-rate share C = (Q - 0.25) / 0.75 - I = -0.124
    FAIL idle standard-cell power is 20.5% of full load, at most 20% allowed

Idle misses by half a point, as on the tree database. Sign-off's own power check on the workload passed on the same layout. ``make clock-report REPORT_SPEF=build/stcpm_chip/handoff/stcpm_chip_slow_1p08V_125C.spef`` reads a core-domain spread of 1.484 ns there, from 5.653 ns at the estimator to 7.137 ns at ``u_core.u_smu.u_ram1`` (limit 0.6 ns), against 0.457 ns after the tree on placement parasitics, and 99.69% of flops behind gates.

Final layout of build/stcpm_chip
--------------------------------

``make power`` ran on build/stcpm_chip, the final database that finishing made from the routed build/p10c (netlist of commit 7408028), with the hand-off SPEF of the typical corner. The script of commit 84d387f adds the SRAM power and its ratio to full load to every run, and a fourth run for the off state. Commit 54e89be moves the idle window. The gate simulator took 24 minutes to build at three threads on a loaded machine, and every pin that the tool counts is annotated in all four runs.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - simulation
   * - ``+test=workload``
     - data frames 5 to 17 (237.5 to 418.8 us)
     - 191 s
   * - ``+test=idle``
     - status replies 46 to 57 (41.9 to 323.9 us)
     - 59 s
   * - ``+test=quarter``
     - data frames 3 to 9 (503.4 to 908.4 us)
     - 124 s
   * - off, the end of ``+test=idle``
     - status replies 73 to 74 (371.8 to 377.5 us)
     - 2 s

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - share of full load
     - SRAMs (mW)
     - share of full load
     - pads (mW)
     - total (mW)
   * - workload
     - 94.021
     - 1.000
     - 0.546
     - 1.000
     - 3.935
     - 98.502
   * - idle
     - 21.116
     - 0.225 (limit 0.20)
     - 0.026
     - 0.048
     - 3.655
     - 24.797
   * - quarter
     - 29.769
     - 0.317 (limit 0.40)
     - 0.086
     - 0.157
     - 3.706
     - 33.561
   * - off
     - 2.345
     - 0.025
     - 0.011
     - 0.019
     - 3.734
     - 6.090

::

    sample-rate share C = (Q - 0.25) / 0.75 - I = -0.136
    FAIL idle standard-cell power is 22.5% of full load, at most 20% allowed

Off is read where the idle run turns the receiver off with a mode packet, between the reply that reads the state as off and the final status read. It lasts only 5.6 us, because the bench ends there, but the state is steady: capture is gated, the trellis is stopped and only the control unit and the clock tree above the unit gates run. The SRAMs draw 11 uW there and 26 uW in idle, two states in which the bench's idle check finds no SRAM chip enable on the RTL.

The idle window used to run from 20 us to 300 us. A probe of the RTL bench with the receiver state on a monitor showed that the receiver enters acquisition only at 41.4 us, after the bench's register checks, so the old window held 21 us of the off state. The window now opens at the first status reply that reads acquisition and closes at the last read before the bench stretches ``adc_clk``, both counted by the bench's replies. The same netlist, SPEF and other runs give:

.. list-table::
   :header-rows: 1

   * - idle window
     - standard cells (mW)
     - idle share I
     - C
   * - 20 to 300 us
     - 19.733
     - 0.210
     - -0.121
   * - replies 46 to 57, 41.9 to 323.9 us
     - 21.116
     - 0.225
     - -0.136

The difference is what 21 us at the off state's 2.3 mW in place of 21.1 mW takes from a 280 us average, so the earlier idle figures of this record read low by about the same share. With the new windows ``make power-bad`` still fails as it must, on idle at 445.3% and quarter rate at 141.0% of full load.

Release run: power by unit
--------------------------

``make power`` in the release run (commit 1ec105c, ``runs/release.rst``) read, on the final database with the typical SPEF:

.. code-block:: text

   run          cells (mW)  SRAM (mW)  pads (mW) total (mW)  cells/full  SRAM/full  annotated
   workload         95.171      0.546      3.946     99.663       1.000      1.000     100.0%
   idle             20.864      0.026      3.666     24.556       0.219      0.048     100.0%
   quarter          29.779      0.086      3.717     33.581       0.313      0.157     100.0%
   off               2.311      0.011      3.745      6.067       0.024      0.019     100.0%
   FAIL idle standard-cell power is 21.9% of full load, at most 20% allowed

To see where idle goes, ``make power-units`` (``flow/power_units.tcl``) sums each cell's power by unit from the same activity, netlist and SPEF. Every cell with an output in the clock network counts as tree, and cells whose names carry no unit (repair and hold buffers, ties) count as other:

.. list-table::
   :header-rows: 1

   * - group
     - full load (mW)
     - idle (mW)
     - idle / full
   * - clock tree
     - 24.909
     - 8.417
     - 0.338
   * - capture
     - 3.692
     - 2.849
     - 0.772
   * - channel estimation
     - 1.601
     - 6.708
     - 4.191
   * - branch metrics
     - 14.888
     - 0.011
     - 0.001
   * - ACS array
     - 20.746
     - 0.011
     - 0.001
   * - survivor memory
     - 0.258
     - 0.001
     - 0.002
   * - control
     - 0.251
     - 0.225
     - 0.898
   * - other
     - 28.832
     - 2.643
     - 0.092
   * - total
     - 95.176
     - 20.865
     - 0.219

The trellis units are stopped in idle as planned. The estimator draws four times more in idle than at full load: in acquisition its pilot search works on every live sample, while in tracking the estimator works only around the pilots. Its register groups are already behind their own gates (hold, line, sample, result and scaled), so the next step is to find which of them and which combinational cones carry the 6.7 mW, for example by summing the same figures by register group. The tree draws a third of its full-load power, because it runs up to the unit gates and through the open gates of capture and estimation. The limit needs 1.9 mW less.

Not done
--------

Macro power is small in the SRAMs' Liberty (0.55 mW at full load) and has not been checked against the datasheet. The spread on the final layout has not been traced to the wires that add it.

On build/stcpm_chip only ``make power`` and ``make power-bad`` ran, not ``make clock-report``. The off window is as long as the bench leaves it, and a longer one would need a bench run that stays off.
