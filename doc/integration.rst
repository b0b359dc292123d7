Alyssum-DLI integration notes
=============================

Alyssum-DLI is placed between the LVDS PHY on its west edge and the chip's memory and host fabric on its east edge, with the host bridge to memory controller buses running through it from north to south. It is one flat hard block of sky130hd cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. These notes give what the chip around it must provide and what you get from the hand-off. Ports, registers and behaviour are in the interface document.

The outline, pins, straps and scan chains below are those of run ``c5``'s layout, except where the layout of run ``c7b`` is named. Pins and straps were read from its abstract and DEF in run ``v1`` (Hand-off views, in the run records), the outline from its floorplan report and the chains from its scan check. They hold for the ECO revision too, because that revision keeps the outline, pins, macros and supply straps.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 3,576.04 x 1,800.64 um
   * - core
     - 3,553.96 x 1,778.88 um, with its origin at (11.04, 10.88) um
   * - core utilization at the floorplan
     - 44.0%, scan flops and macros counted
   * - macros
     - eight, 683.1 x 416.54 um each, in two rows of four
   * - routing inside the block
     - met1 to met4 for signals and clocks, met5 for the supply straps only

The abstract covers the whole outline with one obstruction on every layer from li1 to met5, so the chip must place and route nothing over the block. The chip's supply grid meets the block only at its met5 straps.

Pins
----

Every signal pin sits on the die edge. Positions along an edge were chosen by the pin placer within the edge given to each interface. The spans below are the range of pin centres, measured along the edge from its south or west end.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Span (um)
   * - ``clk_pix``
     - 1
     - west
     - met3
     - 903.4
   * - ``rst_pix_n``
     - 1
     - west
     - met3
     - 723.9
   * - ``phy_rx_data``, ``phy_rx_clk_lane``
     - 70
     - west
     - met3
     - 767.4 to 1,008.1
   * - ``phy_tx_data``, ``phy_tx_clk_lane``
     - 70
     - west
     - met3
     - 283.2 to 1,514.0
   * - ``clk_core``
     - 1
     - east
     - met3
     - 903.4
   * - ``rst_core_n``
     - 1
     - east
     - met3
     - 726.6
   * - ``mem_wr_*``
     - 95
     - east
     - met3
     - 812.3 to 1,414.7
   * - ``mem_rd_*``
     - 97
     - east
     - met3
     - 273.7 to 956.4
   * - ``axil_*`` and ``axil_phase``
     - 113
     - east
     - met3
     - 1.7 to 1,435.1
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - east
     - met3
     - 16.7 to 1,444.7
   * - ``pt_req_in``
     - 152
     - north
     - met2
     - 1,529.7 to 2,085.4
   * - ``pt_rsp_out``
     - 152
     - north
     - met4
     - 1,531.3 to 2,087.0
   * - ``pt_req_out``
     - 152
     - south
     - met2
     - 1,529.7 to 2,085.4
   * - ``pt_rsp_in``
     - 152
     - south
     - met4
     - 1,531.3 to 2,087.0

The two clock pins are placed by the flow at the middle of their edges, level with the middle channel between the macro rows, where the clock trees' trunks run (layout of run ``c7b``); the other positions are the pin placer's, from run ``c5``, and may move by a few tracks between layouts. The scan inputs sit near the south end of the east edge. Each bit of a pass-through bus leaves the block at the same x as it enters, so the chip's buses continue on the same tracks.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``. Inside the block ``VDD`` joins every cell's ``VPWR`` and ``VPB`` and every macro's ``vccd1``, and ``VSS`` joins ``VGND``, ``VNB`` and ``vssd1``. The grid has met1 rails under the cell rows, vertical met4 straps and horizontal met5 straps. Over each macro the met5 straps connect to its met4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Position
   * - met1 rails
     - 0.48 um
     - every cell row
     - follow the rows
   * - met4 straps
     - 1.6 um
     - 27.14 um
     - ``VSS`` first at 13.57 um and ``VDD`` at 27.14 um from the core's west edge
   * - met5 straps, the supply pins
     - 3.2 um
     - 180 um
     - ``VSS`` centred at y = 55.88 + 180k um, ``VDD`` at y = 145.88 + 180k um, k = 0 to 9, from x = 11.04 to 3,565.0 um

The met5 straps are the block's supply pins, and the chip grid must reach every one of them. Note that they stop 11.04 um inside the west and east edges of the die. The block routes no signal above met4. The static IR drop inside the block stays within 2% of the supply, with 3 mW assumed for each SRAM, and the chip's own drop adds to it.

Clocks
------

``clk_core`` must be the 82 MHz core clock. The block derives ``clk_axi`` from it by a clock gate, so the chip's AXI4-Lite master must run on the chip's 41 MHz clock that the same divider makes from ``clk_core``. The divider must drive ``axil_phase`` high during the core cycle that precedes each rising edge of that 41 MHz clock, and low in the other cycle. If ``axil_phase`` is held low the AXI port never sees a clock, and if it is high in both cycles the port runs at 82 MHz, so neither is a legal use.

``clk_pix`` comes from the PHY and may run at any rate from 25 to 75 MHz, asynchronous to ``clk_core``. It is timed at 75 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period in ``func``
     - Setup / hold uncertainty
   * - ``clk_core``
     - port ``clk_core``
     - 12.195 ns
     - 0.366 / 0.040 ns
   * - ``clk_pix``
     - port ``clk_pix``
     - 13.333 ns
     - 0.400 / 0.040 ns
   * - ``clk_axi``
     - ``u_axi_clock_gate.u_cell/GCLK``, edges 1, 2 and 5 of ``clk_core``
     - 24.390 ns
     - 0.732 / 0.040 ns

In scan shift every clock runs at 20 MHz (50 ns) with 1.5 ns of setup and 0.040 ns of hold uncertainty, and ``clk_axi`` follows ``clk_core`` edge for edge because ``scan_en`` holds the gate open. The clocks are propagated through the block's own trees. Paths between ``clk_pix`` and the core clocks pass only through the FIFOs' Gray pointers and ``sync_2ff``. They are bounded to one core period (12.195 ns) in both directions, without clock latency, and have no hold check. A Gray pointer is safe only while the spread of its bits' delays stays under one period of the clock that launches it, and the core clock is the faster of the two.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay in ``func``
   * - PHY words
     - west
     - ``clk_pix``
     - 4.7 ns, from the ``clk_pix`` pin
   * - write and read links
     - east
     - ``clk_core``
     - 5.5 ns
   * - ``axil_phase``
     - east
     - ``clk_core``
     - 5.5 ns
   * - AXI4-Lite
     - east
     - ``clk_axi``
     - 12 ns
   * - pass-through buses
     - north and south
     - ``clk_core``
     - 6.7 ns
   * - scan ports
     - east
     - ``clk_core`` and ``clk_pix``
     - 2.439 and 2.667 ns (20% of the period)

The PHY launches ``phy_rx_*`` with the clock it sends and captures ``phy_tx_*`` with it, so the PHY budgets count from the ``clk_pix`` pin. The other budgets count from the mean clock arrival at the block's registers, which the hand-off SDC expresses as a ``-reference_pin`` on one register of that clock. The minimum delay is 0 ns on every interface, so the block meets hold without help from outside. In scan shift every port has 10 ns (20% of 50 ns) against its domain's clock. Inputs are assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and outputs to carry 20 fF. The maximum transition is 1.5 ns on every net.

Resets
------

``rst_core_n`` and ``rst_pix_n`` are active low. Each is asserted asynchronously and released through a two-flop ``reset_sync`` in its own domain, so you may release it at any time. Hold each reset low for at least 320 ns with both clocks running, which is eight periods of the slowest pixel clock. Either reset may be applied alone.

In ``func`` each reset port is timed to its synchronizer within one period of its clock (12.195 ns for ``rst_core_n``, 13.333 ns for ``rst_pix_n``), without clock latency and without a hold check. In scan shift both must be held high (see Test).

The write link and read link partners must be reset with ``rst_core_n``. When the core is reset, the partner must drop a write beat that it has not accepted and every read response that it still owes. The links carry no tags, so a response that arrives after a core reset would be taken as the answer to a new request and would shift every frame that follows.

The AXI master should be reset with ``rst_core_n`` too. If it is not, it must expect its outstanding transfer to be dropped, because the slave holds its ready and valid outputs low during the reset.

Pass-through buses
------------------

``pt_req_in`` enters at the north edge and leaves as ``pt_req_out`` at the south edge two ``clk_core`` cycles later. ``pt_rsp_in`` enters at the south edge and leaves as ``pt_rsp_out`` at the north edge two cycles later. Both buses are centred on the channel between the two banks of macros. The flops have no reset.

Test
----

Every flop is a scan flop on one of eight chains. Each chain stays in one clock domain, and ``clk_axi`` flops share the core chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops a chain
   * - 0 to 3 (``scan_in[3:0]``, ``scan_out[3:0]``)
     - ``clk_pix``
     - 1,306
   * - 4 to 7 (``scan_in[7:4]``, ``scan_out[7:4]``)
     - ``clk_core`` and ``clk_axi``
     - 1,192 or 1,193 in run ``c7b`` (1,164 in ``c5``, before the link port stages)

In scan shift hold ``scan_mode`` and ``scan_en`` high, hold ``rst_core_n`` and ``rst_pix_n`` high, and run ``clk_core`` and ``clk_pix`` at 20 MHz. A full load therefore takes 1,306 shift clocks. With ``scan_mode`` high each reset port reaches every register's reset pin directly, so a reset edge during shift would clear the chains, and the shift constraints hold both resets high by case analysis. The RTL ties ``scan_out`` low, and the flow stitches the chains and drives it. In function ``scan_mode`` and ``scan_en`` must be held low.

Hand-off views
--------------

``make views`` writes the views of the base revision into ``build/final``, and ``make views-eco`` writes the same set for the ECO revision into ``build/eco/final``. Both run the same recipe on the folder's ``alyssum_dli.odb`` and ``alyssum_dli.def``. Each OpenROAD session loads the database and exactly one corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - layout
     - ``alyssum_dli.gds``
     - KLayout ``def2stream`` of the filled DEF, with the sky130hd and SRAM GDS
   * - abstract
     - ``alyssum_dli.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``alyssum_dli.v``, and ``alyssum_dli.pg.v`` with supplies
     - ``write_verilog``, filler cells left out
   * - parasitics
     - ``alyssum_dli.<corner>.spef``
     - OpenRCX in one session, with the max, nominal and min rule decks for the slow, typical and fast corners
   * - timing model
     - ``alyssum_dli_<corner>.lib``
     - ``write_timing_model`` in a session of that corner, with its own SPEF and the ``func`` constraints less their ``set_driving_cell``
   * - constraints
     - ``alyssum_dli.func.sdc``, ``alyssum_dli.shift.sdc``
     - ``write_sdc`` in a session at ss_100C_1v60 with its SPEF, after the mode's constraints were read against the built clock tree

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The Liberty models take one session a corner because, with several corners loaded, ``clk_axi`` takes its latency up to the clock gate from another corner. They model the ``func`` mode only, so time scan shift from the netlist, the SPEF and the ``shift`` SDC. The models are written without the constraints' input driving cell (``buf_4``), because ``write_timing_model`` adds its delay to every arc from the port, clock ports included, and your own drivers would then count twice. Give each input your driver or input transition, as with any cell. The SRAM has only a typical timing view, which every corner uses, so the timing of paths through the macros is an estimate.

The project's constraints source the sign-off command's SDC procedures (``at_mean_arrival``) to place each port budget at the mean clock arrival. The hand-off SDCs have those calls resolved into plain commands. Each reference register is the one nearest the mean arrival at ss_100C_1v60 with extracted parasitics, so it can change from one layout to the next. Before ``views.done`` is written, each SDC is read back in a plain ``sta`` session at each of the three corners with the corner's cell Liberty, the SRAM Liberty and ``alyssum_dli.v``, with ``source`` refused. Any error or warning fails the build. ``make views-sdc-bad`` shows the check failing on the project's source constraints and on a written SDC with a renamed reference register.

Each corner session also writes ``timing_<corner>.rpt``, timed on the same copy without driving cells, with setup and hold WNS, TNS and failing endpoints, and ``worst_setup_<corner>.rpt`` and ``worst_hold_<corner>.rpt`` with the worst paths.

ECO revision
------------

The ECO revision repairs the routed base to meet two tighter limits from qualification. Hold uncertainty rises from 40 ps to 60 ps on every clock in both modes, and the maximum transition falls from 1.5 ns to 1.0 ns on every net, clock nets included. The repair only adds or resizes cells, and moves at most 4% of the instances. The clock tree, the macros, the pins and the 608 pass-through flops of ``u_pass_through`` are frozen.

For you this means that the outline, pins, supply straps and macro places are those of the base, and the abstract and the chip's floorplan stay valid. The GDS, both netlists, the SPEF, the Liberty models and the SDCs change and must be taken from ``build/eco/final`` together. Its SDCs are written from patched copies of the two constraint files, ``build/eco/constraints/func.sdc`` and ``build/eco/constraints/shift.sdc`` (make variables ``ECO_FUNC_SDC`` and ``ECO_SHIFT_SDC``), which carry the 60 ps and the 1.0 ns. The reference registers of the port budgets are chosen again on the ECO layout.

On the layout of run c9 the ECO (run e6, runs/eco.rst) added 1,044 cells, 461 of them antenna diodes, resized 1,811 and moved 852 of the base's 108,350 instances without fill (0.79%). The macros, the pass-through registers and the clock tree's cells and nets were unchanged. Setup at ss_100C_1v60 went from +0.119 to +0.084 ns, hold with 60 ps of uncertainty was +0.196, +0.067 and +0.022 ns at the slow, typical and fast corners, and no pin was over 1.0 ns or over its capacitance limit.
