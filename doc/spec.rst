Specification of linosa-mee
===========================

linosa-mee is the memory-encryption engine of the secure element. It sits between the bus matrix and the memories, and everything that the CPU stores in RAM or NVM passes through it. The CPU writes each word in two Boolean shares, and the engine never recombines them on the way in. It encrypts every 64-bit block with a masked cipher of the QARMA-64 class, taking the block address as tweak, so only ciphertext reaches the SRAM macros or the NVM controller. Reads run the same path backwards and return the word to the bus still in two shares.

The block is one level of sky130hd standard cells with ten SRAM macros, top module ``linosa_mee``, clocked at 100 MHz. It is built twice from the same netlist: the base outline, and the south-edge revision that gives a strip along the south edge to the key manager.

The ports, the ring registers and every outcome visible at the ports are given in the interface specification. This document gives the structure behind them, the reasons and the sizes, and the RTL follows it.

Data flow
---------

A write on the RAM window goes like this. The bus port (``ahb_port``) takes the word in its two shares and waits for the second word of the same block. When both words have arrived it hands a whole block to the scheduler (``sched``), which enters it in its in-flight table and passes it to the RAM cipher engine. The block is refreshed with 64 fresh mask bits at the engine's entry, makes 24 register stages through the masked cipher and is unmasked into ciphertext at the output. The RAM controller (``ram_ctrl``) computes the Hsiao check byte and writes ciphertext and check byte into the bank that the block address selects. The write was posted, so the bus saw OKAY long before.

A lone word, a halfword or a byte cannot be encrypted on its own. The scheduler reads the block, decrypts it, merges the new bytes share by share and encrypts the merged block again. The block is locked against other writes while this runs.

A read goes the other way. The scheduler sends the block address to the RAM controller, the ciphertext comes out of the macro into the controller's read register and from there into the cipher's entry register, and the decryption leaves the engine in two shares. Nothing unmasks it. The bus port picks the addressed word and drives both shares on ``hrdata``. The check byte is verified beside the data path, and a nonzero syndrome raises the alarm but does not hold up the data.

The NVM window works the same way with its own engine and key, except that ciphertext goes to and comes from the NVM controller over the valid/ready port instead of the macros. There is no check byte on that side.

Units
-----

The plan's cell counts were set at U = 6. The first synthesis gave 117,199 cells at U = 6, 104,032 at U = 4 and 95,015 at U = 3, so U = 3 was taken as the value nearest the planned 85,000. The table keeps the plan's figures. After the scheduler rework the whole design synthesizes to 74,637 cells at U = 3 with the units kept apart (run record "Choice of U").

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
     - cells
   * - ``ahb_port``
     - 2
     - AHB-Lite slave, block packing, partial writes, burst read-ahead
     - 5k each
   * - ``sched``
     - 1
     - in-flight table, forwarding, write order, RMW lock, memory arbitration, key drain, start-up gating
     - 6k
   * - ``cipher``
     - 2
     - masked cipher engine, U layers unrolled, 12/U passes
     - 30k each
   * - ``maskgen``
     - 2
     - 2U + 1 mask slices of 64 bits per engine
     - 3k each
   * - ``keystore``
     - 1
     - both channel keys in two shares
     - 2k
   * - ``ram_ctrl``
     - 1
     - bank decode, SRAM wrappers, zero sweep, Hsiao code
     - 2k
   * - ``nvm_port``
     - 1
     - NVM request and response channels, eight outstanding
     - 1k
   * - ``ring_node``
     - 1
     - register ring node and handshake to ``clk``
     - 1k
   * - ``entropy``
     - 1
     - entropy port, reseeds the mask slices
     - 0.5k

U is 3. The planned size is therefore corrected to about 75,000 cells. The four-register masking keeps the engines well under the plan's 30k, while the bus ports (about 8k each) and the scheduler (about 21k) are larger than planned, because the scheduler keeps the plaintext shares of every pending write for forwarding. At U = 3 the area rule gives an outline narrower than the memory rows need, so the width is held at 2.67 mm and the height follows from the area (see the floorplan).

Cipher
------

Structure
~~~~~~~~~

The cipher has the structure of QARMA-64 with r = 5, as defined in "The QARMA Block Cipher Family" (the specification of the cipher and the QARMA-64 test vectors in its appendix). There are five forward rounds, the forward central round, the reflector, the backward central round and five backward rounds. The reflector has no S-box, so the cipher has twelve S-box layers, numbered 0 to 11. The state is 16 nibbles, cell 0 in bits 63:60. The tweak is ``{32'h0, A}`` where ``A`` is the byte address of the block in its window, and the key is (``w0``, ``k0``), held in two shares per channel.

Each S-box layer is preceded by a linear part. T0 is the tweak, and T(i+1) is T(i) put through the cell permutation h and the LFSR on cells 0, 1, 3, 4, 8, 11 and 13. The constants c0 to c4 and alpha are those of QARMA-64, and w1 is the rotation of w0 that the key specialisation defines.

.. list-table::
   :header-rows: 1

   * - layer
     - round
     - linear part before the S-boxes
   * - 0
     - forward 0
     - add ``w0``, ``k0`` and T0 to the plaintext
   * - 1 to 4
     - forward 1 to 4
     - add ``k0``, c(j) and T(j), then tau and M
   * - 5
     - forward central
     - add ``w1`` and T5, then tau and M
   * - 6
     - backward central
     - reflector: tau, M, add ``k1``, tau inverse
   * - 7
     - backward 4
     - M, tau inverse, add ``w0`` and T5
   * - 8 to 11
     - backward 3 to 0
     - M, tau inverse, add ``k0``, alpha, c(12 - j) and T(12 - j)

After layer 11 we add ``k0``, alpha, c0 and T0, and then ``w1``. The public part of that whitening (the address tweak, and alpha for encryptions) is folded into share 0 of the last half-layer register in the final pass, so the output shares are one XOR away from a register.

Decryption uses the same datapath with the reflected key set: ``w0`` and ``w1`` swap, ``k0`` becomes ``k0`` + alpha and ``k1`` becomes M times ``k0`` (for encryption ``k1`` equals ``k0``). Both key sets are derived inside the engine, share by share. Every S-box layer uses the same S-box because it is an involution. An engine therefore serves reads and writes alike, and a flag that travels with the block picks the key set.

Loop and layer schedule
~~~~~~~~~~~~~~~~~~~~~~~

An engine unrolls U physical layers. Each layer is two register stages, one per quadratic half of the S-box (see below), so one pass is 2U stages. The last stage feeds the input mux of the first layer, and a block makes 12/U passes. Physical layer p in pass q computes layer j = qU + p. A pass index travels with the block and selects the linear part, the round constant and the tweak step of every physical layer, and the tweak of each round is a fixed linear function of the address. A block thus spends 24 cycles in the loop for any U.

.. list-table::
   :header-rows: 1

   * - U
     - passes
     - stages per pass
     - layers in pass 0, 1, 2, 3
   * - 6
     - 2
     - 12
     - 0-5, 6-11
   * - 4
     - 3
     - 8
     - 0-3, 4-7, 8-11
   * - 3
     - 4
     - 6
     - 0-2, 3-5, 6-8, 9-11

The hardware S-box
~~~~~~~~~~~~~~~~~~

The S-box is S = [0, 4, 8, 13, 1, 5, 7, 6, 2, 14, 10, 11, 15, 3, 9, 12], indexed by the input nibble with bit 0 as the least significant bit. It is an involution with differential uniformity 4 and linearity 8, the best that a 4-bit permutation can have. It is built as two quadratic halves:

* half 1: y0 = x0, y1 = x1, y2 = x2 ^ x0x1, y3 = x3 ^ x1x2
* half 2: o0 = y2, o1 = y3, o2 = y0 ^ y2y3, o3 = y1 ^ y3(y2 ^ y0)

Each half has two nonlinear outputs, and each of those is one product of two linear forms with disjoint supports. That shape is what the masking below needs, and it lets every half fit in one register stage.

We could not use the S-boxes of QARMA itself. sigma0 is an odd permutation, and a composition of quadratic permutations of 4 bits is always even, so it cannot be split into quadratic halves at all. sigma1 is an even involution, but an exhaustive search over first halves of the required shape (509,760 of them, for sigma1 and for its inverse) found none whose remainder is quadratic. sigma2 is odd and is not an involution, so every layer would also need its inverse. The same search lists the involutions of the two-half shape, and S is the best of them. Because the S-box differs, the published test vectors cannot check the hardware cipher directly. They check the model's QARMA structure with sigma0, sigma1 and sigma2, and the model with S then gives the vectors that the testbench uses.

Masking
~~~~~~~

The engine uses domain-oriented masking with two shares. Every quadratic half ends in a register, because a glitch carries through any amount of logic and would otherwise combine the shares of one variable.

A nonlinear output q = lin ^ ab, with a and b linear forms of disjoint support, is held in four registers that take two fresh bits, r and r':

.. list-table::
   :header-rows: 1

   * - register
     - input
   * - A
     - lin_s0 ^ a_s0 b_s0 ^ r
   * - B
     - a_s0 b_s1 ^ r'
   * - C
     - lin_s1 ^ a_s1 b_s1 ^ r'
   * - D
     - a_s1 b_s0 ^ r

Share 0 of q is A ^ B and share 1 is C ^ D, formed in the logic of the next stage. A linear output (y0, y1, o0, o1) is registered share by share. Every register either carries its own fresh bit or holds one share of a linear output, and that is what lets two consecutive halves be composed. In the textbook form the inner-domain products go into their registers unmasked, and the next half then combines two inner products that share a variable (see S3 of the design review). The supports of a and b must be disjoint, because otherwise the cross registers B and D would hold both shares of one input bit.

Fresh bits per engine and cycle:

.. list-table::
   :header-rows: 1

   * - use
     - bits
   * - one S-box, one half
     - 4
   * - one half-layer (16 S-boxes)
     - 64
   * - 2U half-layer stages
     - 128U
   * - entry refresh
     - 64
   * - total at U = 6, 4, 3
     - 832, 576, 448

The requirements count 768 bits at U = 6. The entry refresh adds 64 to that.

Every block is refreshed as it enters: the state shares (s0, s1) become (s0 ^ R, s1 ^ R) with 64 fresh bits R. A ciphertext from memory enters as (c ^ R, R). Without the refresh a read would put public ciphertext into the first half with only the constant key shares as masks (S1 of the design review).

Keys and tweak are added linearly. A key share is added to the state share of the same index, and a public value (tweak, round constant, alpha) is added to share 0 only.

The shares meet in one place, the module ``unmask`` at the encryption output. Two share registers are loaded from the whitened output shares only when a finished encryption leaves, and the ciphertext is the XOR of those two registers alone. The output of a decryption stays in shares. In the routed netlist no combinational cone may join both shares of one variable anywhere else. A word's two shares pass through several register groups on their way to the engine, so share 0 of a bit can sit in one group while share 1 sits in another; outside the cipher's cross-domain registers, which take share 0 of one bit and share 1 of another by design, no cone may therefore reach both share domains at all. The share-separation check shows both.

The exhaustive first-order probing check of the masked S-box (``model/dom_check.py``) confirms the scheme. It probes every register input of both halves with glitches, the half 1 of the next layer fed through M, and a case of two products that share a variable. The same check reports the textbook variant as leaking.

Mask generators
~~~~~~~~~~~~~~~

Each engine has 2U + 1 slices (``mask_slice``). A slice is a 127-bit LFSR with the primitive trinomial x^127 + x + 1, stepped 64 times a cycle, so every new bit costs one XOR. Slice s feeds half-layer stage s, and slice 2U feeds the entry refresh. Each slice is placed next to the stage it feeds, to keep the 64 mask wires short. Slice s drives bits 64s + 63 to 64s of its engine's mask bus with its state bits 63:0. State bit i holds bit t + i of the sequence s(n + 127) = s(n + 1) ^ s(n), and every cycle advances t by 64, so successive cycles give successive 64-bit pieces of the sequence, the oldest bit in bit 0.

After every release of ``rst_n`` all slices are reseeded from the entropy port before traffic starts. The slices of one engine form one shift chain, which takes 32-bit beats. A beat is shifted in at the edge after the one that takes it: it enters bits 31:0 of slice 0, and bits 126:95 of slice s move into bits 31:0 of slice s + 1. After the last beat, slice s holds bits 127s + 126 to 127s of the engine's beats joined with the first beat highest, and the top 7, 9 or 13 bits of the first beat are lost (U = 3, 4 or 6). Bit 126 of every slice is set to 1 as the last beat is shifted in, so a slice never starts from zero. An engine's slices step at every edge after its last beat, and the reseed is done one cycle after both engines have their seeds. The RAM engine is reseeded first and then the NVM engine.

.. list-table::
   :header-rows: 1

   * - U
     - bits per engine, (2U + 1) x 127
     - beats per engine
     - beats in all
   * - 6
     - 1,651
     - 52
     - 104
   * - 4
     - 1,143
     - 36
     - 72
   * - 3
     - 889
     - 28
     - 56

Each engine's chain is rounded up to whole beats, and the count is fixed in the RTL, so every reseed takes exactly the beats in the table. With ``ent_valid`` held high the reseed ends well inside the 1,024 cycles of the RAM sweep.

Admission to the loop
~~~~~~~~~~~~~~~~~~~~~

A block in the last stage that still has a pass to go always wins the first layer's input mux. A new block from the entry buffer enters only in a cycle when no block recirculates past the mux. The buffer is first in, first out and admits at most one block a cycle. The loop holds 2U blocks, each for 24 cycles, so it takes one block every 12/U cycles per channel. At U = 6 that is one word a cycle on each port.

Arrivals that are irregular at that rate can find the mux busy and wait. For example, at U = 6 blocks arriving at cycles 0, 2, 5, 9, 14, 16, 18, 22 and 27 wait 0, 0, 0, 0, 1, 0, 0, 0 and 2 cycles. The block at 14 meets the block of cycle 2 on its second pass, and the block at 27 meets those of 15 and 16.

The admission model (``model/admission.py``) explores every arrival pattern of a class from reset, with an empty loop, and gives the worst wait over patterns of any length. The class is: consecutive blocks offered to one engine at least 12/U cycles apart, at most one a cycle. The entry buffer depth counts the entry register.

.. list-table::
   :header-rows: 1

   * - U
     - worst admission wait (cycles)
     - entry buffer depth (blocks)
     - shortest pattern reaching the worst wait (blocks)
   * - 6
     - 11
     - 6
     - 67
   * - 4
     - 7
     - 3
     - 16
   * - 3
     - 5
     - 2
     - 8

Note that the worst case at U = 6 needs a long run at exactly the full rate, in which every idle mux slot pushes later blocks back. Strictly periodic arrivals at the full rate wait at most 1 cycle. Blocks offered closer than 12/U cycles (for example a read that follows a write block) are outside the class. The entry buffer then fills and ``in_ready`` holds the scheduler, nothing is lost, and the bound does not apply. With one extra block of burst allowed, the worst wait at U = 6 grows to 13 cycles.

RAM read latency
----------------

The requirements allow 28 cycles from the address phase to the data. An uncontended read with an empty loop uses all 28 at every U:

.. list-table::
   :header-rows: 1

   * - edge
     - what is registered
   * - 0
     - the address phase, in ``ahb_port``
   * - 1
     - the address, in the SRAM's port 0 (data appear after the falling edge)
   * - 2
     - the read data and check byte, in the RAM controller's read register
   * - 3
     - the read data, in the cipher's entry register, with the refresh
   * - 4 to 27
     - the 24 half-layer registers
   * - 28
     - ``hrdata`` in the master (one XOR of key share and one select after the edge-27 register)

The read register at edge 2 was added after the first clock tree (review row L2). Before it the SRAM data, which arrive after the falling edge of cycle 1, had to cross from the lower row to the RAM engine in the band within half a period, and missed by 1.14 ns. No cycle is spare now, so any further register on this path breaks the requirement. The syndrome of the read register is computed beside the data path. A read that waits at the mux adds its admission wait to the 28 cycles.

Memory
------

The RAM window holds 16 KB, which is 2,048 blocks. Block index bits 1:0 select the bank, so consecutive blocks interleave over the four banks, and bits 10:2 select the row.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - contents
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um)
     - 8
     - ciphertext, banks 0 to 3, two macros per bank (bits 31:0 and 63:32)
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (455.3 x 446.46 um)
     - 2
     - check bytes, banks 0 and 1 in the first, banks 2 and 3 in the second

The macros cover 2.683 mm2. Each one sits behind a wrapper (``sram_data``, ``sram_check``). Only port 0 is used, port 1 is disabled with its inputs tied, and every macro is deselected while ``scan_mode`` is high.

The check byte is a Hsiao (72,64) code over the ciphertext. Data bit j has an 8-bit column of the parity-check matrix. Bits 0 to 55 take the 56 byte values of weight 3 in ascending order (0x07, 0x0B, 0x0D, ...), bits 56 to 63 take the eight smallest values of weight 5 in ascending order (0x1F, 0x2F, ..., 0x57), and check bit i has the column with only bit i set. Check bit i is the parity of the ciphertext bits whose column has bit i set. There is no inversion, so ciphertext 0 with check byte 0 is a codeword. The engine corrects nothing. Any nonzero syndrome sets alarm cause bit 0 and the read data are still returned.

After every release of ``rst_n`` the RAM controller writes the zero codeword to every row. Two banks share one check macro, so the sweep takes 1,024 cycles rather than 512. Without it the first partial write after power-up would read random bits and raise the alarm with probability 255/256 (R5 of the design review). A block that was never written after the reset decrypts from ciphertext 0.

Scheduler
---------

The rules of the scheduler (in-flight table, forwarding of pending writes to reads, write order, the RMW lock, read-ahead and its cancellation, memory port arbitration, key drain and start-up gating) are given in the note "Bus ports and scheduler". What they must achieve at the ports is in the interface specification, under its ordering and resource sections.

Clocks, resets and start-up
---------------------------

Clocks
~~~~~~

``clk`` (10 ns) drives everything except the ring node, and ``clk_ring`` (40 ns) drives the ring node only. The two are asynchronous. Settings and status cross between them by a four-phase request and acknowledge handshake, with two-flop synchronizers (``cell_sync2``) on the request and acknowledge and data that stay stable while the request is high. No other signal crosses. The first stage of a synchronizer feeds only its second stage and, after scan insertion, the scan input of the next flop in its chain.

The ``clk`` tree is the tree builder's: 10 to 13 levels of clkbuf_16 at the slow corner, 4.2 to 4.4 ns of insertion at the tree stage and 0.2 to 0.3 ns of skew, with each register's clock slew held under 0.15 ns there. Each SRAM's clock buffer stands in a gap or the pin channel, within 80 um of its clock pin. Port budgets count from the registers' mean arrival, so a port path loses its register's offset from the mean plus 5% of that register's whole insertion, at both corners, and a register path loses 5% of the tree's unshared part (run record "Repeater strips, the NVM window's read stage and the clock tree").

Resets
~~~~~~

``rst_n`` and ``rst_ring_n`` are asserted asynchronously and released synchronously to their own clocks by the system, as HRESETn is. Each resets its domain directly, without a synchronizer of its own, and its release is timed as recovery and removal against an input delay. This is why an address phase in the first cycle after ``rst_n`` rises is captured (R7 of the design review). What each reset clears and keeps, and its minimum length, are in the interface specification. The lengths come from the handshake:

* ``rst_n`` must last 16 ``clk`` cycles (160 ns, four ``clk_ring`` cycles). While it is low the core side holds its request and acknowledge lines low. The ring side may be in the middle of a transfer with one of its own lines high. It sees the core's lines fall after its two synchronizer stages plus up to one cycle of phase, which is three ``clk_ring`` cycles, and returns to idle at the next edge. If the core left reset earlier, its freshly cleared synchronizers would pick up the ring side's stale line and complete a transfer that never started.
* ``rst_ring_n`` must last 2 ``clk_ring`` cycles (80 ns). Assertion clears the ring node at once. The core side sees the ring side's lines fall within three ``clk`` cycles (30 ns) and is back at idle long before the ring node leaves reset. The second cycle covers the ring node's synchronous release.

No port takes a transfer while the logic behind it is in reset. The ring node's ``CONFIG`` register survives ``rst_n``, and the core keeps its copy of ``CONFIG`` through ``rst_ring_n``.

Start-up
~~~~~~~~

After ``rst_n`` rises the ports capture address phases at once, but every data phase waits until start-up is done: all mask slices reseeded and the RAM sweep finished. ``key_ready`` stays low until then too. Keys arrive in eight indexed beats per channel and are committed only when complete and in order (R6 of the design review). Both keys and their valid flags are cleared by ``rst_n``, and a transfer to a window without a valid key gets the ERROR response.

Test modes
~~~~~~~~~~

The block has full scan with 16 chains: 15 in the ``clk`` domain and one in the ``clk_ring`` domain, balanced, stitched in placement order, none ending on the first stage of a synchronizer. A chain passes from one share domain to the other only through a register that holds neither, so no scan data pin joins the two domains. The scan ports are declared in the RTL with ``scan_out`` tied low, and scan insertion connects them. In shift mode ``scan_mode`` and ``scan_en`` are high and both clocks run at 40 ns. ``scan_mode`` also deselects the SRAM macros, so a shift cannot corrupt them (the sweep after the next reset clears them anyway).

Clock gating
~~~~~~~~~~~~

Idle pipeline stages, mask slices and buffers are clock-gated with ``sky130_fd_sc_hd__sdlclkp`` behind the wrapper ``cell_clkgate``. The gate's enable is low when no valid block enters the stage and ``CONFIG`` bit 1 allows gating. Its test enable is ``scan_en``, so every gated flop shifts. Valid bits and control are never gated. Gating changes no function.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle W wide and H tall with W = 1.3 H, less a notch of W/3 by H/3 in the northeast corner that holds the TRNG and the glitch sensors. The notch takes one ninth of the rectangle, so the core is 8/9 of the bounding box.

Utilization is the final standard-cell area (taps, clock tree and repair buffers included, fill and decap excluded) over the core area less the macros, and it is 52%. Hence:

* core = A_cells / 0.52 + 2.683 mm2
* bounding box = 9/8 x core = 1.3 H^2

Our worked example uses 1.15 mm2 of final cells (0.94 mm2 synthesized plus what scan, taps, tree and repair add):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core
     - 1.15 / 0.52 + 2.683 = 4.89 mm2
   * - bounding box
     - 5.51 mm2
   * - H
     - 2.058 mm
   * - W
     - 2.675 mm
   * - notch
     - 0.89 x 0.69 mm
   * - free area (core less macros)
     - 2.21 mm2

Until the first full pass gives the final cell area, the trial outline is sized from the synthesized and scan-swapped area plus 15%. At RTL freeze the outline is fixed from the first full pass, and the flow has used that outline since (section RTL freeze).

Memory rows
~~~~~~~~~~~

Two full-width memory rows run along the south side, one pin channel apart. Each row holds three 32x512 macros and one 8x1024 macro, 3 x 683.1 + 455.3 = 2504.6 um of macro. With 20 um from the west and east core edges (so the end macros' pins stay reachable) the rest of the width is split into three gaps. At W = 2.675 mm each gap is 43.6 um. A gap narrower than about 42 um leaves too little room for the wires that pass through it, so the rows need W of at least 2.67 mm. At U = 4 (W near 2.49 mm) or U = 3 (near 2.40 mm) the rows do not fit at all.

.. list-table::
   :header-rows: 1

   * - row
     - macros
     - orientation
     - position
   * - lower
     - ``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_check01``
     - MX, port 0 pins up, facing the pin channel
     - 20 um above the south core edge
   * - upper
     - ``u_bank1_hi``, ``u_bank2_lo``, ``u_bank2_hi``, ``u_check23``
     - MX, port 0 pins up, facing the logic band
     - 40 um above the lower row's taller check macro
   * - bank 3
     - ``u_bank3_lo``, ``u_bank3_hi``, 60 um apart
     - R0, pins down
     - 20 um below the north edge, from about 320 um east of the west edge, short of the notch

Each macro keeps a halo of 10 um on its top and bottom faces and 5 um on its sides. The gaps between macros keep 31.9 um of rows, and with the pin channel and the strip along the south edge they are repeater strips: logic is kept out of them while it is placed, and the repair stages put buffers and ties there. Every net from a south pin or a macro output finds a row within about 80 um of its driver, and a long net through a gap one every 400 um at most. Each gap column has a met4 strap of each supply net. The strips count as free area. The south pins sit below the lower row's gaps and route north through them, and each port buffer stands at its pin.

The macros' abstracts obstruct met1 and met2 completely and met3 and met4 over 97% of their area, so a memory row is a wall for every signal layer. The flow's copies of the abstracts close met3 over the whole macro, since wires in the slots of the kit's obstruction touch metal inside it, and a 0.5 um strip of met3 along each macro's top and bottom edge is kept free of wires (review row L6). The upper row's three gaps and two end strips give about 485 vertical tracks. No logic goes below the top of the upper row. The pin channel carries only the lower row's port 0 wires (about 260 nets) and the south pins' wires. It is 40 um tall, which is about 120 horizontal tracks, so the wires from a gap can fan out along a macro's pin face. A cell of logic in the channel would add wires through the gaps, since all it talks to lies above the upper row (run record "One logic region above the memory rows"). The channel, the gaps and the strip along the south edge take only the buffers that repair puts on the wires across the rows, which are up to a millimetre long (review rows L7 and V2).

Regions
~~~~~~~

Macros take 55% of the core, and the 52% counts the gaps, margins, halos and the pin channel as free area. Cells can only go above the upper row, into the logic band and the strip under the notch, so those regions run at about 60% at placement. Once the tree and the repair, hold and port buffers are in, the band stands at 62.8% and the strip under the notch at 65.05% (run pass_11), just over the target; with 80% of the strip open to global placement it was 71% (run pass_5). Every region must stay under about 65%. The first plan had its band at 77%, and 74% has already failed to route in this kit (R1 of the design review).

.. list-table::
   :header-rows: 1

   * - region
     - extent
     - area, base
     - contents
   * - logic band
     - from the upper row to bank 3 and the notch, west of the notch
     - 1.23 mm2
     - both bus ports, the scheduler, both engines with their slices and keys, the key store, ``ram_ctrl`` along the upper row's pin face and bank 3, ``ring_node``
   * - strip under the notch
     - east of the notch's west edge, from the upper row to the notch, 0.89 x 0.39 mm
     - 0.34 mm2
     - ``nvm_port`` beside the NVM pins, ``entropy`` and the alarm logic beside their pins, and what the placer adds from the NVM path

The paths are not fenced. The NVM pins on the lower half of the west edge and on the east edge pull the NVM path into the lower part of the band, and the RAM pins and bank 3 pull the RAM path into the upper part. The NVM pins draw the NVM controller, half of the NVM window's bus port and half of the scheduler under the notch, so a partial blockage holds the strip below the band's density during global placement: 74% of the strip is open to the placer, which leaves room for the tree, repair, hold and port buffers (0.603 placed and 0.6505 routed, runs land_11 and pass_11). Each engine folds its pipeline so that the recirculation wire from the last stage to the first is short.

The first floorplan put the NVM path into a 300 um memory channel between the rows and the RAM path into the band above. The bus port, scheduler and engine of the NVM window then talked through the upper row, over 1,000 nets crossed it, and repair buffers that the legalizer moved off the macros landed on the far side of the wall. Its trials overflowed global routing by 140,000 to 210,000 tracks and the first full pass rested at about 120,000 router violations (review row L4). With one region above the rows, 331 nets cross the upper row, the trial overflow falls to 22,000 to 35,000 tracks with the trial's strict layer adjustments, and the detailed router closes the layout (run record "One logic region above the memory rows"). Global routing keeps 45% of met1 and 10% of met3 back for the detailed router, but only 20% of met2 and none of met4: those vertical layers carry the lower row's wires through the upper row's gaps, about 130 of them through the first gap, and with more kept back the global router sent part of them round by the next gap, up to 3 mm (run record "Vertical capacity in the gaps, port buffers and the last repairs"). The trial overflow is then 27,831 tracks (run pass_8), nearly all on met1 and met3, with no gcell edge short of free tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - west, upper half of the band
     - ``ahb_ram_*``, ``clk``, ``rst_n``
   * - west, lower half of the band
     - ``ahb_nvm_*``
   * - east, between the upper row and the notch
     - ``nvm_req_*``, ``nvm_rsp_*``
   * - notch, south-facing edge
     - ``ent_*``
   * - notch, west-facing edge
     - ``alarm_*``
   * - south
     - ``key_*``, ``ring_*``, ``scan_*``, ``clk_ring``, ``rst_ring_n``

There are about 660 pins. No pin on the west or east edge, signal or supply, lies within 100 um of the south edge, which keeps them clear of the revision's 62.56 um strip (review row V4). Signal pins are on met2 and met3, supply pins on met5.

Power grid
~~~~~~~~~~

Standard-cell rails are on met1. Vertical straps on met4 run over the cell area, and horizontal straps on met5 run across the whole core and over the macros. Each macro's met4 ring is joined from met5. The block's supply pins are on met5, and signals route on met1 to met4 only.

The static IR drop may be at most 3% per rail (48 mV at 1.60 V). Static analysis cannot tell which banks a workload uses, so every macro counts at 8 mW (80 mW for all ten) on top of the workload's own power. A top can feed the block only at the ends of its met5 straps, since met5 is the top layer and the block covers it, so the 3% is shared: fed at its strap ends alone, the block's own drop is at most 1.5% per rail, and the top's grid up to the block's edge takes the rest. The met5 straps are 5 um wide for that (run record "Met5 straps for a top that feeds their ends"). The straps that end at the notch's west face are fed from the west alone and set the worst case. The met5 straps within 100 um of the south edge end at the core edges without a pin and are fed through met4. No flat timing across a hierarchy is needed.

South-edge revision
-------------------

The key manager south of the block grows for a second key slot and takes a strip of 3% of H along the south edge. At the frozen H of 1996.48 um that is 59.9 um, rounded up to 23 rows of 2.72 um, which is 62.56 um. The revision keeps the base's coordinates and raises the die's south edge by the strip, while the north edge stays. The revision places the base's routed netlist again, less the cells that its own stages add back (taps, antenna diodes, the clock tree and every other buffer), and keeps the base's scan chains. Each cell starts from synthesis's drive (a repair cell of the base from the smallest drive of its function), and each constant input of a macro gets a tie cell of its own, a cloned constant. Its repairs change only sizes and buffers: they swap no pins and rebuild no logic, so sign-off's frozen check can hold its logic to the base's final layout. North, west, east and notch pins keep their exact positions and layers, and the south pins keep their order.

The core loses 2.670 x 0.0626 = 0.167 mm2, so utilization rises by about 4 points. With the base's macro plan moved up by the strip, the whole loss falls on the band and the strip under the notch, whose free area shrinks from 1.568 to 1.399 mm2. They then place at 0.656 and 0.676 (run land_10, commit 22f85d9), over the target, which is the risk that S5 of the design review named. The first trial of both outlines, at an earlier H and before the floorplan of one region, is described in the run record "South-edge revision, first trial placement".

Macro plan of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision keeps the base's rows, macro order, orientations, gaps and edge margins, so every gap stays where the base has it and the south pins still sit right below the gaps. What changes is the space that the base gives away between and around the macros. Each figure below follows from the pins that face that space.

In the base every upper macro stands 40 um above the top of the lower row's tallest macro, the check macro, which is 29.92 um taller than the data macros. Over the three data macros the channel is therefore 70 um. In the revision each upper macro stands one channel above the macro right below it, and the channel is sized by that macro's port 0 wires. A data macro has 80 of them (32 data in, 32 data out, 9 address, 4 mask and 3 control) on the west part of its top face and its west face, and they all turn into the gap west of the macro, so 80 wires run side by side at the gap. The base's 40 um, about 120 horizontal tracks, holds them. The check macro has 30, which fit between the two halos (20 um, about 60 tracks). In the trial global route of run south_10 at most 74 wires run side by side over a data macro and 11 over the check macro.

Port 1 of every macro is unused and its inputs are tied. It is the only port on the lower row's south face and on bank 3's north face, so both keep only their halo from the core edge, rounded up to whole rows. Bank 3's two macros stood 60 um apart, but that space carries only the 10 port 0 pins on the west face of ``u_bank3_hi`` and 6 tied pins on the east face of ``u_bank3_lo``, so two halos are enough. ``u_bank3_hi`` keeps its east end beside the alarm pins, and ``u_bank3_lo`` moves east, which widens the pocket where the RAM window's bus port sits beside its pins.

.. list-table::
   :header-rows: 1

   * - space
     - base
     - revision
     - gained (mm2)
   * - lower row above the south core edge
     - 21.76 um
     - 10.88 um
     - 0.029
   * - channel over a data macro
     - 70.34 um
     - 40.42 um
     - 0.065
   * - channel over the check macro
     - 40.42 um
     - 21.38 um
     - 0.009
   * - bank 3 below the north core edge
     - 21.38 um
     - 10.50 um
     - 0.016
   * - space between bank 3's macros
     - 60 um
     - 20 um
     - 0.018

The band and the strip under the notch get 0.137 mm2 back, against 0.12 mm2 that S5 asked for, and have 1.536 mm2 of free area against 1.568 mm2 in the base. The upper row's tops are no longer level: the data macros end at y = 957.82 um and the check macro at 998.62 um.

The NVM pins on the east edge keep their base positions, the lowest (``nvm_req_addr[0]``) at y = 1051.62 um. The check macro at the east end of the upper row is the row's tallest macro and stands right beside them. With the base's plan moved up, its top was 23 um below that pin, and the lowest 20 pins faced the gap mouth that global placement keeps clear in front of the row's east end. The narrower channel over the check macro brings that distance to 53 um (86 um in the base), so the mouth now ends below the lowest pin.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base plan moved up (land_10, 22f85d9)
     - own plan (south_10, 7cb6fa4)
     - base (pass_10, 552d8b1)
     - own plan, 70% of the strip open (south_12 and land_11, bad0ef1)
     - base (pass_11 and land_11, bad0ef1)
     - own plan, the base's routed logic (signoff_south_1, ee06177)
     - own plan, the base's routed logic at synthesis's sizes (signoff_south_4, 1127e9c)
     - base with repeater strips (base8, 93ab260)
     - own plan with repeater strips, the base8 logic (south8, 93ab260)
     - base, mended RTL (base11, a533fe5)
     - base, scan chains by share domain (base12, 6d4bb86)
     - own plan, base12's logic, placement seed 3 (south12, 47db648)
   * - density at placement, band and strip under the notch
     - 0.656, 0.676
     - 0.599, 0.638
     - 0.588, 0.604
     - 0.609, 0.599
     - 0.591, 0.603
     - 0.622, 0.602
     - 0.619, 0.607
     - 0.604, 0.572
     - 0.632, 0.603
     - 0.621, 0.516
     - 0.622, 0.516
     - 0.639, 0.563
   * - trial global-route overflow (tracks)
     - 47,724
     - 33,363
     - 27,898
     - 28,222
     - 28,391
     - not measured
     - not measured
     - 35,045
     - 52,221
     - 17,223
     - 16,719
     - 31,593
   * - placed setup and hold (ns)
     - -0.069, +0.630
     - -0.057, +0.718
     - -0.063, +0.451
     - +0.064, +0.373
     - -0.030, +0.341
     - not measured
     - not measured
     - -0.052, +0.322
     - +0.224, +0.224
     - -0.089, +0.397
     - -0.051, +0.447
     - +0.388, +0.168
   * - routed setup and hold (ns), the flow's extraction
     - not routed
     - -0.416, +0.133
     - -0.305, +0.164
     - -0.461, +0.131
     - -0.548, +0.159
     - -0.717, +0.113
     - -0.180, +0.142
     - -0.216, +0.160 (+0.012 and +0.157 at sign-off)
     - -0.554, +0.155
     - -0.043, +0.143 (+0.016 and +0.144 at sign-off)
     - -0.005, +0.162 (+0.028 and +0.157 at sign-off)
     - -0.132, +0.102 (+0.032 and +0.096 at sign-off)
   * - router violations
     - not routed
     - 39, all at the notch pins
     - 39, all at the notch pins
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - routed density, band and strip under the notch
     - not routed
     - 0.634, 0.690
     - 0.626, 0.655
     - 0.645, 0.646
     - 0.628, 0.6505
     - 0.667, 0.653
     - 0.652, 0.649
     - 0.636, 0.603
     - 0.680, 0.657
     - 0.651, 0.551
     - 0.667, 0.607
     - 0.649, 0.555
     - 0.685, 0.615

The revision routes as the base does, with all 563 pins off the south edge in their base positions. Its router violations are the same 39 markers where the notch pins meet the router's obstruction of the notch, and sign-off's routing, antenna, placement, macro and grid checks pass on it (run south_10). The routed setup misses are output paths, read data of both windows, as in the base. Sign-off's slack check finds 8 of 263 outputs short by up to 0.150 ns (5 by up to 0.155 ns in the base), and everything else met. The flow's own timing reads more of them, 114 outputs against 43. The data paths take the same 5.1 to 5.2 ns, but the bus ports' registers get their clock 0.56 to 0.63 ns after the register that the port budgets count from, against 0.49 ns in the base. The strip under the notch held the same cells as in the base in 7% less area, and the buffers after placement took it to 0.690 (south_10). Global placement then opened 70% of the revision's strip, 74 x 0.65 / 0.690, and the routed revision stood at 0.645 and 0.646 (south_12). The netlist of the mended RTL fills the strip less: with 70% its band placed at 0.649 and its detailed route did not converge at the band's corner by the notch (south9), so the revision now opens 80% of the strip, and south10 routes with no violation at 0.667 and 0.607. On base12's netlist the placer's default draw did not route (south11: 1,505 violations left by the notch's inner corner), so the revision's global placement now takes seed 3, the one of three draws that the router's routability check judged routable, and south12 routes with no violation at 0.685 and 0.615. Its routed netlist is proved equal to the base's with scan held off, and its pins off the south edge are those of the base in the routed layouts too. Placed from the base's routed logic (signoff_south_1), the revision keeps the base's cell sizes and adds its own repairs, and its routed band and strip end at 0.667 and 0.653, over the target; its frozen logic then passes at sign-off. Starting each cell from synthesis's drive, with a tie cell of its own at each constant macro input, and sizing cells for setup on sign-off's extraction in the last limit rounds, it ends at 0.652 and 0.649 with setup at -0.075 ns on 8 endpoints at sign-off (signoff_south_4, 1127e9c); the band stays 0.2 points over.

Timing
------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup corner
     - ss, 1.60 V, 100 C, with on-chip variation
   * - hold corners
     - ss as above, and the fast corner
   * - ``clk``
     - 10 ns, uncertainty 300 ps setup and 50 ps hold
   * - ``clk_ring``
     - 40 ns, asynchronous to ``clk``
   * - shift mode
     - both clocks 40 ns
   * - derate
     - 5% early and late on cells and nets, 10% on the SRAM macros
   * - crossings between ``clk`` and ``clk_ring``
     - at most 10 ns

Port budgets count from the mean clock arrival at the registers. The minimum input and output delay is 0 ns, every port is driven by ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF. Every switching port meets a buffer of its own before any logic; the input buffers are kept through timing repair.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ns)
     - clock
   * - ``ahb_ram_*``, ``ahb_nvm_*``
     - 4.5
     - ``clk``
   * - ``nvm_*``
     - 4.0
     - ``clk``
   * - ``key_*``, ``ent_*``
     - 3.5
     - ``clk``
   * - ``alarm_*``
     - 4.5
     - ``clk``
   * - ``ring_*``
     - 16 of 40
     - ``clk_ring``
   * - ``scan_*``
     - 16 of 40
     - shift mode

The SRAM macros have typical Liberty only, which is why they carry the larger derate. Every timing or power figure that rests on them is an estimate and is marked as such.

Verification
------------

The top-level testbench is self-checking and written from this specification, the interface specification and the model by someone other than the RTL's author. It runs these cases:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - workload
     - sustained bursts on both windows, the block rate, and the activity for power
   * - latency
     - uncontended RAM reads, including store then load of the same block, at most 28 cycles
   * - subblock
     - partial writes, forwarding, read-ahead cancelled by a write, irregular arrivals within the admission bound
   * - resets_core
     - ``rst_n`` alone in mid-traffic and an access in the first cycle after it
   * - resets_ring
     - ``rst_ring_n`` alone in mid-traffic and mid-frame
   * - resets_min
     - both resets at their minimum lengths, alone and together, from random states and in every cycle of a crossing
   * - keys
     - key loads broken by reset or bad beats, access before a key, key change under traffic
   * - startup
     - first store and load after reset, never-written block, ECC fault injection
   * - nvm
     - back-pressure and every NVM error case
   * - ring
     - every ring register and frames to other nodes
   * - random
     - mixed random traffic against the scoreboard

The project's own checks cover what sign-off does not measure:

* share separation on the routed netlist of both revisions (no cone joins both shares of a variable outside ``unmask``, and none but the cipher's cross-domain registers reaches both share domains)
* a scan shift simulation through every chain
* a short four-state simulation in which no control output is unknown after reset
* the floorplan check (utilization, region densities, keep-outs, pin sides, macro orientation, chains, routing layers)
* pin identity between the revisions (every pin off the south edge)
* equivalence of the revision to the base
* clock-pin slew at every corner and mode where the constraints limit it

The model's own tests cover the cipher against the published vectors, the Hsiao code, the DOM check and the admission bound.

RTL freeze
----------

The RTL is frozen at commit a183e71, after the changes that the first layout trials called for (review rows L1 to L3). The first full pass on it (run pass_2) ends with 1.066 mm2 of standard cells, taps and tree and repair buffers included and fill excluded, 13% more than the 0.943 mm2 at placement. From that area the outline rule gives:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core
     - 1.066 / 0.52 + 2.683 = 4.733 mm2
   * - bounding box
     - 9/8 x 4.733 = 5.325 mm2
   * - W
     - 2670.30 um, the memory rows' minimum (1.3 H would give 2.63 mm)
   * - H
     - 1996.48 um
   * - notch
     - 890.10 x 666.40 um
   * - core area, die area
     - 4.738 mm2, 4.837 mm2 (10.12 um and 10.88 um of margin on each side)

W and H are rounded up to whole sites and rows. The trial outline was 2670.30 x 1925.76 um, so the next pass gained 71 um of height, about 0.19 mm2, for the logic band. That pass (run pass_4), on the floorplan of one logic region, ends with 1.002 mm2 of cells, which is 48.7% of the free area. The outline stays as frozen. Coverage is part of the regular checks from freeze on. A later RTL change needs a reason from a report, a review or a failing test.
