Placement at U = 3
==================

The design moved to U = 3, the unroll whose synthesized count comes nearest 85,000 cells (U = 6
gave 117,199, U = 4 104,032 and U = 3 95,015, all with registers kept). Three placed runs followed.
Between them the RTL changed twice under the rework of the bus ports, the scheduler and the
cipher, so run 3 placed 95,015 cells and runs 4 and 5 about 75,500.

Outline
-------

The outline follows the area rule, the synthesized and scan-swapped area plus 15% at 52%. On the
95,015-cell netlist that gave W = 2720.9 um, wider than the memory rows need. On the reworked
netlist (865,661 um2 scan-swapped) the rule gives less than 2.67 mm, so W is held at the
memory-row minimum of 2670.3 um and H (1944.8 um) comes from the area. The row gaps are then
41.9 um, and the strip under the notch keeps only 46,280 um2 of free area.

Reset and scan enable
---------------------

Slew repair buffers a net along one Steiner path, so the 7,532 reset pins of run 3 hung on a
chain of twenty buffers and recovery missed by 1.37 ns::

   4.500    4.500 ^ input external delay
   0.350    5.045 ^ load_slew19903/X (sky130_fd_sc_hd__buf_12)
   ...
   0.499   11.350 ^ load_slew19371/X (sky130_fd_sc_hd__buf_1)
           -1.371   slack (VIOLATED)

A fanout limit in the constraints did not help (same chain, -1.26 ns), because slew repair runs
first. The layout now builds an explicit tree for every signal net above 150 loads, clocks
excepted. The loads are split by location into four groups a level, and each group gets a buffer at
its centre. rst_n (7,784 loads) gets 853 buffers and scan_en (14,960 loads) 1,365, in five
levels. The router also buffered every reset branch against crosstalk, which no sign-off limit
asks for, and resized tree buffers down to clkbuf_1. With that turned off (in the tools folder) the
path from rst_n has 15 cells in place of 20, and the worst recovery slack before timing repair is
-1.30 ns. The rest is repeaters on the upper levels, where a branch spans a millimetre and the slew
limit of 0.5 ns at the slow corner needs a buffer about every 300 um.

Timing repair
-------------

Setup repair after placement is bounded to 3% more cell area. In run 4 and run 5 its first
steps took the worst path from -9.22 ns to -3.92 ns and from -6.30 ns to -3.96 ns, but its later
steps made things worse, and the full timing at the end read -16.4 and -20.3 ns with 16 to 18%
more area, so the repair took everything back. A rerun of run 5 with sizing alone was taken back
too (-10.93 ns when timed in full, 7.4% more area), and its figures equal those of run 5.

The failing paths are in the RTL.

* Run 3: ``ahb_nvm_hwrite`` to ``u_nvm_port.queue[0][157]``, -6.76 ns. The input keeps 5.2 ns
  after its 4.5 ns budget and meets 23 cells and nine slew buffers on the way into the
  operation queue.
* Run 4: ``ahb_nvm_haddr[2]`` to ``u_nvm_port.queue[1][57]``, -9.22 ns, the same queue.
* Run 5: ``u_nvm_port.queue_head`` to ``u_sched.u_nvm.entry_share1[4][0]``, -6.30 ns. The queue
  head selects an entry (one clkbuf_4 and five slew buffers in series) and the scheduler's entry
  write enable fans out behind an and3_4 and inv_6 to six more slew buffers, 39 cells in all.

The slew chains on these wide selects and enables are the same fault as on the reset. A tree limit
nearer 50 loads would cover them, which has not been tried.

Congestion
----------

The congestion map of run 3 shows the upper row's gaps, the west edge beside the upper row, the
strip under the notch and the middle of the memory channel over capacity. The register names show
why. Most of the NVM engine's registers were placed in the band and under the notch, and two
thirds of the scheduler's in the channel, which is the reverse of the plan, so the two paths cross
through the upper row.

Region guides for the units were tried. The router treats every region that holds cells as a fence
closed to all other cells (the placer says so when it reads one), and only registers carry their unit's name after flat
synthesis, so a fence would keep each unit's logic out of its own registers' area. The guides
were therefore dropped. Soft blockages in front of every gap and row end (40 um deep, 15 um past
each side) are set for global placement and removed after it.

On the reworked netlist the outline is narrower and denser, and the map got worse. The worst gcell
is the mouth of the upper row's first gap (759.0, 800.4), at 1370% of what detailed routing can
fill, and 46.5% of the die is over 100%::

   Total          1432474       1408485           98.33%            31 / 24 / 300825

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
     - run 5
     - target
   * - synthesized cells
     - 95,015
     - 75,760
     - 75,342
     - about 85,000
   * - W x H of the core (um)
     - 2720.90 x 2094.40
     - 2670.30 x 1947.52
     - 2670.30 x 1944.80
     -
   * - placed WNS, slow corner, func (ns)
     - -6.760
     - -9.217
     - -6.295
     - -0.5 or better
   * - placed TNS (ns)
     - -26,792
     - -13,425
     - -15,072
     -
   * - hold WNS, slow corner (ns)
     - 0.045
     - 0.100
     - 0.029
     -
   * - worst recovery from rst_n (ns)
     - -1.371
     - -1.298
     - not read
     -
   * - global route overflow (tracks)
     - 184,599
     - 290,423
     - 300,825
     - zero
   * - utilization
     - 0.522
     - 0.546
     - 0.542
     - 0.52
   * - memory channel density
     - 0.659
     - 0.716
     - 0.695
     - 0.65
   * - logic band density
     - 0.691
     - 0.752
     - 0.772
     - 0.65
   * - strip under the notch density
     - 0.638
     - 0.891
     - 0.836
     - 0.65
   * - final cell area (um2)
     - 1,242,801
     - 1,059,221
     - 1,049,116
     -
   * - buffers from electrical repair
     - 19,835
     - not kept
     - 16,551
     -
   * - layout run time
     - 48 s
     - 2 min 15 s
     - 2 min 30 s
     -

Run 3 is the flow as it stood. Run 4 adds the trees, the crosstalk setting, the gap mouths and
timing repair. Run 5 repeats run 4 on the next netlist with the repair kept from rebuilding
logic.

Open
----

* The three regions are over 65% on every run. With W held at 2.67 mm the cells need about 73%
  of the free area of the channel, band and strip together, so the target cannot be met at this
  outline. The area rule counts the gaps, margins and strips beside the macros as free area.
* The NVM and RAM paths are not guided into their regions. That needs a partition of all cells,
  logic included, by unit, or a placer with soft guides.
* Timing repair is taken back on every run, and the RTL paths above stay 6 to 9 ns short.
* The slew limit of 0.5 ns over the whole block causes most of the 16,551 repair buffers.
* The early sign-off run on the placed design fails its sdc check. The constraints give delays to
  rst_n, rst_ring_n and the scan ports in func mode, and to every other port in shift mode,
  where the locked limits give no budget.
* No clock tree, no hold repair at the fast corner and no detailed route were run.
