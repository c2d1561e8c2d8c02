Scan chains kept to one share domain
====================================

The share-separation check compared the two shares of a data bit only when both sat under one
variable name, and it took that name from the register group. A word's two shares pass through
several groups (the port's pending register, the operation queue, the scheduler entry, the merge
base, the cipher's input), so share 0 of a bit could sit in one group while share 1 of the same
bit sat in another, and the check never compared the two. This record covers the mended check,
the scan stitching that its first run on the routed layouts called for, and both revisions laid
out and signed off again.

The check
---------

Every labelled register and port already carries its share domain. The check now also holds
every register and output cone to one domain: a cone that reaches share 0 of any variable and
share 1 of any variable fails. The cipher's cross-domain registers (``h1_cross_s0/1`` and
``h2_cross_s0/1``) take one share of each domain by design, so for them the one-variable rule
alone holds (commit 4677ca0). Two planted faults join two groups:

.. list-table::
   :header-rows: 1

   * - planted fault (CI step)
     - check of f8fc5e7
     - check of 4677ca0
   * - ``pending_share0_reg[0]`` and queue bit 3 into ``entry_share0[0][0]``
       (``check_shares_domain_queue_bad``)
     - ``violations 0``, exit 0
     - ``JOINED u_sched.u_nvm.entry_share0[0][0]``, exit 1
   * - ``merge_base0_reg[5]`` and ``entry_share1[1][5]`` into ``entry_share0[1][5]``
       (``check_shares_domain_merge_bad``)
     - ``violations 0``, exit 0
     - ``JOINED u_sched.u_nvm.entry_share0[1][5]``, exit 1

The seven earlier planted faults give the same lines as before. Synthesis's netlist passes
(15,217 registers and 263 output bits).

What the mended check found
---------------------------

On the routed netlists of base11 and south10, the layouts signed off before this change, the
check found 2,039 joins, every one through a scan data pin: a chain fed a register's share-0
output into the scan data input of a register that holds or takes share 1 of another variable,
or the reverse. With the D and DE pins alone it found none. The stitcher ordered each chain by
location and kept apart only the two shares of one variable.

Scan stitching by domain
------------------------

From 6d4bb86 the stitcher cuts each chain's placement order into windows of 24 flops. A window
starts with the domain that the chain so far ends on, then takes one register of neither domain,
then the other domain and the rest, so that the two domains meet only through a register that
holds neither. A last pass still moves a register that would join the two shares of one variable,
and stitching stops with an error if any neighbour still joins. On the base's global placement
2,135 neighbours moved and none was left. The direct links between chain neighbours add up to
464.6 mm against 456.1 mm in plain placement order (Manhattan lengths on the same placement).

Base
----

Run base12 laid the base out again with the RTL of d32256c and the flow of 6d4bb86 (``make
final`` at eight threads). The detailed route closed with no violation. The first ECO round
started from -0.092 ns with 16 pins over a limit; the rounds on sign-off's extraction read
-0.055 ns and then +0.027 ns, with no pin over a limit. The share check passes on the final
netlist. Run signoff_base12 (``SIGNOFF_JOBS=6 SIGNOFF_OPTIONS=--record make signoff`` at 48ff9a6)
gave SIGNOFF PASS, and all 16 of the project's own checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_base11 (before)
     - signoff_base12
   * - setup, hold (slow and fast corners)
     - +0.016 ns, +0.144 ns
     - +0.028 ns, +0.157 ns
   * - power
     - 252.0 mW
     - 252.6 mW
   * - share check, routed
     - clean under the one-variable rule
     - clean under the domain rule: 15,217 registers and 263 output bits
   * - routed logic band, strip under the notch
     - 0.651 (over), 0.551
     - 0.649, 0.555
   * - edge-fed IR drop, VPWR and VGND
     - 1.18%, 1.14%
     - 1.18%, 1.14%
   * - scan flush
     - 16 chains, 191 s
     - 16 chains, 159 s

Block rates (12.0 on both windows), the read latency (28 cycles) and the mutant scores (26 of 30,
19 of 20 in control) are unchanged. The base's placement does not depend on the revision's seed
below: placed again with the flow of that change (scratch run at four threads), its detailed
placement DEF is byte for byte that of base12, with the trial global route at 16,719 tracks,
placed setup -0.051 ns, band 0.622 and strip 0.516.

Revision: a placement that would not route
------------------------------------------

Run south11 laid the revision out on base12's netlist with the same flow. Its placement read
band 0.641 and strip 0.567, and its trial global route 62,943 tracks against south10's 25,134.
The global route before detailed routing overflowed 144,693 tracks against the base's 20,692.
The detailed route did not converge: 210,514 violations after the first pass, then 137,922,
42,080, 12,234, 9,612, 4,246, 2,568, 2,429, 2,303 and 1,505, where the router stopped, since
the count fell too slowly. Most were within 40 um of the notch's inner corner: 252 at (1781.7,
1338.9)-(1795.2, 1355.8) um where more nets crossed than there were tracks, and 194 beside it where
the notch's blockage takes the tracks. The ECO rounds ran on that route and ended at -1.286 ns
with 1,602 router violations, so south11 was not signed off.

The congestion lies over the NVM cipher, which sits on both sides of the notch's inner corner:
its 10th to 90th percentiles span x 1,423 to 2,126 um and y 1,023 to 1,455 um, 2.36 times its
cell area against 1.44 for the RAM cipher, and most 100 um bins there are a quarter to a half
full. The nets
that cross the corner are mostly its layer controls (``h2_addr``, ``decrypt``, ``pass``) and the
repair's rebuffered fanouts of up to 32 loads, which wrap round the corner between the band and
the strip. The revision's band is about 5% lower beside the notch than the base's (383 against
405 um over bank 2) and its strip 9% lower (342 against 375 um), and the placer ends with the
top 1% of its routing estimate at 1.317 times its target against 1.227 in the base.

Changes tried, each on scratch copies of the revision with base12's netlist. The router's
routability check (which routes a copy of the placed design) gave the first-pass violations;
it read 216,998 for south11's own placement after repair, whose real first pass gave 210,514.

.. list-table::
   :header-rows: 1

   * - change (placement seed 1 unless named)
     - result
   * - routability-driven global placement
     - trial route 62,943 tracks, unchanged: the placer already swells cells in congested bins
   * - partial blockage at 50% over the band 400 um west of the notch
     - trial route 132,592 tracks
   * - hard keep-out of 40 um at the notch's inner corner (until legalization)
     - global route 166,809 tracks; first pass 366,390; stopped
   * - partial blockage at 40% over the corner's column (220 by 230 um)
     - check 390,057
   * - every engine padded 2 sites in place of 1
     - trial route 59,405 tracks
   * - NVM engine padding 2 sites, or 0 with the other engines at 1
     - check 478,648 and 387,218
   * - all engines unpadded, seeds 1, 2 and 3
     - check after repair 145,057, 34,930 and 158,379 against 216,998, 392,680 and 50,875 with
       padding; seed 1's detailed route stalled at 1,412 after eight iterations; stopped
   * - placement seeds 1, 2 and 3 with the flow unchanged
     - check on the detailed placement 174,298, 448,225 and 39,007; only seed 3 judged routable

None of the local changes lowered the overflow, and the padding's effect changed sign between
draws, so none went into the flow. The check on the detailed placement agreed with the check
after repair in all four cases tried. The flow now draws the revision's global placement with
seed 3 (``south_place_seed``); the base keeps the placer's default.

Revision: run south12
---------------------

Run south12 laid the revision out on base12's netlist with the flow of 47db648 (``make
VARIANT=south final`` at eight threads). Placed, its band stood at 0.639 and its strip at 0.563,
and its trial global route overflowed 31,593 tracks. The global route before detailed routing
overflowed 38,278 tracks, and the detailed route closed in 131 s: 43,373 violations after the
first pass, then 685, 290 and 0. The first ECO round started from -0.081 ns with 29 pins over a
limit; the rounds on sign-off's extraction read -0.705 ns (4 pins over a limit), -0.111 ns and
+0.014 ns. The share check passes on the final netlist.

Run signoff_south12 (``SIGNOFF_JOBS=8 SIGNOFF_OPTIONS=--record make VARIANT=south signoff`` at
1945571) first built the base again with the flow of 47db648: its final DEF, netlist and GDS came
out byte for byte those of base12. The revision then gave SIGNOFF PASS, and 20 of the project's
21 own checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_south10 (before)
     - signoff_south12
   * - setup, hold
     - +0.014 ns, +0.105 ns
     - +0.032 ns, +0.096 ns
   * - power
     - 254.2 mW
     - 258.3 mW
   * - share check, routed
     - clean under the one-variable rule
     - clean under the domain rule: 15,217 registers and 263 output bits
   * - routed logic band, strip under the notch, utilization
     - 0.667 (over), 0.607, 0.536
     - 0.685 (over), 0.615, 0.549
   * - pins against the base, equivalence with the base and the RTL
     - 563 of 563 and 167 of 167 supply shapes; proved
     - 563 of 563 and 167 of 167 supply shapes; proved
   * - edge-fed IR drop, VPWR and VGND
     - 1.17%, 1.17%
     - 1.19%, 1.19%
   * - scan flush
     - 16 chains, 207 s
     - 16 chains, 147 s

The one own check that fails is the floorplan check, on the routed band (0.685 against 0.65),
which ``signoff/pending`` lists. The band rose from 0.639 placed to 0.685 routed, more than
south10's 0.638 to 0.667; its cause was not studied.

No ECO script or metal patch was left behind: every ECO stage of the flow (``15_eco``,
``15_limits``, ``15_relimits``, ``15_antennas``) ran on both layouts from committed files.
