Alyssum-DLI specification
=========================

Alyssum-DLI is the dual-link OpenLDI capture and injection block of a display hardware-in-the-loop chip. It sits between a vehicle ECU's display output and its panel, behind an LVDS PHY that lies outside the block. It logs the ECU's frames to host memory over a write link and can replace the live frames with recorded ones, which it fetches over a read link, on the way back to the panel. The block also carries the host bridge's request and response buses across the chip with two flop stages each.

The block is one flat level, ``alyssum_dli``, in sky130hd, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Everything that can be seen at its ports and registers is given in the interface document (Alyssum-DLI interface). This document gives the structure behind it, the clocking, the floorplan and the sizes and margins that follow from them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Timed period
     - Setup / hold uncertainty
   * - ``clk_core``
     - port, east edge, 82 MHz
     - 12.195 ns
     - 0.366 / 0.040 ns
   * - ``clk_pix``
     - port, west edge, 25 to 75 MHz from the PHY
     - 13.333 ns
     - 0.400 / 0.040 ns
   * - ``clk_axi``
     - clock gate ``u_axi_clock_gate`` on ``clk_core``
     - 24.390 ns
     - 0.732 / 0.040 ns
   * - every clock in scan shift
     - the same sources
     - 50.000 ns
     - 1.500 / 0.040 ns

The setup uncertainty is 3% of each period. ``clk_pix`` is timed at its fastest rate. ``clk_axi`` is a generated clock on the gate's output, made of edges 1, 2 and 5 of ``clk_core``, so it shares the core tree and no synchronizer sits between the AXI and core domains. The gate's enable is a flop that samples ``axil_phase``. Without that input the phase of the two 41 MHz clocks would be chosen by each reset, and an AXI input launched with its 12 ns budget could arrive 0.195 ns before the capturing edge.

The block has two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, every clock port runs at 20 MHz, every clock gate is open (the gates' test enable is ``scan_en``) and every reset synchronizer passes its port straight through (``scan_mode``).

Resets
------

``rst_core_n`` resets the core and AXI domains and ``rst_pix_n`` the pixel domain. Each is asserted asynchronously and released through ``reset_sync``, two flops in its own domain. Each domain also takes a copy of the other domain's synchronized reset through ``sync_2ff``, and uses it only to clear its own side of a crossing synchronously. No reset crosses a domain unsynchronized, and each FIFO or handshake side is reset asynchronously only by its own domain.

A Gray pointer crosses in three stages, ``sync_2ff`` and one more register, while a reset copy crosses in two. When one side is reset, its pointer falls to zero at once, but the other side sees the reset copy at least one cycle before it sees the zero pointer, and it blocks its push or pop combinationally from that cycle until the copy ends. The other side therefore never compares a new zero pointer with an old pointer of its own, and never moves a stale entry.

The minimum reset length, 320 ns with both clocks running, is eight periods of the slowest pixel clock. The longest chain that a reset must clear is the pixel domain's copy of the core reset, which takes up to three pixel clocks to arrive, followed by the three-stage pointer synchronizer and the four-phase handshakes, which take up to four more. Eight periods cover the seven with a period to spare. The core, at 82 MHz, sees either reset for at least 26 of its cycles.

What each reset alone does is given in the interface document (Clocks and resets). After a core reset and after the end of a pixel reset, the register file sends every pixel-domain setting again, so the pixel domain never runs on values that the registers do not show.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Domain
     - Job
   * - ``link_framer``
     - 2
     - pixel
     - registers the PHY words of its link, finds the framing from the clock lane and rotates all five lanes
   * - ``lane_deskew``
     - 8
     - pixel
     - a delay line of ``DESKEW_WINDOW`` words and ``DESKEW_WINDOW`` correlators, gated off outside training
   * - ``deskew_control``
     - 1
     - pixel
     - the PRBS7 reference, the training sequence, the choice of each lane's offset and the blanking of DE, HS and VS
   * - ``link_unpacker``, ``link_packer``
     - 2 each
     - pixel
     - VESA or JEIDA mapping to and from RGB888 with DE, HS and VS, and the clock lane pattern
   * - ``injection_select``
     - 1
     - pixel
     - the per-frame choice, the replay release at VSYNC plus the offset, underruns, slips and the return to live
   * - ``async_fifo``
     - 2
     - both
     - capture pairs into the core and replay pairs out of it, 16 entries of flops each
   * - ``bus_handshake``
     - 3
     - both
     - settings to the pixel domain, VSYNC events and pixel status to the core
   * - ``capture_writer``
     - 1
     - core
     - frame and line counters, slots, the capture ring and the drain over the write link
   * - ``replay_engine``
     - 1
     - core
     - sessions, read requests, the replay ring and its pointer manager, frame flags and counters
   * - ``axil_regs``
     - 1
     - AXI
     - AXI4-Lite slave and register file
   * - ``pass_through``
     - 1
     - core
     - two 152-bit buses with exactly two flop stages each

The live path stays on ``clk_pix``. A word passes the PHY input register and the framing register in ``link_framer``, the delay line and its output register in ``lane_deskew``, the pixel register of ``link_unpacker``, the output register of ``injection_select`` and the PHY output register of ``link_packer``. The two pixels of a pair leave ``lane_deskew`` on the same clock because all eight lanes are delayed to the latest lane of both links.

A new mapping applies from the VSYNC pair on. VS lies in bit 5 of lane 2 in both mappings, so ``injection_select`` finds the live VSYNC on the unpackers' input (``arriving_vsync``) and the unpackers decode the VSYNC pair itself in the new mapping (``decode_jeida``). The mapping then follows each pair through the pixel register and the output register of ``injection_select``, and the packers encode every pair in the mapping in which it was decoded (``encode_jeida``), so the live words pass unchanged across a switch.

Each live pair is pushed into the capture FIFO on every pixel clock, and the core pops one entry in every cycle in which the FIFO is not empty. Because the core clock is faster than the fastest pixel clock, the capture FIFO never fills in operation, and a full ring is handled in the core by discarding the rest of the frame.

Replayed pairs reach the panel through ``injection_select``. At each live VSYNC it samples the replay choice, and each replay sample that the replay engine takes gives one release of the next frame, in the VSYNC slot itself for an offset of 0 and otherwise from one of two countdown timers. A timer that has passed one live VSYNC (``release_late``) and is still counting at the next one is released at that VSYNC and freed, whether or not a new timed release needs it. Both timers can be busy after a VSYNC (with an offset of 600 in live frames of 400 pixel clocks, the timer loaded at the VSYNC before still counts), but at a VSYNC at most one of them is busy and not late, so a timed release always finds a free one.

A slot can carry up to three releases: the VSYNC release and one from each timer. Two releases fall in one slot when you lower the offset during replay by one or two live frames (400 to 0, or 800 to 0, in live frames of 400 pixel clocks), or when a timer released at its third VSYNC meets another one that is due. Three need the offset lowered twice (800, then 400, then 0). ``release_number`` counts them. A release that finds no frame playing and none owed starts the frame at the head of the replay FIFO in its own slot. Every other release is a slip, that is, one that comes while a frame plays, while earlier releases are still owed, or behind another release of the same slot. Each slip adds one to ``release_count``, the count of owed releases, and the frame it stands for starts from the count in the slot after the previous frame pops its last entry. That start takes one off the count. Frames that wait behind a slipped frame therefore play back to back, in the order in which they were taken, and ``REPLAY_SLIPS`` counts every slip of a slot.

A live frame is blanked if a frame plays, a release is owed or a timer is armed at its VSYNC. A timer that falls due in the VSYNC slot itself counts as armed, because the frame that it starts plays in that live frame.

When you return to live, new releases stop, but the owed ones still play. The live pairs come back at the first live VSYNC at which no frame plays, no release is owed and no timer is armed, so blanking lasts from the end of the last taken frame to the next VSYNC. The replay engine ends its session once every taken frame has been read into the replay FIFO, and ``STATUS.REPLAY_ACTIVE`` falls when the last of them has been read from the ring. The FIFO is empty when that frame ends, so the next session starts at recorded frame 0.

A sample that finds sixteen taken frames waiting is refused by the replay engine, and the pixel domain must not release a frame for it. The engine flips ``refusal_toggle`` for each refused sample, and the register file sends the settings again whenever the toggle has changed, with the toggle as bit 35 of the settings word. ``injection_select`` compares the received toggle with the last one (``refusal_received``) and marks the sample as dropped (``sample_dropped``), so that the next live VSYNC releases nothing. The frame is still a replay frame, so it shows blanking or the rest of a frame that is still playing. The toggle must arrive in a slot before that VSYNC, so the interface document (Injection select) sets a minimum live frame length, which is derived in Crossings.

The replay engine numbers each frame at its first request. It forms the address of the following frame, ``REPLAY_BASE`` plus index times ``REPLAY_STRIDE``, over three registers, and carries the index through three registers beside it (``next_frame_index``), so the number and the address that a frame gets come from one value, whenever ``REPLAY_FRAMES`` is written. The first request of a frame waits until the sum has caught up with the index of the frame before it (``base_stale``). A frame's number restarts at 0 for a grant taken while ``session_taken`` is 0, that is, for the first sample taken after a live sample. A refused sample leaves ``session_taken`` as it is.

A core reset drops every taken frame, so while it lasts ``injection_select`` clears the count, disarms both timers and marks the sample of the last VSYNC as dropped. It also clears the underruns and slips that it has counted for the next VSYNC event (``underrun_total``, ``slip_total``), because the replay engine restarts its counters from 0 and those counts belong to the dropped frames. A frame that is playing underruns, since the core side of the replay FIFO is flushed, and ends at the next live VSYNC (``frame_flushed``). Its empty slots after the reset, and every slot of the reset itself, are not counted (``underrun_counted``), since they belong to a dropped frame too; so ``REPLAY_UNDERRUNS`` stays at 0 after a core reset until a frame taken after the reset underruns. Every release is therefore backed by a taken frame, and any other frame plays on through an underrun, also across a live VSYNC. A release in that slot is a slip like any other.

The count stops at 16, the most taken frames that the replay engine can hold. A flop beside the count (``release_pending``) holds whether the count is above zero, so the slot decision and the FIFO pop start from one flop, as they did before the count was added.

Training
--------

The training sequence is given in the interface document (Training and deskew). The reference generator is seeded from link 0 lane 0 as it was floor(``DESKEW_WINDOW``/2) words earlier, which is the middle tap of that lane's delay line, so lanes may lead or lag that lane by about half the window. A PRBS7 word holds seven consecutive bits of the sequence, which is the whole state of the generator, so one word seeds it. Correlator ``k`` of a lane counts the bits of the lane's word ``k`` clocks ago that equal the reference. A true offset matches every bit. Any other offset inside the window matches about half of them, because the sequence's period of 127 words is longer than the window, so a threshold of seven bits in eight tells the two apart with a wide margin.

DE, HS and VS are held low from the training command until link 0 lane 0 leaves the sequence after the count, so a PRBS7 bit in the VS position never reads as a VSYNC. The command is applied at once, not at a VSYNC, because no VSYNC can occur while the links are not locked.

Memories
--------

Each ring holds 1,024 entries of 64 bits in two banks. A bank is a pair of macros, the low one for bits 31 to 0 and the high one for bits 63 to 32, and entry address bit 9 selects the bank. Port 0 of each macro only writes and port 1 only reads, so each ring takes one write and one read in every cycle.

.. list-table::
   :header-rows: 1

   * - Ring
     - Macros
     - Port 0 writes from
     - Port 1 reads to
   * - capture
     - ``u_cap_b0_lo``, ``u_cap_b0_hi``, ``u_cap_b1_lo``, ``u_cap_b1_hi``
     - the capture FIFO, through ``capture_writer``
     - the write link
   * - replay
     - ``u_rep_b0_lo``, ``u_rep_b0_hi``, ``u_rep_b1_lo``, ``u_rep_b1_hi``
     - read link responses
     - the replay FIFO, through ``replay_engine``

The macros have typical Liberty only, and their read data is valid after the falling edge of the clock, so a read has half a cycle. Every ``dout1`` pin drives one flop placed beside the macro, because the pin may drive only 27.6 fF. Figures that rest on the SRAM model are estimates.

The replay ring's read guard compares the read pointer with the refill pointer, and its result drives the bank read enable (``csb1``). By requirement this path is one core cycle, because replay cannot slip a cycle without losing frame lock. It starts at registered pointers and has only the compare, and the pointer registers sit in the middle channel between the two banks of the replay ring. An entry becomes readable in the cycle after it is written, so a read never meets a write of the same address.

The capture ring keeps a first-entry flag and the frame's slot number in the entry's spare bits, so the drain, which runs behind the writer by up to 1,024 entries, addresses each frame from its own slot. The spare bits are written to memory as zero.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - capture FIFO
     - pixel, core
     - Gray pointers in three stages, words held in flops
   * - replay FIFO
     - core, pixel
     - Gray pointers in three stages, words held in flops
   * - settings
     - AXI, pixel
     - four-phase handshake, data held in the source domain
   * - VSYNC events
     - pixel, core
     - four-phase handshake, one per live frame
   * - pixel status
     - pixel, core
     - four-phase handshake, repeated continuously
   * - reset copies
     - each way
     - ``sync_2ff``

A VSYNC event carries the replay choice sampled at that VSYNC and the underruns and slips counted since the last event. A round of the handshake takes at most about ten pixel clocks, far less than any frame.

The settings word also carries the replay engine's refusal toggle back to the pixel domain. From the VSYNC of a refused sample, the VSYNC event crosses to the core, the engine flips the toggle, the register file sees it at its next ``clk_axi`` edge, and the settings handshake carries it across, after the end of any round already under way. ``refusal_notice`` must come in a slot before the next live VSYNC. If it comes in that VSYNC's slot, the VSYNC releases a frame for the refused sample and the flag drops the release of the next sample instead. When the next sample is refused too, a release is left without a frame, starts on an empty replay FIFO and plays on through the underrun, so live pixels never come back.

With the handshake idle the toggle arrived 11 to 13 pixel clocks after the VSYNC at 75 MHz and 7 to 8 at 25 MHz in the bench runs. Counting every synchronizer and handshake wait at its worst, with a settings round already under way when the toggle flips, the design review of the release count found 12 pixel periods and 18 core periods. It measured up to 26 pixel clocks at 75 MHz with rounds started at each core cycle up to 63 after the VSYNC.

.. list-table::
   :header-rows: 1

   * - Pixel clock
     - 12 pixel periods
     - 18 core periods
     - Worst case
   * - 75 MHz
     - 160.0 ns
     - 219.5 ns
     - 28.5 pixel clocks
   * - 25 MHz
     - 480.0 ns
     - 219.5 ns
     - 17.5 pixel clocks

The notice therefore comes at most 29 pixel clocks after the VSYNC. The interface document sets the minimum live frame length at 36 pixel clocks, VSYNC to VSYNC, which leaves 7 pixel clocks (about 25%) beyond the worst case at 75 MHz. The bench's shortest live frames are 36 pixel clocks long.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - core throughput
     - 82 M pairs/s
     - one pair per core cycle, against 75 M pairs/s for a 75 MHz dual link, a margin of 9%
   * - capture ring
     - 13.7 us
     - 1,024 entries hold the full 75 MHz stream for 13.7 us while the write link is stopped
   * - FIFO depth
     - 16 entries
     - the pointer round trip is about three cycles of each clock plus two, well under 16
   * - correlator counters
     - 11 bits
     - 7 bits a word times at most 256 words is 1,792
   * - deskew reach
     - 9 words each way
     - with W = 19 the reference sits 9 words behind link 0 lane 0 and the window spans 19 offsets
   * - PHY input path
     - 8.23 ns
     - 13.333 ns less the 4.7 ns budget and 0.4 ns of uncertainty, counted from the clock pin
   * - memory link paths
     - 6.33 ns
     - 12.195 ns less 5.5 ns and 0.366 ns
   * - pass-through port paths
     - 5.13 ns
     - 12.195 ns less 6.7 ns and 0.366 ns, which is why each stage sits where its bus enters or leaves
   * - minimum reset
     - 320 ns
     - eight periods of the 25 MHz pixel clock

Floorplan
---------

The outline is a rectangle of about 2:1 with its long edges north and south, sized for 44% utilization at the floorplan, counting the synthesized cells and the macros over the core area. The eight macros, 683.1 by 416.54 um each and 2.28 mm2 in all, stand in two rows of four, the capture row in the north and the replay row in the south.

::

                 north: pt_req_in, pt_rsp_out (centre)
   +------+-------------------------------------------------+------+
   |      |  north channel, 150 um: write stage, pt stages  |      |
   | west | [cap b0 lo][cap b0 hi]  pt  [cap b1 lo][cap b1 hi] | east |
   | pixel|  middle channel, 646 um: read flops, logic      |  AXI |
   | logic| [rep b0 lo][rep b0 hi]  pt  [rep b1 lo][rep b1 hi] | links|
   |      |  south channel, 150 um: write stage, pt stages  |      |
   +------+-------------------------------------------------+------+
                 south: pt_req_out, pt_rsp_in (centre)

The capture row is mirrored about the x axis and the replay row is not, so the read data of both rings faces the middle channel and the write data faces the outer channels. In each bank the high macro is also mirrored about the y axis, so that the port 1 side pins (``addr1[6:2]``, ``csb1``) of both macros share the channel between them. The capture row is therefore MX (low) and R180 (high), and the replay row R0 (low) and MY (high). The read address, including ``addr1[8:7]`` on the write-data edge, reaches each macro through the channel beside it.

The core height is split by what each channel must hold. Each outer channel holds only the pass-through stages at the die edge and the write stage of the ring beside it: the registers that drive ``din0``, ``addr0`` and ``csb0`` of that ring's four macros. Those pins face the outer channels, so the write nets run along the channel instead of around a macro. Each outer channel is therefore 150 um deep, and the middle channel takes the rest, 646 um. The middle channel holds the read capture registers of all eight macros, the read pointers, the FIFOs, the deskew and the other logic, and it carries the read data of both rings.

The flow finds the registers of each write stage and each read capture by query from the macro pins and places them before global placement:

* The write stage of the capture ring sits in rows just outside the capture row's port 0 edge, and that of the replay ring just outside the replay row's. Each register stands at the mean x of the macro pins that it drives. A data register drives the same bit of both banks, so it sits between them.
* The read capture registers of each macro sit in two rows at its ``dout1`` edge, each below or above its pin. A ``dout1`` pin may drive only 27.6 fF, and the read has half a cycle against a typical-only model, so there is no room for a repeater.

Each group is fenced with two spare rows, so that legalization and repair keep it where it is. The fences are lifted during global placement and dissolved before antenna repair, as for the pass-through stages.

The pixel domain sits at the west end of the middle channel, beside the PHY pins, with the framers in the west strip. The AXI registers, the link ports and the drain and refill request logic sit at the east end and in the east strip. A channel of 250 um between bank 0 and bank 1 of both rings carries the pass-through buses from north to south. The first stage of each bus sits where the bus enters and the second where it leaves, so the long hop lies between the two flops and each port path is short. Each hop is driven by a ``buf_8`` beside its first stage and repeated by a ``buf_8`` at three levels of the pass-through channel (the capture row, the middle of the middle channel and the replay row), in fenced rows where neighbouring hops take neighbouring slots. Each segment is then at most about 530 um, and the chain is kept from repair. A repeater chain in the middle channel, as repair builds it, put its short nets among the logic, and the router took some of them round a macro (4.5 mm for a 356 um hop segment in run c5). The repeaters are ``buf_8`` rather than ``buf_4`` for the antenna rule: a 530 um met4 segment into a ``buf_4`` (gate area 0.2475 um2) had a side-area ratio of about 3,400 in run c7b, more than one diode allows (2,774), while a ``buf_8`` (0.7425 um2) brings it to about 1,130. Channels between macros are at least 60 um, and the macros are placed by script from their instance names.

At the RTL freeze the synthesized cells took 0.422 mm2, and 0.505 mm2 once every flop was a scan flop. The utilization counts the scan flops, so with the macros the core was sized at 3,553.96 by 1,778.88 um (aspect 2.00) for 44.0%, a die of 3,576.04 by 1,800.64 um. That outline is a limit from then on and the floorplan keeps it. The port stages of the links added 1.5% of cell area, which puts the floorplan at 44.1%. The channels inside each bank are 70 um and the pass-through channel 250 um, which leaves 237 um for the west strip and 194 um for the east strip. The macros' top edges sit 0.8 um above a multiple of 6.9 um so that their pins meet the routing grid, which makes the south channel 153 um and the north channel 147 um.

Size
----

The cells are counted as the logic cells of the synthesized netlist, buffers, clock buffers and ties aside. With ``DESKEW_WINDOW`` at 16 the first synthesis gave 33,300 logic cells, of which the eight ``lane_deskew`` units and ``deskew_control`` are about half. Each step of the window adds about 900 cells. A window of 19 gives 36,018 logic cells, the nearest to the planned 36,000, so the block is built with ``DESKEW_WINDOW`` = 19. The counts of every window tried are kept with the run records.

Power
-----

The grid has met1 rails, met4 straps and met5 straps. met5 belongs to the chip grid and carries no signal, so signal and clock routing stops at met4, and the met5 straps are the block's supply pins. Over each macro the met5 straps connect to its met4 supply pins. The static IR drop must stay within 2% of the supply on VDD and on VSS, with 3 mW assumed for each SRAM.

Scan and clock gating
---------------------

Every flop is a scan flop. There are eight chains, each in one clock domain (``clk_pix``, or ``clk_core`` with ``clk_axi``), shared between the domains in proportion to their flops and balanced within 10% inside a domain. No chain ends on the first stage of a synchronizer. The scan ports stand in the RTL, with ``scan_out`` tied low there, and the flow stitches the chains. Register groups with an enable are clock gated through ``clock_gate``, whose test enable is ``scan_en``. The correlators are gated off outside training.

The placement stage replaces every flop by its scan twin (``sdfrtp``, ``sdfxtp`` or ``sdfstp``) and leaves the scan enables open while the cells are placed. After the timing-driven placement it splits each domain's flops into equal regions by location, orders each region along a serpentine, moves the nearest flop that is not a synchronizer's first stage to the end, and connects ``scan_in[k]``, the Q to SCD links and ``scan_out[k]``. The 5,224 pixel flops form chains 0 to 3 with 1,306 flops each, and the 4,656 core and AXI flops form chains 4 to 7 with 1,164 each. ``scan_en`` reaches the flops and clock gates through a two-level tree of ``buf_4`` cells, one leaf for up to 32 enables in each 100 um tile and one trunk buffer for each 500 um tile.

During shift both reset ports are held deasserted, as in every scan test procedure. With ``scan_mode`` set, each reset port reaches every register's reset pin through the synchronizer bypass, so a reset edge in shift would clear the chains. The ``shift`` constraints therefore set ``rst_core_n`` and ``rst_pix_n`` to 1 by case analysis, and the removal checks from these ports are timed only in ``func``, where the synchronizers release the resets.

``make scan-check`` traces the chains in a database and holds them to these rules, and ``make scan-sim`` shifts a walking one and a PRBS31 stream through every chain of the netlist in the ``shift`` mode's conditions with the kit's cell models. Each has a failing twin on a copy with one chain broken.

Clock tree and timing repair
----------------------------

The clock plan follows the data flow. ``clk_core`` enters at the middle of the east edge and ``clk_pix`` at the middle of the west edge, both level with the middle channel, where most of their registers sit. A ``clkbuf_16`` beside each clock pin drives the wire to its tree's root, since the port's own driver gave the root a slew of 2.4 ns at the slow corner. The tree builder then builds two trees for each clock: one for the registers, and one for the clock gates, whose root is balanced against the register tree. The sixteen SRAM clock pins leave ``clk_core`` while the trees are built. Each then gets a ``clkbuf_8`` beside it, fed from the net above the nearest leaf buffer of the core register tree, and is padded with the register leaves, so that the macros see the clock when the registers do. The upper levels of both trees run along the middle channel, and the pass-through stages at the die edges take the longest branches.

.. list-table::
   :header-rows: 1

   * - Part
     - Rule
     - Reason
   * - leaf nets
     - at most 100 um across and 20 registers
     - the builder's own limit let a leaf span 600 um, whose far registers saw a slow edge
   * - SRAM clock pins
     - one ``clkbuf_8`` each, beside the pin, off the register tree
     - on the gate tree the builder drove three or four SRAM clock pins 2.4 mm apart from one balancing buffer (1.9 ns at the slow corner at global route) and about 3.4 ns before the registers
   * - gate tree nets
     - at most 200 um across and four gates
     - the builder's own limit for this tree was 1,366 um
   * - clock gates
     - placed with their registers, on the gate tree
     - a gated branch arrives early and is padded up to the register tree after the tree is built
   * - pads after the tree
     - delay cells ahead of each early leaf, gate or lone register, to within 0.12 ns of the latest branch
     - the builder balances the two trees coarsely
   * - insertion aimed at, slow corner
     - about 6.3 ns for ``clk_core``, 4.0 ns for ``clk_pix``
     - the register tree of ``clk_core`` waits about 1.8 ns at its root for the gate tree, and five levels cover the core
   * - skew after the tree, slow corner
     - at most 0.5 ns in each domain, on placement estimates
     - leaves 0.1 ns for routing and the fix stage's remainder within the 0.6 ns limit

On the placed design of run x2 the leaf and gate-tree limits gave 0.48 ns of core skew and 0.25 ns of pixel skew at the slow corner after the pads, against 0.91 and 0.25 ns with the builder's own limits, and with the SRAM clock pins on the register tree the core skew, those pins counted, was 0.52 ns. ``make check-skew-cts``, ``make check-skew-route`` and ``make check-skew-fix`` measure the skew over the registers and SRAM clock pins of each domain at the three corners, from late arrivals with the 5% derate, and fail over 0.6 ns.

Each repair session loads one corner. With two corners loaded, ``clk_axi`` takes its latency up to ``u_axi_clock_gate`` from the other corner, and repair then works on hold misses that neither corner has. The clock tree stage repairs setup and hold at the slow corner, a hold stage repairs the fast corner, and the route stage repairs slew, capacitance, setup and hold at the slow corner again from global-route parasitics. Both the placement and the global-route repairs cut nets longer than 500 um and keep 20% of the slew and capacitance limits in hand, for the detailed route's detours and the antenna diodes that come after them. Before the detailed route the route stage protects long nets with one round of antenna diodes and jumpers, and after it one more round of diodes and a detailed route take what is left. A second round before the detailed route is not made, since in run c7 the global reroute after a second round of 3,081 diodes maze-routed on one thread for over an hour. The pass-through hops are released from their hold on repair while the diodes go in. Repair leaves ``scan_en`` and ``scan_mode`` free, so that the shift paths into SCD get hold repair, and leaves setup from the test inputs out, since they are constant in ``func`` and have 50 ns in ``shift``. Sign-off judges both modes with their own constraints.

After routing, the fix stage repairs what the routed parasitics show, in three sessions without routing and one routing session at the end. The slow session first takes the last tree-stage pad off each leaf that arrives 0.1 ns or more after its domain's 95th percentile, since those pads took up to 0.8 ns where their table gives 0.57 ns. It then splits any clock net whose far registers or SRAM clock pins still see a slow edge: each group of such pins, at most 75 um from its first pin, gets a copy of the net's driver (a ``clkbuf_16`` at least), fed from the driver's own input, together with any tree pad that feeds only that driver, so that the group stays at the depth of its leaf. A buffer behind the leaf, as the stage first did, put 13 pixel registers 0.57 ns after the rest of their leaf in run c7b, and the pixel skew came out at 0.84 ns at the slow corner. A net whose driver is not a clock buffer or inverter still gets a ``clkbuf_16`` behind it. The tree's own nets are then held to 0.85 ns at the slow corner, the ECO revision's 1.0 ns transition limit less a margin, since the ECO may not change the tree. In run h1 the tree builder's net ``clknet_4_12_0_clk_core_regs`` ran from one ``clkbuf_16`` to pads 1.2 mm above and below it, with 0.58 pF of wire: 1.052 ns in the base, within its 1.5 ns limit, and 1.069 ns in the ECO, which could not mend it. Every load of a tree net over 0.85 ns, and the diode beside it, goes into groups of at most 600 um from their first pin. Each group but the one nearest the driver, when the groups hold every load, moves to a copy of the net's driver at the same depth, fed from the driver's input and placed beside the driver. A copy halfway to the loads, as first tried on the layout of h1, hung the long wire on the input net and put 0.15 ns on that net's other branch, whose leaves then came 0.13 ns after the rest of the core domain. The split nets are then timed on estimates, and the session delays the early leaves of each domain. A second read of the parasitics in one session leaves the first read's delays in place until they are invalidated: in a trial on the layout of h1 a load that the split had moved to a copy still read its old 1.052 ns, and 0.315 ns once the delays were invalidated, so every read of the fix stage invalidates them. The runs up to h1 padded the leaves on the timing from before the split. On the routed layout each leaf net's registers saw the clock within 10 ps of each other, but the leaves of the core domain spread over 1.06 ns at the slow corner, so one delay cell ahead of each early leaf driver (``clkbuf_2`` to ``clkdlybuf4s50_2``, by its Liberty delay) brings it to 0.15 ns below the latest register. Only leaves whose nets end at registers, SRAMs, dummy loads and diodes are delayed. Each delay cell is placed at its leaf driver, and the short net between them is routed as a signal net, since a clock net held to met3 and met4 can detour around a crowded spot. The session then repairs slew, capacitance, setup and hold at the slow corner, and swaps every ``and2_0`` that abuts an ``o21ai_0`` for an ``and2_1``, since the upper npc shapes of those two cells stop 0.08 um short of their common edge. The typical and fast sessions repair hold with 60 ps of margin, where the slow session keeps 30 ps, and with 2 and 3 ns of setup margin so that their buffers stay off paths that are tight at the slow corner. Each session times the nets that still have their wires on the route stage's extraction and the changed nets on placement estimates, both from one SPEF file, since OpenSTA drops every parasitic of a corner when it reads a SPEF for it: read after the estimates, the extraction left the changed nets with their pin capacitance alone, and in run c7b the typical session saw a split clock net at 20 fF that routed at 159 fF, so hold missed by 0.108 ns at the typical corner. New and resized cells are legalized with every other cell locked, and each net whose pins changed or moved loses its wires.

The last session of the fix stage routes the whole design globally again, since the database still holds the route stage's guides for the changed nets. It then routes in detail every net without wires, together with the reset nets, whose old wires left the router without access to some reset pins (DRT-1231). It repairs the antennas that are left, in up to three rounds of diodes and detailed routes (one round left 6 nets of run c8 over the ratio), and extracts the three corners again. repair_antennas reads the global route, and its estimate can miss a violation that the detailed wires make: run m1 and trial t2 left one net over the met1 side-area ratio after the three rounds (``u_lane_deskew_7.delay_line[7]``, 432.7 for 400, at the SCD pin of ``delay_line[132]``), and jumper rounds, which follow the global route too, found no violation there (t2, and run p1 at its first commit). Each pin that ``check_antennas`` still reports over the ratio therefore gets a ``diode_2`` placed at its cell, legalized with every other cell locked (2.7 um from the flop in t2), and its net is routed again, in up to two rounds. On t2's layout one round left 0 antenna nets and 0 markers. A net still over the ratio after that is counted in ``fix/route.txt``. ``make check-skew-fix`` measures the skew on the fixed layout. The routed check does not read the spread, so a spread that routing moves over the limit is found only by that target (run m1: 0.627 ns in the core domain at the slow corner, before the skew pads took capture leaves; 0.476 ns on the fixed layout of run p1 at its first commit).

Skew pads after routing
~~~~~~~~~~~~~~~~~~~~~~~

A delay cell ahead of an early leaf makes every register on that leaf launch later, so it takes its delay from every setup path that those registers start. It gives the same delay to the paths that end on the leaf, and changes no other path. The slow session of the fix stage therefore pads a leaf only by a delay that the paths launched from the leaf can afford. For each leaf that the skew rule would pad, it reads the worst setup slack at the outputs of the leaf's registers and SRAMs on its own parasitics, and it chooses the longest delay cell of the table that fits both the skew budget and that slack less 0.15 ns. A leaf gets a shorter cell than the skew rule asks for, or none when even the ``clkbuf_2`` (0.255 ns) does not fit. Every cell is chosen before any goes in, so every slack is read on the same timing. The padding runs twice: the second round pads again, behind the first pad, each leaf that the first left early, with the same rules. A delay cell falls short of its table delay on some leaves: in a trial on the layout of h1, a ``clkdlybuf4s25_2`` (0.55 ns in the table) gave 0.45 ns ahead of ``clkbuf_leaf_88_clk_core_regs``, whose clock the tree split had sped up, and left its registers 0.58 ns before the latest of the core domain on estimates. The second round padded 6 more leaves and brought the spread on estimates to 0.375 ns. Because a pad only moves slack from the paths that its leaf launches to the paths that end there, a slack read before the other pads is never better than the slack after them.

A leaf that its launched slack leaves without a pad can still hold the earliest registers of its domain. In run ``m1`` the one register of ``clock_pad_209279/X`` (``cap_read_address[0]``) had 0.097 ns of launched slack at the slow corner, through a 10 ns path across the die into ``u_cap_b0_hi.write_enable``; it was left without a pad and came out 0.627 ns before the latest register of the core domain once routed, over the 0.6 ns limit. The session therefore pads such a leaf together with the leaves that capture its limiting paths, the paths whose slack is under the pad plus the 0.15 ns margin. Each capture leaf gets the shortest delay cell that leaves each of those paths no less than the margin, or no less than its slack before the pad where that was already under the margin, so that no path loses slack to the pair. A capture leaf qualifies when its net ends at registers, SRAMs, dummy loads and diodes alone, the paths that it launches keep the margin after its own pad, and its registers come out at most 0.05 ns after the latest register of the domain, since the leaf that is padded comes up by 0.255 ns at least. A capture leaf that the skew rule pads anyway counts with its own pad. The longest cell up to the planned one for which every capture leaf qualifies is taken; the leaf stays without a pad when none does, or when more than 50 paths, a clock gate, an SRAM or a port limit it. ``fix/slow/skew_pads.rpt`` lists each cell tried and why it failed. On ``m1``'s routed layout the first round padded ``clock_pad_209279/X`` with a ``clkbuf_2``, and ``clock_pad_2029461/X`` (the register ``u_cap_b0_hi.write_enable``) and ``clkbuf_leaf_82_clk_core_regs/X`` with one each; the core domain then spread from 5.530 to 5.901 ns on estimates after the pads, against 5.358 to 5.901 ns without, and the worst setup slack after the pads was 0.110 ns, against 0.097 ns (trial ``t2``, and the same figures in run ``p1``, whose layout up to the route stage is ``m1``'s).

The margin of 0.15 ns covers the 0.12 ns by which the routed slack of the repaired paths of run ``b1`` fell short of their estimates, and the 0.03 ns that the stage's setup repair keeps. In ``b1`` the pads took the worst setup slack at the slow corner from +0.105 to -0.157 ns, repair won back +0.013 ns on estimates, and the routed layout missed by 0.109 ns from ``rep_read_address[1]`` into a grant clock gate. The grant clock gates take the clock about 2 ns before the registers, so the paths into their enables have the least slack to give.

The session counts the leaves that it leaves without a pad or pads with a shorter cell in its log, and lists them in ``fix/slow/skew_pads.rpt`` with the skew gap, the launched slack, the planned cell and the cell used. It also logs the spread of each domain and the worst setup slack after the pads. On the routed layout of run ``c9`` one leaf is left without a pad:

.. list-table::
   :header-rows: 1

   * - Leaf driver
     - Gap to the target
     - Launched setup slack
     - Planned cell
     - Cell used
   * - ``clkbuf_leaf_87_clk_core_regs``
     - 0.340 ns
     - 0.397 ns
     - ``clkbuf_1`` (0.33 ns)
     - none

The 367 other leaves of that run keep their pads, and the skew after the fix stage stays within the 0.6 ns limit at every corner:

.. list-table::
   :header-rows: 1

   * - Domain and corner
     - Skew, padding as in run ``c9``
     - Skew, padding limited by setup
   * - core, ss_100C_1v60
     - 0.382 ns
     - 0.492 ns
   * - pixel, ss_100C_1v60
     - 0.368 ns
     - 0.369 ns
   * - core, tt_025C_1v80
     - 0.250 ns
     - 0.310 ns
   * - pixel, tt_025C_1v80
     - 0.227 ns
     - 0.227 ns
   * - core, ff_n40C_1v95
     - 0.165 ns
     - 0.212 ns
   * - pixel, ff_n40C_1v95
     - 0.149 ns
     - 0.149 ns

The unpadded leaf holds the earliest registers of the core domain at the slow corner (5.227 ns against 5.719 ns for the latest), which takes the core skew from 0.38 to 0.49 ns. The routed worst setup slack at the slow corner is 0.111 ns, against 0.119 ns in ``c9``.

The stage's own setup repair keeps 0.03 ns of margin and its slow hold repair none, as before. In a trial with 0.15 ns of setup margin, repair also upsized ``_55266_`` (``nor3_2`` to ``nor3_4``), a load of the net that ``_54209_`` drives on the path into the clock gate of ``gen_grant[12]``. That net came out at 38 fF routed where it had 31 fF, and the routed worst slack at the slow corner was 0.063 ns, against 0.111 ns with 0.03 ns and the same pads. The wider margin is kept for the repairs on the routed extraction, which the next section describes.

Routed check and repair rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix stage ends by checking its routed layout at every corner on its own extraction, one corner a session, since with several corners loaded a generated clock's latency mixes them. The slow, typical and fast sessions run in that order. The first reads the routed layout with every net on the extraction. Each later session reads the database that the one before it wrote, and times the nets that a repair changed on placement estimates, in the same SPEF as the extracted nets. The check uses the constraints of the repair sessions (``constraints/func.sdc`` with ``scan_en`` and ``scan_mode`` left free and setup from the test inputs left out), so its hold figure also covers the shift paths into the SCD pins.

.. list-table::
   :header-rows: 1

   * - Figure, at each corner
     - Limit
     - Repair when the figure misses
   * - Worst setup slack
     - 0 ns
     - ``repair_timing -setup`` aiming at 0.15 ns
   * - Worst hold slack, with the 40 ps hold uncertainty of the constraints
     - 0 ns
     - ``repair_timing -hold`` with 30 ps of margin at the slow corner and 60 ps at the others, keeping 0.15 ns of setup slack at the slow corner and 2 and 3 ns at the typical and fast corners
   * - Pins over the transition limit (1.5 ns from the constraints, or Liberty's where lower)
     - none
     - ``repair_design`` with 10% of the limit in hand
   * - Pins over Liberty's capacitance limit
     - none
     - ``repair_design`` with 10% of the limit in hand

Setup repair on the extraction aims at 0.15 ns, because the nets that it changes are timed on estimates until they are routed. In a trial with the setup limit raised to 0.2 ns and the transition limit lowered to 1.3 ns, one round took the worst setup slack at the slow corner from 0.063 to 0.251 ns on estimates, and it came out at 0.139 ns once routed and extracted.

A session repairs only the figures that miss. Each net that ``repair_design`` leaves over the slew limit then gets a ``buf_4`` at its driver, which takes the net's loads, because a driver with no stronger size cannot be resized and ``repair_design`` does not buffer a short net whose slew comes from its load pins (run ``q1``: an ``a222oi_1`` into the A1 pin of an ``o21bai_4`` 35 um away read 1.56 ns for 1.5 ns, and the check met every figure once it was buffered, with setup at +0.299 ns). Clock and port nets are left to the check. New and resized cells are legalized with every other cell locked, and each net whose pins changed or moved loses its wires. When any session of a round changed the layout, the routing session of the stage routes what changed, repairs antennas and extracts the three corners again, and the next round checks that layout. You can set the number of repair rounds with ``FIX_VERIFY_ROUNDS`` (2 by default). The rounds stop early once a round changes nothing, because every figure met its limit or the repairs found no move. After the last repair round one more round checks without repairing, so the stage always ends with a check of the layout that it hands on. A miss that is left does not stop ``make``. The stage prints it and writes it to ``fix/verify.txt``, whose last line reads ``result met`` or ``result MISS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fix/verify.txt``
     - the routed folder that was checked last, one line for each corner with its four figures and the misses, and the result
   * - ``fix/clock_gates.rpt``
     - every clock gate (``*dlclkp*``, 51 cells) with the setup slack at its GATE pin and the late clock arrival at its CLK pin, at the slow corner on the last extraction, worst slack first
   * - ``fix/route_0``, ``fix/route_1``, and so on
     - the first route and each round's route, with their extraction and reports
   * - ``fix/verify_1``, ``fix/verify_2``, and so on
     - each round's check sessions, with ``check.txt`` and ``repair.txt`` for each corner

The layout, the SPEF files, ``timing.rpt``, ``electrical.rpt`` and ``route.txt`` at the top of ``fix/`` are copies of the last routed folder, so the skew check and the finishing stage read the checked layout.

``FIX_SETUP_LIMIT_NS`` and ``FIX_HOLD_LIMIT_NS`` (0 by default), ``FIX_SLEW_LIMIT_NS`` and ``FIX_CAP_LIMIT_PF`` (unset) tighten the limits for a trial of the rounds. A slack limit above zero raises the repair's aim by as much. ``make fix-verify-bad`` runs the check on the fixed layout with setup and hold held to 1 ns of slack, transition to 0.5 ns and capacitance to 0.05 pF, and fails unless all four figures are reported as misses and the layout is left unchanged.

ECO revision
------------

The automotive-grade revision of the block is an ECO on the routed base layout. Its qualification raises the hold uncertainty of every clock to 60 ps and limits the transition on every net, clock nets included, to 1.0 ns. The base RTL, constraints and flow stay as they are, so that ``make`` still builds the base. ``eco/constraints.patch`` changes the two values in copies of ``constraints/func.sdc`` and ``constraints/shift.sdc`` in the ECO's build folder, and the ECO and its sign-off read only those copies.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - Hold uncertainty, every clock in both modes
     - 60 ps
     - the patched constraints, sign-off ``slack``
   * - Transition on every net
     - 1.0 ns
     - the patched constraints, sign-off ``electrical``
   * - Setup and hold slack, both modes at the three corners
     - 0 ns
     - sign-off ``slack``
   * - Ports, pins, outline, logic and clock tree
     - unchanged but for sizes and buffers
     - sign-off ``frozen``
   * - Macros, the 608 pass-through registers and the clock tree's cells and nets
     - unchanged
     - ``make eco-check``
   * - Base instances moved or removed, fill cells aside
     - at most 4%
     - ``make eco-check``
   * - Hold buffers
     - under 8% of the standard cell area
     - ``make eco-hold-area``
   * - Equivalence with the synthesized netlist
     - proved
     - sign-off ``equiv``

The sign-off configuration cannot state the two new values. ``[limits]`` takes only the bars that ``signoff help limits`` lists, and the transition limit and the clock uncertainties come from the locked limits file, which no other file may set again. The sign-off command therefore judges the ECO against the patched constraints, and ``make eco`` fails if the patch did not set both values in both modes.

``make eco`` takes the base layout from ``ECO_BASE`` (``$(BUILD)/final`` unless you set it) and writes into ``$(BUILD)/eco``. It extracts the base at the three corners, and repairs it in one session a corner, like the fix stage. Every session repairs slew and capacitance at its corner and hold with a margin of 20 ps, and the slow session also repairs setup. Each session times the nets that keep their wires on the base extraction and the changed nets on estimates. The typical and fast sessions keep 2 and 3 ns of setup margin, as in the fix stage. New and resized cells are legalized with every other cell locked, and each net whose pins changed or moved loses its wires. A last session routes globally afresh and routes the changed nets in detail, places fill and writes ``$(BUILD)/eco/route``. The router cannot clear a marker between an untouched net, which keeps its wires, and a changed one, and a second detailed route in the same session keeps the first one's markers. The route therefore runs in passes of one session each, up to seven. The first routes the changed nets in 10 iterations, and each later pass takes the wires off the nets at the last pass's markers or, with none left, adds antenna diodes, and routes again. A frozen net keeps its wires where another net at the marker can move. The detailed router still tears up and reroutes frozen wires beside the changed nets: in run h1 two pass-through hops and ``clknet_2_0_0_clk_pix_regs`` came over the antenna ratio that way and kept it through the last passes, since the passes then gave no frozen net a diode or a new route. A pass after one with antenna nets and no markers therefore takes the wires off every net over the ratio, frozen ones too, since a frozen net's wires are not frozen, and lifts long lower-layer runs into a higher layer near the gates in the global route (``repair_antennas -jumper_only``), for every net, frozen nets included, before the detailed route. Its diode step keeps the clock tree's nets and the port nets from diodes, since the ECO may not change their pins, and lets the pass-through hops between their repeaters take diodes, as in the route stage. In a trial on pass 3 of h1's ECO (10 antenna nets, 3 of them frozen), the jumpers alone left the two hops at 429 on met2 for 400, and with their diodes the pass left no marker and no antenna net. The routed ECO is then extracted, and a second slow-corner session repairs it from that extraction with 10% of the transition limit in hand, since nets that the passes reroute can come out longer than their estimates. What it changes is routed in passes the same way into ``$(BUILD)/eco/final``.

The clock nets, the clock tree's buffers, inverters and delay cells, and the nets at the ports are set dont_touch. Registers, clock gates and macros are kept in their sizes by ``set_dont_use`` and stay in place because they are locked during legalization. They are not set dont_touch, because in this OpenROAD a dont_touch instance also keeps its pin connections, and ``repair_design`` stops with RSZ-3006 at the first net that needs a buffer in front of such a pin.

The routed ECO is then verified on its own extraction. Both modes are timed at the three corners, one session each, against the patched constraints, and a figure misses its limit when setup or hold slack is negative or a pin is over its transition or capacitance limit. The transition limit and the hold uncertainty are read from the patched constraints (``set_max_transition`` and ``set_clock_uncertainty -hold``) into ``$(BUILD)/eco/constraints/limits.txt``. ``make eco`` stops if either value is missing from a mode, is set more than once, keeps the base value or differs between the two modes.

While a figure misses its limit, a verify round repairs the layout from that extraction with the recipes of the second slow-corner session. A session runs at each corner that misses, in the order slow, typical, fast. A setup miss at any corner is repaired in the slow session, since only that session repairs setup. Every session that reads the ECO's own extraction first lists the nets with a pin over the transition limit, and each of them that the repair leaves unchanged loses its wires, so that the route passes route it afresh: ``repair_design`` times a net that it takes up on placement estimates, so it leaves a net whose route came out long. In run i1, ``u_deskew_control.matched_stage[97]`` came out of the ECO's route passes at 94 fF, against 43 fF in the base, and read 1.372 ns for 1.0 ns; both verify rounds left it, since their repair changed nothing. Routed afresh on that layout (trial ``d1``), it left no pin over the limit at the slow corner. What the sessions change is routed in passes as in the route stage, and the routed round is extracted and verified again. The rounds aim at the margins below, which cover the difference between estimated and extracted parasitics on the nets that a round changes. Note that the margins are aims for the repair, and only the limits decide whether another round runs.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - ``ECO_VERIFY_ROUNDS``
     - 2
     - verify rounds at most
   * - ``ECO_VERIFY_SLEW_MARGIN``
     - 15
     - slew repaired to 85% of the transition limit (0.85 ns)
   * - ``ECO_VERIFY_SETUP_MARGIN``
     - 0.12 ns
     - setup repaired to this slack at the slow corner

The slew margin follows from the second slow-corner session, which repairs to 90% of the limit. In run b1, a clean rebuild on another machine of the same kind, that session's route left 4 pins at up to 1.012 ns, 12% over its aim of 0.9 ns. The same error on an aim of 0.85 ns gives 0.96 ns, under the limit. The setup margin covers the loss between estimate and extraction that run e7 showed, where the first slow-corner session estimated 0.054 ns of setup slack and the routed and extracted layout had 0.010 ns. It is also close to the base layout's own slow-corner slack of 0.119 ns, so a round repairs only the few paths that the ECO made slower (one endpoint lies below 0.12 ns in run e7's ECO). The slow session repairs setup to 0.03 ns, so a round gives it a copy of the functional constraints in which every setup uncertainty is raised by 0.09 ns.

A round must stay within the ECO's budget of 4% of the base instances moved and 8% of the standard cell area in hold buffers. After the repair sessions, and before routing, the round runs the checks of ``make eco-check`` and ``make eco-hold-area`` on the repaired database. A round that breaks either budget is not routed, no further round is started, and the layout before it stands.

The last layout that was routed, with its extraction, replaces the one in ``$(BUILD)/eco/final``, where sign-off and the hand-off views read it. The GDS, the views and the ``after`` timing reports follow a content stamp of that layout (``$(BUILD)/eco/verify/layout.sha``), so they are made again only when a round has changed it. The project's ECO checks read the layout after the verify step.

The outcome is written to ``$(BUILD)/eco/verify.txt``, and ``make eco-report`` copies its lines into ``$(BUILD)/eco/summary.txt``. The file has the following lines.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - table, one row a round, mode and corner
     - setup and hold WNS and failing endpoints, pins over the transition limit, worst slew over it, least slew slack, pins over the capacitance limit, least capacitance slack
   * - ``eco verify: round N: ...``
     - the corners that round N repaired, the nets it routed and the markers and antenna nets left, or why it stopped
   * - ``eco verify: margins ...``
     - setup at the slow corner and least slew slack in the last check, beside their aims
   * - ``eco verify: rounds N of M``
     - verify rounds run
   * - ``eco verify: layout DIR``
     - the folder whose layout is left in ``$(BUILD)/eco/final``
   * - ``eco verify: PASS ...`` or ``eco verify: MISS ...``
     - the outcome, with one ``MISS`` line for each figure still over its limit

A miss that is left after the last round does not stop make, so the GDS, the views and the sign-off run still follow and show it. You must therefore read the last lines of the summary after every ECO build. A check that cannot run (a session that fails, or a report without its figures) stops make. On run e7's layout the verify step finds every figure within its limits and runs no round.

The verify step starts from the layout in ``$(BUILD)/eco/final``, so after a round has replaced that layout a later run verifies the round's layout again. To exercise the rounds on the same layout, you can set ``ECO_VERIFY_SDC_DIR`` to a folder with tighter copies of both modes' constraints and their own ``limits.txt`` (written by ``flow/eco_limits.tcl``). Only the verify step reads that folder.

RTL freeze
----------

The RTL was frozen at commit 328961a. The first pass to GDS asked for no RTL change: the paths from ``mem_rd_req_ready`` into the replay engine's grant gates, which missed by 0.96 ns at the slow corner while repair was drawn to the scan enable, met timing once that was mended. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

Six changes have been made since. The sixth, in release 1.2, is recorded in the run record "Release 1.2: closure runs". In the first, made after the sign-off of run c5, the same paths missed setup by 0.178 ns at the slow corner on 10 endpoints, because the grant gates take the clock about 2 ns ahead of the registers' mean arrival, from which the 5.5 ns port budget is counted. Each link now leaves the block through a two-entry port stage, made of the output register and one held entry. A request or write beat that arrives while the port is stalled waits in the held entry, and nothing new enters the stage while it is full. ``mem_rd_req_ready`` and ``mem_wr_ready`` therefore reach only the stage's valid and held flags and the load enable of its output register, which is a D-input mux, never a clock gate enable, a counter or a pointer. The stage adds no cycle when the link is ready and keeps one beat per core cycle. Behind the write link's stage, the eight-entry beat queue of the capture writer takes the ring reads that are still in flight when the stage fills, since a read reaches the stage two cycles after it is issued. Ring reads are issued against seven credits, which return as beats enter the stage, so the queue never overflows and never looks empty when full. On a pixel reset the held read request is dropped and taken off the request pointer, so only a request already offered at the port is still owed a response. If the port takes the offered request on that same edge, the held one is still dropped and is not offered, since the valid flag takes the held entry only outside a pixel reset.

The second change mends the return to live with frames waiting behind a slipped frame, for the failing bench test ``replay_backlog``. ``injection_select`` kept one owed release in a single flag, so a release that came while a frame played and one release was already owed was lost. With two frames waiting (``+waiting=2``, 610-entry frames in live frames of 400 pixel clocks) the fourth release of the session was lost in this way, in the slot of the sixth live VSYNC, and the last taken frame was never released. Its first entries stayed at the head of the replay FIFO, so the ring could not drain, its grant never retired and ``STATUS.REPLAY_ACTIVE`` stayed at 1. Live pixels came back two frames early, and the next session played that frame instead of recorded frame 0. With more frames waiting, one release in every three live frames was lost, and the ring filled behind the frames that never played, so the frame taken by the next session was counted in ``REPLAY_PLAYED`` but never requested. The flag is now the count of owed releases described in Units and data flow. The same test with sixteen frames due to wait expects the samples that the replay engine refuses to release nothing and to count no slip, which the refusal toggle provides. While the change was checked with a read link ready in only 80% of its cycles at 75 MHz, a frame that underran across a live VSYNC was ended there, since every frame that played with the FIFO empty at a live VSYNC was ended, and the rest of it played under the next release, which lost a release in the same way. Only a frame that a core reset flushed is now ended at a VSYNC, and a core reset also voids the releases that it leaves without a frame.

The third change takes the enable of each grant clock gate (``u_last_gate``) straight from a flop. In a rebuild of the layout the sign-off setup check missed by 0.110 ns at ss_100C_1v60 on the path from the read address to ``u_replay_engine.gen_grant[0].u_last_gate``, whose clock arrives about 1.9 ns before that of the registers. The data path ran through the ring-room compare and the last-request compare. ``last_load`` now registers the issue of each grant's last request, ``last_request_pointer`` registers its slot, and both reach the gate and ``grant_last_known`` one cycle later. The delay is safe because of the following cycle count, in which edge n is the edge at which the last request is issued and ``request_pointer`` steps past it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Request and entry
     - Last slot of the grant
   * - n
     - ``mem_rd_req_valid`` rises
     - ``last_load`` rises
   * - n+1
     - earliest acceptance at the port
     - ``grant_last_pointer`` and ``grant_last_known`` are loaded
   * - n+2
     - earliest ``response_valid``, since the partner can answer only after the acceptance
     -
   * - n+3
     - earliest ring write, ``write_pointer`` steps past the entry, and the read of the entry can be decided in the cycle that follows
     -

The last slot is therefore in place two cycles before the read of its entry can be decided. Before the change it was loaded at edge n, three cycles ahead.

The fourth change mends four faults that the design review of the release count found in ``injection_select``, and states the minimum live frame length for the refusal toggle (see Crossings):

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing case
     - Change
   * - two releases in one slot counted as one
     - An offset lowered by exactly one live frame during replay (400 to 0, or 600 to 200, in live frames of 400 pixel clocks) made a timer fall due with the VSYNC release or with the other timer. ``release_due`` was one bit, so ``release_count`` did not step, every later frame played one release late, ``STATUS`` read 0x87 four frames after the return to live and the next session started with recorded frame 4.
     - ``release_number`` counts up to three releases in a slot, the count and ``REPLAY_SLIPS`` take each of them, and ``release_pending`` is still a flop, loaded from the next value of the count.
   * - live frame cut into by the last release
     - With an offset of exactly one or two live frames, the last release fell due in the slot of a live VSYNC after the return to live. ``timer_due`` was 1 and ``timer_busy`` 0 there, so the live frame was not blanked and live pairs followed the replayed frame from slot 2700 of a live frame that ends at 2800.
     - A timer that is armed at the VSYNC, due in that slot or not, blanks the live frame.
   * - release not made at its third VSYNC
     - A release still waiting at its third live VSYNC was made there only when a new timed release needed its timer. With an offset of 850, a live sample at the VSYNC of slot 2000 made the last two frames start at 2450 and 2850 instead of at the VSYNCs of 2400 and 2800. A refused sample there moved the releases of the VSYNCs of 2000 and 2400 to 2050 and 2450.
     - ``release_late`` marks a timer that has passed one VSYNC, and such a timer is released and freed at the next one, which also replaces the record of the oldest timer.
   * - ``REPLAY_SLIPS`` at 1 after a core reset
     - With four frames waiting, ``REPLAY_SLIPS`` read 0 after the reset and 1 after the next VSYNC event, because the slip of the last VSYNC before the reset stayed in ``slip_total``.
     - A core reset clears ``slip_total`` and ``underrun_total``.

The change adds three flops (the two ``release_late`` flags and a second bit of ``slip_seen``) and removes ``timer_oldest``.

The fifth change mends the one fault that a second review of the mended release logic found, for the failing bench test ``release_review`` with ``+case=underruns_reset``. A frame that a core reset flushed plays on empty until its live VSYNC, and its empty slots after the reset, with the last slot of the reset itself, were still counted, so ``REPLAY_UNDERRUNS`` read 200 at 75 MHz and 221 at 25 MHz in every live frame after a core reset in mid-frame, where 0 is due. ``underrun_counted`` now leaves out every slot of the reset and every slot in which a flushed frame continues. The change adds no flop.
