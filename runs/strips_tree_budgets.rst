Repeater strips, the NVM window's read stage and the clock tree
===============================================================

Release 1.0 left the base short of setup on two classes at sign-off: the NVM window's read data
(-0.425 ns, ``ap_slot`` through the slot mux to the pins over 3.65 mm of wire) and the key port
into the key store (-0.177 ns, a buf_12 at the pin driving 487 fF to a buf_1 beside the key
store). The revision missed on the NVM window's inputs and on the load of seven outputs of
``u_check01``, which faced no row. This record covers the floorplan, placement and clock
changes made against those misses. Trials marked scratch ran in copies of the working tree at
four threads. Their placements differ from an eight-thread build of the same flow, so they are
compared only with each other. Runs named base3 and later are eight-thread builds of the
committed flow.

Repeater strips
---------------

The gaps between the macros had no rows, and the pin channel and the south strip had rows that
only opened after the placement stage's repair. Now every macro is blocked with its own halo:
10 um on its top and bottom faces and 5 um on its sides (``gap_halo``). Each gap keeps 31.9 um
of rows. The gaps, the pin channel and the south strip are blocked while logic is placed and
legalized, and opened before the port buffers and the first repair, so every later repair can
put buffers there. The floorplan check fails any cell other than a buffer, inverter, tie, tap or
diode there. Each gap column gets a met4 strap of the supply net that the regular straps leave
out there, and the power stage fails if a gap lacks either net.

In the revision the check macros stand one 21.4 um channel apart, and the lower one's outputs
face it. Their faces there keep a halo of 3 um (the macro grid's own halo), which leaves four
rows 5 um from ``u_check01``'s outputs. A first revision build (s4) put two ring registers into
the top of that channel, which lies above the lowest upper macro. The blockage now reaches the
highest upper macro's bottom.

Each port buffer is moved to its pin before the repair. In base3 the key port's worst path went
from -0.177 ns (release 1.0) to +0.604 ns on sign-off's extraction of the first limit round.

After the tree stage, every SRAM clock pin had its driving buffer 29 to 60 um away (base trial
k2, ``11_macro_clocks.rpt``), all in gap or channel rows, within the plan's 80 um.

The NVM window's read stage
---------------------------

The read stage is the registers and gates behind ``ahb_nvm_hrdata``, ``hreadyout`` and ``hresp``:
the block slots with their tags and state, the slot select and the read mux, 2,845 cells and
47,528 um2 in this netlist. Its cells were collected backwards from those outputs through the
port's own gates up to its registers, and put in a region at the west end of the band in front
of the window's pins (commit 5463e40).

.. list-table::
   :header-rows: 1

   * - trial
     - read stage
     - trial overflow (tracks)
     - placed setup, RAM window inputs
   * - e3
     - free
     - 32,317
     - -0.107 ns
   * - e1
     - region x 10 to 369 um, y 1091 to 1332 um (density 0.55)
     - 86,738
     - -0.397 ns
   * - e4
     - region x 10 to 575 um (density 0.35)
     - 79,795
     - -0.236 ns
   * - x2
     - region as e1, taken out after global placement and the placement run again from there
     - 70,008
     - -0.578 ns (global route)

The congestion map of e1 showed a wall along the region's east face and streaks along its top
and bottom edges from the west pins: the window's 170 other input pins feed the queue and the
packing, which the region pushed further east, and the read stage's own nets to the engine, the
scheduler and the queue control all leave through one face. A region for the NVM engine and its
mask generator nearer the west (x 500 to 1300 um, trial x4) overflowed by 66,271 tracks.

In place of the region, placement and its repair now keep 1.2 ns of the bus read data's budget
back (``placement_output_margin``), and the repair behind the tree 0.6 ns
(``post_tree_output_margin``), the gap between that stage's estimate and sign-off's extraction
on those outputs in base3 (+0.467 ns against -0.147 ns). In the placed trials the NVM window's
read data went from +0.66 to +1.05 ns (e5 against the free placement of release 1.0) and the
tree stage's estimate from +0.47 to +0.94 ns (k2 against k0), the other classes unchanged.

The first beat's bypass from the engine was kept. On sign-off's extraction of base4 after its
first ECO round the worst NVM read data paths started at the cipher (-0.200 ns), ``ap_slot``
(-0.212 ns), ``ap_addr`` (-0.197 ns) and the ``dec_`` registers (-0.199 ns), so taking the
bypass out alone would not close the class: all four share the mux's wire to the pins.

Clock tree
----------

At the slow corner the builder's tree reaches its registers through ten to thirteen levels of
clkbuf_16, about 0.45 ns each. Three things make it deep. Most levels fan out to two or three
buffers. Levels of fanout one (12 to 27 fF) balance the branches behind the 14 clock gates,
which sit six levels down and add four levels of their own for 227 to 325 registers each. And
routing puts the clock nets partly on met1 and met2, so that sign-off's arrivals come 0.4 to
1.0 ns after the builder's estimate. Tree-stage trials on the placement of release 1.0:

.. list-table::
   :header-rows: 1

   * - trial
     - builder options
     - levels
     - insertion (builder)
     - skew
   * - c0
     - clkbuf_4/8/16, clusters of 32 within 100 um, skew 0.3 ns, register slew 0.15 ns (the flow's)
     - 10 to 12
     - 3.73 to 4.00 ns
     - 0.267 ns
   * - c1
     - clusters of 64 within 150 um, register slew 0.3 ns
     - 10 to 12
     - 3.69 to 3.97 ns
     - 0.284 ns
   * - c2
     - c0 with copies of the clock gates
     - 10 to 11
     - 3.70 to 3.88 ns
     - 0.180 ns
   * - c3
     - c0 with buffers at most 400 um apart
     - 9 to 10
     - 3.86 to 4.27 ns
     - 0.414 ns
   * - c5
     - slew 0.5 ns, register slew 0.3 ns, clusters of 40
     - 7 to 8
     - 3.32 to 3.84 ns
     - 0.523 ns
   * - c6
     - c0 with clkinv_8 and clkinv_16 allowed
     - 12 to 15 inverters
     - 3.25 to 3.44 ns
     - 0.190 ns

A skew bound of 0 (c4) and 0.25 ns (c8), and useful skew of 0.3 ns (k1), changed nothing.
Holding the clock nets to met3 and met4, whose resistance the builder's estimate assumes, made
the builder build a deeper tree on the same placement (13 levels, 4.23 to 4.35 ns against 11 to
12 levels and 3.76 to 3.97 ns, trial c10), and sign-off's arrivals came 4.6 to 5.2 ns (base2), so
it was taken back. Inverters (c6) and gate copies (c2) were not taken: the routed netlist's
equivalence with the RTL and the revision's frozen check were not run on either. The plan's
designed tree (root at the pin, a trunk along the band, a branch per memory row) was not built,
so the tree stays the builder's with about 4.2 to 4.4 ns of insertion at the tree stage.

Last rounds
-----------

The base's last limit rounds now also size cells for setup on sign-off's extraction, as the
revision's did, and the rounds go on while setup misses. Their figures on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - rounds 1 to 4
   * - base3 (b2a5f78)
     - sizes
     - -0.120, -0.173, -0.147, -0.143 ns
   * - base4 (279cff5)
     - sizes, after the tree's repair kept 0.6 ns of the read data back
     - -1.095, -0.210, -0.086, -0.064 ns
   * - base5 (97b0c2b)
     - sizes and buffers
     - -1.095, -2.302 ns (-918 ns TNS), stopped
   * - base7 (de46ec6)
     - sizes aimed 0.1 ns past zero
     - -1.095, -0.220, -0.120, -0.121 ns

The first round of base4 starts from the first limit round's detours, up to 2.4 ns on the key
port's nets, which the rounds take out again. Buffers added in a round got nets that the router
led round the gaps, and a margin on the sizes moved other paths, so both were taken back. base8
(93ab260) builds base4's final DEF again byte for byte.

Sign-off
--------

The base's layout base8 (93ab260) was signed off with ``--record`` (signoff_base8), which failed
only because the pending row of slack still stood, and again after that row and the routed
floorplan's row went (signoff_base9, 05f8c87). Lines of the sign-off command's output:

.. code-block:: text

   signoff_base9 (base8)
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS linosa_mee-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff_south8 (south8)
   PASS  frozen       5 of 5 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row linosa_mee_south:electrical: remove the row
   OPEN  slack        47 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.45329 ns (at least 0), ahb_nvm_hsize[0] to
           u_nvm_port.slot_error[3]$_DFFE_PN0P_/D; 271 of 31334 endpoints miss, by 62.68 ns in all
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL linosa_mee_south (not signed off): 28 passed; failed: electrical; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 base (signoff_12)
     - base8 (signoff_base8)
     - release 1.0 revision (signoff_south_4)
     - south8 (signoff_south8)
   * - setup, slow corner, func
     - -0.425 ns (outputs), -0.177 ns (key port)
     - +0.012 ns
     - -0.075 ns on 8 endpoints
     - -0.453 ns on 271 endpoints
   * - hold, fast corner
     - +0.156 ns
     - +0.157 ns
     - +0.147 ns
     - +0.147 ns
   * - electrical limits
     - clean
     - clean
     - 7 outputs of ``u_check01`` over 27.56 fF
     - clean
   * - routed band, strip under the notch
     - 0.628, 0.6505
     - 0.636, 0.603
     - 0.652, 0.649
     - 0.680, 0.657
   * - IR fed at the strap ends (``make ir-edge``)
     - 5.04% (vectorless, ir_edge_1)
     - 1.19%, 1.16%
     - not measured
     - 1.18%, 1.16%

The revision's setup regressed. Its capture registers of the NVM window's inputs get their clock
about 0.48 ns before the tree's mean arrival, from which the input budget counts, and with the
margins the revision's repairs added 0.05 mm2 of cells to a band that is 0.167 mm2 smaller than
the base's. No second routed layout of the base was signed off to show that its slack no longer scatters
past zero: base4, base6 and base8 are one and the same layout, and its margin is only +0.012 ns.
