Design review
=============

The plan was reviewed against the requirements before design work started. Each row is a fault shown with a concrete case. Rows R1 to R10 come from that review, S1 to S5 from a second reading of the plan, S6 and S7 from a fresh reading of the south-edge revision's own macro plan, S8 from a fresh reading of a trial amendment to it, P1 to P3 from the protocol models and the first bench runs, L1 to L16 from the layout trials and the full passes, and V1 to V6 and C1 to C4 from fresh readings of the plan's revision after release 1.0 (floorplan, power grid and clock tree). Bench runs are those of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - In the first outline (2.649 x 2.038 mm) the logic band between the upper memory row and bank 3 was 1.38 mm2 and had to hold 1.06 mm2 of cells, 77%. A density of 74% has failed to route in this kit. The 52% had counted the south strip, a 120 um channel and the macro gaps as usable area.
     - serious
     - The channel between the memory rows grew to about 320 um and carries the whole NVM path, the band carries the RAM path, and the south strip went. Every region is held under about 65%.
     - Trial placement with global route, congestion map and region densities, and the floorplan check
   * - R2
     - A memory row is 3 x 683.1 + 455.3 = 2504.6 um of macro. With 60 um gaps and 20 um end margins it needs 2725 um against a width of 2649 um. Macros flush with the core edge leave their end pins unreachable. At U = 4 or 3 the outline is 160 to 245 um too narrow and bank 3 runs into the notch.
     - serious
     - 20 um end margins, the gaps take what is left (43.6 um at 1.15 mm2 of cells), and W must be at least 2.67 mm. A U below 6 needs a new floorplan first.
     - Floorplan check (macro legality, margins, gap widths) and trial placement
   * - R3
     - Sizing the outline from 0.94 mm2 of synthesized cells gives a core of 4.49 mm2. Scan, taps, clock tree and repair then add 7 to 16 points, so the base would end at 59 to 68% and the revision above 64%.
     - serious
     - Utilization is taken on the final cell area. The trial outline uses the synthesized and scan-swapped area plus 15%, and the outline is fixed at RTL freeze from the first full pass.
     - Floorplan check on the routed base and revision
   * - R4
     - AHB-Lite has one transfer in flight, so an INCR16 read at U = 6 took 8 x 28 = 224 cycles for 16 words, far below a word per cycle.
     - serious
     - The bus port reads ahead inside INCR and WRAP bursts at one block every 12/U cycles and drops blocks it does not use. A write to a block fetched ahead cancels it. The rate target is stated for writes and for burst reads after the first block.
     - Bench run workload (block rate on both windows) and bench run subblock (write into a read-ahead burst)
   * - R5
     - The first partial write after power-up reads 72 random bits from the SRAM, and the syndrome is nonzero with probability 255/256, so the alarm fires. Scan shift leaves the same state.
     - serious
     - The RAM controller writes the zero codeword to every row after each ``rst_n`` (1,024 cycles) before traffic, and the macros are deselected in scan mode. RAM does not survive ``rst_n``.
     - Bench run startup (store and load right after reset, never-written block, injected bit error still alarms)
   * - R6
     - A reset after key beat 3 leaves the key manager offering beat 4, which the store takes as beat 0, so the key is wrong without any sign. Stores made before the first key arrived were encrypted under the cleared key.
     - serious
     - Each beat carries a 3-bit index and a load commits only when all eight beats arrived in order. A key-valid flag per channel is cleared by ``rst_n``, transfers without a valid key get ERROR, and a key change drains the channel first.
     - Bench run keys
   * - R7
     - With a two-flop reset synchronizer inside the block, the port is still in reset when the master's first address phase completes, and the transfer is lost or answered with undefined data.
     - serious
     - The system releases each reset synchronously to its clock, as HRESETn, and the reset acts on its domain directly with its release timed by recovery and removal. The first address phase is captured and its data phase waits for start-up.
     - Bench runs resets_core, resets_ring and resets_min
   * - R8
     - Without forwarding, a whole-block store followed by a load of the same block answered after 52 cycles, and after a single-word store after 77 cycles, with nothing else competing.
     - serious
     - The scheduler keeps the plaintext shares of every write until its SRAM commit and answers reads from them. A read that hits a pending RMW is answered at the merge. The scheduler grew to about 6k cells.
     - Bench run latency (both store-then-load cases, at most 28 cycles)
   * - R9
     - The plan said a block waits at most one cycle at the loop's input mux. Arrivals at 0, 2, 5, 9, 14, 16, 18, 22 and 27 at U = 6 make the last block wait 2 cycles, and other patterns wait longer.
     - minor
     - The 27-cycle read path is for an empty loop. The specification gives the worst admission wait from the admission model (11, 7 and 5 cycles at U = 6, 4 and 3 for blocks at least 12/U cycles apart) and sizes the entry buffer from it (6, 3 and 2 blocks).
     - Admission model test and bench run subblock (irregular arrivals)
   * - R10
     - Choosing the U whose count is nearest 85,000 cells can pick U = 4 (77,000) over U = 6 (105,000), although U = 6 fits the machine.
     - minor
     - None. The requirements plan for 85,000 cells with U in {3, 4, 6}, and a lower U needs a new floorplan anyway (R2).
     - Cell count of the first synthesis in the run table
   * - S1
     - A read put public ciphertext into the cipher with only the constant key shares as masks. The cross products of the first half then depend on the key alone, so averaging many reads recovers it.
     - serious
     - Every block is refreshed at the entry with 64 fresh bits, in both directions. A ciphertext enters as (c ^ R, R).
     - Share-separation check, ``model/dom_check.py``, and the cipher unit bench's refresh test (repeated reads of one ciphertext differ in the entry and first-layer registers; fails with the refresh slice held at zero)
   * - S2
     - The unmasking XOR sat on a combinational path from the last register, so it also saw plaintext, half-finished state and the state before the last key addition as blocks went by.
     - serious
     - Two share registers are loaded only when a finished encryption leaves, and only their outputs are XORed, in ``unmask``.
     - Share-separation check (``unmask`` is the only place where shares meet), and the cipher unit bench's assertion that the hold registers load only after a finished encryption (fails on a forced load)
   * - S3
     - With fresh bits on the cross terms only, the next half combined two inner-domain products that share a variable, which leaks at first order with glitches.
     - serious
     - Four registers per nonlinear output, each carrying its own fresh bit. The probing check covers two consecutive halves and the next layer, and shows the textbook variant failing.
     - ``model/dom_check.py`` (exhaustive first-order, glitch-extended)
   * - S4
     - An NVM read error on the read half of a partial write would have written garbage back under a valid ciphertext, and a failed posted write went unnoticed.
     - serious
     - Fixed in the interface: one response per request, writes included. The write-back is cancelled, cause bits 1 and 2 are sticky and raise the alarm.
     - Bench run nvm
   * - S5
     - In the south-edge revision the band shrinks to 0.79 mm2 and would carry 0.60 mm2 of cells, 76%, over the density limit.
     - serious
     - The revision has its own macro plan (specification, section "Macro plan of the revision"). Each upper macro stands one channel above the macro below it, the channel over the check macro is 20 um, the lower row and bank 3 keep only a halo from the core edges, and bank 3's macros stand 20 um apart. That gives back 0.137 mm2, and the revision places at 0.599 (band) and 0.638 (strip under the notch) with every side pin kept (run south_10). Routed, the strip ended at 0.690 until global placement opened only 70% of it (row S6): the revision now places at 0.609 and 0.599 (land_11) and routes at 0.645 and 0.646 (south_12, commit bad0ef1), within the target, and the base at 0.628 and 0.6505 (pass_11).
     - Floorplan check on both outlines (``make VARIANT=south check-floorplan``, listed in the open items) and the pin check between the revisions
   * - S6
     - A fresh reading of the revision's macro plan found its strip under the notch routed at 0.690 against 0.65, with band and strip together at 0.646, so the cells were split badly between the two rather than short of room. Of the 0.137 mm2 given back, about 0.106 mm2 went to the band and 0.031 mm2 to the strip.
     - serious
     - Global placement of the revision opened 70% of the strip instead of 74% (74 x 0.65 / 0.690), as the base's strip rule did (run record "Notch pins, sign-off's extraction and the bus ports' outputs"). The mended RTL's netlist fills the strip less, and with 70% the band's corner by the notch did not route, so the revision now opens 80%: its routed strip is at 0.607 and its band at 0.667 (south10, run record "Both revisions laid out again with the mended RTL").
     - Floorplan check on the revision's routed layout
   * - S7
     - The same reading found the revision's met5 supply straps 2.56 um off the base's, since their offset counted from the raised core edge, and two VGND straps fewer; a top built for one revision would miss the other's straps.
     - moderate
     - The met5 offset counts from the die's south edge, so both revisions have their straps at the same places (the base's offset is unchanged). The reading also noted that the check macro's channel and bank 3's gap sit at the floorplan check's 20 um minimum, that the east NVM pins stay clear of the row's end, and that the revision keeps 7 rows below the upper row against the base's 18.
     - View check of each revision's abstract; pin check between the revisions
   * - S8
     - A fresh reading of a trial amendment, the base's 40 um channel over the revision's lower check macro with rows between the two check macros, found that it did give each output a buffer 16 um away, but the routed band stood at 0.669 against 0.65, the upper check macro's higher top put 12 NVM pins in front of the row end's mouth, and the strip's 70% opening had been set for the old geometry.
     - serious
     - The amendment was not taken (run r19). The check macro's outputs over their load limit stay listed with the three attempts (run record "Last limit repairs, the revision's logic and its check macro").
     - Floorplan check on the revision's routed layout, sign-off electrical
   * - P1
     - A block read ahead before a key commit answered a later beat of the same burst with data decrypted under the old key (counterexample of the message model).
     - serious
     - The commit drops the channel's read-ahead blocks, and later beats are fetched again under the new key.
     - Bench run for the protocol-model counterexamples
   * - P2
     - A partial write followed by a whole-block write pair to the same block could put two entries into the commit queue in the cycle the merge leaves the cipher (cycle model with the write stall removed).
     - serious
     - The scheduler holds the write for one cycle when a merge joins the commit queue, as its rules state.
     - ``make model`` hazard runs, and the bench run for the protocol-model counterexamples
   * - P3
     - The interface did not say which key a transfer uses when its address phase is sampled before a key commit and its data phase completes after it. The bench found the engine using the new key for such a write.
     - minor
     - The interface now defines admission as the data phase proceeding, so that transfer uses the new key.
     - Bench run keys
   * - L1
     - The entropy port gated ``ent_ready`` and the mask generators' beat valids with ``rst_n`` itself, so the reset tree lay on a path to an output port. Placed, it missed by 2.33 ns (run ports_1).
     - major
     - A register that rises at the first edge after reset does the gating, and ``ent_ready`` rises in the second cycle after reset.
     - Bench run resets (``ent_ready`` low in the first cycle and high in the second), run fences_1
   * - L2
     - The SRAMs give read data after the falling edge, and the lower row lies across the upper row from the RAM engine, so half a cycle did not reach the engine's entry register. After the clock tree it missed by 1.14 ns (run fences_1).
     - major
     - The controller registers the read data and check byte once and checks the syndrome there. This spends the spare cycle of the read latency, which is now 28 of 28, and a read is taken only while the skid buffer can hold every read in flight.
     - Unit bench of the RAM controller, bench run latency
   * - L3
     - The scheduler's NVM request is decided late in the cycle, from the bus port's queue head through the in-flight table's compare, and the NVM port counted it, queued its tag and loaded its skid buffer in the same cycle. Placed, that missed by 0.67 ns (run fences_2).
     - major
     - The NVM port registers an accepted request first and queues it a cycle later in a three-entry shifting queue whose head drives the controller. Its ready leaves room for the registered request, so it still takes one request a cycle.
     - Unit bench of the NVM port (full rate and back-pressure), bench run nvm
   * - L4
     - The routed base does not route: global-route demand is 76% of the capacity of met1 to met4, the cipher engines' bins reach 1.6 to 1.8 times it, and the router rests at about 120,000 violations (run pass_2). Block buffers hold about 6,000 of the 15,500 registers.
     - critical
     - The cause lay in the floorplan. The macros are walls for met1 to met4, and the NVM path in the channel talked to the scheduler and the band through the upper row's gaps. All logic now lies in one region above the upper row, the rows stand one 40 um pin channel apart, and the channel and the south strip take only buffers on wires across the rows. The trial overflow fell from 155,565 to about 22,000 tracks and the router ends with no violation but 39 at the notch pins (run record "One logic region above the memory rows").
     - Trial global route and routed sign-off subset in CI; run pass_3
   * - L5
     - Scan chains stitched by location link neighbouring share registers, so 65 registers on the routed netlist see the other share of a variable through their scan data input.
     - major
     - The stitcher labels every register with its variable and share, as the check does, and moves a register along its chain wherever the register before it holds the other share of a variable in its data cone (66 neighbours on the a183e71 netlist).
     - Share separation on the placed and the routed netlist (CI)
   * - L6
     - The kit's SRAM LEFs obstruct met3 over the macros only in part, and the router's wires in the gaps touch metal inside the macros (2,991 places in LVS of whole-2).
     - major
     - The run-time LEF copies close met3 over the whole macro but the side rims that hold its met3 pins. Closed up to the top and bottom edges, the router then ran met3 wires too close to them (1,376 faults in sign-off's routing check, whole-4), so a 0.5 um met3 keep-out runs along those edges of every macro.
     - Sign-off routing, lvs and drc (whole-4 and run ring_1)
   * - L7
     - With everything below the upper row blocked, the wires from the lower row's read data and from the key pins run about a millimetre with no buffer. The lower row's read data reached the controller's read register 1.66 ns late and the key port's inputs missed by 1.74 ns (run pass_3).
     - major
     - The pin channel and the strip along the south edge keep their rows, closed to global placement only, so repair puts buffers there and nothing else goes there. The floorplan check allows only buffers, inverters, taps and diodes below the upper row.
     - Floorplan check in CI, sign-off slack
   * - L8
     - Global routing kept 35% of met2 and 10% of met4 back, and 133 of the 286 nets across the upper row wanted its first gap. The global router sent part of them round by the next gap and the detailed router kept those routes: the lower row's read data ran 3.4 mm for 0.5 mm, slew repair strung buffers along the detours, and setup missed by 0.79 ns at sign-off (whole-6).
     - major
     - Global routing keeps 20% of met2 and none of met4 back; the horizontal layers keep theirs. The final setup WNS of the same flow went from -0.627 to -0.245 ns and the read paths of the lower row to +0.78 ns or better (run record "Vertical capacity in the gaps, port buffers and the last repairs").
     - Runs vadj_1 and pass_8, sign-off slack
   * - L9
     - 120 switching ports met logic with no buffer between them (sign-off electrical, whole-6); timing-driven placement drops the buffers of synthesis.
     - minor
     - A buffer at every port after global placement; the input buffers are kept from removal, since setup repair took out four of them (run bufp_1).
     - Sign-off electrical (whole-7)
   * - L10
     - The router's antenna check passed a net whose met3 side-area ratio sign-off read at 400.00 of 400, so no repair saw it (whole-6).
     - minor
     - OpenROAD's antenna check of the DEF after the ECO stands in for the router's, and a diode is placed beside each pin that it names and routed. On the design of run eco_1 it found that net, and after the diode none.
     - Sign-off antenna (whole-7)
   * - L11
     - The router counted each of the 39 notch pins as a short against the notch's blockage, which the database draws from the notch's edges, and the pins must touch those edges.
     - minor
     - A pocket one wide-metal spacing deep and wide in the blockage in front of each pin. Pulling the blockage back along the whole edge instead let wires into the notch's spacing, which sign-off's routing check found (runs r13 and south_11).
     - Router markers, sign-off routing
   * - L12
     - The flow's extraction read about 6% less slew than sign-off's on long nets, so repair left eight pins over the 1.5 ns limit (whole-9). The platform's technology LEF also gave the vias no resistance.
     - major
     - The flow sets the kit's cut resistances, and the second ECO round repairs limits on sign-off's own extraction of the first round's layout.
     - Sign-off electrical
   * - L13
     - The NVM window's read data missed output setup: the launch register came 0.35 to 0.48 ns after the tree's mean arrival, and the read ran from the register at x 952 um to the slot mux at x 2,100 um and back 2.1 mm to the pins (whole-9).
     - major
     - Placement and its repair time the bus ports' read data and responses with 0.5 ns less budget. Regions for the port at its pins overflowed global routing (runs r1 to r5), and an earlier clock for the launch registers broke the clock-pin slew limit (run r9).
     - Sign-off slack
   * - L14
     - ``scan_mode`` reached the RAM controller's macro selects over 2.8 mm behind one buf_8, 1.739 ns against the 1.5 ns limit at sign-off. Each mode holds the test controls constant, so the flow's timer checked no limit on their nets (run r19).
     - major
     - The limit rounds and the flow's final limit report lift the case analysis on ``scan_en`` and ``scan_mode``, and the last ECO stage repeats the limit round on sign-off's extraction until nothing is over (run record "Last limit repairs, the revision's logic and its check macro").
     - Sign-off electrical
   * - L15
     - The revision rebuilt its own cones in setup repair and restitched its chains, so sign-off's frozen logic found 15,480 changes against the base although the two netlists are equal (whole-south-1).
     - major
     - The revision places the base's routed netlist without its taps, diodes and buffers, keeps the base's chains and repairs only by sizing and buffering. Frozen logic then passes (run r19).
     - Sign-off frozen logic, equivalence with the base
   * - L16
     - Chains that kept apart only the two shares of one variable still joined the two share domains: in the routed netlists of base11 and south10, 2,039 registers took share 0 of one variable through their scan data input and share 1 of another in their own data, or the reverse. A word's shares pass through several register groups, so such a cone can hold both shares of one data bit under two names.
     - major
     - The share check holds every cone to one share domain, the cipher's cross-domain registers excepted, and the stitcher orders each chain in windows of 24 flops so that the domains meet only through a register of neither (2,135 neighbours moved on base12's placement). The routed base12 and south12 pass.
     - Share separation on the placed and the routed netlist with two planted cross-group faults (CI), and in ``make signoff`` of both revisions
   * - V1
     - The outline misses the specification's utilization, and a shorter outline alone cannot reach it: the base stands at 48.5% against 52% and the revision at 52.6 to 53.2% against 57%. Sized to 52% at the present width, the revision's band would hold its cells at about 0.76.
     - serious
     - Not fixed in this release. Both revisions are closed in their present outlines first. An outline at 52% and 57% needs its own macro arrangement, with region densities stated before it is taken.
     - Floorplan check's utilization on both routed layouts, reported as measured (open)
   * - V2
     - Blocking logic from the channel between the memory rows, as a repeater strip, would have left the first plan's NVM channel at 93%.
     - serious
     - The strips are the gaps, the pin channel and the south strip of the floorplan as built, and they count as free area. The logic band and the strip under the notch keep their densities.
     - Floorplan check's region densities and its check of the cells in the strips, placed and routed
   * - V3
     - The first beat of a read bypasses the slots, from the engine's output through the byte selects to ``hrdata``, so a read stage beside the pins does not take that path out of the output budget.
     - serious
     - The RAM window keeps its bypass. The NVM window's read stage could not be placed by its pins without a wall of congestion (runs e1, e4, x2), so the bypass stays and its paths share the mux's wire to the pins with the slot paths. Placement and the repair behind the tree keep part of the read data's budget back instead.
     - Sign-off output setup on ``ahb_nvm_hrdata`` and ``ahb_ram_hrdata``
   * - V4
     - With met5 straps every 30 um, two strap ends in the base's bottom 60 um of the west and east edges were supply pins that the revision loses.
     - serious
     - No pin of the base, signal or supply, on the west or east edge lies within 100 um of the south edge. The bottom straps end at the core edges and are fed through met4, and supply pins keep their places in both revisions.
     - Pin check with supply pins (``make VARIANT=south check-pins``, placed and routed), and its bad input
   * - V5
     - A 42 um gap with met4 straps of one net every 60 um holds both nets only at some offsets, leaving repeaters without a supply.
     - minor
     - Each gap column gets a strap of the net that the regular straps leave out there, and the power stage fails if a gap lacks either net.
     - Power stage's check of the gaps, sign-off LVS
   * - V6
     - The revision's strip figure of 63 um came from the first outline.
     - minor
     - 3% of 1996.48 um is 59.89 um, rounded up to 23 rows, 62.56 um.
     - Die-area goal of the revision's sign-off configuration
   * - C1
     - The SRAM clock pins lie below the band, behind 0.42 mm of macro and a 40 um gap, so a leaf in the band reaches them one stage late and near the slew limit, and a late SRAM clock eats into the half-cycle read.
     - serious
     - The gaps and the channel have rows, and the builder puts each SRAM's driving buffer there, 18 to 71 um from its clock pin. SRAM arrival is reported against the RAM controller's registers at the tree stage. The designed branch for each memory row was not built, and SRAMs can arrive up to 0.04 ns after those registers.
     - Tree stage's SRAM clock report, own clock-pin slew check at both corners, sign-off setup and hold on the SRAM paths
   * - C2
     - A tree tuned to the slew limit at the typical corner reaches about twice that at the slow corner on loaded leaves.
     - serious
     - The builder's register slew aim of 0.15 ns is held at the slow corner.
     - Own clock-pin slew check in ``make signoff``, both corners and modes
   * - C3
     - Leaves clustered by unit would part mask slices from the cipher stages that they feed, adding skew and hold buffers on 768 mask-bit paths.
     - minor
     - The builder clusters sinks by place, within 100 um, so a mask slice shares leaves with the stage beside it.
     - Hold at the fast corner and the hold-buffer count of the routed layouts
   * - C4
     - The plan's paragraph undercounted what a port path loses to the tree: the register's offset from the mean plus 5% of its whole insertion.
     - minor
     - Stated in the specification's clock section.
     - Sign-off port budgets at both corners
