Interface of linosa-mee
=======================

linosa-mee sits between the bus matrix and the memories of the secure element. The CPU writes every RAM and NVM word in two Boolean shares, the engine encrypts it with a masked QARMA-64-class cipher that takes the block address as tweak, and only ciphertext reaches the SRAM macros or the NVM controller. Reads run the same path backwards and return the word still in two shares. This page gives what is seen at the ports and in the ring registers, fully enough to build a testbench from. The specification gives the reasons and the sizes.

Data units
----------

A word is 32 bits. A block is 64 bits, two words at byte offsets 0 and 4 of an 8-byte aligned address, with byte lanes little-endian. The bus carries one word per transfer in two shares. Bits 31:0 of ``hwdata`` and ``hrdata`` are share 0 and bits 63:32 are share 1, so the word is ``hwdata[31:0] ^ hwdata[63:32]``. The byte lanes of each share follow the AHB rules for ``haddr[1:0]`` and ``hsize``. Shares of read data from memory are freshly masked, and a read answered from a pending write returns the written bytes in the shares that they came in, so a testbench compares only the XOR of the two shares.

The tweak of a block is the 64-bit value ``{32'h0, A}``, where ``A`` is the byte address of the block in its window (bits 2:0 zero). The RAM window and the NVM window each have their own key.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output changes only after that edge. Clock and reset ports carry no prefix.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, released synchronously to ``clk``
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_ring_n``
     - in
     - 1
     -
     - ring reset, active low, asserted asynchronously, released synchronously to ``clk_ring``
   * - ``ahb_ram_hsel``, ``ahb_ram_haddr``, ``ahb_ram_htrans``, ``ahb_ram_hwrite``, ``ahb_ram_hsize``, ``ahb_ram_hburst``, ``ahb_ram_hprot``, ``ahb_ram_hmastlock``, ``ahb_ram_hready``, ``ahb_ram_hwdata``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 1, 1, 64
     - ``clk``
     - AHB-Lite slave, RAM window
   * - ``ahb_ram_hreadyout``, ``ahb_ram_hresp``, ``ahb_ram_hrdata``
     - out
     - 1, 1, 64
     - ``clk``
     - AHB-Lite slave, RAM window
   * - ``ahb_nvm_*``
     - 
     - 
     - ``clk``
     - the same set for the NVM window
   * - ``nvm_req_valid``, ``nvm_req_addr``, ``nvm_req_write``, ``nvm_req_wdata``
     - out
     - 1, 32, 1, 64
     - ``clk``
     - request channel to the NVM controller, ciphertext
   * - ``nvm_req_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``nvm_rsp_valid``, ``nvm_rsp_rdata``, ``nvm_rsp_error``
     - in
     - 1, 64, 1
     - ``clk``
     - response channel from the NVM controller
   * - ``nvm_rsp_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``key_valid``, ``key_data``, ``key_channel``, ``key_index``
     - in
     - 1, 32, 1, 3
     - ``clk``
     - key beats from the key manager
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``ent_valid``, ``ent_data``
     - in
     - 1, 32
     - ``clk``
     - entropy from the TRNG
   * - ``ent_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``alarm_fault``, ``alarm_cause``
     - out
     - 1, 4
     - ``clk``
     - fault alarm and its causes
   * - ``ring_din``, ``ring_sof_in``
     - in
     - 8, 1
     - ``clk_ring``
     - register ring input
   * - ``ring_dout``, ``ring_sof_out``
     - out
     - 8, 1
     - ``clk_ring``
     - register ring output
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 16
     -
     - scan shift enable, test mode, chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, tied low in the RTL and connected by scan insertion

``scan_mode`` and ``scan_en`` must be low in functional operation. While ``scan_mode`` is high the SRAM macros are disabled.

AHB-Lite windows
----------------

Both windows are AHB-Lite slaves with the usual pipelined address and data phases. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high at a rising edge. ``hprot`` and ``hmastlock`` are accepted and ignored. Words are written and read in two shares as above.

The RAM window holds 16 KB. Bits 13:0 of ``ahb_ram_haddr`` address it, and a transfer with any of bits 31:14 set gets the ERROR response. The NVM window passes the block address ``{haddr[31:3], 3'b000}`` to the NVM controller unchanged.

Writes are posted. A write data phase normally completes with OKAY in one cycle, and the data reaches memory later. Two word writes to the two words of one block in consecutive transfers with no IDLE or BUSY cycle between them (a burst, or two single transfers back to back) are packed into one block and encrypted once. Any other write (a lone word, a halfword or a byte) is a partial write: the engine reads the block, decrypts it, merges the new bytes share by share, encrypts the result and writes it back. A partial write to the NVM window costs one NVM read and one NVM write.

Reads hold ``hreadyout`` low until the word is available. Inside INCR and WRAP bursts the port reads ahead: after the first block it fetches the following blocks of the burst (a WRAP burst's critical block first, an INCR burst of undefined length up to 7 blocks ahead of the beat at U = 3 and 15 at U = 4 and 6), never across a 1 KB boundary, at one block every 12/U cycles. Blocks fetched ahead and not used are dropped. A write to a block that was read ahead cancels that block, and a later read of it fetches it again.

The ERROR response takes two cycles as AHB-Lite requires, raises no alarm, and changes no memory. A transfer gets ERROR when:

* its window's channel key is not valid (after ``rst_n``, until the first complete key load of that channel);
* ``hsize`` is larger than a word (3'b011 and above);
* its address is not aligned to ``hsize``;
* it addresses the RAM window above 16 KB;
* it is an NVM read (or the read half of an NVM partial write) whose NVM response has ``nvm_rsp_error`` set. For a partial write the AHB transfer has already completed; the write-back is cancelled and the error is reported as in the alarm section.

Timing figures
--------------

U is the number of S-box layers that each engine unrolls (3 in this build). It can be read in the ring register ``PARAM``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - RAM read latency, uncontended, empty engine, from the rising edge that samples the address phase to the edge at which the master samples ``hrdata`` with ``hreadyout`` high
     - at most 28 cycles
   * - sustained writes, bursts of words on one window
     - one word per cycle, one block every 12/U cycles
   * - sustained burst reads, after the first block
     - one word per cycle, one block every 12/U cycles, on the RAM window. On the NVM window, inside fixed-length bursts; in an undefined-length INCR burst the rate depends on the controller's latency. A block can wait one cycle at the cipher's input, so one interval of a burst can take 12/U + 1 cycles.
   * - both windows at once
     - each window keeps its own rate

A read of a block that has a write still pending (posted and not yet in memory) is answered from the pending write's data and also meets the 28-cycle bound, for a whole-block write and for a partial write. On the NVM window a partial write first reads its block, and a read behind it is answered within 28 cycles of that read's response where that comes later.

Ordering on one window
----------------------

Each window behaves as one memory in program order. A read returns the data of the latest write to the same bytes that completed its data phase before the read's address phase, on the same window. Writes to one block reach memory in their order. A partial write and a read of the same block see each other in bus order. A read-ahead block that a later write touches is fetched again. The two windows are separate memories and are not ordered against each other.

NVM controller port
-------------------

The request and response channels are valid/ready channels: a beat moves on a rising edge where both are high, and a valid beat holds its contents until it moves. Every request gets exactly one response, in request order, writes included. For a write the response data is ignored and ``nvm_rsp_error`` reports the failure of the write. At most eight requests are outstanding. Requests carry ciphertext and the block byte address. ``nvm_rsp_ready`` is low while the engine cannot take a response (for example while the NVM engine's entry buffer is full), and the controller then holds its response. The controller must answer every request within 1,000 cycles. Responses that arrive after ``rst_n`` for requests sent before it are dropped, which relies on that bound because no new request is sent until start-up is done.

A read error cancels the transfer that needed the data: a bus read gets ERROR, a partial write is not written back. A later read of the block returns it without the cancelled write's bytes. A write error, or the cancelled write-back of a partial write, cannot be reported on the bus because the write was posted, so it sets a cause bit and the alarm.

Key port
--------

A channel key is eight 32-bit beats, ``w0`` and ``k0`` in two shares each. A beat moves when ``key_valid`` and ``key_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - ``key_index``
     - bits
   * - 0, 1
     - ``w0`` share 0, bits 31:0 and 63:32
   * - 2, 3
     - ``w0`` share 1, bits 31:0 and 63:32
   * - 4, 5
     - ``k0`` share 0, bits 31:0 and 63:32
   * - 6, 7
     - ``k0`` share 1, bits 31:0 and 63:32

``key_channel`` is 0 for the RAM window and 1 for the NVM window. A load is committed only when the eight beats of one channel have arrived in index order 0 to 7. A beat with index 0 always starts a new load. Any other beat that is not the next expected one (a wrong index or a different channel) is taken and dropped, the partial load is discarded, and the next load must start again at index 0. ``rst_n`` discards a partial load and clears both keys. Before beat 7 is taken, the engine stops admitting new transfers on that channel and waits until the channel has drained. The drain starts when beat 6 is taken, and the channel admits no transfer from then until beat 7 is taken or the load is discarded. A transfer is admitted when its data phase proceeds, so a transfer whose address phase was sampled but whose data phase is held (``hreadyout`` low) by the drain is not yet admitted. ``key_ready`` is low during the drain. Every transfer whose data phase completed before the commit uses the old key, and every transfer admitted after it, including one held in its data phase across the commit, uses the new key. Data stored under the old key is not re-encrypted. The commit drops the channel's read-ahead blocks and ends the read-ahead of a burst that started before it, so each later beat of that burst fetches its block again when it is read and decrypts it with the new key. ``key_ready`` is low while ``rst_n`` is low and until start-up is done.

Entropy port and start-up
-------------------------

After every release of ``rst_n`` the engine reseeds every mask generator from the entropy port and clears the RAM by writing the zero codeword to every row. ``ent_ready`` is low in the first cycle after reset, high from the second cycle until the reseed is complete, and low afterwards until the next reset. It is driven from registers only, so no path runs from ``rst_n`` to it. A testbench should offer entropy with ``ent_valid`` high and random data. The reseed takes a fixed number of beats given in the specification, and the RAM sweep takes 1,024 cycles and runs at the same time.

Transfers on either window are accepted from the first cycle after ``rst_n`` rises (an address phase in that cycle is captured), but their data phases wait with ``hreadyout`` low until start-up is done. Start-up is done when the reseed and the RAM sweep have both finished. Status bit ``READY`` in the ring register ``STATUS`` shows it. A block of the RAM window that was never written after the reset reads as the decryption of ciphertext 0 with check byte 0, which raises no alarm.

Alarm
-----

``alarm_fault`` is high while any bit of ``alarm_cause`` is high. The cause bits are sticky. They are cleared by ``rst_n`` or by writing 1 to them in the ring register ``CAUSE``.

.. list-table::
   :header-rows: 1

   * - bit
     - cause
   * - 0
     - nonzero Hsiao syndrome on any RAM block read (the read still returns the decrypted data)
   * - 1
     - NVM read error on the read half of a partial write (write-back cancelled)
   * - 2
     - NVM write error on any posted write
   * - 3
     - reserved, reads 0

Register ring
-------------

The ring carries 8-bit frames through every node of the secure element. ``linosa-mee`` is node 5. Each byte travels through the node with a latency of one ``clk_ring`` cycle, so ``ring_dout`` and ``ring_sof_out`` are ``ring_din`` and ``ring_sof_in`` delayed by one cycle except where the node answers. A frame is two bytes. The first byte has ``sof`` high and holds ``{write, node[2:0], register[3:0]}``. The second byte has ``sof`` low and holds the write data, or for a read the placeholder that the addressed node replaces with the register value. A write frame to this node updates the register when its second byte passes. Frames to other nodes pass unchanged, and a byte with ``sof`` low that does not follow a header passes unchanged.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - reset
     - bits
   * - 0
     - ``ID``
     - read
     - 0x4D
     - fixed identifier
   * - 1
     - ``STATUS``
     - read
     - 0x00
     - 0 ``READY``, 1 RAM key valid, 2 NVM key valid, 3 ``alarm_fault``, 4 RAM channel busy, 5 NVM channel busy
   * - 2
     - ``CAUSE``
     - read, write 1 to clear
     - 0x00
     - the alarm cause bits 3:0
   * - 3
     - ``CONFIG``
     - read, write
     - 0x03
     - 0 read-ahead enable, 1 clock gating enable, bits 7:2 read 0 and ignore writes
   * - 4
     - ``PARAM``
     - read
     - U
     - bits 3:0 the unroll factor U

Other register numbers read 0 and ignore writes. ``STATUS`` and ``CAUSE`` are sampled from the core domain, and ``CONFIG`` writes and ``CAUSE`` clears are carried to the core domain, by a request and acknowledge handshake. A read returns a value that is at most 12 ``clk_ring`` cycles old. A write takes effect in the core domain within 12 ``clk_ring`` cycles. While ``rst_n`` is low the core side does not answer, so ``STATUS`` and ``CAUSE`` read the last value that crossed. For about ten ``clk_ring`` cycles after ``rst_ring_n`` is released they read 0x00, until the first crossing completes. After ``rst_n`` alone the core uses ``CONFIG`` 0x03 until the next crossing (within 12 ``clk_ring`` cycles, well before start-up is done), which restores the ring's value. ``CONFIG`` lives in the ring domain and survives ``rst_n``. A change of read-ahead takes effect from the next burst. Clock gating changes no function.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock, so a domain leaves reset in a known cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum length
   * - ``rst_n``
     - both engines, scheduler, bus ports, keys and key-valid flags, a partial key load, mask generator state, alarm causes, NVM outstanding requests (responses still in flight after the reset are ignored until the reset ends), RAM contents (swept to zero after release)
     - the ring node and ``CONFIG``
     - 16 ``clk`` cycles (long enough for the ring side to see the handshake return to idle)
   * - ``rst_ring_n``
     - the ring node, ``CONFIG`` back to 0x03, a ring frame in progress, the ring side of the handshake
     - all core state, traffic continues
     - 2 ``clk_ring`` cycles

No port accepts a transfer while the logic behind it is in reset: ``hreadyout`` is high and no transfer is taken while ``rst_n`` is low, ``key_ready``, ``ent_ready``, ``nvm_req_valid`` and ``nvm_rsp_ready`` are low, and the ring passes no frame (``ring_sof_out`` low) while ``rst_ring_n`` is low. Both resets may be asserted together or in any order. After ``rst_ring_n`` alone, the core keeps its ``CONFIG`` copy until the next write from the ring.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - store then load of one block, whole-block store
     - the load returns the stored data as a read of a pending write (Timing figures)
   * - store then load of one block, partial store
     - the load returns the merged data as a read of a pending write (Timing figures)
   * - partial write against a later read of the same block
     - the read returns the merged data
   * - two partial writes to one block
     - applied in bus order, both bytes land
   * - read-ahead against a write to a fetched block
     - the fetched block is dropped, a later read returns the new data
   * - both windows at once
     - independent, each at its own rate, order between windows is free
   * - RAM reads, write-backs and the start-up sweep on one bank
     - all served, the order between different blocks is free
   * - key change against traffic
     - transfers whose data phase completed before the commit use the old key, the others the new key
   * - ring settings against traffic
     - a ``CONFIG`` write takes effect between transfers, and the order against traffic is free
   * - ``rst_n`` against a transfer
     - the transfer is lost, posted writes not yet in memory are lost, and RAM is swept to zero
