Register names of the cipher engines
====================================

Every register that holds masked data in a cipher engine carries its share domain at the end of
its name, so that the share-separation check can map each register of the netlist to a variable
and a share. The rule below covers the engine (``cipher``) and the key store (``keystore``).
Synthesis may add a suffix such as ``_reg`` and a bit index, and flattening puts the instance
path (``u_ram_cipher.`` or ``u_nvm_cipher.``) in front. The check must strip both and match on
what remains.

Pipeline registers
------------------

Physical layer ``p`` of an engine (0 to U-1) is the generate block ``u_layer[p]``. Its first
half ends in the ``h1_*`` registers and its second half in the ``h2_*`` registers. Every group is
32 bits wide, and bit ``2n+k`` belongs to S-box ``n`` (state bits ``4n+3`` to ``4n``).

.. list-table::
   :header-rows: 1

   * - register
     - variable
     - share
   * - ``u_layer[p].h1_pass_s0``, ``u_layer[p].h1_pass_s1``
     - output ``y_k`` of S-box ``n`` in half 1 of layer ``p``
     - 0, 1
   * - ``u_layer[p].h1_inner_s0``, ``u_layer[p].h1_cross_s0``
     - output ``y_(k+2)`` of S-box ``n`` in half 1 of layer ``p``
     - 0
   * - ``u_layer[p].h1_inner_s1``, ``u_layer[p].h1_cross_s1``
     - output ``y_(k+2)`` of S-box ``n`` in half 1 of layer ``p``
     - 1
   * - ``u_layer[p].h2_pass_s0``, ``u_layer[p].h2_pass_s1``
     - output ``o_k`` of S-box ``n`` in half 2 of layer ``p``
     - 0, 1
   * - ``u_layer[p].h2_inner_s0``, ``u_layer[p].h2_cross_s0``
     - output ``o_(k+2)`` of S-box ``n`` in half 2 of layer ``p``
     - 0
   * - ``u_layer[p].h2_inner_s1``, ``u_layer[p].h2_cross_s1``
     - output ``o_(k+2)`` of S-box ``n`` in half 2 of layer ``p``
     - 1
   * - ``u_entry.entry_s0``, ``u_entry.entry_s1``
     - bit ``b`` of entry ``e`` of the entry buffer (index ``64e+b``)
     - 0, 1
   * - ``u_unmask.hold_s0``, ``u_unmask.hold_s1``
     - ciphertext bit ``b`` (the unmasking module)
     - 0, 1

A nonlinear output ``q`` is held in four registers. The inner registers hold ``lin ^ a b ^ r``
within one share. The cross register ``h*_cross_s0`` holds share 0 of ``a`` times share 1 of
``b``, masked with a fresh bit, and counts as share 0 of ``q`` because share 0 of ``q`` is
``inner_s0 ^ cross_s0``. ``h*_cross_s1`` holds the opposite product and counts as share 1. These
cross registers are the only registers whose input cone sees both share domains, and it sees
them for two different variables.

The rest of each stage (``h1_valid``, ``h1_addr``, ``h1_tag`` and the same for ``h2``) holds
public data, as do the entry buffer's ``occupied``, ``entry_decrypt``, ``entry_addr`` and
``entry_tag`` and the ``ct_*`` registers.

Control copies
--------------

The pass index, the direction and the loop-mux decision each select a whole 64-bit datapath. They
are held in eight copies, one per group of eight state bits, so that no copy drives more than a
few dozen loads. Each copy is a register of its own in its own ``always`` block and carries a
``keep`` attribute, because synthesis would otherwise join registers that always hold the same
value. All of them hold public data.

.. list-table::
   :header-rows: 1

   * - register
     - content
   * - ``u_layer[p].g_h1_control[g].pass``, ``u_layer[p].g_h2_control[g].pass``
     - pass index of the block in the stage
   * - ``u_layer[p].g_h1_control[g].decrypt``, ``u_layer[p].g_h2_control[g].decrypt``
     - direction of the block in the stage
   * - ``g_loop[g].select``
     - a block recirculates into layer 0 in this cycle
   * - ``g_loop[g].pass``
     - pass index of the block entering layer 0 (0 for a block from the entry buffer)
   * - ``u_layer[U-1].g_exit.early_valid``, ``early_decrypt``
     - a block in its final pass is in the first half of the last layer (``next_valid``,
       ``next_decrypt``)
   * - ``u_layer[U-1].g_exit.final_valid``, ``final_decrypt``
     - the same block in the second half (``out_valid``, ``out_decrypt``)
   * - ``u_layer[U-1].g_exit.g_load[g].load``
     - the unmasking registers load in this cycle (copies 8 and 9 load ``ct_addr``, ``ct_tag``
       and ``ct_valid``)

Group ``g`` covers state bits ``8g+7`` to ``8g``. The pop of the entry buffer is derived from
``g_loop[g].select`` in ``4 x depth`` copies, each serving one slice of the entry bits.

Keys
----

The key store registers end in ``_share0`` or ``_share1``. The committed keys are
``ram_w0_share0`` to ``nvm_k0_share1``, and a load in progress is collected in its channel's
``ram_load_w0_share0`` to ``ram_load_k0_share1`` or ``nvm_load_w0_share0`` to
``nvm_load_k0_share1`` (the low half of ``k0`` share 1 only, because beat 7 commits directly). The variable is the key word and bit, with the same key
word and bit in both shares (``w0`` bit 5 of the RAM channel, for example).

Inside the engine, the key of layer ``j`` is added to the half-2 single-domain registers of layer
``j-1`` (``pass`` and ``inner``, never ``cross``) or to the entry register for layer 0, after it
has been moved back through the linear layer. The linear layer in front of an S-box therefore
contains no key bits, and the only key bits in any cone are those of one share. Note that from
layer 6 on the state is held with its cells in tau order, which lets forward and backward layers
share one physical layer without their cones overlapping.

The whitening key of layer 0 stays in front of the entry register. It could be added behind the
register, which would shorten the path from the SRAM read data, but the key chosen by direction
is ``w0`` or its rotation ``w1``, so a cross register of layer 0 would see bit ``i`` of one key
share next to bit ``i`` of the other. The share-separation check reports exactly that when the
key is moved (all 64 cross registers of ``u_layer[0].h1`` at U = 3). Mask and key are instead
summed before the read data arrive, which leaves one XOR on the late path.

The public part of the output whitening (the address tweak, and alpha for an encryption) is added
to share 0 of the last layer's half-2 registers in the final pass, together with the key of
layer 12. A block in its final pass never recirculates, so the value reaches only the outputs,
and ``out_share0`` is one XOR away from the registers.

Registers outside the engines
-----------------------------

The bus ports and the scheduler hold write data in shares before it reaches an engine. Most of
their registers carry the tag as well (``pending_share0``, ``entry_share1``, ``slot_share0``).
Two kinds do not. The operation queue of a bus port is an array of a packed struct, and the
netlist names its flops by bit (``u_nvm_port.queue[0][67]``). From bit 0 an entry holds the slot
(3 bits at U = 3, 4 at U = 4 and 6), share 1 and share 0 of the write data (64 bits each), the
mask, the block and the write flag, so at U = 3 bit 67 is share 0 of data bit 0 and bit 3 is share
1 of it. The scheduler's ``merge_base0`` and ``merge_base1`` hold the two shares of the block that
a partial write merges into. The share-separation check and scan stitching label both kinds by
these rules, and the check fails when a queue entry is not as wide as the layout gives.

Every labelled register and port carries its share domain. One data bit's two shares can sit in
two groups at once (share 0 in the pending register while share 1 is in the queue, or a merge base
and a scheduler entry), where names do not pair them, so the check also holds every cone to one
domain: a cone that reaches share 0 of any variable and share 1 of any variable fails, except at
the cipher's cross-domain registers (``h1_cross_s0/1``, ``h2_cross_s0/1``), which hold the
product of share 0 of one bit and share 1 of another and keep the rule of one variable. Scan
stitching holds its chains to the same rule.

The read data ports are endpoints of the check: bits 31:0 of ``ahb_ram_hrdata`` and
``ahb_nvm_hrdata`` carry share 0 and bits 63:32 share 1, and the cone of a share-0 bit must not
reach share 1 of any variable.

Where the shares meet
---------------------

Only ``u_unmask`` combines both shares of one variable: the ciphertext output ``ct_data`` is
``hold_s0 ^ hold_s1``, and the two registers load only when a finished encryption leaves. The
check must exempt this module and nothing else.
