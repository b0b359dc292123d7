First clock tree and global route
=================================

The placed database of run ``fp2`` (the floorplan of af40ac3, 6 threads) went on through the clock tree and routing stages as they stood in the working tree: ``make route BUILD=... THREADS=6``. The scripts were still being written, and this run is kept for what it showed, not as a result of the committed scripts.

Clock tree
----------

The tree builder made 56 roots, one for each clock gate, with 1,049 buffers over 9,947 sinks, in 111 s. Timing repair followed at the slow and fast corners, from placement parasitics::

   cts before repair, placement parasitics
   slow   setup      -2.425      -26.785        35
   slow   hold       -3.615     -484.311       649
   fast   hold       -1.968     -734.189       906

   cts after repair, placement parasitics, hold between clk_core and clk_axi left out
   slow   setup       0.101        0.000         0
   slow   hold        0.244        0.000         0
   fast   setup       3.715        0.000         0
   fast   hold        0.035        0.000         0

The working copy of the script set a false hold path between ``clk_core`` and ``clk_axi`` before hold repair. Those two clocks share one tree and their hold checks are real, so the hold figures after repair leave out paths that sign-off will judge, and that change was not kept. An earlier tree on the first floorplan read 1.54 ns of skew in the core domain at the slow corner, against the 0.6 ns limit, with the sixteen grant registers of the replay engine, each behind its own gate, at both ends of the spread. The skew of this run was not read.

Global route
------------

With the pass-through pins spread, the global route after the tree had no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            650588        150453           23.13%             0 /  0 /  0
   met2            678085        125569           18.52%             0 /  0 /  0
   met3            730679        154523           21.15%             0 /  0 /  0
   met4            459450         54582           11.88%             0 /  0 /  0
   Total          2518802        485127           19.26%             0 /  0 /  0

Timing from global-route parasitics, before the route stage's repair, missed setup by 0.73 ns and hold by 1.34 ns at the slow corner and by 2.14 ns at the fast corner. Antenna repair inserted 3,423 diodes.

Detailed route
--------------

Detailed routing did not start in this run. The script called ``detailed_route`` with ``-bottom_routing_layer`` and ``-top_routing_layer``, which this OpenROAD rejects (``DRT-0509: -bottom_routing_layer is deprecated. Use set_routing_layers command instead.``).

A later run from the same floorplan, with the layers set by ``set_routing_layers`` alone, started the detailed route on 6 threads. It read 12,707 violations after the first pass and 11,829 after the second optimization iteration, and it was still running when this record was written, so it gives no final DRC count. No GDS, extraction or sign-off run exists yet.

Open
----

- Hold between ``clk_core`` and ``clk_axi`` must be repaired, not left out.
- Core-domain skew against the 0.6 ns limit, with 56 gated roots.
- The detailed route call, then the route, antennas, fill, GDS and the full sign-off run.
