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

t4 at sign-off
--------------

Sign-off subset ``--only slack,electrical,frozen`` on t4's final layout (four cores): frozen logic
passes (5 of 5 items). Electrical limits: only the lower check macro's outputs are over, 7 pins up
to 49.45 fF against 27.56 fF at the slow and typical corners and 6 at the fast one; no pin is over
the slew limit. Setup misses by -0.613 ns on 42 endpoints (about -10 ns in all): ``key_data`` to
the key store's load registers, whose port net runs long behind a buf_4 driving 250 fF, and
``ahb_nvm_hready`` and ``ahb_nvm_hsize`` to the NVM window's slot and queue registers. Output setup
passes; hold +0.147 ns. The project's floorplan check on t4's final DEF: band 0.652 (over),
strip 0.649, utilization 0.532, 1.004 mm2 of cells.

Setup by sizes on sign-off's extraction (71204e5)
-------------------------------------------------

The flow's own paths on t4 show why the key paths stay late: behind the port,
``key_data[1]`` runs through a clkbuf_1, a buf_8 and a buf_4 (1.708 ns on its long net) to the
port's input buffer, a buf_1, then an inv_1, an inv_2 and a buf_6 before the key store's gate.
Those are the sizes that the revision starts from (synthesis's, or the smallest for a repair
cell), and the routed ECO stage's setup repair (``15_eco``) was taken back whole: timed in full,
it ended at -0.439 ns where it began at -0.230 ns on the flow's extraction.

Each of the revision's last limit rounds now ends with a setup repair by sizes alone: no buffers,
no pin swaps, no cloned gates, with the mode's case analysis on the test controls put back for
it, on the parasitics of sign-off's extraction that the round read. The base's rounds are
unchanged. Trial t5 ran the rounds of 71204e5 on t4's ``15_limits`` database (scratch copy, four
threads):

.. list-table::
   :header-rows: 1

   * - round
     - cells resized (up, down)
     - setup at the round's start, sign-off's extraction, flow's timer (ns)
     - pins over a limit (slow, fast)
   * - 1
     - 16 (14, 2)
     - -0.625
     - 16, 7
   * - 2
     - 26 (20, 6)
     - -0.249
     - 7, 7
   * - 3
     - 31 (16, 15)
     - -0.206
     - 7, 7
   * - 4 (measured only)
     -
     - -0.183
     - 7, 7

The flow's timer counts the RAM controller's read data path from ``u_bank0_lo`` as the worst at
the end; sign-off times paths that touch an SRAM as estimates. Sign-off subset ``--only
slack,electrical,frozen`` on t5's final layout: frozen logic passes (5 of 5); setup -0.075 ns on 8
of 31,334 endpoints (-0.242 ns in all), ``ahb_nvm_hready`` and ``ahb_nvm_hsize`` to the NVM
window's queue and slot registers; hold +0.147 ns; electrical as t4 (the check macro's 7 outputs,
up to 49.89 fF). The floorplan check: band 0.652 (798,425 of 1,224,160 um2) and strip 0.649, so
the band stays 2,700 um2 over its 0.65.

A trial t6 added, in the first round only, ``repair_timing -recover_power`` for smaller sizes on
paths with 0.5 ns of setup slack to spare, to take the band under its target. It changed no cell
(the repair ran its setup table and left every size), and was stopped after two rounds; it is not
in the flow.

Sign-off runs of release 1.0
----------------------------

All on a new machine (the earlier build folders were gone), at 8 layout threads.

signoff_12 (base, clean clone at 2aa3a0e, ``SIGNOFF_JOBS=6 make signoff``, 52 minutes with the views)
   SIGNOFF OPEN, 28 checks pass, slack open (output setup -0.425 ns on 6 outputs, setup -0.177 ns
   on 22 endpoints), as signoff_11. Own checks: 10 pass; the floorplan check fails on the strip
   under the notch (0.650, listed). The same layout under the release bars (release-base-2):
   SIGNOFF FAIL, 28 pass, slack fails.

signoff_south_2 (revision, clean clone at 71204e5, ``make VARIANT=south signoff``)
   The base built first gave signoff_12's final DEF byte for byte. The revision's limit rounds
   ran as in t5 (-0.625, -0.249, -0.206, -0.183 ns on the flow's timer). SIGNOFF FAIL, 26 checks
   pass: slack and electrical open as in t5 (setup -0.075 ns on 8 endpoints; the check macro's 7
   outputs up to 49.89 fF), record failed on the figures of the older layout (setup, power, wire
   length), and DRC failed on rule ct.1_b, two markers at (1798.49, 985.75) and (1798.49,
   985.91): the router's li1-to-met1 via at the SET_B pin of ``u_ring.config_value[0]``
   (sdfstp_1) merged with the cell's own contact beside it, which the platform's abstract leaves
   out, into one contact 0.295 um long. Own checks: the equivalence of the routed netlist with the
   RTL could not run, since the revision's size choice was passed to the reference synthesis as an
   RTL parameter (mended in 0e0b451); the floorplan check failed on the band (0.652); the other
   own checks passed, the equivalence with the base's routed netlist and its planted fault among
   them.

signoff_south_3 (revision, the same checkout moved to 477317e, ``make VARIANT=south signoff``, stopped)
   477317e took such redundant vias out of the final DEF whole (one in the revision, none in the
   base, whose final DEF stayed byte for byte the same); the stages from the finish on were
   redone. Sign-off's routing check then failed on met1 spacing at the same place (net1356 at
   1798.620 985.830): without the via's met1 the wire's end and the pin's met1 left a notch. The
   run was stopped before DRC and LVS had finished, and its own checks did not run.

whole-south-3 (revision, the same checkout moved to 1127e9c, ``signoff run --record``)
   1127e9c keeps the via's met1 as a patch of the same size and takes out only the contact and
   its li1. SIGNOFF OPEN, 27 checks pass, DRC (3 of 3) and routing (6 of 6) among them; slack
   and electrical open as in signoff_south_2; record not applicable, since the run wrote the
   figures to ``runs/signoff.csv`` (setup -0.0747 ns, hold +0.1466 ns, power 254.5 mW, 0.977 mm2
   of cells by sign-off's count, 6.64 m of wire). 38 minutes on 12 cores beside the landing
   check land_16.

signoff_south_4 (revision, the same checkout, ``make VARIANT=south signoff`` after whole-south-3)
   The base built first gave signoff_12's final DEF byte for byte (no redundant via in it).
   SIGNOFF OPEN, 28 checks pass (record among them, against whole-south-3's figures); slack and
   electrical open and listed. Own checks: 15 pass (the view check and its four planted faults,
   share separation in 15,217 registers, the scan flush of 16 chains in 150 s, the four-state
   reset on the RTL and the netlist and its forced unknown, clock-pin slew at worst 0.283 ns slow
   and 0.116 ns fast, the equivalence of the routed netlist with the RTL, the pin check and its
   moved pin, the equivalence with the base's routed netlist and its planted fault); the floorplan
   check fails on the band (0.652, listed), and the sign-off step fails because the verdict is
   OPEN, not PASS.

release-south-2 (revision, 1127e9c, ``signoff run --release``)
   SIGNOFF FAIL, 28 checks pass, DRC, LVS and record among them; slack and electrical fail, as
   the release bars allow no open item. The base's release run on the same base layout
   (release-base-2 at 2aa3a0e) gave SIGNOFF FAIL with 28 checks passing and slack failing.

Release 1.0 is named at the commit titled "Release 1.0", with these misses listed
(``signoff/pending``; README, section "Release 1.0"). It is not signed off.
