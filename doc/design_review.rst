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
