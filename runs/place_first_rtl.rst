First placement of the full RTL
===============================

The flow ran on the full RTL through placement with ``make ci-flow floorplan-check floorplan-check-bad`` on 4 threads.
Timing is from placement parasitics at ss_100C_1v60 in the functional mode, with ideal clocks. Figures that involve
the SRAMs rest on their typical-only view and are estimates.

Adder carry chains
------------------

The first run missed setup on ``clk_core`` by 2.70 ns. Its worst paths ran from ``u_capture_writer.align_carry[5]``
to ``u_capture_writer.beat_address[28]`` through a ripple chain of eight ``maj3_1`` cells, each about 0.9 ns::

   0.90    1.91 v _33851_/X (sky130_fd_sc_hd__maj3_1)
   1.12    3.03 v _33852_/X (sky130_fd_sc_hd__maj3_1)
   ...
  -2.70   slack (VIOLATED)

Yosys maps every carry chain as a ripple by default, and ABC keeps that structure. Synthesis now maps carry chains
with the Kogge-Stone network that Yosys ships (``-extra-map +/choices/kogge-stone.v``), which met the path at
synthesis. A Han-Carlson network, also tried, still missed by 1.9 ns at synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - clk_core WNS (ns)
     - clk_core TNS (ns)
     - Failing endpoints
   * - ripple carry chains
     - 33,300
     - -2.701
     - -17.342
     - 16
   * - Kogge-Stone carry chains
     - 36,770
     - -0.727
     - -2.398
     - 4
   * - Kogge-Stone, later RTL
     - 37,099
     - -0.611
     - -1.039
     - 4

With the second netlist the misses were the 30-bit ``room_in_slot`` count of the capture writer (a chain of
``or3_1`` cells, -0.73 ns) and ``next_frame_base`` of the replay engine (-0.41 ns). With the later RTL the worst
path starts at the ``mem_rd_req_ready`` port, which passes eight levels of logic before its first flop
(``u_replay_engine.grant_request[4]``, -0.61 ns), followed by ``next_frame_base[28]`` (-0.12 ns). Placement does no
timing repair, so these are left for timing repair after the clock tree or for the RTL.

Pass-through fences
-------------------

Global placement stopped with ``GPL-0304`` (divergence) when the pass-through stages sat in fences of 250 by 44 um,
because the placer's region mode cannot place a fence that small. The floorplan now places the 608 stage flops by
script in columns under their pins and fences them, and placement lifts the fences during global placement and
restores them for legalization.

Other findings
--------------

- Cells that repair added had no supply connection until ``global_connect`` ran after repair. The CI check found
  12,428 such pins on the first try.
- Global routing for the congestion estimate took 210 s on a trial netlist with its default 50 extra iterations. It
  now runs 5, which takes under 20 s, and gives 16% usage with 127 to 431 overflowing tiles from run to run, most at the pass-through pins.
- Timing-driven global placement takes about 9 of the 10 to 14 minutes of the placement stage. Routability iterations on
  the RUDY estimate never reach the target (final weighted congestion about 1.3), although the global route is at 16%.

Congestion
----------

The clean-checkout run of commit cd5db32 (``make ci-flow`` on 6 threads) estimated the global route at 16.1% usage
with 431 overflowing tiles, drawn in ``placed_congestion.png``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            984835        188051           19.09%             3 /  0 / 58
   met2            845388        137766           16.30%             0 /  3 / 303
   met3            644566        105987           16.44%             2 /  1 / 38
   met4            390824         30052            7.69%             0 /  1 / 32

The overflow sits in three places. The 304 pass-through pins at each of the north and south edges fill the 250 um
channel's mouth, and their stage flops stand 14 rows deep below them. The top edges of the replay macros, where
``dout1`` and ``addr1`` face the middle channel, meet the pixel logic, which the placer puts in the west half of the
middle channel because the west strip is only 237 um wide. Two columns cross ``u_cap_b0_lo`` on met4. Each is
a floorplan change for the routing stage: pins spread over a wider span or split between met2 and met4, a wider
west strip, and a soft blockage along the replay macros' read edge. None was made before the base revision's first
global route.

Pass-through pins spread
------------------------

The first cause was taken first, because the global route of the clock tree stage overflowed there too. The pins of
each pass-through bus now stand 1.84 um apart instead of 0.92, the request bus on met2 and the response bus on met4,
so each edge's pins span 559 um instead of 280 and the stage flops stand 7 rows deep instead of 14. The estimate on
the same RTL (run ``fp2``, 6 threads) lost every overflowing tile at both edges::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            983130        181713           18.48%             0 /  0 /  0
   met2            845527        133143           15.75%             0 /  2 / 163
   met3            643622        103261           16.04%             0 /  0 /  0
   met4            391330         33469            8.55%             0 /  1 /  1

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing tiles
     - clk_core WNS (ns)
     - clk_pix WNS (ns)
     - clk_axi WNS (ns)
   * - pins at 0.92 um on met2 (CI, 328961a)
     - 286
     - +0.41
     - +0.77
     - +3.84
   * - pins at 1.84 um on met2 and met4 (fp2)
     - 164
     - +0.53
     - +0.75
     - +5.04

The 164 tiles left are the two met2 columns over ``u_cap_b0_lo`` and the read edges of the replay macros, where
single ``dout1`` pins have one track or none left beside the placed cells. Both remain open.

Worst paths
-----------

The same run, before any timing repair::

   mem_rd_req_ready (in, 5.5 ns)       -> u_replay_engine.grant_request[4]      -0.61
   mem_rd_req_ready                    -> u_replay_engine.grant_last_known[0]   -0.27
   u_replay_engine.base_high_carry[0]  -> u_replay_engine.next_frame_base[28]   -0.12

The link's ready input feeds the request step through eight levels of unsized cells, as a valid/ready source must
use it before its first flop. Its port budget is checked at sign-off. The last level was the increment of the grant
index after the request step. Commit 328961a keeps the next index in a register of its own, and the clean-checkout CI
run of that commit met every clock at placement::

   group            wns_ns     tns_ns   failing
   clk_core           0.41      0.000         0
   clk_pix           0.769      0.000         0
   clk_axi           3.836      0.000         0

   mem_rd_req_ready (in)               -> u_replay_engine.request_entry[23]      +0.41
   u_capture_writer.align_carry[5]     -> u_capture_writer.beat_address[28]      +0.48
   u_capture_writer.room_high[0]       -> u_capture_writer.room_high_less_one[21] +0.57

The same run's global route estimate fell to 15.9% usage with 286 overflowing tiles, in the same three places.

Not checked here: IR drop, hold, clock tree, and the scan chains, which are not stitched yet (19,750 scan inputs
have no driver).
