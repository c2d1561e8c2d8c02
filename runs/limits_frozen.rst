Last limit repairs, the revision's logic and its check macro
=============================================================

The whole sign-off of the revision (whole-south-1, layout south_12) failed on electrical limits,
on setup from ``scan_in[1]`` and on frozen logic. We worked on all three, and on the way found a
limit that the base had met only by chance. Runs r19 to r21 were built in scratch copies of the
working tree, the base at eight threads and the revision at four or eight (the layouts are the
same at both counts), and judged with sign-off subsets (``--only slack,electrical``, ``--only
frozen``) before the whole runs.

Test controls under case analysis
---------------------------------

The base of r19 (the flow of 4d2f120, scan ports at no func budget, plus the limit rounds below,
before the next fix) failed
sign-off's electrical check, where pass_11 had passed it:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 350 s
         fail slew/func/ss_100C_1v60: 5 pins over; worst u_ram_ctrl._2010_/A 1.739 ns (at most 1.5)
         fail slew/shift/ss_100C_1v60: 5 pins over; worst u_ram_ctrl._2010_/A 1.739 ns (at most 1.5)

The net is ``scan_mode`` behind one buf_8, 2.8 mm of wire from (1926, 959) to the macro selects
of the RAM controller at x = 670 um. Each mode holds ``scan_mode`` and ``scan_en`` constant, and
the flow's timer then checks no slew or load on their nets, so no repair saw it; sign-off checks
every net in both modes. The limit rounds and the flow's final limit report now lift that case
analysis (``switch_test_controls``), and the base's electrical check passes (chk-base4 on r19).

Limit rounds on sign-off's extraction
-------------------------------------

The second ECO round already repaired limits on sign-off's extraction of the first. Its own
repairs, though, were not seen again: in south_12 two of its new nets ran 3.1 and 2.2 mm for 0.48
and 0.45 mm between their pins (1.914 ns at sign-off). The last stage now repeats that round, each
time on sign-off's extraction of the round before, until no pin is over a limit or three rounds
have run. In the base of r19 the rounds found 4, 3 and then 0 pins; the second repair had put a
buf_1 on 0.69 pF (5.96 ns), which the third round mended.

The revision's check macro
--------------------------

The six outputs of ``u_check01`` over their 27.56 fF limit had a cause of their own. The
revision's channel over the lower check macro is only its two halos, so no row lies in front of
its outputs, and the first cells behind them stood beyond the upper row. Three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - result
   * - a buffer at each output over its limit, in every limit round
     - r19, first revision (flow of 828dff2 with the older round)
     - the legalizer put the buffers 250 to 340 um from the pins, in the channel west of the
       macro; 7 outputs still over (up to 0.06 pF)
   * - the base's 40 um channel over the check macro, with rows between the two check macros'
       halos
     - r19, second revision
     - repair put a buf_4 about 16 um in front of each output and no output was over its
       limit; but the upper check macro rose by 19 um, the routed band stood at 0.669 against
       0.65, and the flow read setup -1.056 ns on the NVM window (fresh reading of the plan); not
       taken
   * - the limit rounds above, on the plan with the 20 um channel
     - r21, signoff_south_1
     - in r21 every other pin was mended within three rounds, but each round chained another
       buffer on the check macro's outputs (mended in 33b088d); at sign-off six outputs stay
       over, up to 55.1 fF

Scan ports in func mode
-----------------------

``scan_in[1]`` missed by 0.324 ns in func mode (whole-south-1): the revision's own chain 1 started
2 mm from the pin, behind two detoured repair nets. The scan ports carry nothing in that mode, so
we first timed them there with no external budget (4d2f120, with the sign-off configuration's
func entry at 0 ns). Runs r19 and r21 were built so. The view check of a clean checkout at 33b088d
then failed: with the repair no longer shortening these paths, the timing models read the flat
design's setup slack at every scan port up to 0.455 ns too optimistically once the constraints'
derates were put on them (63 findings, slow, fast and typical). The budget went back to the bus
budget (2b3f005). The revision now keeps the base's chains, whose scan inputs meet at that budget
in the base, so the question is left to the revision's own sign-off.

The revision's logic
--------------------

Frozen logic failed on 15,480 changes: the revision restitched its chains and its setup repair
rebuilt cones of its own. The revision now places the base's routed netlist again, less taps,
antenna diodes and every buffer (``flow/base_logic.tcl``: 9,972 buffers and 23,055 taps and
diodes out of 112,049 cells of r19's base, 72 inverters that fed only scan data pins dropped),
stitches the base's chains in their order, and its repairs only size and buffer (828dff2, with
the layout hook of 3a828c2). On the second revision of r19, sign-off's frozen check passes every
item; it asks for the pending row to go:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 150 s
         fail pending/logic: nothing fails under the pending row linosa_mee_south:frozen:logic: remove the row

Clean checkouts
---------------

``make signoff`` ran from clean checkouts of ee06177 (scan ports at the bus budget again), first
the base (run signoff_11, 52 minutes with the whole sign-off on six cores) and then the revision
(run signoff_south_1). The base's final DEF came out byte for byte that of pass_11: on that layout
the limit rounds find nothing over at sign-off, so the whole sign-off repeats whole-10 (SIGNOFF
OPEN, 28 checks pass, slack open at -0.425 and -0.177 ns), and of the own checks only the
floorplan check fails, on the listed strip (0.650 against 0.65). The improvement of r19 came with
the changed scan budget and went with it.

The revision's whole sign-off:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 674 s
         fail pending/logic: nothing fails under the pending row linosa_mee_south:frozen:logic: remove the row
   OPEN  electrical   11 of 19 items passed, 926 s
         fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew23980/A 1.823 ns (at most 1.5), u_ram_ctrl.u_bank1_hi.u_macro/addr1[6] 1.808 ns
         fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_ram_ctrl.u_check01.u_macro/dout0[6] 55.08 fF (at most 27.56)
   OPEN  slack        46 of 48 items passed, 932 s
         fail setup/func/ss_100C_1v60: -0.77498 ns, u_ram_ctrl.u_bank0_lo.u_macro/dout0[13] to u_ram_ctrl.held_data[13]$_DFFE_PN0P_/D; 265 of 31334 endpoints miss
         fail output_setup/func/ss_100C_1v60: -0.1672 ns, u_nvm_port.ap_slot[2]$_DFFE_PN0P_/Q to ahb_nvm_hrdata[48]; 13 of 263 endpoints miss

Frozen logic now holds; the row is gone from the pending list. Recorded again on the same layout
with that list (whole-south-2 at ee5a94c, 12 cores, 28 minutes), the revision's whole sign-off is
SIGNOFF OPEN with 27 checks passing and slack and electrical open. The limit rounds left two repair
nets that the router took about 2.4 mm round through the upper row's gaps for 0.46 mm, which the
repair does not see from its own estimate, and five tied port 1 address pins of ``u_bank1_hi`` on
one tie net: like the test controls, a tie net is constant, so the flow's timer does not check
it. The check macro's six outputs are over as before. The routed band stands at 0.667 and the
strip at 0.653 (1.023 mm2 of cells, against 0.969 in the base): placed from the base's routed
logic, the revision keeps the base's sizes and adds its own repairs on top. Resetting the cells
to synthesis's sizes before placement would keep frozen logic, since sizes may differ, but was
not tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - pass_11, south_12 (bad0ef1)
     - base r19 (scan ports at no func budget)
     - revision r19, 40 um check channel
     - signoff_11, signoff_south_1 (ee06177)
   * - sign-off setup, func, slow (ns)
     - -0.425, -0.324
     - -0.233 (8 outputs), -0.043 (4 endpoints)
     - not run (flow's extraction -1.056)
     - -0.425, -0.775
   * - sign-off electrical
     - pass, 8 pins
     - pass
     - not run (flow's report: no macro output over)
     - pass, 13 pins
   * - frozen logic (revision)
     - 15,480 changes
     -
     - pass
     - pass
   * - routed band and strip
     - 0.628 and 0.6505, 0.645 and 0.646
     - 0.629 and 0.652
     - 0.669 and 0.631
     - 0.628 and 0.6505, 0.667 and 0.653
