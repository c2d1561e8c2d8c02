Constant pins, sizes and detours of the revision
================================================

The revision's whole sign-off (whole-south-2, layout of signoff_south_1 at ee06177) left three
items open: electrical limits, setup and routed density. This record covers the fourth set of
changes to it. Trials t1 to t4 were built in scratch copies of the working tree at four threads
on the base layout of signoff_11, and judged with the flow's reports, the project's floorplan
check and sign-off subsets, before the clean checkouts.

What the sign-off reports showed
--------------------------------

Read from whole-south-2's timing reports (``timing/func/ss_100C_1v60``):

- The five pins over the slew limit at ``u_bank1_hi`` (1.808 ns) are port 1 address pins on one
  net with four more of ``u_bank2_lo``, five of ``u_bank0_lo`` and a register's data pin, driven
  through two repair inverters from one tie cell. Synthesis shares one constant among all of
  them. The flow's timer does not time a constant net, so no repair round ever saw it.
- The two repair nets over the slew limit (1.823 and 1.639 ns) each join one buffer to one other,
  0.46 mm apart across the 42 um gap between the upper row's macros. Read from the routed DEF
  with ``flow/route_midpoint.py``, the router took them 2.44 and 2.39 mm round the whole upper
  row, one of them along the die's west edge at x = 14.6 um. They are also the worst setup paths:
  ``u_bank0_lo`` and ``u_bank0_hi`` read data to ``held_data`` at -0.775 and -0.744 ns.
- The other 263 failing setup endpoints are the NVM window's input paths (``ahb_nvm_haddr`` to
  the slot registers, up to -0.276 ns) and its read data outputs.

Changes
-------

Constant macro inputs (56b1202)
   ``flow/base_logic.tcl`` gives each constant macro input a tie cell of its own, of the
   constant's value, and removes the inverters and ties that then drive nothing: 146 constant
   pins, 55 ties added, 3 cells removed. Placement puts each tie beside its pin's nearest row.
   The tie's net must not share the tie's name: sign-off's extraction then found the 55 nets
   without parasitics (first build of t1).

Synthesis's sizes (56b1202)
   With ``REVISION_SIZES = synthesis``, now the default, each cell that synthesis also made takes
   synthesis's drive again (registers keep their scan flavour), and each cell of the base's
   repairs the smallest drive of its function: 7,106 and 5,635 cells in t2. Sign-off's frozen
   check allows sizes to differ, and passed on t2 (``--only frozen``: 5 of 5 items).

Detoured nets (f58681c)
   In the last limit rounds, a load over the slew limit whose routed way from its driver is more
   than twice the distance and 200 um longer gets a buf_8 half way along that way, outside the
   macros' halos, and both halves are kept from that round's repair. A first version let the
   round's repair buffer the halves again by its estimate, straight across the macros: the
   flow's setup went from -0.743 to -2.039 ns on the same layout (t3, first build). Kept, the
   halves gave -0.614 ns and no slew pin left (t3, second build). A second load on a net already
   split waits for the next round (the first build of t4 stopped on it, RSZ-3017).

Trials
------

.. list-table::
   :header-rows: 1

   * - figure
     - t1: ties, base sizes
     - t2: ties, synthesis sizes
     - t3: detours on signoff_south_1's layout
     - t4: t2 with detours
   * - flow's setup after timing repair (ns)
     - +0.050
     - +0.314
     -
     - (t2)
   * - setup before the limit rounds, sign-off's extraction (ns)
     - -1.117 (flow's)
     - -0.625
     - -0.743
     - -0.625
   * - setup after the limit rounds, sign-off's extraction (ns)
     -
     -
     - -0.614
     - -0.621
   * - pins over a limit after the rounds (slow)
     -
     -
     - 7 (the check macro's outputs)
     - 7 (the check macro's outputs)
   * - routed band and strip
     - 0.668 and 0.668
     - 0.650 and 0.646 (detailed route)
     -
     - 0.652 and 0.649 (final)
   * - cell area (mm2), utilization
     - 1.029, 0.545
     - 1.000, 0.530 (detailed route)
     -
     - 1.004, 0.532
