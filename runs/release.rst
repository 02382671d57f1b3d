Release 1.0
===========

Release 1.0 of ``stcpm_chip`` is commit 1ec105c. It was built by one ``make signoff`` from a clean clone of that commit, with the flow pinned at 12 threads and the sign-off command on four cores. The run rebuilt everything from the committed files: synthesis, floorplan, placement, clock tree, global and detailed route, the final database, the GDS with seal ring and fill, the hand-off views, then ``signoff run --record`` and our own scripts on the final database. The chip is not signed off. ``signoff run --release`` was not run, because items are open.

Run
---

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 5
     - 97,694 logic cells, 23,399 flops (the size check counts 97,694 of the 196,000 planned)
   * - floorplan
     - 0.2
     - 2,507,285 um2 of cells, core 2479.68 um, die 3206 um
   * - placement
     - 33
     - func setup -0.319 ns after the last repair round
   * - clock tree
     - 35
     - register arrivals 4.774 to 5.390 ns, 4,312 hold buffers, func setup -0.758 ns after the tree
   * - global route
     - 25
     - no overflow, func setup -1.005 ns (TNS -61.5 ns), hold -0.028 ns after 765 hold buffers, shift met, 74 delay-line cells
   * - detailed route
     - 86
     - 0 violations, 0 antenna violations after three repair rounds
   * - final database, GDS with seal ring and fill
     - 31
     - density rules met
   * - hand-off views and pad list
     - 6
     - GDS, LEF, Liberty and SPEF at three corners, netlists, SDC, 64 pads
   * - ``signoff run`` with our scripts beside it
     - 87
     - SIGNOFF FAIL: 25 checks pass, clocks fails, rtl, slack and electrical are open

The whole run took 5 h 8 min (18,481 s) and its largest process held 15.7 GB. ``make signoff`` ended with an error, as it must while a check or one of our scripts fails. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Sign-off
--------

The sign-off command passed lock, design, size, structure, equiv, bench, crossings, antenna, coverage, grid, placement, parasitics, corners, exceptions, constrained, sdc, power, macros, ir, routing, gatesim, mutants, drc, lvs and goals. It failed clocks, which had no pending row because it passed on build/p10c, and rtl, slack and electrical stayed open under their rows. The mutant check caught 26 of 30 (four survivors and one mutant proved equivalent) and 18 of 20 in the control draw. The goals hold the die area (10,278,436 um2) and 40 cycles per trellis step (5.76 Mbit/s by the formula).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  bench        17 of 17 items passed, 259 s
   PASS  crossings    8 of 8 items passed, 291 s
   PASS  antenna      1 of 1 items passed, 346 s
   PASS  coverage     3 of 3 items passed, 478 s
   PASS  grid         11 of 11 items passed, 564 s
   PASS  placement    3 of 3 items passed, 871 s
   PASS  parasitics   3 of 3 items passed, 933 s
   OPEN  electrical   11 of 19 items passed, 934 s
   OPEN  slack        35 of 42 items passed, 940 s
   PASS  corners      12 of 12 items passed, 940 s
   PASS  exceptions   3 of 3 items passed, 2008 s
   PASS  constrained  19 of 19 items passed, 2008 s
   FAIL  clocks       14 of 16 items passed, 2008 s
   PASS  sdc          24 of 24 items passed, 2008 s
   PASS  power        5 of 5 items passed, 2021 s
   PASS  macros       15 of 15 items passed, 2320 s
   PASS  ir           2 of 2 items passed, 2342 s
   PASS  routing      6 of 6 items passed, 2645 s
   PASS  gatesim      24 of 24 items passed, 2651 s
   OPEN  rtl          5 of 6 items passed, 3440 s
   PASS  mutants      2 of 2 items passed, 3512 s
   PASS  drc          3 of 3 items passed, 3798 s
   PASS  lvs          24 of 24 items passed, 5196 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL stcpm_chip (not signed off): 25 passed; failed: clocks; open: rtl, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open checks, with the cause read from the reports:

- slack: func setup misses by 1.298 ns at the slow corner on 250 endpoints (TNS -69.85 ns, against 459 endpoints and -152 ns on build/p10c). The worst paths are the ACS store's group-gate enables (``write_group`` through two ``or2_1`` cells into ``g_group[1].u_cg``, whose clock comes 1.7 ns before the flops'), the ACS read network (``read_metric``, ``read_pi``) and the traceback's read. Hold misses by 0.114 to 0.121 ns at every corner and mode on 2 to 19 endpoints, the worst a scan input of the ACS store's read word behind the pilot search's ``square_im``. The head of scan chain 0, which missed by 0.276 ns at the slow corner on build/p10c, is not among the two misses at the slow corner.
- electrical: 108 slew and 25 capacitance misses at the slow corner (worst 3.959 ns on an antenna diode's net, 373 fF on ``fanout29105``), one slew and 12 capacitance misses at the typical corner, none at the fast corner. The survivor RAMs' data outputs no longer miss, since placement buffers them.
- clocks: the register clock at the shift ports lies up to 2.002 ns from the mean at the slow corner (33 of 2,752 port registers over 1.2 ns) and 1.348 ns at the typical corner, at the falling-edge ADC flops ``u_cap.u_adc.q_fall``. In shift the ADC domain's tree reaches its port registers between 5.41 and 7.56 ns against a mean of 5.14 ns, so the domain is late as a whole and spread by 2.1 ns in itself, and the tree stage can only delay early test clock inputs. On build/p10c the same check passed.
- rtl: 39 of 23,364 registers' next states differ from the RTL: the 25 points of build/p10c (two register bits held at 1, fixed since in commit 12ce21d) and 14 new ones in the timing loop's error terms (``u_cap.u_loop.error_i``, ``error_p``) and the pilot search's ``square_operand``, not yet traced.

Our scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``check-floorplan``
     - passes; the known bad floorplan fails it
   * - ``scan-sim``
     - passes: chains of 5,849 to 5,850 flops, two lockup latches, scan_out low in func
   * - ``xprop-sim``
     - passes: every control output known after reset
   * - ``power``
     - fails: idle 21.9% of full load (20.864 of 95.171 mW), quarter rate 31.3%, C = -0.135, off 2.4%
   * - ``ir-report``
     - passes: VDD 1.354% and 1.693%, VSS 0.918% and 1.148% at 1.0 and 1.25 times full load (99.67 and 124.58 mW)
   * - ``clock-report``
     - fails: core-domain skew 1.137 ns against 0.6 ns; 99.69% of flops behind clock gates

Left out
--------

The kit's extra DRC rule sets are not part of ``make signoff`` (``extra_rules = false``), as at a release above 10,000 cells, because they take about four hours on this die. They last ran on build/p10c, with no marker (``closure.rst``). The post-route repair is a stage of its own and not yet part of the final database, because none of its runs has passed its own check; its fourth run was made on this route afterwards (build/r1e, ``closure.rst``).
