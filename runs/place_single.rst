One logic region above the memory rows
======================================

Every trial of the first floorplan overflowed global routing by 140,000 to 210,000 tracks, and
the first full pass rested at about 120,000 router violations (run pass_2, review row L4). We
read the congestion map of the landing check of ba8459f (run stitch_1) again, together with the
nets that cross the upper memory row, and found the cause in the floorplan rather than in the
RTL.

The SRAM abstracts obstruct met1 and met2 over the whole macro, met3 over 97% and met4 over 98%.
A memory row is therefore a wall for every signal layer, and a net between the channel and the
band can only pass one of the upper row's three 41.9 um gaps or its two end strips, about 485
vertical tracks. The channel held the NVM path and the band the RAM path and the scheduler, so
the bus port, scheduler and engine of the NVM window talked across the wall. The router took
the rest over the macros through the slots in their met3 and met4 obstructions. A dump of the
trial placement of run single_1 (cells still allowed between the rows) counted 1,158 nets with
pins on both sides of the upper row. 908 of them were driven by repair buffers and synthesis
buffers that the legalizer had moved off the macros into the nearest free rows, which were
often on the far side of the wall from their loads.

The new floorplan keeps both rows along the south edge but pulls them together. They stand one
pin channel apart, and everything below the top of the upper row is under placement blockage,
the channel included. The channel carries only the lower row's port 0 wires, which reach it
through the upper row's gaps. Every cell lies in one region above the upper row, the band and
the strip under the notch, and the NVM pins move up beside it (NVM window on the lower half of
the west edge, NVM controller on the east edge under the notch). The outline is the one fixed
at RTL freeze (2670.30 x 1996.48 um), which the trials before it had not used yet.

Each step below is a trial global route of the a183e71 netlist in a scratch copy of the flow of
commit c6974c8 with only the change named. Setup is at placement with ideal clocks. Densities are
band and strip under the notch.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, tracks
     - setup WNS, ns
     - densities
   * - stitch_1
     - committed flow, trial outline (H 1925.76 um)
     - 155,565
     - -0.475
     - 0.611, 0.516 (channel 0.634)
   * - outline_1
     - outline of the RTL freeze (H 1996.48 um)
     - 125,720
     - -0.736
     - 0.561, 0.418 (channel 0.571)
   * - single_1
     - rows one 62 um channel apart, cells allowed in it
     - 83,415
     - -1.560
     - 0.574, 0.632
   * - single_2
     - the same with a 120 um channel
     - 117,114
     - -3.309
     - 0.566, 0.624
   * - single_3
     - 120 um channel, upper row turned to face it (R0)
     - 116,219
     - -2.066
     - 0.582, 0.654
   * - single_4
     - 62 um channel under blockage, strips over the lower data macros open
     - 64,025
     - -1.492
     - 0.598, 0.670
   * - single_5
     - everything below the upper row under blockage
     - 33,955
     - +0.046
     - 0.604, 0.673
   * - single_6
     - single_5 with a 40 um channel
     - 21,693
     - +0.146
     - 0.586, 0.656
   * - single_7
     - single_6 with both check macros at the west end of their rows
     - 37,432
     - +0.047
     - 0.604, 0.666
   * - single_8
     - single_5 without the engines' padding
     - 43,655
     - +0.002
     - 0.617, 0.661
   * - single_9
     - single_6 with both check macros third in their rows
     - 30,310
     - +0.034
     - 0.588, 0.652

In single_6 only 331 nets cross the upper row: the lower row's macro pins (about 260) and the
south pins of the key, ring and scan ports. Demand fell from 76% to 62% of the capacity of met1
to met4 and the wire from 9.86 m to 8.5 m. A wider channel draws cells into it again, and every
cell there adds wires through the gaps, so the channel is as narrow as its own wires allow. The
engines keep their padding.

The strip under the notch holds the NVM controller, half of the NVM window's bus port and half of
the scheduler, pulled east by the 166 NVM pins, and it ends at 0.656 against the 0.65 of the
floorplan check. A partial blockage over the strip during global placement evens the two regions
out (runs strip_1 to strip_3). Its figure is the share of the strip's free area open to the
placer, and 80% with timing-driven placement gives 0.577 and 0.637.

The trial keeps its layer adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4). With the stock
0.2 on every layer the placement of pass_4 reads 6,167 tracks instead of 31,955, and the detailed
router closes it, so the trial's figure overstates what is left.

Full passes
-----------

The first full pass on the new floorplan (pass_3) routed at once: the detailed router ended
after four rounds with 39 markers and no antenna violation, against 157,376 and 1,141 in
pass_2. All 39 are shorts between a notch pin (``ent_*`` on the south-facing edge, ``alarm_*`` on
the west-facing one) and the router's own obstruction of the notch, 2 nm deep at the die's edge.
Sign-off's routing check does not count them. Timing was the new problem, with two causes that
the blocked rows made:

.. code-block:: text

   -1.743  key_index[0] -> u_keystore.ram_load_k0_share1[30]   1.80 ns on the pin's own wire
   -1.66   u_bank0_lo.u_macro/dout0[27] -> u_ram_ctrl.held_data[27]   595 fF on the macro pin

The wires from the key pins and from the lower row's pins run about a millimetre to the band,
and with no row below the upper row nothing could buffer them. Sign-off's electrical check on
the same layout found 55 slew and 116 load pins over their limits, all on such wires (worst
``din0`` slew 4.19 ns), and its routing check found 29 met3 spacing faults between router wires
and the new met3 obstruction in the 0.62 um rim at the top of ``u_check23``. Antennas and the
port clock skew passed.

The fix gives the channel and the south strip their rows back but keeps logic out. A hard
blockage covers them during global and detailed placement and is taken out at the end of that
stage, so only later repair buffers and ties go there. Letting global placement alone keep out
of them (a soft blockage) left 94 logic cells there, which the legalizer had moved off the upper
row's macros. The met3 obstruction now reaches the macro's top and bottom edges. Global
placement became timing-driven, which gained 0.38 ns of final setup on the same floorplan.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - final setup WNS (TNS), ns
     - hold WNS, ns
     - router markers
   * - pass_2
     - first floorplan (e0a06c2)
     - -2.881 (-2,672)
     - +0.128
     - 121,963
   * - pass_3
     - one region, everything below the upper row blocked
     - -2.047 (-4,333)
     - +0.136
     - 39
   * - pass_3b
     - pass_3 with the strip under the notch held to 88%
     - -1.743 (-1,564)
     - +0.153
     - 39
   * - pass_3c
     - channel and south strip rows open after placement
     - -0.936 (-212)
     - +0.096
     - 39
   * - pass_4
     - hard blockage until detailed placement, timing-driven placement, strip at 80% (29a3d86)
     - -0.613 (-138)
     - +0.138
     - 39

In pass_4 the routed design holds 1.002 mm2 of cells, 48.7% of the free area of the outline
fixed at RTL freeze (which was sized from the 1.066 mm2 of pass_2), with the band at 0.620 and the
strip under the notch at 0.695. 2,121 buffers, ties and taps stand below the upper row and no
other cell. Routed wire came down from 7.85 m in pass_2 to 6.55 m. The setup misses left are logic paths
of the two bus ports from their inputs (358 endpoints of the NVM window's port, 127 of the RAM
window's, worst -0.57 ns), the NVM window's read data to ``ahb_nvm_hrdata`` (-0.84 ns, the port's
read multiplexer lies 1.5 mm from its pins) and the NVM queue head through the scheduler's
in-flight compare (-0.46 ns).

Whole sign-off of pass_4
------------------------

``signoff run signoff/linosa_mee.toml --record`` on pass_4 (run whole-4, configuration of the
working tree after 29a3d86, 30 minutes) gave 23 passing checks. DRC and LVS pass for the first
time (the kit's decks, with the SRAMs as black boxes), and so do antenna, clocks, power and IR.
DRC and LVS reported failures only because ``signoff/pending`` still listed them, and those rows
are gone.

.. code-block:: text

   OPEN  routing      5 of 7 items passed
           fail rules/Metal_Spacing/met3: 894 ... _3451_ and inst:u_ram_ctrl.u_check23.u_macro at 2334.730 966.160 um
           fail rules/Short/met3: 482 ... inst:u_ram_ctrl.u_bank0_hi.u_macro and net11883 at 853.070 449.153 um
   OPEN  slack        45 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.54891 ns, ahb_ram_haddr[16] to u_ram_port.slot_drop[0]; 448 of 31334 endpoints miss
           fail output_setup/func/ss_100C_1v60: -0.31233 ns, u_nvm_port.ap_slot[1] to ahb_nvm_hrdata[63]; 26 of 263 endpoints miss
           fail recovery/func/ss_100C_1v60: -0.27968 ns, rst_n to u_nvm_cipher.u_layer[0].g_h2_control[7].pass[1]; 156 of 8291 endpoints miss
   OPEN  electrical   12 of 19 items passed
           fail slew/func/ss_100C_1v60: 15 pins over; worst load_slew23542/A 2.438 ns (at most 1.5)
   OPEN  mutants      25 of 30 caught (at least 26)

The routing faults are all on met3 at the macros' top and bottom edges. With met3 closed up to
those edges in the abstracts, the router ran wires along them closer than the spacing rule
allows, and in pass_3b, with a 0.62 um open rim, it had run 29 wires inside the rim. A 0.5 um
met3 keep-out outside each top and bottom edge, drawn by the floorplan (run ring_1 on pass_4's
flow), leaves sign-off's routing check with nothing to report. Power is 254 mW with each SRAM
counted at 8 mW, and the static drop is 0.09% (1.7 mV) against 3% (estimates, since the
SRAMs have a typical view only). The recovery misses run through two hold delay cells that
repair put on the trunk of the ``rst_n`` tree (2.5 ns between them).

Whole sign-off of pass_5
------------------------

With the keep-outs (run pass_5, 5da41f3) the whole run whole-5 (``--record``, 31 minutes)
passes 25 checks, routing now among them, and leaves slack, electrical and mutants open:

.. code-block:: text

   fail recovery/func/ss_100C_1v60: -0.078971 ns, rst_n to u_ram_port.slot_state[3][1]; 18 of 8291 endpoints miss
   fail setup/func/ss_100C_1v60: -0.66691 ns, u_ram_ctrl.u_bank0_lo.u_macro/dout0[7] to u_ram_ctrl.held_data[7]; 517 of 31334 endpoints miss
   fail output_setup/func/ss_100C_1v60: -0.43113 ns, u_nvm_port.ap_slot[1] to ahb_nvm_hrdata[3]; 45 of 263 endpoints miss
   fail slew/func/ss_100C_1v60: 31 pins over; worst antbuf28435/A 3.588 ns (at most 1.5)

The keep-outs moved the routes enough to shift the worst setup path from the bus ports to the
lower row's read data, which has half a cycle from the SRAM's falling edge and now crosses the
pin channel and a gap of the upper row with two buffers. The worst slew is at a buffer that
antenna repair added behind a timing repair inverter driving about 600 fF. Two new bench tests
then brought the mutant draw to 26 of 30 (tb/README.rst). ``make signoff`` from a clean checkout
of 0567299 (run signoff_8, 37 minutes) repeated every figure of whole-5 and passed the mutants,
so 27 checks pass there. Not tried yet: a read register per memory row, which the read latency
has no cycle for, useful skew on the SRAM clocks, and moving hold repair off the reset tree's
trunk.

Repair that may rebuild logic
-----------------------------

Most of the setup misses of pass_5 were deep logic inside the two bus ports, and the repairs
after the tree were told to keep the synthesized gates and their pins. We let them rebuild logic
and swap pins on the same placement in a scratch copy (run repair_1), then checked what that
could break. The routed netlist keeps every share apart (0 joined cones in 15,450 registers) and
is proved equal to the RTL in 13 s. Raising the price that the placed repair may pay in area
instead (run area_1) made things worse.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree, ns
     - final setup WNS (TNS), ns
     - endpoints under 0 (slow corner, our own timing)
   * - pass_5, gates kept
     - -0.351
     - -0.747 (-138.3)
     - about 640
   * - repair_1, logic rebuilt
     - +0.025
     - -0.627 (-4.8)
     - 27
   * - area_1, area at three times the price
     - -0.372
     - -1.655 (-165.0)
     -

The flow took the change as commit dc2a5f4 (run pass_6, identical to repair_1). What is left is
mostly the lower row's read data into the controller's read register (7 endpoints, -0.63 ns).

Sign-off of pass_6 (run whole-6, ``--record``, 29 minutes) leaves 18 setup endpoints, all the
lower row's read data into the controller's read register (-0.793 ns, 6.0 ns in all); output
setup, recovery and hold are met. 25 checks pass. Electrical is open with 33 slew and 8 load pins
over their limits, and antenna fails on one net, ``u_nvm_maskgen.beat_data[9]``, whose met3 ratio
is 400.00 at a limit of 400.00; the router's own antenna check passes it, so the ECO round did
not repair it. The landing check of dc2a5f4 (land_8) passed 24 of 24 steps. Not tried: a read
register next to each memory row (the read latency has no spare cycle), useful skew on the SRAM
clocks, and an antenna repair with margin at the ECO round.
