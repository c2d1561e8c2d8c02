Contacts that the cell abstracts leave out
==========================================

Sign-off's DRC failed the revision's layout of 71204e5 on rule ct.1_b at the SET_B pin of
``u_ring.config_value[0]``, an sdfstp_1: the router had ended a wire with an li1-to-met1 via
(L1M1_PR) 0.125 um beside a contact of the cell, and the two merged into one contact 0.295 um
long. The platform's abstract (``sky130_fd_sc_hd_merged.lef``) lists the contact under one of the
pin's two li1 ports and not the one under the other, so the router could not see it. 1127e9c
took such vias out of the final DEF and GDS and kept them in the database. This record covers
the fix at the cause and the revision routed with it (run abstract_south_1).

Cause
-----

We compared every cell of the kit's layouts (``sky130_fd_sc_hd.gds``, li1, mcon and met1) with the
platform's abstract. A contact counts as hidden when no mcon rectangle of the abstract, pin or
obstruction, covers it whole. 23 contacts of the fd cells are hidden, all of them under or
beside a signal pin, and the ef decap and fill cells miss their rail contacts and some li1. No
cell misses li1 or met1 beside these. Distances are from the contact to the nearest li1 or met1
shape of a signal pin, in um.

.. list-table::
   :header-rows: 1

   * - cells
     - hidden contact (um, cell's origin)
     - nearest pin, distance
     - placed in the revision (71204e5)
   * - sdfstp_1, sdfstp_2, sdfstp_4, sdfsbp_1, sdfsbp_2
     - 6.640 1.445 6.810 1.615
     - SET_B, 0 (under its first li1 port)
     - 8, 1, 1, 0, 0
   * - sdfrtp_1, sdfrtp_2, sdfrtp_4, sdfrtn_1, sdfrbp_1, sdfrbp_2
     - 6.505 0.765 6.675 0.935
     - RESET_B, 0 (under its first li1 port)
     - 6,320, 1,489, 472, 0, 0, 0
   * - dfrtp_1, dfrtp_2, dfrtp_4, dfrtn_1, dfrbp_1, dfrbp_2
     - 3.805 0.765 3.975 0.935
     - RESET_B, 0 (under its first li1 port)
     - none
   * - dlclkp_2
     - 5.210 1.105 5.380 1.275
     - CLK, 0
     - none
   * - xor2_2
     - 0.145 2.125 0.315 2.295 and 1.065 2.125 1.235 2.295
     - A, 0.642 and 0.510 (under an obstruction's met1)
     - 149
   * - dlclkp_4, fah_1, mux4_1
     - one each
     - 0.525, 0.525, 1.175
     - none

In each flop the hidden contact joins the pin's li1 port to the pin's met1, which the abstract
gives, so the router sees a legal landing spot there for its own via. The base places the same
cells (10 sdfstp_1, 8,281 of the sdfrtp family, 153 xor2_2) and had no via within the contact
spacing of a hidden contact.

Fix
---

``flow/cell_abstract.py copy`` writes ``build/<variant>/lef/sky130_fd_sc_hd_merged.lef``, a copy
of the platform's abstract in which each hidden shape is an obstruction on its own layer (mcon,
or li1 for the ef fill). The technology LEF's contact spacing of 0.19 um then holds the router's
vias off them. ``load_libraries`` and ``load_corner_stage`` read the copy, and so does the
antenna check; every layout stage has the copy among its inputs, so the whole layout is redone
once. The masters in the database carry the obstructions from the first stage on, which we
read back from the placed database of the revision. The finish no longer edits the DEF
(``flow/drop_stray_vias.py`` is gone), so the database, the DEF and the GDS hold one layout.

``make check-abstract`` reads a routed DEF (the final one unless ``ABSTRACT_STAGE`` says
otherwise) and fails if a placed cell has a hidden contact that the copy does not obstruct, or if
a routed contact comes nearer than 0.19 um to a hidden one. It lists the nearest routed contact
for every cell with hidden contacts. ``make check-abstract-bad`` makes a copy without sdfstp_1
and must see the check fail and name the contact under SET_B; ``make signoff`` runs both.

The changed routes brought the port ``key_data[12]`` over its load and slew limits after the first
limit round (0.69 pF against 0.35 pF, 2.92 ns). The rounds' macro-output buffering and detour
split read only instance pins from the report of violators and stopped on the port's line, so a
port is now skipped there and left to the repair that follows.

Results
-------

We routed the revision with the copy (run abstract_south_1, ``make VARIANT=south final`` and
``make VARIANT=south gds`` on three cores, commits f6fbff5 to 83b74e2 as below) and checked its
final DEF with ``make VARIANT=south check-abstract``. The placement came out the same as before,
component for component, so only the routes changed:

.. code-block:: text

   sky130_fd_sc_hd__sdfstp_1: 8 instances, nearest routed contact 1.885 um (u_ram_port.entry_free\[1\]$_DFF_PN1_)
   sky130_fd_sc_hd__xor2_2: 149 instances, nearest routed contact 0.290 um (u_nvm_cipher._09882_)
   338879 routed contacts, 8440 cells with hidden contacts placed, 0 faults

The same check on the revision's final DEF of 71204e5 fails with the known fault, and
``check-abstract-bad`` fails as it must on the new DEF, naming the sdfstp_1 contact:

.. code-block:: text

   u_ring.config_value\[0\]$_DFFE_PN1P_ (sky130_fd_sc_hd__sdfstp_1) contact at 1798.340 985.745: routed contact at 1798.465 985.745, 0.000 um apart
   338792 routed contacts, 8440 cells with hidden contacts placed, 1 faults

.. list-table::
   :header-rows: 1

   * - figure (revision)
     - before (71204e5, 1127e9c)
     - after (abstract_south_1)
   * - routed contacts within 0.19 um of a hidden contact
     - 1, overlapping (71204e5)
     - 0
   * - nearest routed contact to the hidden one of ``u_ring.config_value[0]``
     - 0 um, merged into 0.295 um
     - 2.900 um
   * - nearest routed contact, sdfstp, sdfrtp and xor2_2 families (um)
     - 0, 1.190, 0.290
     - 1.885, 1.190, 0.290
   * - contacts taken out of the final DEF at the finish
     - 1 (1127e9c)
     - none, the step is gone
   * - router violations, final
     - 0
     - 0
   * - flow's setup over the limit rounds, slow corner (ns)
     - -0.625, -0.249, -0.206, -0.183 (71204e5)
     - -1.103, -0.727, -0.190, -0.190
   * - pins over a limit after the last round (slow, fast)
     - 7, 7
     - 7, 7 (the check macro's outputs)
   * - sign-off DRC
     - ct.1_b, 2 markers (signoff_south_2, 71204e5); clean with the DEF edited (whole-south-3, 1127e9c)
     - PASS, 3 of 3 items, no marker (drc-south, 1,621 s on three cores)

The new routes took a few nets far round. The limit rounds split five detours, up to 3,672 um
routed for 476 um. On the net from ``key_data[12]`` the kept input buffer was skipped, and the
split went in front of an antenna diode on the same net (2,773 um for 467 um). The finish read
the flow's setup at -0.169 ns and hold at +0.141 ns. The base, routed with the copy
through detailed routing, has no router violation and no fault either (nearest routed contacts
1.568 um in the sdfstp family and 0.290 um in xor2_2).

What was not checked
--------------------

Sign-off's DRC (``signoff run signoff/linosa_mee_south.toml -D variant=south -j 3 --only drc
--out build/signoff/drc-south``) passed: the GDS matches the database and the kit's deck finds no
marker (``PASS  drc  3 of 3 items passed, 1621 s``), with the SRAMs as black boxes. Only DRC was run at sign-off on the new
layout. Its slack, electrical limits, LVS, routing and frozen logic were not checked, and the figures of signoff_south_4 describe the layout of 1127e9c,
not this one. The base was routed with the copy through detailed routing only: its limit rounds,
finish, GDS and DRC did not run for lack of time, so its final DEF is still the one of signoff_12.

In abstract_south_1 the stages up to ``15_limits`` were built at 1585a9f and kept with ``make -o``
after 83b74e2, whose change to ``flow/backend.tcl`` touches only the detour split, which no stage
before ``15_relimits`` calls. A plain ``make VARIANT=south final`` therefore redoes those stages
once. One earlier attempt of ``15_relimits`` was ended by a SIGTERM from outside the run.

The cells with hidden contacts that neither revision places (the dfrtp family, dlclkp, fah_1,
mux4_1, sdfsbp) get their obstructions but were not routed against. The check measures the
contacts of the technology LEF's fixed vias (L1M1_PR is the only one in both DEFs) and stops on a
generated contact array instead of measuring it.
