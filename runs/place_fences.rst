Placement without region fences
===============================

Until run ports_1 every cell was fenced into one of two exclusive regions, the NVM path into the
memory channel and the RAM path into the band. The congestion map of ports_1 showed the overflow
in two blocks, one at each cipher engine, and the worst placed path ran from ``rst_n`` through the
reset tree to ``ent_ready``. We took the fences out in a scratch copy with the ports_1 netlist and
changed nothing else:

.. list-table::
   :header-rows: 1

   * - figure
     - ports_1, fenced
     - same netlist, no fences
   * - setup WNS, slow corner
     - -2.330 ns
     - -0.440 ns
   * - setup TNS
     - -291 ns
     - -7.8 ns
   * - global-route overflow
     - 208,621 tracks
     - 143,103 tracks
   * - global-route wire
     - 11.09 m
     - 9.81 m
   * - densities, channel / band / strip
     - 0.617 / 0.661 / 0.563
     - 0.609 / 0.638 / 0.574

Without fences the placer still puts the NVM path in the channel and the RAM path in the band,
because the pins and the macros pull each path there (10th to 90th percentile of the NVM engine's
cells: y 528 to 710 um, inside the channel; RAM engine: y 1,248 to 1,431 um, inside the band). The
fences only kept the scheduler's shared logic, buffer trees and repair buffers away from the
cells they drive. The channel is still sized from the two paths' shares of the cell area.

Asking the placer for routability-driven placement changed nothing, since it already makes room
for wires unasked. It raises its target density to 0.99 while it swells the engines' cells, so
the rest of the logic takes up the slack and the engines stay hot (routing estimate 1.8 to 1.6
times the target in the top 1%). One site of padding on both sides of every engine and mask
generator cell spreads them further.

Run fences_1 is the committed flow with the registered entropy start flag (commit 4b24014 and
the flow change after it), fence-free, with that padding:

.. list-table::
   :header-rows: 1

   * - figure
     - fence-free, no padding
     - fences_1, one site of padding
   * - setup WNS, slow corner
     - -0.977 ns
     - -0.785 ns
   * - global-route overflow
     - 172,185 tracks
     - 142,478 tracks
   * - densities, channel / band / strip
     - 0.605 / 0.650 / 0.615
     - 0.619 / 0.639 / 0.557

Both placements are single seeds, and earlier seed studies (run record "Strips over the data
macros and key-store grouping") spread overflow by about 10% around the median, so the padding's
gain is not certain. A halo of 5 um around the macros in place of 10 um gave more room but
163,255 tracks and -1.105 ns, and was dropped. fences_1 meets every region density target for
the first time (utilization 0.503).

The worst placed paths now start at the lower row's SRAM read ports and end in the RAM engine's
entry queue (-0.785 ns): the macros launch read data on the falling edge, so the bank mux, the
scheduler's read select and the entry refresh have half a period, about 800 um of wire through
the upper row's gaps included. The macros' input paths have 0.8 to 1.6 ns of slack, which the
clock tree can move to the read side.

Detailed routing of the fence-free ports_1 placement, as a calibration, stopped after eight
iterations at 88,038 violations (297,956 after the first pass), against 125,193 for the strips_1
placement. Overflow is still far from zero, so the floorplan is not confirmed.
