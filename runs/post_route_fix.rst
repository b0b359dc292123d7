Post-route repair
=================

These runs added the fix stage between routing and fill, to repair what the routed parasitics of run ``r2`` showed:
slew and capacitance on long nets with antenna diodes, hold at all three corners, the core clock's skew, clock-pin
slew and the npc.2 markers. Timing is at ss_100C_1v60 unless a corner is named. Figures that rest on the SRAMs'
typical-only view are estimates.

Run ``c1``: rebuild from a clean checkout
-----------------------------------------

``make signoff THREADS=8`` ran in a fresh clone of a262448. The stages from synthesis to the hand-off views took
69 minutes (placement 853 s, route stage about 45 minutes). The route stage ended with 0 router markers, 35 antenna
nets and 3.91 m of signal wire, against 32 nets and 3.91 m for ``r2``, so runs at a fixed thread count come close to
each other but not bit for bit. The sign-off command had started when the run was stopped, since the fix stage was
ready by then; the later runs ``c2`` to ``c4`` continued in the same build folder, where only the fix stage and what
follows it were redone.

Runs ``f1`` and ``f2``: one detailed route or three
---------------------------------------------------

The first fix stage (on the layout of ``r2``) routed in detail after each of its three repair sessions. The
detailed router stopped on a reset pin of a net that the session had not touched::

   [ERROR DRT-1231] Pin u_lane_deskew_7.delay_line\[68\]$_DFF_PN0_/RESET_B does not have access point

After the net's wires were taken off, the next attempt stopped on another lane deskew register's reset pin, each
restart costing about 4.5 minutes of pin access and guide reading, and the first iteration left 21,085 violations
to clear. The sessions therefore stopped routing: each now times the nets that keep their wires on the route
stage's extraction (``flow/spef_keep.py`` keeps only those nets of the SPEF), estimates the changed nets from
placement, and takes the wires off the nets that it changes. One session at the end routes them all, with every
reset net as well. In ``f2`` that detailed route reached 0 violations in about 15 minutes, without a pin access
stop.

``f2`` still had 841 pins over the slew limit at the slow corner, up to 5.98 ns. A two-pin net from ``place7950``
to ``wire13734``, 354 um apart, carried 0.72 pF: the repair sessions' incremental global routes had left the route
stage's guides for the nets that they changed, and the detailed route followed the old path to the net's former
loads. The last session now routes globally afresh before the detailed route.

Run ``c2``: antenna repair on an overflowing global route
---------------------------------------------------------

With the new global route (43 overflowing tracks in ``c2``, 66 on the layout of ``r2``), the first detailed route
cleared every violation, but the one after antenna repair stopped::

   [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` now takes ``-allow_congestion``, and the detailed layout is saved before the antenna round.

Run ``c3``: delay cells away from their leaves
----------------------------------------------

``c3`` finished the fix stage with 0 router markers and 34 antenna nets, but timing was worse than before it::

   u_replay_engine.gen_grant[6].u_last_gate.u_cell/GATE    15.86   17.78   -1.93 (VIOLATED)
   u_replay_engine.request_pointer[2]$_DFFE_PN0P_/SCD       7.74    6.56   -1.18 (VIOLATED)

     5    0.023    0.373    0.835    5.751 ^ clock_pad_37911254/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
     1    0.108    1.605    1.616    7.367 ^ clock_skew_buffer_17313221/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
    11    0.058    0.145    0.821    8.188 ^ clkbuf_leaf_187_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)

``insert_buffer`` had placed the delay cell for ``clkbuf_leaf_187_clk_core_regs`` far from that leaf driver, so
the cell drove 0.108 pF and took 1.6 ns instead of about 0.5 ns. The register behind it was also the reference of
the memory ports' budgets, which then moved by 1.9 ns. Each delay cell now starts at its leaf driver. The stage's
own report (``report_corners``) gave -0.206 ns for the same layout, since ``find_timing_paths`` with one path per
group did not return the worst group first; the fix stage now also writes ``report_worst_slack`` and
``report_tns``.

Run ``c4``: a detour on a clock net
-----------------------------------

With every delay cell started at its leaf driver, ``c4`` (1c70561) still read -1.96 ns of setup and -1.21 ns of
hold at the slow corner, on the same paths. The delay cell now stood 33 um from ``clkbuf_leaf_187_clk_core_regs``,
but the new clock net between them, held to met3 and met4 like every clock net, ran 250 um up and back on met4::

   - clock_skew_net_17313216 ( clkbuf_leaf_187_clk_core_regs A ) ( clock_skew_buffer_17313221 X ) + USE CLOCK
     + ROUTED met4 ( 2908580 721820 ) ( * 755140 )
     NEW met4 ( 2911340 766700 ) ( * 975460 )
     ...
     NEW met4 ( 2949980 727940 ) ( * 973420 )

These short nets are now routed as signal nets, and the delay cells are the ``_2`` variants, which drive a longer
wire with less delay.

Run ``c5``: the rebuild to sign-off
-----------------------------------

``c5`` (1a7a7a1) continued the clean build folder of ``c1`` from the route stage, through the fix stage, fill, GDS,
the views and ``make signoff``. The fix stage's slow session split 11 clock nets with 21 ``clkbuf_8`` cells, put
370 delay cells ahead of the early leaves (core latest at 6.70 ns, leaves before 6.23 ns delayed), repaired 467
slew, 61 capacitance and 6 fanout violations, setup and hold, and swapped 30 ``and2_0`` cells. Its new global route
had no overflow; the detailed route took the 2,125 changed nets and 193 reset nets to 0 violations, and one antenna
round put 1,479 diodes on 147 pins and left 30 nets. The stage ran for about 27 minutes at 8 threads. The sign-off
command's lines for the checks that did not pass::

   FAIL  crossings    9 of 10 items passed
         fail other/rst_pix_n: rst_pix_n, rst_core_n: matches no crossing that an earlier entry has not taken
   FAIL  slack        37 of 43 items passed
         fail setup/func/ss_100C_1v60: -0.17794 ns (at least 0), mem_rd_req_ready to u_replay_engine.gen_grant[6].u_last_gate.u_cell/GATE; 10 of 20226 endpoints miss
         fail hold/func/tt_025C_1v80: -0.014994 ns (at least 0), phy_rx_data[40] to u_link_framer_1.data_word[12]$_DFF_P_/D; 2 of 20194 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.03711 ns (at least 0), u_replay_engine.gen_grant[12].last_pointer[6]$_DFF_PN0_/Q to u_replay_engine.request_pointer[2]$_DFFE_PN0P_/SCD; 3 of 20194 endpoints miss
         fail pending/removal/shift/*: nothing fails under the pending row alyssum_dli:slack:removal/shift/*: remove the row
   FAIL  clocks       22 of 23 items passed
         fail pending/slew/*: nothing fails under the pending row alyssum_dli:clocks:slew/*: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/rule/npc.2: nothing fails under the pending row alyssum_dli:drc:rule/npc.2: remove the row
   FAIL  record       13 of 18 items passed
   OPEN  antenna: 30 nets break an antenna rule
   OPEN  electrical: slew/func/ss_100C_1v60 1051 pins over; worst wire13478/A 5.271 ns (at most 1.5)
   SIGNOFF FAIL alyssum_dli (not signed off): 22 passed; failed: crossings, drc, slack, clocks, record; open: antenna, electrical

The crossing entry was the one for the reset ports in shift, which the shift constraints now hold deasserted; it is
dropped. The rows for shift removal, clock-pin slew and npc.2 leave the pending list. ``record`` compared with the
figures of ``r2``. A second full run of the command at abda970 on the same layout (``-j 7``, ``--record``, 42
minutes) renewed ``runs/signoff.csv`` and read::

   PASS  crossings    9 of 9 items passed
   OPEN  antenna      0 of 1 items passed
   OPEN  slack        37 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN alyssum_dli (not signed off): 25 passed; open: antenna, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` reads N/A in a clone that has no lock beside it; CI runs ``signoff lock`` in the checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (no fix stage)
     - c5
   * - Setup, slow corner
     - -0.182 ns, 4 endpoints
     - -0.178 ns, 10 endpoints
   * - Hold, slow / typical / fast
     - -0.275 / -0.249 / -0.158 ns (57, 157, 166 endpoints)
     - +0.061 / -0.015 / -0.037 ns (0, 2, 3)
   * - Shift removal
     - -0.731 ns, 50 endpoints
     - met (resets held in shift)
   * - Skew at the slow corner, core / pixel
     - 1.060 / 0.280 ns
     - 0.674 / 0.738 ns
   * - Skew at the typical corner, core / pixel
     - 0.603 / below 0.28 ns
     - 0.345 / 0.400 ns
   * - Clock-pin slew, typical
     - 202.6 ps, 27 pins
     - 137.0 ps
   * - Pins over the slew limit, slow corner
     - 11,128 (worst 4.08 ns)
     - 1,051 (worst 5.27 ns)
   * - Pins over capacitance, slow corner
     - 328
     - 43
   * - Antenna nets
     - 32
     - 30
   * - npc.2 markers
     - 15
     - 0
   * - Hold buffers
     - 1.26% (813 cells)
     - 1.39% (916 cells)
   * - Port registers against the mean arrival
     - 0.456 ns
     - 0.497 ns

The remaining misses and their causes, as read from the reports:

- Setup: ``mem_rd_req_ready`` reaches the enables of the replay engine's grant clock gates. The gates take the clock
  from a leaf ahead of the registers, while the port budget counts from the registers' mean arrival, which the
  delay cells raised.
- Hold at the typical and fast corners: one port path into ``u_link_framer_1`` and scan links into registers behind
  delay cells. The fix stage timed its changed nets on placement estimates.
- Skew at the slow corner: the clock slew buffers gave the pixel domain a new latest leaf
  (``u_deskew_control.matched_stage``), and the delayed leaves moved from their estimates once routed.
- Slew and capacitance: the long nets that the slow session buffered on placement estimates were routed through the
  route stage's antenna diodes, up to 4.5 mm for one net of 42 pins (``net6544``, 33 of them diodes).
- Antennas: one diode round after the last detailed route.

The project's own checks on the same layout: ``floorplan-final`` passed; ``check-skew-fix`` failed at the slow
corner only (see above), and ``check-skew-bad`` failed as it must; ``hold-area`` passed and ``hold-area-bad`` failed
as it must; ``scan-check`` traced all eight chains, and ``scan-check-bad`` failed on chain 2 as it must; ``scan-sim`` shifted 2,644 bits through each chain of the final netlist with no mismatch. The skew
check inside ``make signoff`` first read the SPEF from ``build/final``, which holds only the views' SPEF, and stopped;
it is now ``check-skew-fix`` and was run again on the same database. ``scripts/path_excerpts.py`` wrote the worst path
of each check, mode and corner to ``post_route_fix_paths.txt``.

Noticed and left alone: the flow's ``report_corners`` (in ``backend_setup.tcl``) can miss the worst path group,
as ``c3`` showed; its figures in earlier records are the stage's view, and sign-off's figures stand.
