Alyssum-DLI integration notes
=============================

Alyssum-DLI is placed between the LVDS PHY on its west edge and the chip's memory and host fabric on its east edge, with the host bridge to memory controller buses running through it from north to south. These notes give what the chip around it must provide. Ports, registers and behaviour are in the interface document.

Clocks
------

``clk_core`` must be the 82 MHz core clock. The block derives ``clk_axi`` from it by a clock gate, so the chip's AXI4-Lite master must run on the chip's 41 MHz clock that the same divider makes from ``clk_core``. The divider must drive ``axil_phase`` high during the core cycle that precedes each rising edge of that 41 MHz clock, and low in the other cycle. The input is timed on ``clk_core`` with a 5.5 ns budget. If ``axil_phase`` is held low the AXI port never sees a clock, and if it is high in both cycles the port runs at 82 MHz, so neither is a legal use.

``clk_pix`` comes from the PHY and may run at any rate from 25 to 75 MHz, asynchronous to ``clk_core``. The PHY launches ``phy_rx_*`` with the clock it sends and captures ``phy_tx_*`` with it, so the PHY port budgets of 4.7 ns count from the ``clk_pix`` pin.

Resets
------

Hold each reset low for at least 320 ns with both clocks running. Either reset may be applied alone.

The write link and read link partners must be reset with ``rst_core_n``. When the core is reset, the partner must drop a write beat that it has not accepted and every read response that it still owes. The links carry no tags, so a response that arrives after a core reset would be taken as the answer to a new request and would shift every frame that follows.

The AXI master should be reset with ``rst_core_n`` too. If it is not, it must expect its outstanding transfer to be dropped, because the slave holds its ready and valid outputs low during the reset.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay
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
   * - scan
     - east
     - every clock
     - 20% of the period

Budgets other than the PHY's count from the mean clock arrival at the block's registers. The minimum delay is 0 ns on every interface, so the block meets hold without help from outside. Inputs are assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` and outputs to carry 20 fF.

Pass-through buses
------------------

``pt_req_in`` enters at the north edge and leaves as ``pt_req_out`` at the south edge two ``clk_core`` cycles later. ``pt_rsp_in`` enters at the south edge and leaves as ``pt_rsp_out`` at the north edge two cycles later. Both buses are centred on the channel between the two banks of macros. The flops have no reset.

Power
-----

The block's supply pins are its met5 straps, which the chip grid must reach at their pitch. The block routes no signal above met4. The static IR drop inside the block stays within 2% of the supply, with 3 mW assumed for each SRAM, and the chip's own drop adds to it.

Test
----

Eight scan chains enter on ``scan_in`` and leave on ``scan_out``. In scan shift hold ``scan_mode`` and ``scan_en`` high, hold ``rst_core_n`` and ``rst_pix_n`` high, and run every clock at 20 MHz. With ``scan_mode`` high each reset port reaches every register's reset pin directly, so a reset edge during shift would clear the chains, and the block's shift timing assumes none. The RTL ties ``scan_out`` low; the flow stitches the chains and drives it.
