First pass to GDS
=================

These runs took the trial netlist through scan, the clock tree, routing, fill and GDS, and ran the sign-off command
in full. Timing in the flow is at ss_100C_1v60 unless a corner is named. Figures that rest on the SRAMs'
typical-only view are estimates.

Run ``x1``: routing and sign-off without scan
---------------------------------------------

The clock tree database of the ``backend`` runs (stage scripts of the working tree after 38b86f1, no scan chains)
was routed with no antenna round after the detailed route, filled, streamed to GDS and given to the sign-off command
in full (``-j 4``, 52 minutes). It served to find what the command would make of the layout before the scan flow was
ready. The router left no marker and 208 nets broke an antenna rule. The command's own lines for the checks that
failed::

   FAIL  structure    3 of 6 items passed
         fail undriven: 19760 undriven nets and pins ... applied_jeida$_DFFE_PN0P_.SCD, applied_jeida$_DFFE_PN0P_.SCE
   FAIL  equiv        5 of 6 items passed
         fail registers: 9875 of 9880 registers' next states differ from the synthesised netlist
   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 37.0 ns ERROR pass-through
   FAIL  slack        37 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.39067 ns (at least 0), deskew_locked$_DFFE_PN0P_/Q to u_replay_fifo.read_gray[4]$_DFF_PN0_/D
         fail removal/func/ss_100C_1v60: -0.15138 ns (at least 0), u_reset_sync_core.stage_2$_DFF_PN0_/Q to replay_played[16]$_DFFE_PN0P_/RESET_B
         fail hold/func/ff_n40C_1v95: -0.037002 ns (at least 0), u_replay_engine.underrun_low[6]$_DFF_PN0_/Q to replay_underruns[6]$_DFF_PN0_/D
   FAIL  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 10210 pins over; worst _55655_/Y 5.121 ns (at most 1.492)
   FAIL  clocks       19 of 22 items passed
         fail port_skew/func/ss_100C_1v60/clk_core: 0.85582 ns (at most 0.5), pt_req_out[6]$_DFF_P_/CLK at 7.078, mean 6.222
         fail slew/func/tt_025C_1v80: 169.71 ps (at most 150), u_settings_handshake.held_data[15]$_DFFE_PP_/CLK
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 21 of 'npc.2 : min. npc spacing ...'
   FAIL  antenna      0 of 1 items passed
         fail nets: 208 nets break an antenna rule

LVS, routing, grid, IR drop (0.15%), placement, crossings, power and the bench passed. The scan flops of that
database had their SCD and SCE pins open, since the chains were not yet stitched, and that alone explains the
structure, equivalence, gate simulation and unconstrained-endpoint failures: a floating scan enable lets a flop take
its scan input. The constant outputs and unread inputs that the interface fixes (the clock lane words, bit 6 of
lane 3, the entries' spare bits, the response codes, the protection bits and the byte offset of register addresses)
are now listed under ``[[allow]]`` with their reasons. The npc.2 markers of that layout sit where an
``and2_0`` abuts an ``sdfrbp_1``.

Scan enable in the flow's repair
--------------------------------

The flow's repair leaves ``scan_en`` and ``scan_mode`` free, so that the shift paths into SCD get hold repair. The
first tree of run ``r1`` then read::

   cts before repair, placement parasitics
   slow   setup      -3.213   -11202.050      9387

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_lane_deskew_0.correlation[206]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_pix)
                            2.439    9.309 ^ input external delay
                                    -1.033   slack (VIOLATED)

The functional SDC times the test inputs against the core clock's mean arrival, and the bound of one pixel period on
core-to-pixel paths ignores clock latency, so a free ``scan_en`` missed at every pixel register that it reaches. In
function it is held at 0 and in shift it has 50 ns, which sign-off judges with the shift constraints. The flow now
leaves setup from the test inputs out of its repair (``free_test_inputs``). The tree built again on the same
placement read -1.983 ns before repair and +0.059 ns after it, with no failing endpoint. Hold from those inputs is
still repaired.

Where the chains are stitched
-----------------------------

Stitched after the placement without pins (run ``r1``), the chains and the scan enable tree followed that rough
placement. The route estimate of the placed design rose from 164 overflowing tiles (af40ac3, no scan) to 3,811,
with the usage of met1 to met4 from 15.8% to 22.9%, and the global route after the tree had not finished after
15 minutes, when it was stopped. Stitching after the timing-driven placement instead, and leaving every scan enable
open until then, gave 56 overflowing tiles at 17.2% (run ``r2``). A try between the two, with all 9,931 scan
enables on ``scan_en`` during timing-driven placement, stalled in that placement's internal repair on the one net,
and was stopped after 17 minutes at iteration 100. The enable tree is therefore built with the chains: 27 trunk and
427 leaf ``buf_4`` cells over tiles of 500 and 100 um. Run ``r2`` placed with +0.225 ns of setup slack from
placement parasitics, and its tree read +0.066 ns at the slow corner after repair and +0.038 ns of hold slack at the
fast corner after the hold stage.

The chains of run ``r2`` (``build/place/scan_chains.rpt``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Q to SCD distance (um)
   * - 0 to 3
     - ``clk_pix``
     - 1,306 each
     - 19,962, 18,375, 17,697, 21,453
   * - 4 to 7
     - ``clk_core`` with ``clk_axi``
     - 1,164 each
     - 18,409, 39,714, 25,113, 19,222

Chain 5 is the longest in wire because it takes the pass-through stages along the north and south edges.

Pass-through fences and antenna repair
--------------------------------------

Run ``r2`` then stopped in the route stage, inside antenna repair::

   [ERROR DPL-0017] cannot place instance u_pass_through.response_stage_1\[29\]$_DFF_P_.
   Error: route.tcl, 64 DPL-0017

The route stage now dissolves the pass-through fences before antenna repair. The stages are legal by then and
stay where they are. The placement and the tree were built once more from the same scripts and thread count, with
the same figures, and run ``r2`` went on from the hold stage.

Run ``r2`` to GDS
-----------------

The route stage was then run again from the hold stage's database with the fences dissolved before antenna repair,
60 rounds of rip-up in the global route, and ``repair_design`` from global-route parasitics ahead of timing repair.
That last change follows run ``x1``, whose routed layout had 10,210 pins over the slew limit at the slow corner,
since the flow had last repaired slew from placement estimates. The stage took 56 minutes on 8 threads, 32 of them
in the first detailed route and 19 in the antenna round after it::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            650798        163671           25.15%             0 /  0 /  0
   met2            678085        145762           21.50%             0 /  0 /  0
   met3            730679        165422           22.64%             0 /  0 /  0
   met4            459450         59967           13.05%             0 /  0 /  0
   Total          2519012        534822           21.23%             0 /  0 /  0

   [INFO RSZ-0034] Found 107 slew violations.
   [INFO RSZ-0036] Found 37 capacitance violations.
   [INFO RSZ-0038] Inserted 127 buffers in 135 nets.
   [INFO ANT-0002] Found 160 net violations.
   [INFO GRT-0015] Inserted 2071 diodes.
   [INFO ANT-0002] Found 32 net violations.

Antenna repair after the global route placed 26,368 diodes in five iterations and the round after the detailed
route 2,071 more, 28,439 in all. The router left no marker, and 32 nets still break an antenna rule. The signal
wire is 3,914,437 um long.

.. list-table:: Timing of run ``r2`` in the flow, functional mode, slack in ns
   :header-rows: 1

   * - Stage and parasitics
     - Setup, slow
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - placement, placement estimates, before repair
     - +0.225
     - not read
     - not read
     - not read
   * - clock tree, placement estimates, after repair
     - +0.066
     - +0.050
     - not read
     - +0.038 (hold stage)
   * - global route, global-route estimates, before repair
     - -1.778 (95 endpoints)
     - -0.325 (19)
     - not read
     - not read
   * - final layout, extracted parasitics (``views_corner.tcl``)
     - -0.174 (2)
     - -0.273 (56)
     - -0.248 (158)
     - -0.158 (166)

Skew at the registers of each domain on the final layout (``make check-skew-route``), against 0.6 ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core and AXI (ns)
     - Pixel (ns)
   * - ss_100C_1v60
     - 1.060
     - 0.280
   * - tt_025C_1v80
     - 0.603
     - 0.211

The core domain's spread runs from the SRAM read data flops of the capture ring (``u_capture_writer.read_b0_hi``)
to the skid entries of the replay engine behind their clock gate (``u_replay_engine.gen_skid[0].entry_beat``). It was
0.439 ns at the slow corner on placement estimates after the clock tree stage, so most of it came with the extracted
parasitics of the routed clock wires.

Sign-off of run ``r2``
----------------------

``signoff run signoff/alyssum_dli.toml --record`` on the final layout took 43 minutes with ``-j 8``, beside the
project's own checks (``make signoff-scripts signoff-scan``)::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  antenna      0 of 1 items passed
         fail nets: 32 nets break an antenna rule
   FAIL  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 11128 pins over; worst ANTENNA_7870/DIODE 4.08 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 328 pins over; worst place8184/X 490.8 fF (at most 198.7)
   FAIL  slack        38 of 48 items passed
         fail setup/func/ss_100C_1v60: -0.18189 ns (at least 0), u_rep_b1_lo.u_macro/dout1[26] to u_replay_engine.dout_b1_lo[26]$_DFF_P_/D; 4 of 20224 endpoints miss
         fail hold/func/ss_100C_1v60: -0.27452 ns (at least 0), cap_read_address[8]$_DFF_PN0_/Q to u_cap_b1_lo.u_macro/addr1[8]; 57 of 20194 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.1579 ns (at least 0), u_replay_fifo.storage[0][37]$_DFFE_PP_/Q to u_replay_engine.gen_skid[2].entry_beat[0]$_DFF_P_/SCD; 166 of 20194 endpoints miss
         fail removal/shift/ss_100C_1v60: -0.7305 ns (at least 0), rst_core_n to u_reset_sync_core.stage_1$_DFF_PN0_/RESET_B; 50 of 5725 endpoints miss
   FAIL  clocks       20 of 22 items passed
         fail slew/func/tt_025C_1v80: 202.63 ps (at most 150), u_replay_fifo.read_gray[1]$_DFF_PN0_/CLK; 27 of 9880 pins over
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 15 of 'npc.2 : min. npc spacing ...'
   SIGNOFF FAIL alyssum_dli (not signed off): 24 passed; failed: antenna, drc, slack, clocks, electrical

With the chains stitched, the structure, equivalence, gate simulation, RTL comparison and constraint checks that
failed on run ``x1`` pass, and the port registers lie within 0.456 ns of the mean clock arrival (0.856 ns on
``x1``). Every miss stands in ``signoff/pending`` with its figure and cause. The causes, as read from the reports:

- Slew and capacitance: slew was last repaired at global route, before 28,439 antenna diodes and the detailed
  route; 10,381 of the 11,128 pins over the limit are diode pins on long nets.
- Hold: the flow repairs hold on placement estimates, and the routed core tree spreads over 1.06 ns, with the
  replay engine's gated skid entries latest. The shift links into those entries and the SRAM address pins miss.
- Shift removal: in shift the reset ports reach every register through the scan bypass, with a 0 ns minimum
  input delay after the mean clock arrival, and no stage repairs that mode.
- npc.2: an ``and2_0`` abutting an ``o21ai_0``, 15 times; the flow pads only ``conb_1``.

The project's own checks on the same layout: ``floorplan-final`` passed (outline 3,576.0 x 1,800.6 um, aspect
1.99, 44.0% at the floorplan); ``check-skew-route`` failed in the core domain at the slow and typical corners (1.060
and 0.603 ns) and ``check-skew-bad`` failed on the placed database as it must; ``hold-area`` passed with 813 hold
cells, 1.26% of the standard cell area, and ``hold-area-bad`` failed as it must; ``scan-check`` traced all eight
chains, and ``scan-sim`` shifted 2,644 bits through each with no mismatch in 161 s, while the twins failed on chain
2 alone. ``scripts/path_excerpts.py`` wrote the worst path of each check, mode and corner to
``first_pass_paths.txt``, and stops on a missing report, as a run on an empty folder showed.

Not run: ``make signoff`` as one command from a clean checkout. The stages were made with ``make views`` in the
working tree, with the stops and restarts above.
