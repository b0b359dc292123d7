Clock tree, routing and finishing
=================================

These runs, named ``backend``, took the placed design of af40ac3 through the clock tree, routing and finishing stages
with ``make route finish views BUILD=... THREADS=6``, with the stage scripts as they stood in the working tree after
38b86f1. They had no scan chains. Timing in the flow comes from one OpenROAD session with the
ss_100C_1v60 and ff_n40C_1v95 Liberty loaded together and the SRAM's typical view in both. Figures that involve the
SRAMs rest on that typical-only view and are estimates.

Clock tree
----------

The tree builder's first tree read 8.06 ns of core-domain skew and -9.6 ns of hold slack at the fast corner. It
found no ``clk_core`` path past the generated clock on ``u_axi_clock_gate`` (``CTS-0179 No paths found for pin`` on
362 AXI-domain registers) and balanced that branch with a chain of 22 delay buffers ahead of the gate::

   11.476 ^ u_axi_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   -9.486   slack (VIOLATED)

The clock tree stage now deletes ``clk_axi`` while the trees are built and reads it back with the constraints. The
clock ports had a second fault: the port's ``buf_4`` driver gave the long wire to the tree root a slew of 2.4 ns at
the slow corner, over the 1.5 ns limit. A ``clkbuf_16`` now stands beside each clock pin.

With both fixed, the tree still read 1.54 ns of core-domain skew at the slow corner. The builder's own leaves of
``clk_core`` spread over 0.9 ns (the west of the middle channel at 5.3 ns, the pass-through fences at 6.0 ns), and
the branches behind the 56 clock gates landed between 4.74 and 6.28 ns, with the grant registers of the replay
engine at both ends. Twelve variants of the builder's settings were tried on one placement: sink clustering off,
cluster sizes of 10 and 30 with diameters of 30 to 100 um, a leaf load derate of 0.5, two clustering levels, no
obstruction awareness, macro clusters of 4 and 8, no insertion delay, a delay buffer derate of 0, buffers every
150 um and a characterization slew of 0.3 ns. None came under 1.3 ns in the core domain.

The stage now pads the early branches: each leaf buffer, clock gate or lone register whose registers see the clock
more than 0.12 ns before the latest branch of its domain gets a chain of ``clkdlybuf4s*`` and ``clkbuf`` cells at
its clock input, chosen from their delays measured at the slow corner. Two rounds placed 1,284 cells.

.. list-table:: Skew at the registers of each domain, placement parasitics (``scripts/check_skew.tcl``)
   :header-rows: 1

   * - Tree
     - core, slow (ns)
     - core, fast (ns)
     - pixel, slow (ns)
     - pixel, fast (ns)
   * - builder only, first floorplan
     - 1.536
     - 0.613
     - 0.576
     - 0.266
   * - with padded branches
     - 0.526
     - 0.228
     - 0.196
     - 0.139

The skew check was also run on the placed database, which has no tree, and failed as it must
(``make check-skew-bad``: 26.9 ns core, 25.3 ns pixel).

Padding moved the core registers about 1 ns later than the SRAM clock pins at the slow corner, which the SRAM
reads, with their half cycle, take as extra time. The PHY inputs are timed against the ``clk_pix`` pin, so the
3.9 ns latency of the pixel tree at the slow corner has to be matched by hold buffers on every PHY input.

Timing after the clock tree
---------------------------

Setup was repaired with a margin of 0.05 ns and hold with 0.05 ns over the 0.040 ns uncertainty, at both corners
in one session. In such a session ``clk_axi`` takes its latency up to ``u_axi_clock_gate`` from the other corner
(``clock source latency 1.171`` at the slow corner, where the gate is reached after 3 ns), so the session shows
hold misses between ``clk_core`` and ``clk_axi`` that neither corner has alone, and repair stops on them
(``RSZ-0064``). Those checks are kept in the repair, since they are real ones; sign-off judges them one corner at a
time. The last column was read in a session with one corner loaded.

.. list-table:: Slack after the clock tree stage, placement parasitics, functional mode
   :header-rows: 1

   * - Check
     - Two corners in one session
     - One corner a session
   * - setup, ss_100C_1v60
     - -0.032 ns (3 endpoints)
     - +0.062 ns
   * - hold, ss_100C_1v60
     - -0.926 ns (2, ``clk_axi`` to ``clk_core``)
     - +0.210 ns
   * - setup, ff_n40C_1v95
     - +3.715 ns
     - +3.715 ns
   * - hold, ff_n40C_1v95
     - -0.876 ns (35, ``clk_core`` to ``clk_axi``)
     - +0.045 ns

Global route
------------

On the first floorplan the global route overflowed on 879 tracks, 717 of them in the pass-through fences along the
north and south edges (mostly vertical, met2 and met4) and 60 in the pass-through channel. The 304 pins of each
edge stood 0.92 um apart on met2, so every bit needed two vertical wires through a fence 14 rows deep (the pin's
wire to its stage and the stage's output into the channel) where met2 and met4 offer about 2.4 tracks per um after
the layer adjustments. The route stage stopped there, as it does on any overflow, and the cause went to the
floorplan. With the pins spread over twice the span on met2 and met4 and the fences 7 rows deep (af40ac3), the
global route has no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            650588        150453           23.13%             0 /  0 /  0
   met2            678085        125569           18.52%             0 /  0 /  0
   met3            730679        154523           21.15%             0 /  0 /  0
   met4            459450         54582           11.88%             0 /  0 /  0
   Total          2518802        485127           19.26%             0 /  0 /  0

The adjustments are 0.45, 0.35, 0.10 and 0.10 on met1 to met4. The congestion picture is
``route/congestion.png`` in the build folder.

Detailed route and antennas
---------------------------

The first detailed route on 6 threads took 19 minutes and ended with no router marker, 3,614,523 um of signal wire
and 430,316 vias. Antenna repair after the global route placed 3,423 diodes, and 208 nets still broke the rules on
the routed wires, most of them the long hops between the pass-through stages (62 nets into ``pt_req_out`` and
``pt_rsp_out`` stages) and SRAM read data. Nets that already carry a diode get no more (``GRT-0243``).

A first try repaired them with five iterations after the detailed route, which inserted up to 2,903 diodes an
iteration and moved about 80,000 cells each time, so the next detailed route redid most of the wires. Repair after
the detailed route now runs one iteration a round, for two rounds: 208 nets, then 60, then 16.

The first complete route stopped after the last detailed route, before its database was saved: the wire length was
read with ``dbWire getLength``, which returns no number in this OpenROAD. The figures now come from the router's
report, and the database is saved first.
