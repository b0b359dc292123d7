Alyssum-DLI interface
=====================

Alyssum-DLI is the dual-link OpenLDI capture and injection block of a display hardware-in-the-loop chip. It sits between the LVDS PHY, which faces the vehicle ECU and the panel, and the chip's memory and host. This document gives everything that can be seen at the block's ports and registers. You can verify the block from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``clk_core``
     - port, east edge
     - 82 MHz
     - core, capture writer, replay engine, pass-through buses
   * - ``clk_pix``
     - port, west edge
     - 25 to 75 MHz
     - pixel clock from the PHY, asynchronous to ``clk_core``
   * - ``clk_axi``
     - clock gate on ``clk_core``
     - 41 MHz
     - AXI4-Lite slave and register file

``clk_axi`` rises on every second rising edge of ``clk_core``. The gate opens on the core edge that follows a core edge at which ``axil_phase`` was sampled high. The chip's clock divider must drive ``axil_phase`` high in exactly the core cycle that ends one core edge before each rising edge of the AXI master's 41 MHz clock, and low in the other cycles, so that both clocks rise together.

``rst_core_n`` resets the core and AXI domains and ``rst_pix_n`` resets the pixel domain. Both are active low. Assertion acts at once, and release takes effect through a two-stage synchronizer in the domain, two clock edges later. Each reset must be held low for at least 320 ns (eight periods of the slowest pixel clock) while both clocks run. This covers the synchronized copy that each domain takes of the other domain's reset.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domain
   * - ``rst_core_n`` alone
     - Registers return to their reset values. Both rings are emptied, a pending write beat and every outstanding read request are dropped, and no link or AXI transfer is accepted until the reset ends.
     - The live path keeps running. The pixel domain acts on the reset within three ``clk_pix`` edges of ``rst_core_n`` falling. Until then a playing frame goes on and a live VSYNC samples ``REPLAY_SELECT`` as before. The core side of both FIFOs is flushed, and a replayed frame that is playing underruns and is finished with blanking; its empty slots do not count in ``REPLAY_UNDERRUNS``. When the reset ends the registers send every pixel-domain setting again with their reset values (live, VESA, offset 0), and the pixel domain applies them at the next live VSYNC.
   * - ``rst_pix_n`` alone
     - The framers, the deskew result and the pixel sides of both FIFOs are cleared, and ``phy_tx`` carries blanking with the clock lane pattern. After the reset you must train the links again.
     - The core keeps serving AXI and both links. A frame being captured ends incomplete. It counts once in ``CAPTURE_INCOMPLETE``, with its slot in ``CAPTURE_LAST_INCOMPLETE``, and capture resumes in the next slot. Pairs still in the pixel pipeline or the capture FIFO when the reset is asserted may be lost, so a VSYNC among them may start no frame. When the reset ends the registers send every pixel-domain setting again, which the pixel domain applies at once because it is not locked.

The write and read link partners must be reset with ``rst_core_n``. They drop a beat that was not accepted and every response still owed, because the links carry no tag that would let the block tell a stale response from a new one. A beat that was offered but not accepted before the reset is never offered again.

Ports
-----

Every port is registered inside the block. No path runs from an input port to an output port without a flop. Link lane ``k`` of link ``n`` is ``phy_*_data[(4n+k)*7 +: 7]``, and the clock lane of link ``n`` is ``phy_*_clk_lane[n*7 +: 7]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_pix``, ``rst_pix_n``
     - in
     - 1
     -
     - pixel clock and reset (west)
   * - ``phy_rx_data``
     - in
     - 56
     - ``clk_pix``
     - received words, eight data lanes
   * - ``phy_rx_clk_lane``
     - in
     - 14
     - ``clk_pix``
     - received clock lane words, two links
   * - ``phy_tx_data``
     - out
     - 56
     - ``clk_pix``
     - words for the panel, eight data lanes
   * - ``phy_tx_clk_lane``
     - out
     - 14
     - ``clk_pix``
     - clock lane words for the panel, always ``1100011``
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock and reset (east)
   * - ``mem_wr_valid``, ``mem_wr_ready``
     - out, in
     - 1
     - ``clk_core``
     - write link handshake
   * - ``mem_wr_addr``
     - out
     - [31:3]
     - ``clk_core``
     - byte address of the 8-byte beat
   * - ``mem_wr_data``
     - out
     - 64
     - ``clk_core``
     - one capture entry
   * - ``mem_rd_req_valid``, ``mem_rd_req_ready``
     - out, in
     - 1
     - ``clk_core``
     - read request handshake
   * - ``mem_rd_req_addr``
     - out
     - [31:3]
     - ``clk_core``
     - byte address of the 8-byte beat
   * - ``mem_rd_rsp_valid``, ``mem_rd_rsp_ready``
     - in, out
     - 1
     - ``clk_core``
     - read response handshake
   * - ``mem_rd_rsp_data``
     - in
     - 64
     - ``clk_core``
     - one replay entry, in request order
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - both
     - 12-bit address, 32-bit data
     - ``clk_axi``
     - AXI4-Lite slave (``awprot`` and ``arprot`` are ignored)
   * - ``axil_phase``
     - in
     - 1
     - ``clk_core``
     - phase of the AXI master's clock
   * - ``pt_req_in``, ``pt_req_out``
     - in, out
     - 152
     - ``clk_core``
     - host bridge request bus, north in, south out
   * - ``pt_rsp_in``, ``pt_rsp_out``
     - in, out
     - 152
     - ``clk_core``
     - memory controller response bus, south in, north out
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - all
     - 0 in function, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - all
     - scan chains (``scan_out`` is low until the chains are stitched)

Both links use valid/ready handshakes. A beat moves on a ``clk_core`` edge at which valid and ready are both high. Once the block raises ``mem_wr_valid`` or ``mem_rd_req_valid`` it holds the beat unchanged until it is accepted. Read responses return in request order, one 64-bit beat for each request.

Pass-through buses
------------------

``pt_req_out`` equals ``pt_req_in`` delayed by exactly two ``clk_core`` cycles, and ``pt_rsp_out`` equals ``pt_rsp_in`` delayed by exactly two cycles. The buses have no reset and no other logic, so their first two outputs after power-up are unknown.

PHY words
---------

On every ``clk_pix`` edge the PHY delivers one 7-bit word per lane. Bit 6 of a word is the first serial bit of the pixel period and bit 0 the last. Words are not framed to pixels. The block finds the framing of each link from its clock lane, whose serial pattern is ``1100011`` per pixel. The framed word is the 7-bit window of the serial stream that reads ``1100011`` on the clock lane, and the same window is taken on the four data lanes of that link.

A framer is locked after the clock lane has matched at one window position on four words in a row. It stays locked until the clock lane misses that position on four words in a row, and then searches again. A framer that loses its lock leaves ``STATUS.DESKEW_LOCKED`` and the applied delays as they are, and the words framed during its search pass as video with their DE, HS and VS. Train the links again after a lock loss.

Pixel mapping
-------------

Each link carries one pixel per pixel clock. Link 0 carries pixel 0 of a pair and link 1 pixel 1. The bits of the four data lanes, from bit 6 to bit 0, are:

.. list-table::
   :header-rows: 1

   * - Lane
     - VESA
     - JEIDA
   * - 0
     - G0 R5 R4 R3 R2 R1 R0
     - G2 R7 R6 R5 R4 R3 R2
   * - 1
     - B1 B0 G5 G4 G3 G2 G1
     - B3 B2 G7 G6 G5 G4 G3
   * - 2
     - DE VS HS B5 B4 B3 B2
     - DE VS HS B7 B6 B5 B4
   * - 3
     - 0 B7 B6 G7 G6 R7 R6
     - 0 B1 B0 G1 G0 R1 R0

DE, HS and VS are active high. The block sends bit 6 of lane 3 as 0. The mapping applies to both links and both directions, and is set by ``CONTROL.JEIDA``.

A live VSYNC is the pixel clock at which VS of pixel 0 rises, while the deskew is locked and no training is running. A frame runs from one live VSYNC to the pixel clock before the next one.

Training and deskew
-------------------

The HIL rig trains the links with a PRBS7 burst. The bit sequence follows b[n] = b[n-6] xor b[n-7] and is the maximal-length one, so it never holds seven zeros in a row, and an all-zero word never counts as following it. It is cut into 7-bit words with the earlier bit in bit 6, and the rig sends the same word sequence on all eight data lanes, each lane with its own delay in whole words. The clock lanes keep their pattern during the burst.

You train the links as follows:

1. Set ``TRAIN.WORDS`` (the correlation window, in words) and write 1 to ``TRAIN.START``. From that write on, DE, HS and VS are held low on the live path and in capture, ``STATUS.TRAINING`` is 1, and ``DESKEW_LOCKED``, ``TRAIN_FAILED`` and ``TRAIN_AMBIGUOUS`` are 0.
2. Start the burst. The block waits until link 0 lane 0 has followed the PRBS7 sequence for eight words in a row. It then seeds its reference from that lane as it was floor(``DESKEW_WINDOW``/2) words earlier, waits ``DESKEW_WINDOW`` words, and counts, for every lane and every offset ``k`` from 0 to ``DESKEW_WINDOW-1``, the bits of the lane's word ``k`` clocks ago that match the reference over ``WORDS`` words.
3. An offset matches when at most one bit in eight differed over the window, that is, at most 7 x ``WORDS`` / 8 bits (rounded down). Within the window no two offsets of a true burst can both match once ``WORDS`` is 2 or more, so ``TRAIN_AMBIGUOUS`` shows a lane whose data repeat within the window, such as a looped lane seen over a window of one word. A lane is good when exactly one offset matches. When every lane is good, the block delays each lane so that all eight lanes line up with the latest one, and sets ``STATUS.DESKEW_LOCKED``. When a lane has no match, ``TRAIN_FAILED`` is set, and when a lane has more than one, ``TRAIN_AMBIGUOUS`` is set. Either leaves the block unlocked.
4. End the burst. DE, HS and VS stay low until the burst has left every lane: link 0 lane 0 must leave the PRBS7 sequence after the count, and the block then waits that lane's applied delay plus three clocks, since lanes later than link 0 lane 0 still carry the burst. ``STATUS.TRAINING`` then returns to 0.

With ``DESKEW_WINDOW`` = W, the reference lies R = floor(W/2) words behind link 0 lane 0, so every lane may lead link 0 lane 0 by up to W - 1 - R words or lag it by up to R words. The block is built with W = 19, which gives 9 words each way. The burst must last at least 8 + W + ``WORDS`` + 4 words. The applied delay of each lane, from 0 to W - 1, reads back in ``DESKEW_LINK0`` and ``DESKEW_LINK1``. A lane with no delay was the latest one. Training again while locked keeps the old delays until a new result locks. A failed or ambiguous result leaves the block unlocked, with DE, HS and VS low, and the old delays stay applied and readable.

Until the first lock after a pixel reset, ``phy_tx`` carries the live pixels with DE, HS and VS low.

Live path and latency
---------------------

The live path stays on ``clk_pix``. A live pixel leaves ``phy_tx`` at most seven pixel clocks after the edge that samples the last of its bits on the latest lane, and lanes with an applied delay are later by that delay. The bench reports the measured figure. ``phy_tx_clk_lane`` always carries ``1100011`` on both links.

Injection select
----------------

The choice between live and replayed pixels is made per frame. At each live VSYNC the pixel domain samples ``CONTROL.REPLAY_SELECT`` as it has received it, and that sample chooses the source of the next frame, the one that starts at the following live VSYNC. The same sample is sent to the core with the VSYNC event, and the replay engine fetches one frame for each replay sample. The core therefore always has one frame period to fill the replay ring before the frame is released. While the core domain is in reset, and until the registers have sent their values again, the pixel domain takes the choice as live. A live frame must be at least 36 pixel clocks long, from one live VSYNC to the next, so that the pixel domain learns of a replay sample that the replay engine refused before the next VSYNC.

In a replay frame the first replayed pair is sent in the slot of the live pair that follows the live VSYNC pair by ``REPLAY_OFFSET`` pixel clocks. The offset may be up to two live frames long. A release that is still waiting when a third live VSYNC arrives is made at that VSYNC. The pairs of the frame then follow one per pixel clock until the frame's last entry is sent, and blanking (all bits zero) fills the slots until the next release. A replayed frame longer than the live frame plays on to its end, the next frame is released right after it, and ``REPLAY_SLIPS`` counts one. A slip is judged in time, so an underrun that delays a frame past the next release slot also counts as one. When the replay FIFO is empty in a slot where a replayed pair is due, blanking is sent in that slot, ``REPLAY_UNDERRUNS`` counts one, and the pair is sent in the next slot in which it is available. The underruns and slips of a frame, from its VSYNC slot to the slot before the next live VSYNC, reach the counters with the VSYNC event of that next VSYNC.

On a return to live, a replayed frame that is still playing at the live VSYNC is played to its last entry, blanking follows until the next live VSYNC, and live pixels resume there. A live frame is never cut into, so with an offset above 0 a return to live shows one frame of blanking. A frame that was taken but still waits behind a slipped frame is played too.

Ring entries and memory format
------------------------------

A capture entry and a replay entry are both one pixel pair in 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0], [15:8], [23:16]
     - pixel 0 blue, green, red
   * - [24], [25], [26]
     - pixel 0 DE, HS, VS
   * - [31:27]
     - zero when written, ignored when read
   * - [39:32], [47:40], [55:48]
     - pixel 1 blue, green, red
   * - [56], [57], [58]
     - pixel 1 DE, HS, VS
   * - [63:59]
     - zero when written, ignored when read

Capture
-------

Capture writes whole frames into slots in host memory. Slot ``s`` starts at ``CAPTURE_BASE + s * CAPTURE_STRIDE``, and the entries of a frame are written one per pair at consecutive 8-byte addresses from there, blanking included. When ``CONTROL.CAPTURE_ENABLE`` changes from 0 to 1, capture starts at the next live VSYNC in slot 0 and then takes one slot per frame, wrapping after ``CAPTURE_SLOTS`` slots. When it is cleared, the frame in progress is finished and capture stops. ``CAPTURE_FRAMES`` counts the frames started since ``CAPTURE_ENABLE`` last changed from 0 to 1. Writing 1 while it is 1 changes nothing. ``CAPTURE_LINES`` counts the rising edges of HS of pixel 0 since the current frame started. The HS rise in the VSYNC pair itself counts. Between captured frames ``CAPTURE_LINES`` keeps its last value, and the write that sets ``CAPTURE_ENABLE`` clears it only when no frame is being captured. ``CAPTURE_BASE``, ``CAPTURE_STRIDE`` and ``CAPTURE_SLOTS`` are read at each frame start. The next frame's slot is the current slot plus one, modulo the ``CAPTURE_SLOTS`` value read at the current frame's start, so a count lowered while a frame is written acts from the frame after the next. Addresses wrap at 2^32.

The capture ring holds 1,024 entries and drains over the write link one beat per core cycle while ``mem_wr_ready`` is high. If the ring is full when an entry arrives, or a frame is longer than ``CAPTURE_STRIDE`` (entry ``e``, counted from 0, is stored only while (``e`` + 1) x 8 is at most ``CAPTURE_STRIDE``), the rest of that frame is discarded. The frame counts once in ``CAPTURE_INCOMPLETE``, its slot is kept in ``CAPTURE_LAST_INCOMPLETE``, and capture resumes at the next live VSYNC in the next slot. The entries of the frame already written stay in memory.

Replay
------

Frame ``f`` of the recording starts at ``REPLAY_BASE + f * REPLAY_STRIDE`` and holds ``REPLAY_ENTRIES`` entries. The first replay sample after a live sample starts a session at frame 0. This holds also while frames of the earlier session still wait. A refused sample takes no frame, so the first replay sample taken after a live sample is frame 0. Each further replay sample takes the next frame, wrapping after ``REPLAY_FRAMES`` frames. The frame after frame f is f + 1, or frame 0 where f + 1 is not below the ``REPLAY_FRAMES`` value read at that frame's first request. The engine fetches a frame only after the sample that takes it, and holds at most sixteen taken frames that have not yet been read into the replay FIFO. A taken frame counts until its last entry has been read from the replay ring. A replay sample that finds sixteen waiting is not taken. ``REPLAY_BASE``, ``REPLAY_STRIDE``, ``REPLAY_FRAMES`` and ``REPLAY_ENTRIES`` are read at the first request of each frame. A write that completes within 16 core cycles before that request is offered, or while the request ahead of it waits at a stalled port, may apply to that frame or to the next. Addresses wrap at 2^32.

The replay engine issues one read request per entry, one per core cycle when the ring has room, and keeps the requests that are outstanding plus the entries in the ring at or below 1,024. It accepts every response in the cycle it arrives. The first live sample ends the session once the frames already taken have been read into the replay FIFO, so no response is owed then. A pixel reset ends a session at once. The core acts on it within three ``clk_core`` edges of ``rst_pix_n`` falling, and requests offered before then belong to the ended session. The taken frames are dropped, requests stop, every response still owed is accepted and discarded, the ring is emptied, and no new request is issued until the last discarded response has arrived. ``REPLAY_PLAYED`` counts the frames taken, at the sample that takes each one. ``REPLAY_ACTIVE`` is 1 from the first replay sample that reaches the core until the session ends: after a live sample, once the last taken frame has been read from the ring, or at a pixel reset.

Registers
---------

The registers sit on the AXI4-Lite port. Addresses are byte addresses of 32-bit registers, and address bits [1:0] are ignored. Reserved bits read 0 and ignore writes. Every register resets to 0 except where the table says otherwise. Fields marked RO ignore writes. Write strobes select the bytes that are written. A field reads back the value written, and a rule such as "0 means 1" applies only where the value is used.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:0] ``0x444C4931``
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] ``CAPTURE_ENABLE``, [1] ``JEIDA``, [2] ``REPLAY_SELECT``
   * - 0x008
     - ``TRAIN``
     - RW
     - [7:0] ``WORDS`` (reset 64, 0 means 256), [31] ``START`` (write 1 to start training, reads 0)
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``FRAMER0_LOCKED``, [1] ``FRAMER1_LOCKED``, [2] ``DESKEW_LOCKED``, [3] ``TRAINING``, [4] ``TRAIN_FAILED``, [5] ``TRAIN_AMBIGUOUS``, [6] ``CAPTURE_ACTIVE``, [7] ``REPLAY_ACTIVE``, [8] ``PIXEL_IN_RESET``
   * - 0x010
     - ``DESKEW_LINK0``
     - RO
     - applied delay of lane ``k`` of link 0 in [8k+4:8k]
   * - 0x014
     - ``DESKEW_LINK1``
     - RO
     - applied delay of lane ``k`` of link 1 in [8k+4:8k]
   * - 0x018
     - ``REPLAY_OFFSET``
     - RW
     - [23:0] release offset in pixel clocks
   * - 0x020
     - ``CAPTURE_BASE``
     - RW
     - [31:3] byte address of slot 0
   * - 0x024
     - ``CAPTURE_STRIDE``
     - RW
     - [31:3] bytes per slot
   * - 0x028
     - ``CAPTURE_SLOTS``
     - RW
     - [9:0] slots, 0 means 1, above 512 means 512
   * - 0x02C
     - ``CAPTURE_FRAMES``
     - RO
     - [31:0] frames started
   * - 0x030
     - ``CAPTURE_LINES``
     - RO
     - [15:0] HS edges in the current frame
   * - 0x034
     - ``CAPTURE_INCOMPLETE``
     - RO
     - [31:0] frames cut short
   * - 0x038
     - ``CAPTURE_LAST_INCOMPLETE``
     - RO
     - [8:0] slot of the last frame cut short
   * - 0x040
     - ``REPLAY_BASE``
     - RW
     - [31:3] byte address of frame 0
   * - 0x044
     - ``REPLAY_STRIDE``
     - RW
     - [31:3] bytes per frame
   * - 0x048
     - ``REPLAY_FRAMES``
     - RW
     - [9:0] frames, 0 means 1, above 512 means 512
   * - 0x04C
     - ``REPLAY_ENTRIES``
     - RW
     - [23:0] entries per frame, 0 means 1
   * - 0x050
     - ``REPLAY_UNDERRUNS``
     - RO
     - [31:0] empty slots, saturating
   * - 0x054
     - ``REPLAY_PLAYED``
     - RO
     - [31:0] frames taken
   * - 0x058
     - ``REPLAY_SLIPS``
     - RO
     - [31:0] frames released late

A read or write of an address that holds no register gets ``SLVERR`` and reads 0. Every other access gets ``OKAY``. The slave takes one write and one read at a time. A write needs both its address and its data, which may come in either order or together. Counters saturate at their all-ones value.

``JEIDA``, ``REPLAY_SELECT``, ``REPLAY_OFFSET``, ``TRAIN.WORDS`` and ``TRAIN.START`` act in the pixel domain. A write to them is sent across with a handshake. The sample of ``REPLAY_SELECT`` is taken at the live VSYNC. ``JEIDA`` and ``REPLAY_OFFSET`` take effect at the next live VSYNC while the deskew is locked, and at once while it is not. ``TRAIN.START`` and ``TRAIN.WORDS`` take effect at once. A write that completes its B response more than 16 pixel clocks before a live VSYNC is seen at that VSYNC.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring read and write of one address in one cycle
     - Cannot happen. An entry becomes readable in the cycle after its write, so the read of an address always follows its write.
   * - AXI read and write of one register in one cycle
     - The read returns the value from before the write.
   * - A register write while the previous value of a pixel-domain setting is still being sent
     - The handshake carries the latest value once the current transfer ends. The pixel domain always ends with the last value written, and an intermediate value may never reach it.
   * - ``REPLAY_SELECT`` written in the cycles around a live VSYNC
     - The value is seen at that VSYNC or at the next one. Either way the pixel domain and the core act on the same sample, and every frame is entirely live or entirely replayed.
   * - ``TRAIN.START`` written while training
     - Training restarts from step 2.
   * - A link held stalled while ``rst_core_n`` is asserted
     - The block drops its valid at once. The partner, reset too, drops the beat.
   * - A transfer offered in the first cycle after a reset ends
     - AXI and link ports hold ready low until the synchronized reset ends, two core edges after the port rises, and then accept it. Nothing is lost.
   * - A PHY word in the first pixel clock after ``rst_pix_n`` rises
     - It is taken as usual. The framers start their search with it.
