GDS, seal ring and fill
=======================

The finishing stage streams the final DEF with the kit's layouts of the standard cells, pad cells, bond pads and the three SRAMs (``flow/gds_merge.py``), adds the kit's seal ring at the die size, and fills Activ with GatPoly, Metal1 to Metal5 and TopMetal1 and TopMetal2 in 400 um tiles (``flow/fill_chip.py``). The LEF files are given to the DEF reader by absolute path, because the platform's technology file looks for them beside the DEF and a DEF read from elsewhere loses its vias with only a warning. The merge counts the cuts of the design's own wiring on every via layer and fails on an empty one.

No routed database exists yet, so the runs below used the placed database of ``build/tc`` with fill cells added in a scratch session. They show the mechanics and the density margins, not the final figures.

The first fill kept Metal1 out of the rows entirely. The kit's density deck then reported::

    Metal1       35.03%  Min = 35.00%,  Max = 60.00%
    FAIL M1Fil.h: 3 markers
    FAIL M2.j: 1 markers

The Metal1 windows at 20 to 24% lie over sparsely placed rows, whose fill cells carry only the supply rails on Metal1. Metal1 bars of 1.0 x 1.7 um were added over the fill cells, between the rails, with 0.45 um of space. Metal2 is short only because the database is not routed.

.. list-table::
   :header-rows: 1

   * - layer
     - rule (global)
     - first fill
   * - Activ
     - 35 to 55%
     - 38.48%
   * - GatPoly
     - at least 15%
     - 17.55%
   * - Metal1
     - 35 to 60%
     - 35.03%, 3 windows under 25%
   * - Metal2
     - 35 to 60%
     - 33.81% (not routed)
   * - Metal3 to Metal5
     - 35 to 60%
     - 47.1 to 47.9%
   * - TopMetal1, TopMetal2
     - 25 to 70%
     - 43.01%, 38.87%

The density deck took 12 minutes on this die, the merge 6 s and the fill under 2 minutes. The density run of the second fill, the sign-off DRC and the hand-off views have not run yet. Fill also covers the kept-free north-east corner, because an empty corner of 607 um would break the 800 um density windows, so it must be cut back where the process monitor is placed.
