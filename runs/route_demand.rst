Where the routing demand comes from
===================================

Every trial so far overflows global routing by 140,000 to 210,000 tracks, and detailed routing
of the first full pass rests at about 117,000 violations. The totals of the trial global route of
run fences_1 show that this is not a few hot spots: the demand is 78% of the whole capacity on
met1 to met4 (with the adjustments 0.45, 0.35, 0.1 and 0.1), met1 alone at 98%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            312588        304958           97.56%            11 /  0 / 87667
   met2            348056        276085           79.32%             0 /  8 / 20376
   met3            363194        308416           84.92%             6 /  0 / 29813
   met4            350547        182692           52.12%             0 /  3 /  4622
   Total          1374385       1072151           78.01%            17 / 11 / 142478

We split the placed half-perimeter wire length and the global routes by the units that each net
joins (scripts run on the placed DEF and the route guides of runs ports_1 and fences_1, not
committed). The scheduler's own nets carry the most wire (14.5% of the routed length), then each
cipher engine (9% inside, and 6% more on nets through buffers at the top level), the NVM window's
bus port (6.8%) and the RAM window's (5.5%). Inside the RAM engine, nets driven by repair buffers
and inverter pairs make up 40% of the length: they carry the mask bits from the mask generator
(10%), the key shares from the key store (12%) and the tweak and pass controls to every S-box.
The engines lie in strips about 1,000 um long and 200 to 300 um tall between the macro rows, so
these nets run the length of the strip. The placer's own routing estimate puts the top 1% of
the engines' bins at 1.6 to 1.8 times the capacity, however far it swells their cells.

About 6,000 of the 15,500 registers buffer whole blocks, each with a read multiplexer:

.. list-table::
   :header-rows: 1

   * - buffer
     - registers
   * - scheduler's in-flight table, both channels (8 entries of two 64-bit shares each)
     - 2,048
   * - bus ports' slots, both windows (8 slots of two shares)
     - 2,048
   * - scheduler's write-back slots
     - 804
   * - bus ports' operation queues
     - 640
   * - NVM port's queues and tags
     - 870

The plan sized the scheduler at about 6,000 cells and the NVM port at about 1,000. They came out at
19,300 and 1,900 cells, and the bus ports at 8,100 and 9,400 against 5,000 each. The cell area
therefore rises from the synthesized 0.95 mm2 to 1.06 mm2 after the tree and repair, the
utilization of the routed design is 0.559 and the channel reaches 0.728.

What would cut the demand, none of it tried yet: fewer entries in the ports' slots and the
scheduler's table where the admission bound allows, one shared block buffer between port and
scheduler in place of two, registered copies of the key shares and mask slices beside each engine
stage, and an engine region that is nearer square than a strip between two macro rows.
