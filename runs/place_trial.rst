Trial placement and global route
================================

The first placement of the full netlist (U = 6, 117,199 cells) ran through the whole flow up to a
trial global route. The outline came from the synthesized and scan-swapped area plus 15%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - W x H of the core
     - 2888.80 x 2222.24 um
   * - notch
     - 962.78 x 739.84 um
   * - core area, die area
     - 5.707 mm2, 5.816 mm2
   * - row gap in both memory rows
     - 114.73 um

Run 1 placed with timing-driven global placement. The placer spent 33% more area on buffers and
sizes, and the core reset became a chain of sixty buffers in series, so recovery missed by 4.2 ns
and a macro read path to the RAM engine's entry register missed by 10.4 ns::

   Startpoint: u_ram_ctrl.u_bank2_hi.u_macro
   Endpoint: u_ram_cipher.u_entry.entry_s0[360]$_DFFE_PN0P_
             -10.355   slack (VIOLATED)

Run 2 placed without timing drive and left the buffering to electrical repair before detailed
placement. That kept the placer from growing the cells, but the design does not fit its regions.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - target
   * - placed WNS, slow corner, func
     - -10.355 ns
     - -7.440 ns
     - -0.5 ns or better
   * - placed TNS
     - -14599 ns
     - -36666 ns
     -
   * - hold WNS (slow corner)
     - 0.467 ns
     - 0.084 ns
     -
   * - utilization
     - 0.610
     - 0.527
     - 0.52
   * - memory channel density
     - 0.751
     - 0.642
     - 0.65
   * - logic band density
     - 0.844
     - 0.717
     - 0.65
   * - strip under the notch density
     - 0.665
     - 0.663
     - 0.65
   * - global route overflow
     - not run
     - 238,054 tracks
     - zero

The router's summary for run 2, in our words: the tightest area, (1476.6, 800.4) to (1504.2,
828.0) um, asked for 375% of what detailed routing can fill, and 40.9% of the die was above 100%.
Usage by layer was 95.81% on met1, 92.59% on met2, 84.48% on met3 and 72.86% on met4.

Electrical repair added 27,976 buffers (1,594,205 um2 of cells against 1,366,886 synthesized),
so the outline margin of 15% was used up before any clock tree. The congestion lies in the middle
of the memory channel, in the gaps of the upper row and in the strip under the notch. Nothing was
changed to meet the region targets. The cell count 38% over plan is the main cause, and the
outline, the choice of U and the reset distribution have to be settled before the next pass.
Timing repair after placement, a clock tree and hold at the fast corner were not run.
