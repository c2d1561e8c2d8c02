Met5 straps for a top that feeds their ends
===========================================

The block's supply pins are its met5 straps, and sign-off feeds every strap along its whole
length. A top can only reach the straps at the block's edges, because met5 is the top layer and
the block covers it. The plan gives the block 1.5% of the 3% per rail for its own drop fed that
way, and the top's grid the rest. Run ir_edge_1 had estimated 5.04% at a vectorless 464 mW,
about 3.1% of 1.60 V scaled to the workload's power.

Cause
-----

The straps above the notch's south face end at its west face, with no pin there, so they are fed
from the west edge alone over 1.8 mm. The worst pin in every trial sits on them: the supply pins
of ``u_bank3_hi`` at (1414.7, 1777.7), which draws 8 mW more than its Liberty power. With 1.6 um
straps a strap of that length has 32 ohm end to end.

The earlier estimate also took its wire values from the platform's ``setRC.tcl``, which the
analysis reads in place of the kit's sheet and cut resistances once it is sourced. Those give
via3 and via4 0.38 and 0.006 ohm against the kit's 3.41 and 0.38 ohm a cut, so ``flow/ir_edge.tcl``
now leaves them out, as sign-off does.

Trials
------

We built the grid again on the final database of the release's base (pass_11) with each width,
fed it at the strap ends alone and took sign-off's own instance power of that layout
(``power/instances.tsv`` of release 1.0's sign-off run of the base, 254.1 mW at the typical corner
with each SRAM at 8 mW more) at 1.60 V. Via4 was also set to no resistance at 3.04 um.

.. list-table::
   :header-rows: 1

   * - met5 width
     - VPWR
     - VGND
   * - 1.6 um (release)
     - 40.4 mV, 2.52%
     - 39.9 mV, 2.49%
   * - 3.04 um
     - 26.5 mV, 1.66%
     - 27.0 mV, 1.69%
   * - 3.04 um, via4 without resistance
     - 26.3 mV, 1.64%
     - 26.8 mV, 1.68%
   * - 4 um
     - 22.4 mV, 1.40%
     - 22.8 mV, 1.43%
   * - 5 um
     - 19.6 mV, 1.23%
     - 20.0 mV, 1.25%
   * - 6 um
     - 18.4 mV, 1.15%
     - 18.0 mV, 1.12%

The drop falls as about 0.6% + 3.3% / width in um: the straps carry most of it and via4 almost
none, so the via stacks stay as they are. The 1.9 times (3.04 um) that fits within the pitch by
the first estimate misses the 1.5%. Nothing else uses met5 and the nets' straps stand 30 um
apart, so we took 5 um, which leaves a sixth of the budget for what the other floorplan changes
move.

Fix
---

- ``met5_strap_width`` is 5.0 um (a7039fd). The straps keep their centres.
- Straps that come within 100 um (``pin_edge_keepout``) of the base's south edge, VGND at 40.88
  and 100.88 um and VPWR at 70.88 um, stop at the core's west and east edges and lose their pin
  shapes (``flow/4_pdn.tcl``). The base then has no west or east pin within 100 um of its south
  edge, and both revisions have the same supply pins. The met4 straps and the macros' rings join
  these straps to the ones above.
- The macro grid has a halo of 3 um (c09857b). At 5 um the VPWR strap at 1570.88 um reaches
  1.06 um below bank 3's macros, and the core's met4 straps at x = 550 and 610 um then ran on
  under it to the macros' south face, where no via fits. The detailed router left 13 spacing
  faults and shorts at bank 3's pins, and pdngen warned of 119 vias it could not make. With the
  halo the straps end at their last joint as before, with the same 32,380 vias.
- ``make ir-edge`` analyses the final layout at the slow corner, where the specification states
  the limit (48 mV at 1.60 V), with the workload's activity that sign-off's power check counted on
  the same layout, and each SRAM at 8 mW more than its Liberty power. ``scripts/check_ir_edge.py``
  fails if either rail's edge-fed drop is over 1.5%, a figure is missing, or the sign-off run read
  another layout. ``make signoff`` runs it and ``ir-edge-bad``.
- ``scripts/check_pins.py`` also holds the revision's supply pin shapes at the die's edges to the
  base's, and fails on any west or east pin of the base within 100 um of its south edge.

Results
-------

Layout ir_base_1 is the base built from c09857b to the final database and GDS, at four cores
beside other builds. It routes with no router violation and no antenna net, and the flow's timer
reads setup at -0.543 ns (TNS -19.7 ns) and hold at +0.144 ns in its final report, against
-0.548 ns (TNS -5.4 ns) and +0.159 ns for the release's base. ``make VARIANT=base views`` and its
view check pass on it, the supply pins of the abstract equal to the GDS's (85 shapes of VPWR, 83 of
VGND). Sign-off's ``grid``, ``power`` and ``ir`` on it (run ir-base, four cores, 24 minutes):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 44 s
   PASS  power        4 of 4 items passed, 657 s
   PASS  ir           2 of 2 items passed, 734 s
         note: static, with ideal supplies: VGND over its 83 pin shapes on met5; VPWR over its 85 pin shapes on met5
   figures: power_mw=253.64

``make VARIANT=base IR_SIGNOFF=build/signoff/ir-base ir-edge`` on the same layout (run
ir_edge_2, d037769, 20 s):

.. code-block:: text

   power                                    228.1 mW, 80.0 mW of it added to the macros
   pins with the workload's activity        347912 of 347912
   VPWR fed at the pins                       7.78 mV  0.49 %  at u_ram_ctrl.u_bank0_lo.u_macro (371.4, 240.9)
   VGND fed at the pins                       9.35 mV  0.58 %  at u_ram_ctrl.u_bank0_lo.u_macro (371.4, 240.9)
   VPWR fed at the edges                     18.93 mV  1.18 %  at u_ram_ctrl.u_bank3_hi.u_macro (1414.7, 1777.7)
   VGND fed at the edges                     18.59 mV  1.16 %  at u_ram_ctrl.u_bank3_hi.u_macro (1414.7, 1777.7)
   VPWR, sign-off's own                     0.076889 % (at most 3), 1.38 mV at u_ram_ctrl.u_bank3_hi.u_macro (1414.73, 1777.71)
   VGND, sign-off's own                     0.076944 % (at most 3), 1.39 mV at u_ram_ctrl.u_bank2_hi.u_macro (1821.83, 727.79)
   check_ir_edge: PASS

The revision was laid out again from c09857b as well (ir_south_1), but did not reach its final
database in the time we had. It places the new base's routed logic, which came out larger: the
placed revision stands at 0.511 utilization with the strip under the notch at 0.645 (0.502 and 0.607
in the release), and its trial global route has 45,550 tracks over 115% with 1,631 gcell edges short
of free tracks (3,954 and none in the release). Detailed routing left 1,475 violations and 1,648
antenna nets after six rounds in 28 minutes (none in the release), which the first ECO round
cleared. The first of its last limit rounds read setup at -1.493 ns (TNS -501.8 ns) by the flow's
timer, with 40 pins over their limits, and we stopped it in the second round. We do not take the
grid for the cause. On met4, the one layer that both carry, the revision's grid differs from the
release's only in strap ends moved by up to 1.7 um to the wider met5 straps' edges and in five short
straps of the pin channel moved by up to 4.6 um, and the worst congestion lies at the upper row's
first gap, (745, 904), as in the release. Its placed pins pass the pin check against the new base,
563 of 563 signal pins and 167 of 167 supply pin shapes at the edges, and ``check-pins-bad`` fails
on both planted moves.

For the revision's drop we built the new grid again on the release's final database of the
revision (``flow/4_pdn.tcl`` of c09857b after ``pdngen -ripup``), as in the width trials, and fed it
at the strap ends with the instance power of the release's sign-off run (254.5 mW at the typical
corner, with each SRAM at 8 mW more; 140 of 238,483 instances not matched) at 1.60 V (run
ir_south_trial). Its lowest strap, VGND at 100.88 um, is cut back to the core as in the base. It
reads 19.1 mV (1.20%) on VPWR and 20.5 mV (1.28%) on VGND, worst at ``u_bank3_hi`` at (1414.7,
1788.6).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (1.6 um straps)
     - 5 um straps
   * - edge-fed drop, base, workload at 1.60 V
     - 2.52% and 2.49% (trial, sign-off's typical power of release 1.0)
     - 1.18% and 1.16% (ir_edge_2)
   * - edge-fed drop, revision, workload at 1.60 V
     - not measured
     - 1.20% and 1.28% (trial, sign-off's typical power of release 1.0)
   * - sign-off's drop, base
     - 0.10% (release 1.0)
     - 0.077% (ir-base)
   * - supply pin shapes at the west and east edges, base and revision
     - 55 a net in the base and 53 in the revision
     - 53 (VPWR) and 51 (VGND), the same in both
   * - router violations, base
     - 0
     - 0 (13 without the halo)

Cross-check with sign-off's solver
----------------------------------

The flow's analysis and sign-off's are different solvers. We loaded sign-off's own database of
ir_base_1 in OpenROAD with the kit's resistances and sign-off's instance power of ir-base, at
1.80 V. Fed at the pins it gives 1.38 mV on VPWR, sign-off's own figure, against 6.9 mV from the
flow's solver on the same powers, which is the more pessimistic of the two there. Fed at the
strap ends alone it gives 14.1 mV on VGND against the flow's 17.7 mV, but 32.7 mV on VPWR, worst at
the east edge. That solver leaves out a source with no node of the strap near it: the last via4
of each VPWR strap is 40 um from the east edge (VGND's is 10 um), so its straps are fed from the
west alone. The flow's solver with the VPWR ends at the east edge taken out gives 36.8 mV, the
same picture. The strap runs on to the edge in metal, so the flow's figure stands, but a run of
sign-off's ``ir`` with strap-end sources would need a met4 strap or a node near each east end.

Not checked
-----------

- The revision's own layout with the new grid, its sign-off ``ir`` and ``make ir-edge`` on it: its
  figure is the trial above.
- Setup and the other sign-off checks on the new layouts: only ``grid``, ``power`` and ``ir`` ran.
  The flow's timer reads the base's worst setup at -0.543 ns, near the release's, but its total
  at -19.7 ns against -5.4 ns.
- The 3 um macro halo against the met4 straps that the floorplan work adds in the macros' gaps.
- Any drop of the top's own grid.
