First full pass to GDS
======================

Run pass_2 takes the RTL of commit a183e71 through every stage with the flow of commit e0a06c2:
placement without fences, buffer trees, the clock trees, repair, global and detailed routing, the
ECO round, fill and the GDS merge, then the whole sign-off run. The placement meets the trial's
targets for the first time, and everything after it shows that the design does not route at
this density.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (TNS), ns
     - hold WNS, ns
     - other
   * - placement, ideal clocks
     - -0.392 (-4.8)
     - -0.299
     - utilization 0.499; densities 0.639, 0.613, 0.518; trial overflow 155,816 tracks
   * - after the tree and repair
     - -0.383 (-25.2)
     - +0.100
     - clk latency 4.44 to 4.66 ns, skew 219 ps, register slew 121 ps at the slow corner
   * - global route, after repair
     - -3.871 (-5,033)
     - +0.090
     - overflow 165,096 tracks, 226 diodes
   * - detailed route
     - -2.492 (-2,546), extracted
     - +0.095
     - 157,376 router violations after 7 rounds, 1,141 antenna nets
   * - after the ECO round and fill
     - -2.881 (-2,672), extracted
     - +0.128
     - 121,963 router violations, 1,138 antenna nets, 7.85 m of wire

The router stopped by itself ("2 starts in a row left 157376 violations or more, and the router
rests"). Setup at global route is a guess on detoured wires: it moved from -2.8 to -3.9 ns in one
repair and back to -2.5 ns once extracted. The routed design stands at 0.565 utilization (final
cell area 1.066 mm2 against 0.943 mm2 at placement), with the channel at 0.735 and the band at
0.678, so the floorplan check fails there while it passes on the placement. An earlier run of
the same RTL (pass_1) rested at 117,694 violations. Only instance names had changed in between,
which moved the placement.

The first whole sign-off run (on pass_1) could not read the final netlist, because the buffer
trees gave a buffer and its output net the same name, and found 4,512 supply pins of those
buffers on no net. Both are fixed in the flow (commit e0a06c2) and the run was stopped.

Own checks on the routed design of pass_2: the scan flush, clock-pin slew (worst 0.207 ns slow and
0.082 ns fast, none over the limit; 0.1 ns fails as it must) and equivalence of the routed
netlist with the RTL (12 s) pass. Share separation finds 65 registers whose scan data input comes
from the other share of a variable in their own data cone; the chains are stitched by location.
The hand-off views refuse a layout with route faults by design; with ``ALLOW_ROUTE_FAULTS=1`` all
three corners, the abstract, the netlist and the constraints were written in 51 s.

Whole sign-off run whole-2
--------------------------

``signoff run signoff/linosa_mee.toml`` on pass_2 took 30 minutes. Its verdict and the lines of
each failing check, shortened:

.. code-block:: text

   FAIL  structure    10 unread inputs: ahb_nvm_hmastlock, ahb_nvm_hprot[0..3], ...
   FAIL  antenna      1137 nets break an antenna rule: ahb_nvm_haddr[14] on met4 at hold28405/A (ratio 508.73, at most 400.00)
   FAIL  crossings    22 crossings with no [[crossing]] entry: u_ring.u_settings.acknowledge (clk) to ...
   FAIL  electrical   slew/func/ss_100C_1v60: 78 pins over; worst load_slew30018/A 6.16 ns (at most 1.5)
   FAIL  slack        setup/func/ss_100C_1v60: -2.5265 ns, ahb_nvm_hwdata[0] to u_nvm_port.queue[0][67]/D; 3006 of 31334 endpoints miss
                      recovery/func/ss_100C_1v60: -0.55524 ns, rst_n to u_keystore.nvm_w0_share0[37]/RESET_B
   FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.55072 ns (at most 0.5); 28 of 11778 port registers over
   FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  routing      rules/Short/met2: 9863, rules/Metal_Spacing/met3: 8096, ... (4 of 19 items pass)
   FAIL  lvs          macro/sky130_sram_2kbyte_1rw1r_32x512_8: 2925 faults at the macro's edge: a wire touches its inner met3
                      shorts: 748 shorts: VPWR ... with VGND ... with net10 ...
   FAIL  drc          m3.2: 13833, m1.2: 8093, m2.2: 7098, m4.2: 2050, ... (33,257 in all)
   ERROR record       runs/signoff.csv has no row for linosa_mee-base
   figures: ... cell_area_um2=1.0402e+06 wire_length_um=7.8408e+06 power_mw=269.91 setup_slack_ns=-2.5648 hold_slack_ns=0.13013
   SIGNOFF FAIL linosa_mee-base (not signed off): 19 passed; failed: mutants, structure, crossings, routing,
   antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Passing were lock, design, size, placement, equivalence of the final netlist with the synthesized
one, the supply grid, the bench on the RTL and on both netlists from random starts (gatesim),
coverage (100% of 972 lines and 471 branches), macros, parasitics, corners, power (270 mW, 106 mW
of it in the SRAMs with 8 mW each added), IR drop (0.09% on each rail, fed over the met5 pin
shapes, so an estimate), the constraints checks and the goals (11.625 cycles per block times U
on each channel, read latency 28).

Structure and crossings failed on missing entries of the configuration: the AHB protection and
lock inputs are ignored by design, and the ring handshakes' request, acknowledge and held data
had no scheme listed. Both are added. The rest follows from the layout not routing. Two faults
of the flow also show: the kit's SRAM LEFs leave gaps in the met3 obstruction, which the router
uses, so wires touch metal inside the macros, and the antenna cure never ran, because the router
rested first.

Run whole-3 repeated the whole sign-off on the same layout with the configuration of commit
168db04 (the crossing and unread-input entries added) and with ``--record``. Structure and
crossings now pass: SIGNOFF OPEN, 21 checks passing, and mutants, routing, antenna, drc, lvs,
slack, clocks and electrical open, each on the pending list, with the same figures as whole-2.
It wrote the 19 main figures to ``runs/signoff.csv``, which later whole runs are held to.

make signoff from a clean checkout
----------------------------------

``make signoff`` in a fresh clone of commit 168db04 with an empty HOME rebuilt everything from
synthesis and took 58 minutes. The layout was the same as pass_2 to the last figure, and the
sign-off figures equal those of whole-3. Steps:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - layout (``make gds views``)
     - GDS written; the views are refused on a layout with 20,601 route faults, as designed
   * - sign-off
     - SIGNOFF FAIL: 20 checks pass, the listed ones are open, and record fails because that commit did not have ``runs/signoff.csv`` yet (e4bacf0 adds it)
   * - floorplan on the routed design
     - fails: utilization 0.565, channel 0.735, band 0.678
   * - share separation on the routed netlist
     - fails: 65 registers, through scan data pins
   * - scan flush, four-state reset, clock-pin slew, equivalence with the RTL
     - pass

Scan chains kept off the other share
------------------------------------

After this pass the stitcher labels every register with its variable and share, as the share
check does, and walks each chain: where the register before a flop holds one share of a variable
whose other share is in that flop's data cone, the flop trades places with the nearest later
one that joins nothing. On the a183e71 netlist it moved 66 neighbours apart, and the placed
netlist then has no joined cone (15,217 registers checked, scratch run of the committed stitching
at the pass_2 placement). That placement keeps its targets: setup -0.475 ns, densities 0.634,
0.611 and 0.516, floorplan check and scan flush of all 16 chains pass.
