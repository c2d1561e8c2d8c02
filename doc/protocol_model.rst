Protocol models of the scheduler
================================

The ordering and replay rules of the bus ports and the scheduler are checked with two small Murphi models before the RTL is written. They take their rules from the interface (sections "Ordering on one window" and "Requests that meet on one resource") and from the scheduler note (Bus ports and scheduler). Both live in ``model/murphi`` and run with ``make model``, which builds each model with rumur, compiles the generated C with ``-O2 -mcx16`` and runs it on four threads. A run passes only when the checker reports no error.

The two windows share nothing but the alarm and start-up logic, so each model holds one channel. A model of both would only be the product of two copies. The NVM side and the RAM side are the same in the message model, where the memory serves reads and write-backs in request order.

Models
------

``mee_msg.m`` is the message model. The bus master, the port with its read slots and read-ahead, the scheduler channel with its in-flight table and commit queue, the cipher, the memory and the keystore each act on their own and talk through bounded queues. Every receiver checks that the message fits its state, and one that does not (an answer for a slot that is not waiting, ciphertext for an entry that is not in the cipher, merge data for an entry that is not merging) is an error. One key change can happen at any point, with its drain and commit.

``sched_cycle.m`` is the cycle model of the RAM channel. One rule is one clock edge, and the bus offers at most one operation in it. The model holds the operation queue, the in-flight table with its ``latest`` bits, the commit queue, the cipher as a fixed-latency pipe, the registered memory read, the two-entry read data buffer and the write-back aging counter. The lookup of the operation at the head of the queue sees the table as it was at the start of the cycle. The only bypass is the one the note states (a read waiting for a merge is answered from it in the same cycle), and the stalls are the note's own: a waiting operation blocks the queue, a new entry waits for a free one, a memory read waits for the port and the buffer, and a write is held in the cycle in which a merge joins the commit queue.

.. list-table::
   :header-rows: 1

   * - size
     - ``mee_msg``
     - ``sched_cycle``
   * - blocks
     - 2
     - 2
   * - table entries (8 in the RTL)
     - 2
     - 2
   * - read slots (8 in the RTL at U = 3)
     - 2
     - 2
   * - operation queue
     - 2
     - 2
   * - cipher
     - one job in flight
     - 2 stages, one job a cycle
   * - key changes
     - 1
     - none

Both models use one data trick. Every write stores 0 except for one write in the run that stores 1. A read that returns the data of the wrong write then shows a 1 where a 0 was due, or the reverse, and we only need one such write to expose it. A block that was written under the old key reads back as a separate garbage value after the key changes, as the interface says (data stored under the old key is not re-encrypted).

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - at most one entry of a block has ``latest`` set, it is the youngest entry of its block, at most one entry of a block is in ``MERGE``, and a full read slot that is not dropped holds the block as the bus sees it
   * - data
     - every read is compared at its answer with the reference memory captured when the read was taken, whether it comes from memory, a table entry, a merge or a read-ahead slot. The latest complete entry of a block holds the block once no write to it is queued, and an empty channel holds the reference memory.
   * - order
     - at every write-back no older entry of the same block is still in the table
   * - deadlock
     - no reachable state in which no rule changes the state (rumur's stuttering check). Every queue is bounded, so a stuck channel fills the queue and stops the master.

The reference memory follows the interface. A write changes it at its data phase, and a read expects the value at its address phase.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (4 threads)
     - result
   * - ``mee_msg``
     - 29,429,127
     - 119,997,869
     - 164 s
     - no error
   * - ``sched_cycle``
     - 788,176
     - 3,136,470
     - 5 s
     - no error

``make -C model/murphi hazards`` runs each model once more with one rule switched off and passes only when the named property fails. These are the two counterexamples below.

Counterexamples
---------------

Read-ahead slot across a key change. The note's empty condition for a drain covers the table, the reads in flight, the cipher, the NVM side and the port's queue, but not the read slots. A block fetched ahead under the old key then stays in its slot through the commit, and the next beat of the burst, which is admitted after the commit, returns the old plaintext. The interface says that transfers after the commit use the new key. The model now drops every read slot and ends the burst at the commit (``DRAIN_DROPS_SLOTS``), so the beat misses and fetches the block again. With that rule off, the run fails on "full read slot holds the block".

.. list-table::
   :header-rows: 1

   * - cycle
     - window
     - operation
     - address
     - data
   * - 0
     - RAM
     - INCR read, NONSEQ, word
     - 0x000
     - any
   * - 1 to 28
     - RAM
     - wait states, read-ahead of 0x008 starts after the first beat
     -
     -
   * - after read-ahead data for 0x008 has arrived
     - key port
     - full load of the RAM key, beats 0 to 7
     -
     -
   * - after ``key_ready`` rises again
     - RAM
     - SEQ read, word (the burst continues through 0x004)
     - 0x008
     - decryption of the stored ciphertext under the new key

The testbench holds the burst open across the key load. The beat at 0x008 must not return the value that the old key gives.

Merge against a whole-block write. When a merge leaves the cipher it joins the commit queue, and a whole-block write to the same block that was waiting for it is taken in the same cycle. Both would join the queue at once, so the note holds the write for one cycle (``MERGE_STALLS_WRITES``). With that stall off, the run fails on "commit queue overflow" in the cycle model.

.. list-table::
   :header-rows: 1

   * - cycle
     - window
     - operation
     - address
     - data
   * - 0
     - RAM
     - word write (partial, a new ``MERGE`` entry)
     - 0x000
     - any
   * - 2 to 30
     - RAM
     - word writes to 0x000 and 0x004 in back-to-back cycles (one whole-block write), started so that it reaches the head of the queue in the cycle the merge leaves the cipher
     - 0x000, 0x004
     - any

The cycle model uses a two-stage cipher, so in its trace the pair is offered at cycle 4 and meets the merge at cycle 5. In the RTL the cipher takes 24 cycles, and a directed test should sweep the start of the pair over cycles 2 to 30. Afterwards a read of 0x000 must return the whole-block write.

Decisions
---------

The note and the interface leave some things open, and the models had to pick one:

* Read slots at a key commit. The commit drops every read slot and ends the burst's read-ahead, as above and as the note's drain rules say.
* A word pair is one operation. The hold register turns two back-to-back word writes into one whole-block write, so the models send the pair as one step and do not model a partner admitted during a drain separately.
* A non-sequential read drops every slot at its address phase, even when it then has to wait for a free slot because the dropped slots are still waiting for their data.
* A read slot of an INCR burst is freed when its beat is answered. WRAP bursts, which keep their slots, are not modelled.
* The expected data of a read-ahead beat is taken when the beat is admitted, not when the block was fetched. No write can come between them because a write drops every slot.
* Write-back encrypts with the key current at the cipher. Because the drain waits for the table to empty, the old and new key never meet in the cipher.

Limits
------

Left out of both models: reset and start-up, the ERROR responses (no key, bad size or address), NVM read and write errors with their alarm causes, the start-up sweep and bank conflicts in the RAM controller, the 12/U admission of the cipher loop and its 24-cycle latency, the ring and ``CONFIG`` (read-ahead is always on) and more than one read-ahead block per burst. The cycle model also leaves out the key change, which the message model covers. Rumur's ``liveness`` check (every state can reach an empty channel) did not finish within a minute on a 3.5-million-state configuration of the message model, so deadlock rests on the stuttering check alone. That check finds a channel that is stuck with the master blocked, but it would miss a livelock in which some rule keeps changing the state.
