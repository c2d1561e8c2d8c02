Bus ports and scheduler
=======================

Each window has its own bus port (``ahb_port``) and its own half of the scheduler (``sched_channel``), and the two halves share nothing but the alarm and start-up logic in ``sched``. The port turns AHB-Lite transfers into block operations, and the scheduler turns block operations into cipher passes and memory accesses. This note gives the rules that both follow, because the ordering guarantees of the interface rest on them.

Block operations
----------------

The port hands the scheduler one operation per cycle through a two-entry queue, in bus order. An operation is a read of one block or a write of some bytes of one block.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``op_write``
     - 1 for a write, 0 for a read
   * - ``op_block``
     - block address (``haddr[13:3]`` for RAM, ``haddr[31:3]`` for NVM)
   * - ``op_mask``
     - byte enables of the block, ``8'hFF`` for a whole-block write
   * - ``op_share0``, ``op_share1``
     - write data, each word replicated into both halves of the block
   * - ``op_slot``
     - read buffer slot that receives the read data

A write with a full mask is a whole-block write. Any other write is a partial write.

Bus port
--------

Address phases are captured from the first cycle after reset. A transfer is admitted when its data phase may proceed, which needs start-up done and no key drain on its channel. Static errors (size above a word, misalignment, RAM address above 16 KB) and a channel key that is not valid give the two-cycle ERROR response at admission, and nothing reaches the scheduler.

A read is admitted at the edge that samples its address phase when the queue and a slot are free, so the operation reaches the scheduler in the next cycle. Otherwise it is admitted from the address register one or more cycles later.

The queue counts its room before the pop of the same cycle, so what the port pushes never waits on the scheduler's decision in that cycle. A full queue therefore takes a new operation one cycle after the scheduler accepts one.

Writes complete in one cycle while the queue has room. A word write whose next address phase (sampled at the same edge as its data) is a word write to the other word of the same block is held in a one-block hold register. The partner is then admitted even during a key drain, and the two words leave as one whole-block write. Every other write leaves as a partial write. Two word writes with an idle cycle between them are therefore two partial writes. To keep the bus inputs off long paths, the packing decision is taken from registers a cycle after the second address phase: a word write followed by another write waits one cycle in a pending register before it leaves, while a write followed by a read or an idle cycle leaves at once. The bus sees no difference. A sequential read beat is looked up in the read slots at the address that follows the previous beat, as AHB-Lite requires it to carry.

The port has 8 read slots at U = 3 and 16 at U = 4 and 6, enough for the blocks ahead of the beat to cover a RAM read's 28 cycles at the cipher's rate (7, 10 and 14 blocks are needed at U = 3, 4 and 6). Each is free, waiting for data, or full, and a waiting slot can be marked as dropped. A read that is not a sequential beat of the current burst drops every slot, then takes a free slot and issues a read. A sequential beat looks its block up among the slots. A hit waits for the slot to fill, and a miss issues its own read and stops read-ahead for the rest of the burst. A slot that receives an error answers its beat with ERROR.

Read-ahead runs while ``CONFIG`` bit 0 is set, after the first beat of an INCR or WRAP burst. It issues one block every 12/U cycles in burst order, the critical block of a WRAP first, for fixed-length bursts up to the last block of the burst and for undefined-length INCR up to the 1 KB boundary. It waits while no slot is free, so at most 7 blocks (15 at U = 4 and 6) are fetched ahead of the beat being read. A key drain frees every slot but the one that the waiting beat owns and ends the read-ahead of the burst, so the later beats miss and each fetches its own block under the new key. Read-ahead also stops when the burst ends (an address phase that is neither SEQ nor BUSY) and on a miss as above. An INCR burst frees the slot of a block once the beats have moved past it. A WRAP burst keeps its slots until it ends, because its last beat can come back to the critical block. A write drops every slot, so a block fetched ahead is never used after a write and is fetched again by a later read.

Scheduler tables
----------------

Each channel keeps an in-flight table with one entry per write, from its admission until its ciphertext is accepted by the memory side. Reads take no entry. A write holds its entry for about 30 cycles (queued, 26 in the cipher and the write-back), and the cipher takes one block every 12/U cycles. The table therefore has ceil(32U/12) entries.

.. list-table::
   :header-rows: 1

   * - U
     - cipher rate (cycles per block)
     - entries
   * - 3
     - 4
     - 8
   * - 4
     - 3
     - 11
   * - 6
     - 2
     - 16

When bursts arrive faster than the cipher takes them, the table fills and the port's queue holds the bus. The cipher stays the bottleneck as long as the table covers its rate over the shortest lifetime of an entry, which 8 entries do at U = 3 with about two cycles to spare.

.. list-table::
   :header-rows: 1

   * - entry state
     - meaning
   * - ``FREE``
     - unused
   * - ``MERGE``
     - partial write whose block read is in flight, holding the new bytes and their mask
   * - ``QUEUED``
     - whole block of plaintext shares, waiting for the cipher
   * - ``CIPHER``
     - being encrypted
   * - ``COMMIT``
     - ciphertext in the write-back queue, waiting for the memory port

An entry also holds the block address, the byte mask, both plaintext shares and a ``latest`` bit. It holds no ciphertext. The plaintext stays until the write-back, because a read of the block is answered from it. Allocating a write sets ``latest`` in the new entry and clears it in every older entry of the same block, so at most one entry per block has it set, and a lookup uses only that one. An entry in ``QUEUED``, ``CIPHER`` or ``COMMIT`` is complete: its shares are the block as it will be in memory.

A queue of entry numbers, as deep as the table, gives the order of encryption. An entry joins it when it becomes ``QUEUED``, and the cipher takes the oldest. The cipher has a fixed latency, so the ciphertext leaves in the same order. It goes from the cipher's ciphertext register, with its entry number, into a write-back queue, and the memory side writes back from its head, taking the block address from the entry. Writes to one block therefore reach memory in bus order. The entry is freed when its write-back is taken.

A counter tracks reads between their memory request and the end of their decryption, or the taking of their error response. A read that leaves the cipher and an error response taken in the same cycle count as two ends. The channel is empty when no entry is in use, this counter is zero, the cipher is idle, the NVM side has no request outstanding and the port has nothing queued or held. The channel reports ``drained`` to the keystore when it is empty, and ``STATUS`` shows a channel as busy when it is not.

Operation rules
---------------

For an operation on block B, the scheduler looks up the latest entry of B.

.. list-table::
   :header-rows: 1

   * - operation
     - no entry of B
     - latest entry complete
     - latest entry in ``MERGE``
   * - read
     - memory read, decrypted into the slot
     - answered from the entry's shares, no memory access
     - waits
   * - whole-block write
     - new ``QUEUED`` entry
     - new ``QUEUED`` entry
     - waits
   * - partial write
     - new ``MERGE`` entry and a memory read of B
     - new ``QUEUED`` entry, merged from the latest entry's shares
     - waits

A waiting operation blocks the queue behind it, so later operations of the same window also wait. When the block read of a ``MERGE`` entry leaves the cipher, the decrypted shares are merged byte by byte with the new bytes (share 0 with share 0, share 1 with share 1) and the entry becomes ``QUEUED``. A read that has waited at least one cycle for exactly that entry is answered in the same cycle from the merge, which keeps a read after a partial write within the read latency bound. A write operation is not accepted in a cycle in which a merge enters the commit queue, because the queue takes one entry per cycle.

An operation that needs a new entry waits while the table is full. One that needs a memory read waits while the memory port cannot take it.

Memory port
-----------

The RAM controller takes one access per cycle. Reads come straight from the operation being accepted, so a read reaches the macro at the edge after its operation appears. A pending write-back uses the port in any cycle without a read, and after it has waited four cycles it takes the port ahead of reads. The start-up sweep holds the port busy until it is done.

The RAM write-back queue has four places. The cipher cannot be stopped at its output, so no read is issued while three are taken. Every cycle then writes one block back and at most one arrives, so the queue never overflows. On the NVM side the controller can hold off requests for any time, and the write-back queue has as many places as the table, which bounds it.

RAM read data go to the cipher in the cycle they arrive. When the cipher cannot take them they are kept in a two-entry buffer that has priority at the cipher input, and a new read is issued only while that buffer cannot overflow. Read data always win the cipher input over a ``QUEUED`` entry.

On the NVM side reads and write-backs share the request channel in the same way, and a write-back is complete when the NVM port takes the request. Responses return in request order. A write response is accepted at once, and its error sets alarm cause bit 2. A read response goes to the cipher when the cipher can take it. A read response with an error skips the cipher: a plain read answers its slot with an error, and the read of a ``MERGE`` entry frees the entry without writing anything and sets alarm cause bit 1.

Tags
----

Every block in a cipher carries a tag of six bits, the kind (read, merge read or write) and a slot or entry number in a field of four bits. A request to the memory side carries the same tag and the block address, because neither the RAM read data nor an NVM response carry the address that the cipher needs as its tweak. The RAM side keeps that tag for the two cycles until the data return from the controller's read register, and takes a read only while its two-entry skid buffer can hold every read still on its way.

Read responses
--------------

The scheduler answers reads on two paths. Decrypted data from the cipher, including answers from a merge, go to the port in the cycle they leave the cipher, and the port drives ``hrdata`` from them when the beat waits for that slot. Answers from a table entry and NVM read errors are stored in the slot and seen by the bus one cycle later. An answer from a table entry is not given in a cycle in which an NVM read error is answered.

The cipher announces a finished block one cycle before it leaves (``next_valid``, ``next_tag``, ``next_decrypt``). The scheduler uses that cycle to decide whether the block answers a slot, to load the merge base and mask of a ``MERGE`` entry into registers, and to tell the port the slot and the mask. The port compares the slot with the one its beat will wait on and registers the match and, per byte lane, whether the byte comes from the leaving block's lower or upper word. In the cycle the block leaves, each bit of ``hrdata`` passes one select from the cipher output, and the other inputs of that select (slot data or merge base) come from registers. The same timing holds for the slot write and the merge into the table entry.

Start-up, key drain and alarm
-----------------------------

Start-up is done once the entropy block reports the reseed done and the RAM controller reports the sweep done. It stays done until ``rst_n``. Before that no operation is accepted.

While the keystore requests a drain of a channel, the port admits no new transfer of that channel and issues no read-ahead, and operations already queued run to completion.

``alarm_cause`` bits are set by a nonzero syndrome on any RAM read (bit 0), an NVM read error on the read of a ``MERGE`` entry (bit 1) and an NVM write error (bit 2). A set wins over a clear from the ring in the same cycle.
