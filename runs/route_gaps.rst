Vertical capacity in the gaps, port buffers and the last repairs
=================================================================

The whole sign-off of pass_6 (whole-6, commit dc2a5f4) left three checks open: setup missed
by 0.793 ns on 18 endpoints, all from the lower memory row's read data to the controller's read
register; 33 pins were over the slew limit, 8 over their load limits, and 120 switching ports
met logic with no buffer between; and one net broke the antenna rule. This record gives what we
read in the routed database, what we tried and what we took. All runs but pass_8 are scratch
copies of the flow at 4 threads; the flow gives the same layout at 4 and 8 threads (c3 and
pass_8 agree in every report).

What the routed database showed
-------------------------------

We dumped the worst paths of pass_7 (the flow of pass_6 with the placer given the global
router's layer adjustments) with the place of every cell and the length of every net. The read
data of bank0_lo left a buffer in the pin channel at (743, 484) um for a buffer at (752, 960) um,
straight up through the upper row's first gap, but its net was 3,379 um long; an antenna load
gate sat on the detour at (494, 1534) um. A buffer driving 0.5 mm took 1.8 ns there. The NVM
window's write data had a 2,831 um net as well.

We then took the 286 nets with pins on both sides of the upper row and read, from the DEF, where
each one's vertical wire crosses the row's middle:

.. list-table::
   :header-rows: 1

   * - opening
     - width, um
     - nets, pass_7
     - nets, vadj_1
   * - west end
     - 19.8
     - 61
     - 43
   * - gap 1 (x 713 to 755)
     - 41.9
     - 133
     - 128
   * - gap 2 (x 1438 to 1480)
     - 41.9
     - 67
     - 68
   * - gap 3 (x 2163 to 2205)
     - 41.9
     - 22
     - 21
   * - east end
     - 0
     - 3
     - 8

Gap 1 has about 91 met2 and 45 met4 tracks. With the trial's adjustments (met2 0.35, met4 0.1)
global routing counted about 100 of them, sent the rest round by the west end or the next gap,
and the detailed router kept those routes. The vertical layers were at most 64% used over the
die (met4 41%); the overflow is on the horizontal layers, met1 above all.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change, against the flow of dc2a5f4
     - final setup WNS / TNS, ns (own extraction)
     - pins over limits (own check)
     - taken
   * - pass_6
     - none (the base of whole-6)
     - -0.627 / -4.8
     - 29
     - base
   * - pass_7
     - the placer reads the layer adjustments; placed setup +0.129 ns, trial overflow 31,958
     - -1.046 / -10.5
     - 29
     - no
   * - skew_1
     - the controller's 72 read registers clocked 1.1 ns late by a delay cell on their leaves
     - -1.916 / -11.1 (a write path to bank0_hi's data input, over a detour)
     -
     - no; the read paths met once the detours were gone
   * - eco_1
     - ECO round in a procedure, unconditional antenna repair at a 30% margin, and a second round
       for limits on fresh extraction (on pass_6's routed database)
     - -1.071 / -5.7; sign-off subset: setup -1.200, antenna 1 net at 400.00
     - 22
     - second round only (below)
   * - rrt_1
     - the router's own repair on extracted wires, in rounds that it undoes where they lose
       (on pass_6's routed database)
     - -0.065 by its own extraction, not finished
     - 46
     - no
   * - vadj_1
     - global routing keeps 20% of met2 and none of met4 back (was 35% and 10%)
     - -0.245 / -3.5
     - 1
     - yes
   * - h1
     - vadj_1 and 30% of met1 (was 45%)
     - -0.434 / -2.7
     - 4
     - no
   * - rrt_2
     - the router's own repair in place of the ECO round, on vadj_1's routed database
     - -0.269 / -3.7
     - 0
     - no; no better than the flow's round
   * - bufp_1
     - a buffer at every port after global placement
     - -0.808 / -45.7; sign-off electrical: 4 ports unbuffered (all entropy inputs)
     - 19
     - yes, with the input buffers kept
   * - eco_2
     - vadj_1 and bufp_1, ECO with unconditional antenna repair at 30% and a hold margin of
       0.1 ns: 1,100 hold buffers and 1,095 diodes after detailed routing
     - -1.660 after the first round, -0.381 / -15.3 after the second
     - 1
     - no
   * - c2
     - every port buffer kept from removal and resizing; ECO hold margin 0.03 ns, antenna margin 5%
     - -0.896 after routing, 111 pins over limits (53 at output buffers)
     - 111
     - no
   * - c3, pass_8
     - vadj_1, port buffers with the input buffers kept, the ECO round of dc2a5f4, a second round
       for limits, and OpenROAD's antenna check with a diode at each pin it names
     - -0.534 / -25.1; placed -0.109 / -1.1, hold +0.628; whole-7: three entropy inputs without
       a buffer of their own
     - 0
     - yes (commits d4e01ca, ee7478b, a044630)
   * - c3b
     - c3 with a buffer at each port that repair left meeting logic, and a 10% margin under the
       slew and load limits in the second round
     - -2.135 / -39.7: 48 nets touched, one slew buffer's net rerouted 1 mm round
     - 8
     - no
   * - c3c, pass_9
     - c3 with a buffer at each port that repair left meeting logic (14 nets touched)
     - -0.534 / -25.1
     - 0
     - yes (commit c5a51b3)
   * - c3m, c3m8
     - c3c with a margin of 3% under the slew and load limits, or 8% under the slew limit
     - -0.534 / -25.1; sign-off: still 7 slew pins over
     - 0
     - no

What we took
------------

* Global routing keeps 20% of met2 and none of met4 back. The nets across the upper row fell
  from 284,802 to 249,928 um in all, those over 1.5 mm from 27 to 16, and the read paths of the
  lower row went from -0.90 ns (pass_7) to +0.78 ns or better (vadj_1). The trial overflow of pass_8 is
  27,831 tracks, nearly all on met1 and met3, with no gcell edge short of free tracks.
* A buffer at every switching port. Setup repair removed four entropy input buffers, so input
  buffers are kept from removal and resizing; output buffers stay free.
* A second ECO round for slew and load limits on parasitics extracted after the first round.
* OpenROAD's antenna check on the DEF after the ECO, and a diode beside every pin it names.
  The router's own check passed the net that sign-off read at 400.00 of 400; on eco_1's design
  OpenROAD's check found that net, and after the diode it found none.

* A buffer at each port that repair left meeting logic, in the second ECO round: setup repair in
  the placement stage put a gate and an inverter on three entropy inputs beside their kept
  buffers (whole-7).

What it cost and what is left
-----------------------------

The port buffers lengthen the paths to the output ports. With them, the worst paths of pass_9
are the bus ports' read data outputs: the NVM window's read data leave the bus port under the
notch and run to the west edge, and the RAM window's read mux lies in the band's middle. The
late clock for the read registers (skew_1) is not in the flow.

Seven pins stay over the slew limit at sign-off, by 5 to 34 ps. Sign-off's extraction reads
about 6% more slew on these long nets than the flow's own (1.534 ns against 1.448 ns at
rebuffer16170/A), and a repair with a margin of 3% or 8% under the limit did not clear them;
at 10% it touched 48 nets and the router took one of them 1 mm round.

The strip under the notch
-------------------------

The tree, repair, hold and port buffers took the routed strip under the notch to 0.696 against
the target of 0.65 (pass_9), while global placement had it at 0.639. The partial blockage over
the strip during global placement opened 80% of it. Scaled by 0.65 / 0.696 that is 74%:

.. list-table::
   :header-rows: 1

   * - run
     - strip open to global placement
     - densities at placement (band, strip)
     - densities routed
     - final setup WNS / TNS, ns
     - trial overflow, tracks
   * - pass_9
     - 80%
     - 0.579, 0.639
     - 0.613, 0.696
     - -0.534 / -25.1
     - 27,831
   * - strip74, pass_10
     - 74%
     - 0.588, 0.604
     - 0.626, 0.655
     - -0.305 / -4.6
     - 27,898
   * - strip68
     - 68%
     - 0.593, 0.585
     -
     - -0.522 / -179.5
     - 24,488

At 74% the logic of the NVM path that left the strip also shortened the worst paths, and no pin
was over a limit by the flow's extraction. The flow takes 74% (commit 552d8b1).

Whole sign-off of pass_9 (whole-8, commit c5a51b3), from its output::

    PASS  antenna      1 of 1 items passed, 353 s
    OPEN  electrical   17 of 19 items passed, 651 s
            fail slew/func/ss_100C_1v60: 7 pins over; worst rebuffer16170/A 1.534 ns (at most 1.5),
            u_nvm_port._10699_/B1 1.505 ns (at most 1.5)
    OPEN  slack        46 of 48 items passed, 653 s
            fail setup/func/ss_100C_1v60: -0.28059 ns (at least 0), u_nvm_port.queue_head$_DFF_PN0_/Q
            to u_nvm_port.queue_count[1]$_DFF_PN0_/D; 17 of 31334 endpoints miss, by 1.725 ns in all
            fail output_setup/func/ss_100C_1v60: -0.50106 ns (at least 0), u_nvm_port.ap_slot[1]$_DFFE_PN0P_/Q
            to ahb_nvm_hrdata[28]; 39 of 263 endpoints miss, by 5.44 ns in all
    PASS  routing      6 of 6 items passed, 1006 s
    PASS  lvs          11 of 11 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1648 s
    SIGNOFF OPEN linosa_mee-base (not signed off): 27 passed; open: slack, electrical; not applicable:
    frozen, rebuilt, levels, faults, record

Hold is +0.113 ns (fast corner), IR drop 0.09%, power 252.6 mW with each SRAM at 8 mW, clock-pin
slew 81 ps at the typical corner, and the routed cell area 0.965 mm2 (sign-off's figures).

Whole sign-off of pass_10 (whole-9, commit 552d8b1), from its output::

    OPEN  electrical   17 of 19 items passed, 859 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst u_nvm_port._10314_/B2 1.581 ns (at most 1.5),
            u_nvm_port._10905_/A1 1.581 ns (at most 1.5)
    OPEN  slack        47 of 48 items passed, 864 s
            fail output_setup/func/ss_100C_1v60: -0.15544 ns (at least 0), u_nvm_port.dec_match$_DFF_PN0_/Q
            to ahb_nvm_hrdata[7]; 5 of 263 endpoints miss, by 0.2682 ns in all
    PASS  drc          3 of 3 items passed, 1891 s
    SIGNOFF OPEN linosa_mee-base (not signed off): 27 passed; open: slack, electrical; not applicable:
    frozen, rebuilt, levels, faults, record

Setup inside the block is met there; hold is +0.161 ns, IR drop 0.09%, power 252.6 mW, and the
routed cell area 0.968 mm2 (sign-off's figures).
