Integration notes for linosa-mee
================================

For whoever places linosa-mee in the secure element's top level. It gives the outline, the pins,
the power grid and how to join it, the clocks, resets and port budgets, the test controls, what the
top must give the ports, and which hand-off view serves which step, with what was run to make
each view and what was not checked.

Status. The base layout is that of run base12 (RTL of commit d32256c, flow of 6d4bb86), and it is
signed off: its whole sign-off signoff_base12 (48ff9a6) says SIGNOFF PASS, with setup met at the
slow corner by +0.028 ns and hold by +0.157 ns. Its hand-off views are built and checked by that
run's ``make signoff``. The south-edge revision is the layout of run south12 (flow of 47db648,
built on base12) and is described where it differs. It is signed off as well: its whole sign-off
signoff_south12 (1945571) says SIGNOFF PASS, with setup met by +0.032 ns and hold by +0.096 ns.
The outline, the pins and the grid described here are those of both layouts.

Figures name the run that gave them. ``make views`` and its view check ran again on pass_11 and
on south_12 (commit bad0ef1) and passed, and again in the runs of release 1.0, signoff_12 (base,
clean checkout at 2aa3a0e) and signoff_south_4 (revision, 1127e9c), each with the check seen to
fail on four planted faults. The detailed figures of the view check and the pin table below
come from views_1 (``make views`` and ``make check-views`` on the base of pass_10 at commit
c0cde29) and south_r1 (an earlier trial of the revision's views), unless a paragraph names a later
run. The outline and the signal pins of the base are the same in pass_10 and pass_11. The power
grid is newer than release 1.0: its met5 straps are 5 um wide, and its section gives the runs of
that grid.

Views
-----

All views of a variant are built by ``make VARIANT=base views`` (or ``VARIANT=south``) into
``build/linosa_mee-VARIANT/``; ``make views`` also runs the view check, and ``make commit-views``
copies the abstract and the Liberty models to ``handoff/VARIANT/`` (``handoff/README.rst``). No
revision's views are committed there yet, since neither is signed off: take them from a build of
the release commit.

.. list-table::
   :header-rows: 1

   * - view
     - file (in ``build/linosa_mee-VARIANT/``)
     - made by
     - use it for
   * - layout
     - ``final.gds``
     - KLayout from ``final.def`` with the kit's cell and SRAM layouts (``flow/gds.py``)
     - the top's GDS merge, DRC, LVS
   * - abstract
     - ``views/linosa_mee.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow-corner session of
       ``flow/views.tcl``, then ``flow/lef_outline.py``, which cuts the obstructions to the die
       area so that the notch is free
     - floorplanning, placement and routing of the top
   * - timing models, func mode
     - ``views/linosa_mee_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one session a corner with only that corner's
       cell library (ss 100 C 1.60 V, ff -40 C 1.95 V, tt 25 C 1.80 V) and the SRAMs' typical
       views loaded, from the constraints without the driving cell
     - hierarchical timing of the top (with the derates, section Timing at the top)
   * - netlist
     - ``views/linosa_mee.v``
     - ``write_verilog`` of ``final.odb``, fill cells left out (slow session)
     - flat timing of the top, simulation with cell models, equivalence
   * - parasitics
     - ``views/linosa_mee_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - the flow's extraction with the kit's OpenRCX rules of each corner (max, min, nom), one
       session a corner
     - flat timing of the top (``read_spef -path INSTANCE``)
   * - constraints by mode
     - ``views/linosa_mee_func.sdc``, ``views/linosa_mee_shift.sdc``
     - ``write_sdc`` in ``flow/views_sdc.tcl``, one session a mode, from ``constraints/func.sdc``
       and ``constraints/shift.sdc`` with the slow corner's parasitics; every value written out,
       no ``source``
     - the block's own timing in the top's flow, and its port budgets

The constraints as written by the flow (``constraints/*.sdc``) source the sign-off
installation's ``sdc.tcl`` and cannot be handed off. The written copies stand alone: each port
budget is a ``set_input_delay`` or ``set_output_delay`` with a ``-reference_pin``, the clock pin of
the register nearest the clock's mean arrival (picked at the slow corner, e.g.
``u_sched.u_ram.entry_share1[5][21]$_DFFE_PP_/CLK`` for ``clk``). They name pins inside the block,
so they serve the block's netlist, not the top's.

The view check
~~~~~~~~~~~~~~

``scripts/check_views.py`` checks each view once against the layout (``make check-views``; ``make
views`` runs it whenever a view changed; ``make signoff`` runs it and its bad twin) and writes its
findings to ``build/linosa_mee-VARIANT/views/check.rpt``. On views_1 it passed with these:

.. list-table::
   :header-rows: 1

   * - part
     - what it checks
     - views_1
   * - abstract
     - size against the GDS outline (prBoundary), no obstruction outside the outline, every pin
       in the GDS with its layer and rectangle, supply pins equal to the GDS's pin shapes and on
       drawn metal, read back by OpenROAD
     - 2690.54 x 2018.24 um on both; the notch (593,163 um2) free on all 8 obstructed layers;
       655 of 655 signal pins equal; VPWR and VGND equal on met5; OpenROAD reads a BLOCK with
       657 pins. On south_r1 the check failed first: the raw abstract's SIZE ran from the origin
       (2018.24 um tall) over the key manager's strip; ``flow/lef_outline.py`` now sets SIZE
       2690.54 BY 1955.68 and ORIGIN 0 -62.56 there, and the check passes
   * - timing models
     - read back by OpenSTA: the cell, its pins against the netlist's ports, arcs at every port
       that the flat design constrains, the corner's voltage and temperature; the session's log
       names only that corner's cell library, and its SDC has no driving cell; the model timed
       alone in OpenSTA against the flat design's port slacks of the same session
     - 655 signal pins, arcs at 644; the 12 without are unconstrained (``*_hprot``,
       ``*_hmastlock``, held at no budget; ``scan_en``, ``scan_mode``, held by case analysis).
       As written (no derates) the model is within 14 ps of the flat design at every output and
       0.11 to 0.46 ns more pessimistic at inputs (slow corner; 0.04 to 0.26 ns at fast and
       typical); with the SDC's global derates put on it, it is within 2 ps at every input and
       0.10 to 0.39 ns more pessimistic at outputs (slow; 0.04 to 0.24 ns at fast and typical)
   * - netlist
     - ports against the DEF's pins, instances and masters against the DEF's components (fill
       aside), and every net's set of pins
     - 655 ports, 110,049 instances (137,779 fill left out), 87,726 of 87,726 nets with the same
       342,189 pins
   * - constraints
     - no ``source``, no flow procedure or variable, only SDC commands; every port with a
       budget or a case value; budgets against sign-off's ``[[timing.port]]``
     - 2,371 commands in each mode; 651 ports with budgets; none gives the top less than
       sign-off's limits (``scan_in[15]`` and ``scan_out[15]`` give it more in func mode: 16 of
       40 ns on ``clk_ring`` against 4.5)
   * - all together
     - netlist, SPEF and SDC of each mode read and timed in OpenSTA at each corner, with the
       kit's libraries
     - func: setup -0.134 ns slow (TNS -0.414, 6 endpoints inside the block, worst
       ``u_ram_port.dec_upper[0]``; every output meets, worst ``ahb_nvm_hrdata[7]`` +0.013),
       +2.970 fast, +2.145 typical; hold +0.674 slow, +0.164 fast, +0.296 typical; shift: setup
       +7.670 ns or more, hold as func. 556 drivers without parasitics, all unconnected (antenna
       loads, spare tie outputs) or without a load

``make check-views-bad`` runs the same check on four planted faults and passes only if each is
caught: the abstract with ``alarm_fault`` moved by a met3 track, the slow model without the arcs
of ``alarm_fault``, the netlist without the macro ``u_ram_ctrl.u_bank0_lo.u_macro``, and a
``source`` line in the func constraints. All four were caught on views_1.

Outline and notch
-----------------

Coordinates are in um, in the block's own frame (the DEF's and the GDS's). The die is a
rectangle less a notch in the northeast corner, which belongs to the top (TRNG and glitch
sensors). The core keeps 10.12 um from the die's west and east edges and 10.88 um from its south
and north edges.

.. list-table::
   :header-rows: 1

   * - 
     - base (pass_10, from ``final.def``)
     - south-edge revision (south_r1; the outline and pins are those of south_12)
   * - die polygon
     - (0, 0) (0, 2018.24) (1800.44, 2018.24) (1800.44, 1351.84) (2690.54, 1351.84) (2690.54, 0)
     - (0, 62.56) (0, 2018.24) (1800.44, 2018.24) (1800.44, 1351.84) (2690.54, 1351.84)
       (2690.54, 62.56)
   * - bounding box
     - 2690.54 x 2018.24
     - 2690.54 x 1955.68
   * - notch
     - 890.10 x 666.40, from (1800.44, 1351.84) to (2690.54, 2018.24)
     - the same
   * - core
     - 2670.30 x 1996.48 less a notch of 890.10 x 666.40, from (10.12, 10.88)
     - 2670.30 x 1933.92 less the same notch, from (10.12, 73.44)
   * - die area, core area
     - 4.837 mm2, 4.738 mm2
     - 4.669 mm2, 4.571 mm2

The revision raises the die's south edge by 3% of the base's H = 1996.48 um, 59.89 um, rounded
up to whole rows of 2.72 um: 23 rows, 62.56 um (``flow/2_floorplan.tcl``). The north edge, the
notch and the west and east edges stay. Both memory rows move up by 62.56 um; bank 3 stays.

Pins
----

655 signal pins, on met3 (west and east edges and the notch's west face, pitch 1.36 um) and
met2 (south edge and the notch's south face, pitch 0.92 um), each 2 um deep from the edge and
0.3 um (met3) or 0.28 um (met2) wide. The table below is the base's; in the revision the 563 pins
off the south edge keep their positions and layers and the 92 south pins keep their order
(``scripts/check_pins.py``: 563 of 563 on south_r1), but the south pins sit at the raised edge
y = 62.56, so their positions come from the revision's own DEF (``python3 scripts/pin_table.py
build/linosa_mee-south/final.def`` prints its table). The revision's abstract has ORIGIN 0 -62.56:
placed at the same point as the base's, its footprint starts at the raised edge.

.. BEGIN pin table generated by scripts/pin_table.py

Generated by ``python3 scripts/pin_table.py build/linosa_mee-base/final.def`` from the DEF's PINS
and DIEAREA: do not edit by hand.
Positions are the pins' centres along their edge, in um in the block's coordinates (die from (0.00,
0.00) to (2690.54, 2018.24)); y for the west and east edges and the notch's west face, x for the
others.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - dir
     - pins
     - from
     - to
     - pitch
   * - west
     - met3
     - ``ahb_nvm_haddr[31:0]``, bit 0 first
     - input
     - 32
     - 1091.06
     - 1133.22
     - 1.36
   * - west
     - met3
     - ``ahb_nvm_hburst[2:0]``, bit 0 first
     - input
     - 3
     - 1134.58
     - 1137.30
     - 1.36
   * - west
     - met3
     - ``ahb_nvm_hmastlock``
     - input
     - 1
     - 1138.66
     - 1138.66
     - -
   * - west
     - met3
     - ``ahb_nvm_hprot[3:0]``, bit 0 first
     - input
     - 4
     - 1140.02
     - 1144.10
     - 1.36
   * - west
     - met3
     - ``ahb_nvm_hrdata[63:0]``, bit 0 first
     - output
     - 64
     - 1145.46
     - 1231.14
     - 1.36
   * - west
     - met3
     - ``ahb_nvm_hready``
     - input
     - 1
     - 1232.50
     - 1232.50
     - -
   * - west
     - met3
     - ``ahb_nvm_hreadyout``
     - output
     - 1
     - 1233.86
     - 1233.86
     - -
   * - west
     - met3
     - ``ahb_nvm_hresp``
     - output
     - 1
     - 1235.22
     - 1235.22
     - -
   * - west
     - met3
     - ``ahb_nvm_hsel``
     - input
     - 1
     - 1236.58
     - 1236.58
     - -
   * - west
     - met3
     - ``ahb_nvm_hsize[2:0]``, bit 0 first
     - input
     - 3
     - 1237.94
     - 1240.66
     - 1.36
   * - west
     - met3
     - ``ahb_nvm_htrans[1:0]``, bit 0 first
     - input
     - 2
     - 1242.02
     - 1243.38
     - 1.36
   * - west
     - met3
     - ``ahb_nvm_hwdata[63:0]``, bit 0 first
     - input
     - 64
     - 1244.74
     - 1330.42
     - 1.36
   * - west
     - met3
     - ``ahb_nvm_hwrite``
     - input
     - 1
     - 1331.78
     - 1331.78
     - -
   * - west
     - met3
     - ``clk``
     - input
     - 1
     - 1560.94
     - 1560.94
     - -
   * - west
     - met3
     - ``rst_n``
     - input
     - 1
     - 1562.30
     - 1562.30
     - -
   * - west
     - met3
     - ``ahb_ram_haddr[31:0]``, bit 0 first
     - input
     - 32
     - 1563.66
     - 1605.82
     - 1.36
   * - west
     - met3
     - ``ahb_ram_hburst[2:0]``, bit 0 first
     - input
     - 3
     - 1607.18
     - 1609.90
     - 1.36
   * - west
     - met3
     - ``ahb_ram_hmastlock``
     - input
     - 1
     - 1611.26
     - 1611.26
     - -
   * - west
     - met3
     - ``ahb_ram_hprot[3:0]``, bit 0 first
     - input
     - 4
     - 1612.62
     - 1616.70
     - 1.36
   * - west
     - met3
     - ``ahb_ram_hrdata[63:0]``, bit 0 first
     - output
     - 64
     - 1618.06
     - 1703.74
     - 1.36
   * - west
     - met3
     - ``ahb_ram_hready``
     - input
     - 1
     - 1705.10
     - 1705.10
     - -
   * - west
     - met3
     - ``ahb_ram_hreadyout``
     - output
     - 1
     - 1706.46
     - 1706.46
     - -
   * - west
     - met3
     - ``ahb_ram_hresp``
     - output
     - 1
     - 1707.82
     - 1707.82
     - -
   * - west
     - met3
     - ``ahb_ram_hsel``
     - input
     - 1
     - 1709.18
     - 1709.18
     - -
   * - west
     - met3
     - ``ahb_ram_hsize[2:0]``, bit 0 first
     - input
     - 3
     - 1710.54
     - 1713.26
     - 1.36
   * - west
     - met3
     - ``ahb_ram_htrans[1:0]``, bit 0 first
     - input
     - 2
     - 1714.62
     - 1715.98
     - 1.36
   * - west
     - met3
     - ``ahb_ram_hwdata[63:0]``, bit 0 first
     - input
     - 64
     - 1717.34
     - 1803.02
     - 1.36
   * - west
     - met3
     - ``ahb_ram_hwrite``
     - input
     - 1
     - 1804.38
     - 1804.38
     - -
   * - notch, south face (y = 1351.84)
     - met2
     - ``ent_data[31:0]``, bit 0 first
     - input
     - 32
     - 2230.31
     - 2258.83
     - 0.92
   * - notch, south face (y = 1351.84)
     - met2
     - ``ent_ready``
     - output
     - 1
     - 2259.75
     - 2259.75
     - -
   * - notch, south face (y = 1351.84)
     - met2
     - ``ent_valid``
     - input
     - 1
     - 2260.67
     - 2260.67
     - -
   * - notch, west face (x = 1800.44)
     - met3
     - ``alarm_cause[3:0]``, bit 0 first
     - output
     - 4
     - 1682.66
     - 1686.74
     - 1.36
   * - notch, west face (x = 1800.44)
     - met3
     - ``alarm_fault``
     - output
     - 1
     - 1688.10
     - 1688.10
     - -
   * - east
     - met3
     - ``nvm_req_addr[31:0]``, bit 0 first
     - output
     - 32
     - 1051.62
     - 1093.78
     - 1.36
   * - east
     - met3
     - ``nvm_req_ready``
     - input
     - 1
     - 1095.14
     - 1095.14
     - -
   * - east
     - met3
     - ``nvm_req_valid``
     - output
     - 1
     - 1096.50
     - 1096.50
     - -
   * - east
     - met3
     - ``nvm_req_wdata[63:0]``, bit 0 first
     - output
     - 64
     - 1097.86
     - 1183.54
     - 1.36
   * - east
     - met3
     - ``nvm_req_write``
     - output
     - 1
     - 1184.90
     - 1184.90
     - -
   * - east
     - met3
     - ``nvm_rsp_error``
     - input
     - 1
     - 1186.26
     - 1186.26
     - -
   * - east
     - met3
     - ``nvm_rsp_rdata[63:0]``, bit 0 first
     - input
     - 64
     - 1187.62
     - 1273.30
     - 1.36
   * - east
     - met3
     - ``nvm_rsp_ready``
     - output
     - 1
     - 1274.66
     - 1274.66
     - -
   * - east
     - met3
     - ``nvm_rsp_valid``
     - input
     - 1
     - 1276.02
     - 1276.02
     - -
   * - south
     - met2
     - ``key_channel``
     - input
     - 1
     - 717.37
     - 717.37
     - -
   * - south
     - met2
     - ``key_data[31:0]``, bit 0 first
     - input
     - 32
     - 718.29
     - 746.81
     - 0.92
   * - south
     - met2
     - ``key_index[2:0]``, bit 0 first
     - input
     - 3
     - 747.73
     - 749.57
     - 0.92
   * - south
     - met2
     - ``key_ready``
     - output
     - 1
     - 750.49
     - 750.49
     - -
   * - south
     - met2
     - ``key_valid``
     - input
     - 1
     - 751.41
     - 751.41
     - -
   * - south
     - met2
     - ``clk_ring``
     - input
     - 1
     - 1450.61
     - 1450.61
     - -
   * - south
     - met2
     - ``ring_din[7:0]``, bit 0 first
     - input
     - 8
     - 1451.53
     - 1457.97
     - 0.92
   * - south
     - met2
     - ``ring_dout[7:0]``, bit 0 first
     - output
     - 8
     - 1458.89
     - 1465.33
     - 0.92
   * - south
     - met2
     - ``ring_sof_in``
     - input
     - 1
     - 1466.25
     - 1466.25
     - -
   * - south
     - met2
     - ``ring_sof_out``
     - output
     - 1
     - 1467.17
     - 1467.17
     - -
   * - south
     - met2
     - ``rst_ring_n``
     - input
     - 1
     - 1468.09
     - 1468.09
     - -
   * - south
     - met2
     - ``scan_en``
     - input
     - 1
     - 2169.13
     - 2169.13
     - -
   * - south
     - met2
     - ``scan_in[15:0]``, bit 0 first
     - input
     - 16
     - 2170.05
     - 2183.85
     - 0.92
   * - south
     - met2
     - ``scan_mode``
     - input
     - 1
     - 2184.77
     - 2184.77
     - -
   * - south
     - met2
     - ``scan_out[15:0]``, bit 0 first
     - output
     - 16
     - 2185.69
     - 2199.49
     - 0.92

655 signal pins in all; the supply pins VPWR and VGND are the met5 straps (section Power).

.. END pin table generated by scripts/pin_table.py

Power grid
----------

One supply pair, VPWR and VGND (1.60 V at the slow corner, 1.80 V typical), and the SRAMs'
``vccd1`` and ``vssd1`` joined to them (``flow/4_pdn.tcl``, commit c09857b):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - met1
     - cell rails, 0.48 um, on every row
   * - met4
     - vertical straps, 1.6 um wide, 60 um pitch for each net, over the cell area and 3 um clear
       of the macros; joined to met1 and met5
   * - met5
     - horizontal straps, 5 um wide, 60 um pitch for each net, across the whole core and over
       the macros, out to the die's edge; joined to the met4 straps by three via4 cuts at nearly
       every crossing, and to each SRAM's met4 ring
   * - supply pins
     - the met5 straps (``define_pdn_grid -pins met5``), except those within 100 um of the base's
       south edge

The straps have their centres at y = 40.88 + 30 k um, the nets alternating: VGND at
40.88 + 60 k (k = 0 to 32, up to 1960.88) and VPWR at 70.88 + 60 k (up to 1990.88), each
2.5 um either side of its centre. Straps below the notch run from x = 0 to 2690.54 and end in pin
shapes 1.6 um long at both the west and the east edge. Straps above it run from x = 0 to 1798.84
and end in a pin shape at the west edge only, 1.6 um short of the notch's west face. The three
straps that come within 100 um of the base's south edge (VGND at 40.88 and 100.88, VPWR at 70.88)
stop at the core's west and east edges (x = 10.12 and 2680.42) and carry no pin. The met4 straps
and the macros' rings join them to the straps above. So no pin of the base on the west or east
edge, signal or supply, lies within 100 um of its south edge. One more VGND pin shape lies inside
the block, a short strap that the grid adds in the channel over the lower check macro (x = 2199.32
to 2620.92 um, centre y = 501.5 um in the base); it is no place to join.

.. list-table::
   :header-rows: 1

   * - net
     - straps with pins
     - pin shapes at the west edge
     - at the east edge
     - lowest strap with a pin, centre
   * - VPWR
     - 32
     - 32
     - 21
     - y = 130.88
   * - VGND
     - 31
     - 31
     - 20
     - y = 160.88

The top joins the block on met5 only: met5 is the top routing layer, the block takes it over its
whole area, so no top strap can cross it. Run a met5 stub of the same net and width (5 um) out
from each strap end and drop it with via4 onto the top's own met4 (or met5) rings or straps
outside the block; a met5 bar along an edge would short VPWR to VGND, whose straps alternate
30 um apart.

In the south revision the met5 straps keep the base's places: their offset counts from the die's
south edge, not from the raised core edge. The revision's die starts at 62.56 um, so its lowest
strap is VGND at 100.88 um, which stops at the core's edges without a pin as in the base. Its
supply pins are therefore those of the base, shape for shape (``make VARIANT=south check-pins``,
which also holds the revision's signal pins to the base's).

IR drop
~~~~~~~

Sign-off limits the static drop to 3% per rail (``signoff/linosa_mee.limits.toml``), 48 mV at
1.60 V, and feeds each net over its supply pins, which cover every met5 strap along its whole
length. A top cannot feed the straps along their length, only at their ends, and its own grid
drops too, so the 3% is shared: the block's own drop, fed at its strap ends alone, may be at most
1.5% per rail (24 mV at 1.60 V), and the top's grid has the rest.

``make ir-edge`` measures that drop on the final layout. It takes the slow corner, where the
limit is stated, with the activity of the workload as a sign-off run's power check counted it on
the same layout, and each SRAM at 8 mW on top of its Liberty power (the SRAMs have typical views
only, so this is an estimate). It fails if either rail is over 1.5%, if a figure is missing or if
the sign-off run read another layout; ``make ir-edge-bad`` shows it failing against 0.1% and with a
figure left out, and ``make signoff`` runs both. After a layout change:

.. code-block:: text

   signoff run signoff/linosa_mee.toml -D variant=base --only grid,power,ir --out build/signoff/ir-base
   make VARIANT=base IR_SIGNOFF=build/signoff/ir-base ir-edge

The table gives the figures of this grid, each with the commit that built its layout. The first
rows are those of the signed-off base (base12, whose make signoff ran ``make ir-edge`` on the
activity of its own sign-off run) and of the revision's south12. The trials came first: ir_base_1
was the release's base
routed again with this grid, and the revision's trial is the release's layout with its grid built
again by ``flow/4_pdn.tcl`` of c09857b and fed with sign-off's instance power at the typical
corner, which is higher than the slow corner's (the same kind of trial on the release's base read
1.23% and 1.25%).

.. list-table::
   :header-rows: 1

   * - revision, layout
     - fed at
     - corner, power
     - VPWR
     - VGND
     - run
   * - base, base12 (6d4bb86)
     - the pins, every met5 strap along its length (sign-off's own)
     - typical, 1.80 V, 252.6 mW
     - 1.38 mV, 0.077%
     - 1.39 mV, 0.077%
     - signoff_base12
   * - base, base12 (6d4bb86)
     - the strap ends alone
     - slow, 1.60 V, the workload's activity of signoff_base12
     - 18.84 mV, 1.18%
     - 18.32 mV, 1.14%
     - signoff_base12 (``make ir-edge``)
   * - south, south12 (47db648)
     - the pins, every met5 strap along its length (sign-off's own)
     - typical, 1.80 V, 258.3 mW
     - 1.67 mV, 0.093%
     - 1.27 mV, 0.071%
     - signoff_south12
   * - south, south12 (47db648)
     - the strap ends alone
     - slow, 1.60 V, the workload's activity of signoff_south12
     - 19.03 mV, 1.19%
     - 19.01 mV, 1.19%
     - signoff_south12 (``make ir-edge``)
   * - base, base8 (93ab260)
     - the pins, every met5 strap along its length (sign-off's own)
     - typical, 1.80 V, 254.5 mW
     - 1.38 mV, 0.077%
     - 1.39 mV, 0.077%
     - signoff_base8
   * - base, base8 (93ab260)
     - the strap ends alone
     - slow, 1.60 V, the workload's activity of signoff_base8
     - 18.97 mV, 1.19%
     - 18.50 mV, 1.16%
     - signoff_base8 (``make ir-edge``)
   * - base, ir_base_1 (c09857b)
     - the pins, every met5 strap along its length (sign-off's own)
     - typical, 1.80 V, 253.6 mW
     - 1.38 mV, 0.077%
     - 1.39 mV, 0.077%
     - ir-base
   * - base, ir_base_1 (c09857b)
     - the strap ends alone, 53 of VPWR and 51 of VGND
     - slow, 1.60 V, 228.1 mW
     - 18.9 mV, 1.18%
     - 18.6 mV, 1.16%
     - ir_edge_2 (d037769)
   * - south, release 1.0's layout with this grid built again
     - the strap ends alone
     - 1.60 V, sign-off's typical power of release 1.0, 254.5 mW
     - 19.1 mV, 1.20%
     - 20.5 mV, 1.28%
     - ir_south_trial (c09857b)

In both revisions the worst pin fed at the strap ends is the supply of ``u_bank3_hi`` (at (1414.7,
1777.7) in the base), under the straps that end at the notch's west face and are fed from the west
edge alone. Power at the slow corner is lower than sign-off's typical figure, since each cell's
switching energy falls with the supply; the SRAMs add the same 80 mW at both. Both figures are
estimates, since the SRAMs have typical views only and draw 8 mW each on top of their Liberty power.

Keep-outs and routing layers
----------------------------

- Over the block's outline every layer is taken: signals route on met1 to met4, met5 carries the
  grid, and the abstract obstructs li1, met1 to met5, nwell and pwell over the whole outline. The
  top leaves the block's area alone and routes around it.
- The notch is the top's, on every layer: the abstract has no obstruction there. A placer that
  takes a macro's SIZE as its footprint will still keep cells out of it (the LEF has no polygon
  outline), so the notch's contents are placed by hand, FIXED.
- The block's pins lie on its edges, 2 um deep; the top reaches them from outside on the pin's
  layer (met3 on the west and east edges and the notch's west face, met2 on the south edge and
  the notch's south face).
- The south-edge revision leaves a strip of 62.56 um along the base's south edge to the key
  manager.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 10 ns (100 MHz) in func mode, 40 ns in shift mode; uncertainty 0.3 ns setup and 0.05 ns
       hold; slew at most 1.5 ns (the block's max transition)
   * - ``clk_ring``
     - 40 ns (25 MHz), asynchronous to ``clk``; every crossing is synchronized or handshaken
       inside the block (at most 10 ns between the clocks, no hold)
   * - ``rst_n``
     - active low, asserted asynchronously, released synchronously to ``clk`` from a register on
       ``clk`` (as HRESETn); at least 16 ``clk`` cycles; budget 4.5 ns
   * - ``rst_ring_n``
     - active low, asserted asynchronously, released synchronously to ``clk_ring``; at least 2
       ``clk_ring`` cycles; budget 16 ns

The block has no reset synchronizer of its own: each reset's release is timed as recovery and
removal against the budget, so the top's reset controller must release it from a register on
the same clock. Both resets may come together or in any order.

Every port budget counts from the clock arrival at the block's registers (the mean, through
the reference pin), not from the clock port. The top must therefore clock its own registers at
the interface at the block's insertion delay, or take the difference out of the budgets. Mean
arrival at the reference register, without derates (views_1):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - fast
     - typical
   * - ``clk``
     - 4.652 ns
     - 1.687 ns
     - 2.573 ns
   * - ``clk_ring``
     - 1.326 ns
     - 0.495 ns
     - 0.746 ns

The timing models carry this insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk`` and ``clk_ring`` (``clk``: 4.55 and 4.84 ns at the slow corner for a sharp
edge), which OpenSTA adds once the clocks are propagated.

Port budgets
------------

The time the top may take outside the block, from the reference register's clock, by mode (from
``views/linosa_mee_func.sdc`` and ``_shift.sdc``, equal to ``constraints/*.sdc`` and held by the
view check to sign-off's ``[[timing.port]]``). Minimum delays are 0 ns everywhere; each input is
driven by ``sky130_fd_sc_hd__buf_4`` and each port loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``ahb_ram_*``, ``ahb_nvm_*``
     - ``clk``
     - 4.5 ns of 10
     - 16 ns of 40
   * - ``nvm_req_*``, ``nvm_rsp_*``
     - ``clk``
     - 4.0 ns
     - 16 ns
   * - ``key_*``, ``ent_*``
     - ``clk``
     - 3.5 ns
     - 16 ns
   * - ``alarm_*``
     - ``clk``
     - 4.5 ns
     - 16 ns
   * - ``ring_*``
     - ``clk_ring``
     - 16 ns of 40
     - 16 ns
   * - ``rst_n``
     - ``clk``
     - 4.5 ns
     - 16 ns
   * - ``rst_ring_n``
     - ``clk_ring``
     - 16 ns
     - 16 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 4.5 ns (not used)
     - 16 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_ring``
     - 16 ns (not used)
     - 16 ns
   * - ``scan_en``, ``scan_mode``
     - 
     - held at 0 by case analysis
     - held at 1 by case analysis

What the block meets of them, by its timing model with the derates (views_1, worst port of each
group; implied budget = the largest delay the top may take for setup, the least it must keep
for hold):

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow
     - setup, typical
     - setup, fast
     - hold, slow (least kept)
   * - ``ahb_nvm_*``
     - 4.037 of 4.5 (``hrdata[7]``)
     - 6.626
     - 7.701
     - -0.995
   * - ``ahb_ram_*``
     - 4.214 of 4.5 (``hrdata[51]``)
     - 6.868
     - 7.966
     - -0.822
   * - ``nvm_req_*``, ``nvm_rsp_*``
     - 4.717 of 4.0
     - 7.194
     - 8.201
     - -0.636
   * - ``key_*``, ``ent_*``
     - 4.112 of 3.5
     - 6.759
     - 7.837
     - -0.530
   * - ``alarm_*``
     - 5.366 of 4.5
     - 7.476
     - 8.311
     - -1.286
   * - ``ring_*``
     - 35.322 of 16
     - 37.585
     - 38.435
     - -1.149
   * - ``rst_n``, ``rst_ring_n``
     - 4.646 of 4.5, 36.824 of 16
     - 6.837, 38.109
     - 7.799, 38.661
     - -1.033, -0.220

At the slow corner the AHB read data outputs fall short: 74 ports in all by the model with
derates, worst ``ahb_nvm_hrdata[7]`` by 0.463 ns, where the flat design of the same session (the
flow's timer, which wrote the models) misses by 0.338 ns (36 port checks) and sign-off by 0.155 ns
on five outputs (whole-9). OpenSTA, reading the handed-off netlist, SPEF and SDC, meets every output
there (+0.013 ns at ``ahb_nvm_hrdata[7]``) but misses 6 endpoints inside the block by up to
0.134 ns. The three timers disagree by up to 0.35 ns on these paths; the block's own sign-off is
the reference. The top must give these outputs less than 4.5 ns until the block closes
(``linosa_mee:slack`` in ``signoff/pending``).

Timing at the top
~~~~~~~~~~~~~~~~~

With the models: read the corner's Liberty alone in that corner's session, propagate the clocks
(the models' clock tree paths give the insertion) and put the block's on-chip variation on the
model as on any cell (``set_timing_derate -early 0.95 -late 1.05``; the models are written
without derates). So timed, the models were never more optimistic than the block's own flat
timing in views_1, and at most 0.39 ns more pessimistic (outputs, slow corner). Without the
derates they are up to 0.6 ns optimistic at the outputs, and would hide the misses above.

Flat: read ``views/linosa_mee.v`` with the kit's libraries and the SRAMs' typical views, each
corner's SPEF with ``-path`` of the instance, and budget the ports as above. The block's SDC
names its inner pins and serves the block alone.

The models are of func mode only. Shift-mode timing at the top takes the flat views with
``views/linosa_mee_shift.sdc``, or the 16 ns budgets.

Scan and test controls
----------------------

16 chains, stitched in placement order and balanced, no lockup latches; a chain passes from one
share domain to the other only through a register that holds neither (chain lengths from the
floorplan check of run signoff_base12):

- chains 0 to 14 on ``clk``, 1,028 or 1,029 flops each, ``scan_in[i]`` to ``scan_out[i]``;
- chain 15 on ``clk_ring``, 49 flops.

Shift mode: ``scan_mode`` and ``scan_en`` high, both clocks at 40 ns, every port at the 16 ns
budget. ``scan_mode`` deselects the ten SRAM macros, so a shift cannot write them (the sweep after
the next ``rst_n`` clears them anyway). Clock gates shift through their test enable
(``scan_en``). In functional operation both must be held low. ``scan_out`` is tied low in the RTL
and connected by scan insertion; the revision keeps the base's chains, so both revisions take
the same patterns. A full load takes 1,029 cycles, 41.2 us at 40 ns.

What the ports need from the top
--------------------------------

From ``doc/interface.rst``, which is the contract:

- **Shares.** Write data, read data and key beats travel in two Boolean shares (bits 31:0 and
  63:32 of ``hwdata`` and ``hrdata``; key indices 0 to 3 and 4 to 7 by share). The top must never
  combine the two shares of one value in logic, nor let one driver carry both: the block's masking
  holds only as far as its ports.
- **Key port** (from the key manager, south edge): eight beats per channel in index order 0 to 7,
  ``key_channel`` 0 for RAM and 1 for NVM, a beat moving when ``key_valid`` and ``key_ready`` are
  high. ``rst_n`` clears both keys: the key manager must load them again after every reset, and a
  transfer before that gets ERROR. ``key_ready`` is low until start-up is done and while a
  channel drains before a commit.
- **Entropy port** (TRNG, notch's south face): after every release of ``rst_n``, 56 beats of 32
  random bits with ``ent_valid`` high (28 per engine at U = 3); ``ent_ready`` is low in the first
  cycle after reset and after the reseed.
- **Alarm** (notch's west face, to the alarm handler): ``alarm_fault`` is high while any bit of
  ``alarm_cause`` is; the causes are sticky (RAM syndrome, NVM read error of a partial write, NVM
  write error) and are cleared by ``rst_n`` or by writing 1 to the ring register ``CAUSE``. Both
  are registered outputs on ``clk`` with the 4.5 ns budget; the top decides the response.
- **Register ring**: node 5; ``ring_dout`` and ``ring_sof_out`` follow ``ring_din`` and
  ``ring_sof_in`` by one ``clk_ring`` cycle, so the top chains the block between its neighbours.
  No frame passes while ``rst_ring_n`` is low.
- **NVM controller** (east edge): valid/ready request and response channels, responses in order,
  at most eight outstanding, each within 1,000 cycles.
- **AHB windows** (west edge): AHB-Lite slaves; ``hprot`` and ``hmastlock`` are ignored.

Not checked
-----------

- The timing models' power and leakage groups, and their capacitances against the flat
  design's.
- Shift mode in the models (they are func mode; shift was timed flat only).
- The abstract's antenna figures, as written by ``write_abstract_lef``, against the layout.
- The SPEF against sign-off's extraction: the views' SPEF is the flow's, which reads 0.338 ns of
  output setup miss where sign-off reads 0.155 ns, and about 6% less slew on long nets
  (``linosa_mee:electrical``).
- The models' noise, and crosstalk at the top.
- Any drop of the top's own grid, and the edge-fed drop with the top's real joints: the analysis
  feeds each strap end at an ideal supply.
- The edge-fed drop by sign-off's own solver: fed only at the strap ends, that solver leaves out
  each VPWR end at the east edge, whose last via4 is 40 um inside (run record "Met5 straps for a
  top that feeds their ends").
- The netlist has no supply pins: a top LVS with the block's netlist needs one written with
  them (not made), or the block as a black box.
- DRC, LVS and antenna of the layout are sign-off's (whole-10), not the view check's; the view
  check compares the abstract with the GDS, not the GDS with the rules.
- The south revision's views were built and checked on south_12 and on signoff_south_4 (PASS),
  layouts that still miss setup at sign-off; the figures of the view check quoted above come from south_r1, an
  earlier trial that missed setup by 2.186 ns.
- Why the flow's timer and OpenSTA read the same netlist and SPEF differently (up to 0.35 ns at
  the NVM read data): not looked into.
