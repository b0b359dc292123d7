Alyssum-DLI design review
=========================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second review of the plan added the cases in the second table. Each fault is fixed in the specification and the interface document, and the last column names the testbench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The AXI clock phase was chosen inside the block. After a core reset the gate could open on the other core edge from the master's clock, and an AXI input with its 12 ns budget then arrived 0.195 ns before the capturing edge, less than the uncertainty.
     - high
     - ``axil_phase`` from the chip's divider opens the gate on the master's edge, timed with a 5.5 ns budget.
     - ``registers`` (accesses after core resets on the phase that ``axil_phase`` gives), AXI port budgets at sign-off
   * - The two links were never deskewed against each other. With link 0 at offsets 2, 3, 2, 2 and link 1 at 1, 1, 1, 1, every pair joined pixels from two clocks.
     - high
     - One PRBS7 reference for both links, and all eight lanes delayed to the latest lane.
     - ``training``
   * - A core reset alone with read requests outstanding shifted every later response and let the refill write over unread entries. A pending write beat was withdrawn without a handshake.
     - high
     - The link partners are reset with ``rst_core_n`` and drop what is in flight.
     - ``reset_alone``
   * - Replay was timed in the core, two crossings from the panel, so the first replayed pixel came 5.7 to 7.6 pixel clocks after VSYNC, varying by frame.
     - medium
     - The core fills the replay FIFO a frame ahead and marks the first and last entries. The pixel side releases the frame at VSYNC plus the offset in pixel clocks.
     - ``replay`` at 25 and 75 MHz
   * - The choice was sampled twice. A write 5 ns after the pixel-side VSYNC started replay in the core a frame before the select.
     - medium
     - The select samples the choice once at VSYNC and sends the sample to the core with the VSYNC event.
     - ``select``
   * - A pixel reset alone returned the pixel-domain settings to reset values while the registers still read replay and JEIDA.
     - medium
     - The register file sends every pixel-domain setting again when the pixel reset ends.
     - ``reset_alone``
   * - Each FIFO was reset asynchronously by the other domain's reset, which could change the empty flag inside the setup window of running flops.
     - medium
     - Each side is reset only by its own domain and cleared synchronously by a copy of the other.
     - ``reset_sweep``
   * - During the PRBS7 burst the decoded VS toggled about every four pixel clocks, restarting replay and stepping counters.
     - medium
     - DE, HS and VS are held low until lock and through every burst. Counters restart at the first VSYNC after lock.
     - ``training``
   * - Both read ports were said to face the middle channel, but ``addr1[6:2]`` and ``csb1`` are on the right edge and ``addr1[8:7]`` on the bottom edge.
     - low
     - The high macro of each bank is mirrored about y so that both port 1 side pin groups share one channel.
     - floorplan run, global-route congestion map at placement
   * - Eight chains, each in one domain and all balanced within 10%, need a flop ratio that the design may not have.
     - low
     - The chains are shared between the domains in proportion to their flops and balanced within each domain.
     - scan report and scan shift simulation, neither run yet because the chains are not stitched

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Pixel settings waited for a VSYNC, but VS is held low until lock, so a training command would never be applied. A reference with an arbitrary start finds no match in a 16-word window.
     - high
     - Training is an immediate command that blanks DE, HS and VS before the burst. Settings apply at once while unlocked. The reference is seeded from the received words.
     - ``training``
   * - A core reset alone left the pixel domain on replay and JEIDA while the registers read live and VESA.
     - medium
     - The register file sends every pixel-domain setting again after a core reset too, and the pixel domain applies them at the next live VSYNC.
     - ``reset_alone``
   * - A capture ring overflow had no defined result. Dropping single entries shifted later pixels in memory.
     - medium
     - The rest of the frame is discarded, the frame is counted as incomplete with its slot kept, and capture resumes at the next frame in its own slot.
     - ``overflow``
   * - A pointer reset by one side could reach the other side through its synchronizer before the reset copy did, and a stale entry was popped.
     - medium
     - Pointers cross in three stages and reset copies in two, and push and pop are blocked while the copy is active.
     - ``reset_sweep``
   * - A return to live cut off a replayed frame whose offset ran past the next VSYNC.
     - medium
     - The replayed frame plays to its last entry, blanking follows, and live resumes at the next live VSYNC.
     - ``replay``

Review of the changed floorplan, clock plan and link port stages
----------------------------------------------------------------

The channel split, the write-stage and read-capture placement, the pass-through hop drivers, the clock plan and the two-entry port stages on the links were reviewed against the requirements before the runs that use them.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan said that nothing enters the write link's stage while it is full, but a ring read reaches the stage two cycles after it is issued. A cycle model of that rule alone lost a beat in 1,016 of 1,024 ready patterns of ten cycles.
     - high
     - None needed in the RTL: the capture writer's eight-entry beat queue takes the reads in flight, and ring reads are issued against seven credits. The specification now states the queue and the credits.
     - ``links`` (ready low at every edge of a request and a drain burst)
   * - The SRAM clock pins took the clock from the gate tree at about 3.1 ns against 6.5 ns at the registers. Counted as sinks, they put the core domain's skew near 3.4 ns, and every path into the macros paid for it.
     - high
     - The SRAM clock pins leave the core clock while the trees are built. Each then gets a ``clkbuf_8`` beside it, fed from the net above the nearest register leaf, and is padded with the register leaves. The skew checks count the SRAM clock pins.
     - ``make check-skew-cts``, ``check-skew-route`` and ``check-skew-fix`` at three corners
   * - A pixel reset on the edge on which the port takes the offered request, with a second request held, could offer the held request that had just been taken off the request pointer.
     - medium
     - None needed: the valid flag takes the held entry only outside a pixel reset, so it is dropped on that edge too. The specification states the rule.
     - ``links`` and ``reset_sweep``, which do not single out that edge; the pipeline model checks it (``make model``, fault ABORT_DROPS_HELD)
   * - ``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0`` lie on the macros' side edges, not on the edge that faces the outer channel. An address register at the mean of its four macros' pins stands near the pass-through stages with a net 3.1 mm long.
     - medium
     - Accepted: the address and chip-select registers stay shared by the ring's four macros, and repair cuts their nets at 500 um. Per-bank copies would change the RTL for a path with about 8 ns of slack.
     - floorplan check (write-stage registers within 60 um of their port 0 edge), slew and setup at sign-off
   * - The SRAM Liberty gives ``addr0``, ``addr1`` and ``wmask0`` a 0.04 ns transition limit, which no sky130hd driver meets at any corner.
     - medium
     - Treated already: those pins are held to the constraints' maximum transition, with the reason in the sign-off configuration, and ``wmask0`` is tied.
     - electrical check at sign-off
   * - With 5% OCV on about 3.8 ns of clock path that two registers do not share, a nominal skew aim of 0.5 ns reads about 0.9 ns once derated.
     - medium
     - The skew checks read derated late arrivals at every sink, so the aims are stated in that measure. OCV between launch and capture is judged in the setup and hold checks.
     - ``make check-skew-*``, slack at sign-off
   * - An unbuffered 1.8 mm hop on met2 reads a side-area antenna ratio of 8,080 against 3,313, and repair cannot add a diode to a net kept from repair.
     - low
     - The hops are released for antenna repair, which may add diodes or jumpers, and kept from buffering otherwise.
     - antenna check at sign-off

Review of the release count, the refusal toggle and the grant gate enables
--------------------------------------------------------------------------

The count of owed releases and the refusal toggle (commit 5c5d175) and the registered enables of the grant clock gates (commit 4c8def0) were reviewed against the interface document and the specification, one case at a time through the RTL. A case is marked as holding only where it was worked in full. Slot numbers come from a testbench of ``injection_select`` alone, with live frames of 400 pixel clocks, replayed frames of 300 entries unless the row says otherwise and a replay FIFO model that holds whole frames. Panel and register figures come from a scratch copy of the bench with the review cases added. Neither of these is part of the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Return to live with ``REPLAY_OFFSET`` equal to one live frame (400). The last release falls due in the slot of the first live VSYNC, where ``timer_due`` is 1 and ``timer_busy`` is 0, so ``suppress_slot`` is 0 and ``live_suppressed`` is cleared. The frame plays from slots 2400 to 2699 of that live frame, and live pairs follow from slot 2700, where blanking is due until the VSYNC at 2800. An offset of two live frames (800) does the same a frame later, with live pairs from 3100 instead of 3200. The scratch bench reports "expected blanking" with a live pair seen for both offsets. The live frame is cut into, against the interface document (Injection select). The suppression logic is older than the change.
     - medium
     - A timer that falls due in the slot of a live VSYNC keeps that live frame blanked (``release_armed`` in place of ``timer_busy``, a887bc7).
     - ``select`` with ``+case=offset_frame`` (``release_review``)
   * - Two releases in one slot. Lowering ``REPLAY_OFFSET`` by exactly one live frame during replay (400 to 0, or 600 to 200) makes a timer fall due in the slot of the next VSYNC release or of the other timer. ``release_due`` is one bit, so the two count as one and ``release_count`` does not step. Every later frame plays one release late and the last taken frame stays at the head of the replay FIFO. On the scratch bench ``STATUS`` reads 0x87 four frames after the return to live, and the next session starts with recorded frame 4 instead of frame 0, for both pairs of offsets.
     - medium
     - ``release_number`` counts up to three releases in a slot, and each one counts (a887bc7).
     - ``select`` with ``+case=two_due``
   * - A release still waiting at its third live VSYNC is made there only when a new timed release needs its timer, because ``forced_release`` requires ``timed_release``, and ``timed_release`` now also requires ``~sample_dropped``. With an offset of 850 and the return to live sampled at the VSYNC of slot 2000, the last two frames start at 2450 and 2850 instead of at the VSYNCs of 2400 and 2800. A refused sample at the VSYNC of 2000 moves the releases due at 2050 and 2450 off the VSYNCs of 2000 and 2400 in the same way. The interface document (Injection select) makes every such release at the third VSYNC. The refused-sample part is new with the change.
     - low
     - ``release_late`` marks a timer that has passed one VSYNC, and it is released at the next VSYNC in any case (a887bc7).
     - ``select`` with ``+case=third_vsync``
   * - The refusal toggle can arrive later than the specification (Crossings) allows. At 75 MHz, with 60-entry frames in live frames of 36 pixel clocks and writes of ``REPLAY_OFFSET`` that start a settings round at each core cycle up to 63 after a VSYNC, ``refusal_notice`` came up to 26 pixel clocks after the VSYNC for three of seven pixel clock phases, against about 25 in the specification. Counting every synchronizer and handshake wait at its worst gives 12 pixel periods and 18 core periods, about 28 pixel clocks at 75 MHz. With live frames of 26 pixel clocks, 3 of 403 notices came in the slot of the next live VSYNC. That VSYNC then releases a frame for the refused sample and the flag drops the release of the next sample instead. When that sample is refused too, one release is left without a frame. On the ``injection_select`` bench such a release started on an empty FIFO at the VSYNC of slot 2800 and played on through the underrun to the end of the run, so live pairs never came back. The interface document gives no minimum live frame length.
     - low
     - The interface document (Injection select) states a minimum live frame of 36 pixel clocks, derived in the specification (Crossings) from the worst-case count of 28.5 pixel clocks at 75 MHz (a887bc7).
     - not covered by a bench test at the minimum frame
   * - Core reset with four frames waiting (610-entry frames). ``REPLAY_SLIPS`` reads 0 just after the reset and 1 after the first VSYNC event that follows it, at 25 and at 75 MHz. The slip of the last VSYNC before the reset is held in ``slip_total``, which a core reset does not clear, and the next event adds it to the cleared counter. The interface document (Clocks and resets) returns the registers to their reset values and makes no exception for counts from before the reset. The path is older than the change.
     - low
     - A core reset clears the slips and underruns counted in the pixel domain (a887bc7).
     - ``select`` with ``+case=slips_reset``
   * - Return to live with frames waiting behind a slipped frame (610-entry frames, offset 0). With six samples the releases at the VSYNCs of 1600 to 3200 are slips, ``release_count`` reaches 2 at the first live VSYNC (3600), the frames start back to back at 3030, 3640 and 4250, the last ends at 4860 and live pairs come back at the VSYNC of 5200. With 14 samples the count drains the same way. With sixteen waiting the refused samples release nothing and count no slip. ``REPLAY_PLAYED`` counts the frames taken, ``REPLAY_ACTIVE`` falls and the next session starts at recorded frame 0. Holds.
     - none
     - none needed
     - ``replay`` (``+waiting=1,2,4,8,16`` at 25 and 75 MHz) and the ``replay_backlog`` entries of the misses list
   * - Slip caused by an underrun. With the read link stalled from 60 pixel clocks after the first release for 500 pixel clocks at 75 MHz, the frame plays on across the next VSYNC with 119 underruns, the release there counts as the one slip, its frame starts after the last entry of the first, live pixels return and the next session starts at frame 0. Holds.
     - none
     - none needed
     - not covered by a bench test (the underrun of ``overflow`` counts no slip)
   * - Return to live landing around a release, with offsets 0 and 5. Settings that arrive in the slot before the VSYNC are sampled there, while settings in the VSYNC slot, one slot after it, at the release slot and one slot on either side of it, or while the timer counts, are sampled at the next VSYNC. The event carries the same sample to the core, every replay sample gave exactly one release and one frame, and live pairs came back at the VSYNC after the last frame ended. Holds. The release on the VSYNC itself and the release at a third VSYNC are the faults above.
     - none
     - none needed
     - ``select`` (``REPLAY_SELECT`` written at every AXI cycle around a VSYNC, offset 10)
   * - Pixel reset with four frames waiting. The reset clears ``release_count``, both timers and ``playing``, and the replay engine drops its grants. After training, ``STATUS`` reads 0x07 with the count at 0, and the next session starts at recorded frame 0, at 25 and at 75 MHz. Holds.
     - none
     - none needed
     - not covered by a bench test (``reset_alone`` and ``reset_sweep`` reset with one frame in flight)
   * - Core reset with four frames waiting, for the release. ``core_reset_at_pix`` clears ``release_count`` (4 at the reset), disarms both timers and sets ``sample_dropped`` and ``frame_flushed``. The playing frame underruns until the next live VSYNC and ends there, no release is made at that VSYNC, ``STATUS`` reads 0x07 and the next session starts at recorded frame 0. Holds, apart from ``REPLAY_SLIPS`` above.
     - none
     - none needed
     - not covered by a bench test
   * - Replay sample that finds sixteen waiting, in live frames of 36 pixel clocks. The toggle arrived 11 to 26 pixel clocks after the VSYNC at 75 MHz and 7 to 15 at 25 MHz, before the next VSYNC, and that VSYNC made no release. No timer is loaded and no slip is counted for the refused sample before then, so the wait for the toggle is safe whenever it arrives in time. Holds.
     - none
     - none needed
     - ``replay`` (``+waiting=16`` and the backlog of 60-entry frames)
   * - Two refusals within one settings round. Refusals come from VSYNC events a live frame apart, and a pending toggle is taken at the end of the round under way, at most 6 pixel and 6 AXI periods (about 17 pixel clocks at 75 MHz). The second flip therefore comes after the first was taken whenever the frame is long enough for the toggle itself. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - First value of the toggle after each reset. A core reset clears ``refusal_toggle`` and ``refusal_seen``, and while ``core_reset_at_pix`` lasts ``refusal_received`` is forced to 0 and ``refusal_notice`` is blocked. During a pixel reset ``refusal_toggle`` is held at 0, ``refusal_seen`` follows at the next ``clk_axi`` edge, ``refusal_received`` is reset, and the settings sent when the reset ends carry 0. Neither reset makes a notice. Holds.
     - none
     - none needed
     - not covered by a bench test with the toggle at 1 when one reset comes alone
   * - Grant added in the first cycle after a core reset. No event can arrive then, because the request of the event handshake stays low until ``core_reset_at_pix`` falls in the pixel domain, and it then passes two core flops. The first ``grant_add`` sees ``session_taken`` at 0 and sets ``grant_restart``, ``last_load`` is 0 from the reset, and the first request starts at ``REPLAY_BASE``. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - Earliest ring read of a frame's last entry. At edge n the last request is issued and ``last_load`` is set. At n+1 the port can accept it and ``grant_last_known`` and ``grant_last_pointer`` are loaded, the response can be registered at n+2, the ring write and the step of ``write_pointer`` come at n+3, and the read guard can pass the entry in the cycle after. With the read link at its shortest latency the read came 3 core edges after ``last_load``, and 2 with a partner that answers in the cycle of the acceptance. ``read_last`` was 1 at all 18 such reads. Holds.
     - none
     - none needed
     - not covered by a bench test at the shortest latency (``links`` runs at 3 cycles or more)
   * - Pixel reset in the cycle after a last request. ``last_load`` still loads ``grant_last_known`` and ``last_pointer`` of that grant at the next edge, but on the same edge ``grant_head`` and ``grant_write`` move to ``grant_request``, past the grant, so nothing reads it, and the next ``grant_add`` to that slot clears ``grant_last_known``. Holds.
     - none
     - none needed
     - not covered by a bench test that singles out that cycle
   * - Scan shift through the grant gates. ``scan_en`` drives the test enable of every ``u_last_gate``, so ``last_pointer`` shifts on every edge. ``last_load`` and ``last_request_pointer`` are ordinary scan flops, and in capture each gate takes its enable from a scan flop. Holds.
     - none
     - none needed
     - not covered by a bench test

Review of the mended release logic
----------------------------------

The mends of commit a887bc7 to ``injection_select`` (``release_number``, ``release_late``, the blanking of a live frame while a timer is armed, and the clearing of ``underrun_total`` and ``slip_total`` by a core reset) and the minimum live frame of 36 pixel clocks were reviewed against the interface document and the specification, one case at a time through the RTL. A case is marked as holding only where it was worked in full. Slot numbers come from a testbench of ``injection_select`` alone under Icarus, with live frames of 400 pixel clocks, a live VSYNC in every slot that is a multiple of 400, and a replay FIFO model that holds whole frames and takes one frame for each replay sample that is not refused. Register figures come from two cases of the bench's ``release_review`` test (``underruns_reset`` and ``three_due``), which were added to the bench after the review. The testbench of ``injection_select`` alone is not part of the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Core reset while a frame plays (610-entry frames, offset 10). ``core_reset_at_pix`` is high from slot 1610, the slot of a release, to slot 1639. The flushed frame underruns in every slot from 1610 until the VSYNC at 2000, where it ends. ``underrun_total`` is held at 0 through the reset, but ``underrun_seen`` is not, so in slot 1640 it still holds the underrun of slot 1639 and adds it to the total. The event of the VSYNC at 2000 carries 361 underruns, the 360 slots from 1640 to 1999 and one slot of the reset. The specification (Units and data flow) says that the reset clears what was counted for the next event, because those counts belong to the dropped frames, and the 360 slots after the reset belong to the same dropped frame. The interface document (Clocks and resets) says that such a frame underruns, but not whether those slots count in ``REPLAY_UNDERRUNS``. On the scratch bench, with 610-entry frames playing back to back and a core reset of 320 ns in mid-frame, ``REPLAY_UNDERRUNS`` reads 0 right after the reset and then 200 in every live frame at 75 MHz, where the flushed frame showed 224 empty slots and 25 of them in the reset. At 25 MHz it reads 221, for 228 empty slots with 8 in the reset.
     - low
     - The slots of a flushed frame are not counted: ``underrun_counted`` masks ``underrun`` while a flushed frame continues (``continuing`` and ``frame_flushed``) and in every slot of the reset, so the specification (Units and data flow) now states that those slots do not count in ``REPLAY_UNDERRUNS``. A frame that starts at the VSYNC that ends the flushed one is counted as before.
     - ``release_review`` with ``+case=underruns_reset`` at 25 and 75 MHz, kept in the listed bench misses as a regression run. It failed on the RTL before the fix (3 errors each) and passes with it (``REPLAY_UNDERRUNS`` reads 0 in the three live frames after the reset)
   * - The specification (Units and data flow) and the comment above ``g_release_timer`` say that at most one timer is busy after a VSYNC. With ``REPLAY_OFFSET`` at 600, both timers are busy in the slot after each VSYNC from 1200 to 2400 (``release_armed`` 11, countdowns 199 and 599), because the timer loaded at the VSYNC before still has 200 slots to count. What holds is that at a VSYNC at most one timer is busy and not late, so the timed release finds a free one. The same paragraph says that a slot carries two or three releases when the offset is lowered by exactly one live frame. Lowering it by two frames (800 to 0) also puts two releases in one slot (the VSYNC at 1600 below), and three need the offset lowered twice (800, 400, 0).
     - low
     - the specification (Units and data flow) and the comment above ``g_release_timer`` are corrected
     - not covered by a bench test
   * - Offset lowered by one frame while frames wait (610-entry frames, 400 to 0 from the VSYNC at 1200). At 1200 the timer loaded at 800 falls due with the VSYNC release, ``release_number`` is 2, one starts frame 0 and the other is a slip, so ``release_count`` goes from 0 to 1. The VSYNC releases at 1600, 2000 and 2400 are slips too, and the frames start back to back at 1200, 1810, 2420, 3030 and 3640. The last ends at 4249, live pairs come back at the VSYNC of 4400, and the events carry four slips in all. Holds.
     - none
     - none needed
     - ``select`` with ``+case=two_due`` (310-entry frames, none waiting), not covered with frames waiting
   * - Offset lowered by two frames while frames wait (610-entry frames, 800 to 0 from the VSYNC at 1200). The VSYNC release at 1200 starts frame 0, and at 1600 the timer loaded at 800 falls due with the VSYNC release. Both are slips, so ``release_count`` goes from 0 to 2. Frames start at 1200, 1810, 2420, 3030 and 3640, live pairs come back at 4400 and four slips are counted. Frame 0 starts 400 slots before its own release, because a release is not tied to a frame and the offset of a later sample is lower. The order of the recorded frames is kept. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - Three releases in one slot (310-entry frames, offset 800, 400 from the VSYNC at 1200 and 0 from 1600). At 1600 both timers fall due (loaded at 800 with 800 and at 1200 with 400) with the VSYNC release. ``release_number`` is 3, one starts frame 0, ``slip`` is 2 and ``release_count`` goes from 0 to 2. The frames play at 1600, 1910 and 2220, the VSYNC releases at 2000 and 2400 are slips whose frames follow at 2530 and 2840, and live pairs come back at 3200. The events carry 2, 1 and 1 slips, and five frames are taken and played, so the count neither loses nor adds a release. On the scratch bench, with the offset lowered to 400 and then to 0 at two VSYNCs in a row, every panel slot matched the bench model, ``REPLAY_SLIPS`` read 4, ``STATUS.REPLAY_ACTIVE`` fell and the next session started at recorded frame 0, at 25 and at 75 MHz. Holds.
     - none
     - none needed
     - ``select`` with ``+case=three_due`` (the offset lowered to 400 and then to 0 at two VSYNCs in a row)
   * - Owed count at 16. A frame of 6800 entries starts at the VSYNC of 800 and ends at 7599, while a sample is taken at every VSYNC, so ``release_count`` reaches 16 at 7200. At 7600 the frame has ended, so ``release_taken`` and a VSYNC release come in the same slot, ``count_sum`` is 16 and the count stays at 16. The 17 waiting frames then play back to back from 7600 to 7939 and live pairs come back at 8000. The FIFO model took every sample, more than the replay engine would. ``count_sum`` can pass 16 only with 17 taken frames not yet started, which was not constructed. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - Return to live around the slot in which ``release_armed`` is set (300-entry frames, offset 400). With the settings carrying ``REPLAY_SELECT`` at 0 in the VSYNC slot of 1600, in slot 1601, where the timer loaded at 1600 first reads as armed, or in slot 1602, the sample of 1600 is a replay sample and that of 2000 is live in every case. The timer loaded at 2000 falls due in the VSYNC slot of 2400, where ``release_armed`` blanks the live frame. Frame 3 plays from 2400 to 2699, blanking follows to 2799 and live pairs come back at 2800. Holds.
     - none
     - none needed
     - ``select`` (``REPLAY_SELECT`` written at every AXI cycle around a VSYNC, offset 10) and ``select`` with ``+case=offset_frame``
   * - Release at its third VSYNC in the slot of a timer that falls due and of a refused sample (300-entry frames, offset 850, lowered to 400 before the VSYNC of 1600, sample of 1600 refused). ``refusal_notice`` comes in slot 1615. At 2000 the timer loaded at 1200 is late and still counting, so it is released there (``timer_forced``), and the timer loaded at 1600 with 400 falls due in the same slot. ``sample_dropped`` holds off the load of a timer. ``release_number`` is 2, one starts frame 1 and the other is a slip whose frame starts at 2300. Frames play at 1600, 2000, 2300 and 2800, live pairs come back at 3200, and one slip is counted. Holds.
     - none
     - none needed
     - not covered by a bench test (``third_vsync`` has no refused sample and no timer due at a third VSYNC)
   * - Sample that finds sixteen waiting while a release is late (offset 850, sample of 1600 refused). At 2000 no timed release comes, and the timer loaded at 1200 is still released there by ``timer_forced``. At 2400 the timer loaded at 1600 is released in the same way and loaded again for the sample of 2000, and that release is made at the VSYNC of 3200. Frames play at 1600, 2000, 2400 and 3200, live pairs come back at 3600 and no slip is counted. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - Core reset in the slot of a release (610-entry frames, offset 10, ``core_reset_at_pix`` from slot 1610). In slot 1610 the timer is still armed, its release is a slip behind the playing frame and ``slip_seen`` takes it, but ``slip_total`` is cleared on the next edge. ``release_count``, ``release_pending`` and both timers are cleared, and ``sample_dropped`` and ``frame_flushed`` are set. The frame underruns to the VSYNC at 2000 and ends there, no release is made at that VSYNC, and live pairs come back at 2400 after the registers send live again. The event of 2000 carries no slip. Holds, apart from ``REPLAY_UNDERRUNS`` above.
     - none
     - none needed
     - not covered by a bench test that singles out the slot
   * - Pixel reset in the slot of a release (offset 10, reset from slot 1610 for 10 slots). Every flop of ``injection_select`` is reset, including ``release_late``, both bits of ``slip_seen`` and the totals, so the slip of that slot is never sent and ``REPLAY_SLIPS`` keeps the value of the events before the reset. ``injection_select`` passes live pairs from the end of the reset, the sample of the next VSYNC is live and no release is made. Holds.
     - none
     - none needed
     - not covered by a bench test that singles out the slot (``reset_sweep`` resets while a frame streams)
   * - ``REPLAY_SLIPS`` just before and after a core reset. With a frame waiting behind a slipped frame (610-entry frames), the ``slips_reset`` case read ``REPLAY_SLIPS`` as 1 before the core reset, 0 right after it and 0 in each of the three live frames that follow, at 25 and at 75 MHz. ``slip_total`` is cleared from the second slot of the reset on, and no release can come after the first slot of the reset until the VSYNC that ends the flushed frame, where ``sample_dropped`` holds it off. Holds.
     - none
     - none needed
     - ``select`` with ``+case=slips_reset``
   * - Minimum live frame against the refusal toggle. From the start of the VSYNC slot, ``vsync_seen``, ``event_valid`` and the take of the event handshake raise its request 3 pixel clocks later. The core sees it within 2 core periods, ``event_arrived`` follows one edge later and ``refusal_toggle`` flips at the next, and ``refusal_seen`` takes it at the next ``clk_axi`` edge, within 2 more core periods. If a settings round was taken at that same edge with the old toggle, it must finish first. Its acknowledge rises within 3 pixel clocks, the request falls within 3 AXI periods, the acknowledge falls within 3 pixel clocks, and the new round is taken within 3 AXI periods. Its request reaches ``settings_arrived`` within 3 pixel clocks. That is 12 pixel and 18 core periods, as in the specification (Crossings). A synchronizer stage that goes metastable delays only an input that changed just before an edge, so it adds no whole period. At 75 MHz the sum is 379.5 ns (28.5 pixel clocks), so ``refusal_notice`` comes by slot V+28 against the next VSYNC at V+36, and at 25 MHz it is 17.5 pixel clocks. The VSYNC event round takes at most 6 pixel and 6 core periods (11.5 pixel clocks at 75 MHz), so the next event never waits for it. Holds.
     - none
     - none needed
     - ``replay`` (the backlog of 60-entry frames in live frames of 36 pixel clocks, with the settings handshake idle), not covered at the worst-case delay

Review of the underrun count across a core reset
------------------------------------------------

The change of commit f857529 to ``injection_select`` (``underrun_counted``, which leaves out the slots of a flushed frame and of the reset) was reviewed against the interface document (Clocks and resets, Injection select, Replay, Registers) and the specification (Resets, Units and data flow), one case at a time through the RTL and its connection in ``alyssum_dli`` (``core_reset_at_pix``, the VSYNC event handshake and ``REPLAY_UNDERRUNS``). A case is marked as holding only where it was worked in full. Slot numbers come from a testbench of ``injection_select`` alone under Icarus, with live frames of 400 pixel clocks, a live VSYNC in every slot that is a multiple of 400, 610-entry frames at offset 10 unless stated, and a core model that takes each VSYNC event outside the reset, adds its counts to ``REPLAY_UNDERRUNS`` and puts a whole frame into the replay FIFO for each replay sample. The core model and the FIFO are cleared with the reset. On the RTL before the change the same testbench gives the 361 underruns of the previous section. Register figures come from the bench's ``release_review`` test, with ``underruns_reset`` and with a case run on a scratch copy of the bench, which is not part of the bench.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Core reset while a frame plays (``core_reset_at_pix`` from slot 1610, the slot of a release, to 1639). In slot 1610 ``underrun`` is 1 and ``underrun_counted`` is 0 because of ``core_reset``. From 1611 ``frame_flushed`` is 1 and the frame is ``continuing``, so every empty slot to 1999 is masked, and ``underrun_seen`` is 0 in slot 1640, the first after the reset. At the VSYNC of 2000 ``continuing`` falls, and nothing starts, since ``release_pending`` is 0, both timers are disarmed and ``sample_dropped`` is 1. The 390 empty slots from 1610 to 1999 are not counted and every event from 2000 on carries 0 underruns, where the RTL before the change sent 361. The bench read ``REPLAY_UNDERRUNS`` as 0 right after a core reset of 320 ns and in each of the three live frames that follow, at 25 and at 75 MHz. Holds.
     - none
     - none needed
     - ``release_review`` with ``+case=underruns_reset`` at 25 and 75 MHz, in the listed bench misses
   * - Core reset longer than a live frame (1610 to 2459, over the VSYNCs of 2000 and 2400). The flushed frame ends at 2000, because ``frame_flushed`` is already 1 there. The events raised at 2001 and 2401 are taken at once by ``event_ready``, which ``core_reset_at_pix`` holds high, and never reach the core. ``frame_flushed`` stays at 1 from the end of the reset to the VSYNC of 2800 with nothing playing, so no slot underruns, and the events from 2800 on carry 0. On the scratch bench a core reset of 6 us at 75 MHz and of 17 us at 25 MHz left ``REPLAY_UNDERRUNS`` at 0, with the 230 empty slots of the flushed frame not counted. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - Core reset shorter than one pixel clock. This is below the minimum of 320 ns in the interface document (Clocks and resets), and the pixel domain then sees ``core_reset_at_pix`` for one slot or for none. With one slot at 1610 the underruns are still masked, but the slip of that release slot is not: ``slip_seen`` takes it in slot 1611, where ``core_reset`` is already low, so ``slip_total`` keeps it and the event of 2000 carries one slip. With one slot at the VSYNC of 2000, ``replay_choice`` is still 1 in that slot, so the event raised at 2001 carries a replay sample to the core after its reset. The core takes a frame, the flushed frame plays its entries from slot 2003 with their underruns masked, and ``sample_dropped`` drops the release of that frame at 2400. A reset of 320 ns is seen for at least eight pixel slots (at 25 MHz), so the slip is cleared on the second slot and the event of a VSYNC in the first slot is dropped by ``event_ready``.
     - none
     - none needed, because the interface document sets the minimum reset
     - not covered by a bench test
   * - Core reset while nothing plays and frames wait (200-entry frames, offset 300, reset from 1720 to 1749). The frame released at 1500 has ended at 1699, and timer 0 is armed for the release at 1900. The reset disarms it in slot 1720 and sets ``frame_flushed`` and ``sample_dropped``. ``playing`` is 0, so ``continuing`` and ``underrun`` stay 0 and nothing starts before the VSYNC of 2000 or at it. Every event carries 0 underruns and no slip. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - Frame that starts at the VSYNC that ends the flushed frame. It cannot occur. The reset clears ``release_count`` and ``release_pending`` and disarms both timers, and nothing can arm them before that VSYNC, where ``sample_dropped`` is still 1 and holds off both ``vsync_release`` and ``timed_release``. So ``starting`` is 0 in that slot. Were it 1, ``continuing`` would be 0 and ``core_reset`` low, and ``underrun_counted`` would equal ``underrun``. The earliest frame taken after a reset is sampled at that VSYNC and released at the next one or later, when ``frame_flushed`` is already 0. Holds.
     - none
     - none needed
     - not covered by a bench test, since the case cannot be made
   * - Real underrun of a frame taken after the reset. ``REPLAY_SELECT`` is set again before the VSYNC of 2000, so the sample of 2000 is a replay sample and its event reaches the core at 2002. With its entries 450 slots late the frame, released at 2410, underruns from 2410 to 2451, ``frame_flushed`` is 0 from 2001, and the event of 2800 carries 42. At offset 0 with the entries 400 slots late, the release slot 2400 and slot 2401 are empty and both count. On the scratch bench, with the read link stalled across the first release after a core reset of 320 ns, ``REPLAY_UNDERRUNS`` read 61 at 75 MHz and 54 at 25 MHz, equal to the empty slots counted on ``underrun`` in ``injection_select``, and the same after core resets of 6 us and 17 us. On the RTL before the change the same case failed at 75 MHz, with 207 after the flushed frame and 268 at the end. Holds.
     - none
     - none needed
     - ``release_review`` with ``+case=underrun_after_reset`` at 25 and 75 MHz, in the listed bench misses
   * - Pixel reset during the core reset (1620 to 1629) and after it (1700 to 1709, before the VSYNC of 2000). ``rst_n`` clears ``playing``, ``frame_flushed`` and both totals. ``u_core_reset_to_pix`` resets to 0, so ``core_reset_at_pix`` reads 1 through the pixel reset and for two slots after it, which sets ``frame_flushed`` and ``sample_dropped`` again while nothing plays. The pixel reset also clears the deskew result, so no live VSYNC comes until the links are trained again. No slot is counted and every event carries 0 underruns. Holds.
     - none
     - none needed
     - not covered by a bench test that places a pixel reset inside or just after a core reset
   * - Core reset in the slot of a VSYNC. Reset from 2000: ``frame_flushed`` is still 0 there, so the frame plays on past 2000 with the slot masked by ``core_reset``, and ends at the VSYNC of 2400 after 400 uncounted slots. The event raised at 2001 is dropped at 2002. Reset from 1999: the frame ends at 2000, in the second slot of the reset. Reset from 2001, the slot after the VSYNC: ``vsync_seen`` and ``core_reset`` meet, the totals are cleared, and the event raised there is dropped at the next edge with its counts. Reset ending at 2000 (1971 to 2000): ``vsync_seen`` comes in 2001 with ``core_reset`` low, and the event carries ``mode_next``, which took ``replay_choice`` at 2000 and is 0 since the reset forced it, and ``underrun_total``, which is 0. That live event reaches the core with 0 underruns. Holds in each case.
     - none
     - none needed
     - not covered by a bench test that singles out the slot
   * - Event not yet taken when the reset comes (``event_ready`` low from 1995 to 2099, reset from 2010). The event of the VSYNC of 2000 is still pending at 2010, where ``event_ready`` follows ``core_reset_at_pix``, so it is taken and dropped with its counts. When an event waits over a later VSYNC after the reset, ``event_underruns`` adds ``underrun_total``, which holds only counted slots, so no slot of the flushed frame can enter the sum. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - Saturation near the reset (live frames of 70,000 pixel clocks, 69,000-entry frames whose entries arrive 138,000 slots after the take). The frame released at 140,000 underruns for 68,002 slots, ``underrun_total`` stops at 65,535 and ``REPLAY_UNDERRUNS`` reads 65,535 after the event of 210,000. A core reset from 210,010 clears the core's count and the total, the flushed frame's 69,990 empty slots are not counted, and the next event carries 0. Holds.
     - none
     - none needed
     - not covered by a bench test
   * - ``REPLAY_SLIPS``, ``REPLAY_PLAYED`` and ``STATUS.REPLAY_ACTIVE`` against the new rule. A reset of the minimum length clears ``slip_total`` from its second slot, after the slip of a release in its first slot, and no release comes in a later slot of the reset or at the VSYNC that ends the flushed frame. ``REPLAY_PLAYED`` and ``STATUS.REPLAY_ACTIVE`` are core registers, which the reset clears, and the flushed frame was taken before it. After the reset all three count only frames taken after it, as ``REPLAY_UNDERRUNS`` now does. The bench read ``REPLAY_SLIPS`` as 0 after a core reset with a frame waiting, at 75 MHz. Holds, apart from the reset below the interface minimum above.
     - none
     - none needed
     - ``release_review`` with ``+case=slips_reset``
   * - The README (Status and Running it) still says that the flushed frame's empty slots count in ``REPLAY_UNDERRUNS``, that the ``underruns_reset`` entries of the listed misses fail so that ``make bench-misses`` fails, and that the RTL of release 1.1 is unchanged by the fault. Both ``underruns_reset`` runs pass on the changed RTL. The specification (RTL freeze) still counts four changes since the freeze, and this fifth change to ``injection_select`` is not among them.
     - low
     - the specification (RTL freeze) lists the fifth change, and the README gives the status of the fix
     - not covered by a bench test
