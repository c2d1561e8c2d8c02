Both revisions laid out again with the mended RTL
=================================================

Three faults of the RTL were mended at d32256c. The NVM read counter lost a read when a decrypted
read left the cipher in the cycle in which an error response was taken, so the channel never
drained and a key load hung before beat 7. A key drain freed the read-ahead slots but only paused
the read-ahead, so an INCR burst held in a BUSY pause across the commit filled every slot with
blocks past its next beat and hung. The bus ports had eight slots at every U. Faults 1 and 2
change the U = 3 netlist, so both revisions were laid out again from synthesis with the flow as
it stood, and then signed off. Synthesis gave 72,110 cells, 15,473 of them registers.

First run of the base
---------------------

Run base9 stopped in the last ECO rounds. The first round on sign-off's extraction read -1.260 ns,
on a key-port net that the router took 3.2 mm round the upper row for 0.44 mm between its pins.
The round splits such nets half way along their wires, outside keep-outs around the macros, but
the keep-outs took ``macro_halo`` (10 um) on every side of a macro. The net ran in the gap beside
``u_bank1_hi`` for its whole way, so no point was found and the stage stopped:

.. code-block:: text

   route_midpoint: net net25790: the whole way lies in keep-outs

The keep-outs are now the macros' placement blockages, 10 um on the faces and ``gap_halo`` (5 um)
on the sides, so that a midpoint can fall in a gap's repeater rows (57f58ff). Run base10 then
took three buffers in round 1 and ended round 2 at +0.027 ns with no pin over a limit.

.. list-table::
   :header-rows: 1

   * - round on sign-off's extraction
     - base9
     - base10
   * - 1
     - -1.260 ns, 10 pins over a limit
     - -1.260 ns, 10 pins over a limit
   * - 2
     - stopped
     - +0.027 ns, none over

``make signoff`` with ``--record`` on base10 (run signoff_base10, at 1379d0e) gave SIGNOFF PASS
with setup +0.025 ns and hold +0.153 ns. The project's floorplan check failed on the routed
logic band at 0.651 against 0.65. Placed, the band stood at 0.621 and the strip under the notch at
0.516; release 1.0's netlist overfilled that strip, and its partial blockage of 74% now keeps it
short. A scratch placement of the base with 80% raised the placed band to 0.629 and lowered the
strip to 0.481, so the base keeps 74% and the miss is listed.

The share check, mended in the same release, then found five joins in both routed netlists, each
through a scan data pin: the stitcher labelled shares only by name tags, and fed share 1 of a
queue flop or a merge base into the scan input of a register whose data cone holds share 0 of the
same bit. The stitcher now labels them as the check does (a533fe5). The stitched placement of
base10 then checked clean (15,217 registers, 263 output bits, no violation), and the base was laid
out again from scan stitching as run base11.

First run of the revision
-------------------------

Run south9 on base10's routed netlist placed its band at 0.649 and its strip at 0.522 with 70% of
the strip open. Its detailed route ended with 1,425 violations, and the last ECO rounds left 2,489,
nearly all at the band's corner by the notch (x 1,600 to 2,000 um, y 1,200 to 1,400 um).
Setup on sign-off's extraction was -2.560, -2.276, -1.993 and -1.993 ns in the four rounds. The
views stage refused the layout (RCX-0577, 1,284 faults), so its sign-off was stopped. Scratch
placements at four threads, each with its trial global route:

.. list-table::
   :header-rows: 1

   * - strip under the notch open to placement
     - placed band
     - placed strip
     - trial overflow (tracks)
   * - 70%
     - 0.649
     - 0.522
     - 75,095
   * - 80%
     - 0.639
     - 0.561
     - 64,889
   * - 90%
     - 0.634
     - 0.578
     - 139,574

The revision now opens the strip to 80% (62ffb92), and run south10 was built on base11.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base10
     - base11
     - south9
     - south10
   * - placed band and strip under the notch
     - 0.621, 0.516
     - 0.621, 0.516
     - 0.649, 0.522
     - 0.638, 0.565
   * - trial global-route overflow (tracks)
     - 17,422
     - 17,223
     - 75,095 (scratch, four threads)
     - 25,134
   * - router violations after the detailed route
     - 0
     - 0
     - 1,425
     - 0
   * - last rounds on sign-off's extraction (ns)
     - -1.260, +0.027
     - -1.115, +0.012
     - -2.560, -2.276, -1.993, -1.993
     - +0.010
   * - routed band and strip under the notch
     - 0.651, 0.552
     - 0.651, 0.551
     - not measured
     - 0.667, 0.607
   * - share check on the final netlist
     - 5 joins, all through scan data pins
     - none
     - 5 joins
     - none
   * - whole sign-off
     - SIGNOFF PASS (signoff_base10, 1379d0e)
     - SIGNOFF PASS (signoff_base11, fe70edd)
     - stopped
     - SIGNOFF PASS (signoff_south10, 4b2286d)

Sign-off of base11 gave setup +0.016 ns and hold +0.144 ns, 252.0 mW, and both windows at 4.000
cycles a block for reads and writes (12.0 against 12). Its own checks passed 15 of 16, and the
floorplan check failed on the band:

.. code-block:: text

   density, logic band                      0.651 (802388 of 1232580 um2)
   density, strip under the notch           0.551 (185908 of 337140 um2)
   FAIL logic band density 0.651 is above 0.65

Sign-off of south10 (``make VARIANT=south signoff`` with ``--record`` at 4b2286d, after its slack
row had gone from ``signoff/pending``) gave SIGNOFF PASS, the revision's first, with setup
+0.014 ns and hold +0.105 ns, frozen logic held to base11, and 254.2 mW. Its floorplan check
failed on the band at 0.667, listed; the strip under the notch, 0.657 in south8, is now 0.607.
Of its 21 own checks the others pass: the pins and supply pin shapes in their base places, the
equivalence with base11's routed netlist and with the RTL, the share check (15,217 registers and
263 output bits), the scan flush of 16 chains, the four-state reset, the clock-pin slew and the
drop fed at the strap ends (1.17% on each rail).

Not run: ``signoff run --release`` on either layout, a whole sign-off from a clean checkout, and
the base with more of its strip open through routing (placed only, above).
