IR drop on the final layout
===========================

``make ir-report`` ran ``flow/ir_report.tcl`` of commit ded1e8e on build/stcpm_chip, the final database that finishing made from the routed build/p10c (netlist of commit 7408028). It reads the hand-off SPEF of the typical corner and the activity of the bench's ``+test=workload`` run that ``make power`` records (data frames 5 to 17, 237.5 to 418.8 us), and runs OpenROAD's ``analyze_power_grid`` on VDD and on VSS, once at full load and once at 1.25 times full load. Full load is every instance's power at the typical corner with that activity: 98.5 mW of cells, SRAMs and pads, the same total as the power report. Both rails took 8 minutes at three threads.

Each rail is fed only at its five bond pads. The pad ring's own supply rails are not in the grid model, so a pad feeds the core ring through the TopMetal2 stubs that join the ring to the pad ring within one pad pitch (160 or 161 um) of the bond pad: two or three stubs for each VDD pad and five or six for each VSS pad. A VDD pad has no stub in its own slot, so its current enters through the slots beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - rail
     - load
     - worst drop
     - share of 1.2 V
     - limit
     - location (um)
   * - VDD
     - 1.0x (98.5 mW)
     - 11.68 mV
     - 0.974%
     - 1.6%
     - (1686.00, 1432.62)
   * - VDD
     - 1.25x (123.1 mW)
     - 14.60 mV
     - 1.217%
     - 2.0%
     - (1686.00, 1432.62)
   * - VSS
     - 1.0x (98.5 mW)
     - 11.44 mV
     - 0.954%
     - 1.6%
     - (1922.93, 1225.05)
   * - VSS
     - 1.25x (123.1 mW)
     - 14.30 mV
     - 1.192%
     - 2.0%
     - (1922.93, 1225.05)

Both worst points lie in the middle of the core, among the ACS array and the correlator, the part of the core farthest from every pad. The tool's own summary for VDD at full load reads::

    Net              : VDD
    Total power      : 9.85e-02 W
    Average IR drop  : 8.44e-03 V
    Worstcase IR drop: 1.17e-02 V
    Percentage drop  : 0.97 %

``make ir-report-bad`` runs VSS with four of its five bond pads cut from the net, so that only ``u_pad_south_1_vss`` feeds it. It fails as it must, with 44.92 mV (3.743%) at full load and 56.15 mV (4.679%) at 1.25 times full load, both at (1873.68, 2117.19) um.

Cause and fix on the way
------------------------

The first runs of the script went wrong in several ways, each fixed before the run above.

The rail's port was the first choice for the sources, but its pins include the whole core ring, which is what the command uses when no source file is given. The script now looks for the bond pads on the rail's net instead. The VDD pads' own slots have no stub, so a window of one pad only returned nothing, and the tool crashed on the empty source file (signal 11 in ``generateSourceNodesFromSourceFile``). The window is now one pad pitch either side.

The first VSS run wrote its sources at 1.2 V and reported a drop of 100%. Ground sources are now at 0 V. An integer division also cut the source squares to whole um (13 instead of 13.33 um). With the full widths of commit ded1e8e every figure stayed the same to 0.01 mV.

``set_pdnsim_inst_power`` does not replace the power that the timer gives an instance in this OpenROAD build, but adds to it. In a trial on VDD with the tool's default activity, setting every cell and SRAM to 0 W left the drop at 11.4 mV, while the tool's "Total power" line fell from 280 mW to 17.6 mW. The 1.25x run therefore sets a quarter of each instance's power, and the script checks that the drop scales by 1.25 (1.2499 on VDD, 1.2500 on VSS). The "Total power" line of the 1.25x run is wrong for the same reason, so the report gives its own total.

Release 1.0
-----------

``make ir-report`` in the release run (commit 1ec105c, ``release.rst``), on its final database with the typical SPEF and the workload's activity:

.. code-block:: text

   IR VDD 1.00x: power 99.67 mW, worst drop 16.25 mV (1.354% of 1.2 V, limit 1.6%) at (2036.16, 1561.14) um, FILLER_316_3482/VDD on Metal1; tool worst 16.20 mV PASS
   IR VDD 1.25x: power 124.58 mW, worst drop 20.31 mV (1.693% of 1.2 V, limit 2.0%) at (2036.16, 1561.14) um, FILLER_316_3482/VDD on Metal1; tool worst 20.30 mV PASS
   IR VSS 1.00x: power 99.67 mW, worst drop 11.02 mV (0.918% of 1.2 V, limit 1.6%) at (1764.24, 869.40) um, FILLER_134_2919/VSS on Metal1; tool worst 11.00 mV PASS
   IR VSS 1.25x: power 124.58 mW, worst drop 13.77 mV (1.148% of 1.2 V, limit 2.0%) at (1764.24, 869.40) um, FILLER_134_2919/VSS on Metal1; tool worst 13.80 mV PASS

Both rails pass. The VDD drop is 0.48 points above build/p10c's at 1.25 times full load, for 6% more power, and its worst point moved from the middle of the core to (2036, 1561) um, beside the south-west corner of the survivor RAM column. We have not yet looked at the grid there.

Not checked
-----------

The drop inside the SRAMs is not included, because the grid model ends at their abstract supply pins, and the SRAMs' power comes from the typical Liberty view alone. The analysis ran at the typical corner only, and electromigration was not checked.
