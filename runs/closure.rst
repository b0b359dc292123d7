Closure by class after run c5
=============================

Run c5 left setup, hold at the typical and fast corners, slew and capacitance, antennas and slow-corner skew open. This record follows the causes of those misses through the floorplan, the clock plan, the link ports and the repairs, with the runs that decided each change. Runs x1, x2 and x2a to x2e were made in build folders of their own on the synthesized netlist of the frozen RTL (328961a), at 8 threads for placement and 4 for the clock tree variants. Figures at placement rest on placement parasitics and, before the clock tree, ideal clocks.

Where the slew misses came from
-------------------------------

Sign-off of c5 counted 1,051 pins over the 1.5 ns slew limit at the slow corner, on only 56 nets. A script over those nets (driver, pins, diodes, routed wire) showed two kinds. The worst were the pass-through hops between the first and second stage, buffered by placement repair into chains of ``buf_4`` that stood in the middle channel near x = 1,750 um. The fix stage's new route took them round the macros. One segment of 356 um, from ``place8222`` to ``wire13478`` on ``pt_req_out[62]``, ran up the pass-through channel into the north channel, east along it, down a bank channel and the south channel and back, about 4.5 mm, mostly on met1 and met2::

    - net8222 ( wire13478 A ) ( place8222 X ) + USE SIGNAL
      + ROUTED met2 ( 2617170 862750 ) ( 2618090 * )
      ...
      NEW met2 ( 1790550 1069810 ) ( * 1521330 )
      NEW met1 ( 1920270 1537650 ) ( 2610730 * )
      NEW met2 ( 2618090 868700 ) ( * 1515890 )

The rest were two-pin nets of 500 to 1,000 um in the middle channel with 10 to 44 antenna diodes each. All had been buffered on placement estimates and routed late.

Floorplan by data flow (x1, x2)
-------------------------------

The placement of c5 put almost every cell in the 378 um middle channel, while each outer channel of 284 um held only the pass-through stages. Run x1 gave the outer channels 150 um, the middle channel 646 um, and placed each ring's write stage at its port 0 edge and each macro's read capture registers at its ``dout1`` edge, all found by query and fenced. Run x2 added a ``buf_8`` beside the first stage of each pass-through hop, with the hop kept from repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at placement (ns)
     - Overflowing tiles at placement
     - Placement time
   * - x1
     - channel split, write stages and read capture placed
     - -0.012 (``mem_rd_req_ready`` to ``request_entry``)
     - 22
     - 1,000 s
   * - x2
     - x1 and the hop drivers
     - -0.062 (the same port)
     - 22
     - 1,133 s

In x2 the repeater columns in the pass-through channel were gone from the placement picture, and the 22 overflowing tiles sat at the ``din0`` edges of the capture row and the ``dout1`` edges of the replay row, where the fenced rows stood at the halo. The write-stage rows now stand 10 um and the read-capture rows 4 um further out.

The clock tree (x2a to x2e)
---------------------------

Each variant built the trees on x2's placement with the tree stage of the flow and was measured with ``check_skew.tcl`` at the slow corner, on placement parasitics, after the pads.

.. list-table::
   :header-rows: 1

   * - Variant
     - Tree builder settings
     - Core skew (ns)
     - Core latest (ns)
     - Pixel skew (ns)
     - Pads
   * - x2a
     - as in c5
     - 0.911
     - 7.153
     - 0.252
     - 1,244
   * - x2b
     - leaves at most 100 um and 20 sinks, gate tree nets at most 200 um and 4 sinks, clock nets repaired
     - 0.482
     - 6.630
     - 0.245
     - 1,032
   * - x2c
     - x2b and level balancing
     - 0.482
     - 6.630
     - 0.245
     - 1,032
   * - x2d
     - x2b without the macro insertion delay
     - 0.916
     - 8.037
     - 0.294
     - 2,735
   * - x2e
     - x2b, SRAM clock pins on the register tree, counted in the skew
     - 0.524
     - 6.268
     - 0.245
     - 1,066

In x2b the gate tree still drove the SRAM clock pins from its balancing buffers, three or four pins 2.4 mm apart on one net::

    == u_cap_b1_lo.u_macro/clk0 net delaynet_28_clk_core sig CLOCK
       u_rep_b1_lo.u_macro   INPUT   2588.9    579.9
       u_cap_b1_lo.u_macro   INPUT   1935.1   1601.3
       u_cap_b0_lo.u_macro   INPUT    248.9   1601.3
       delaybuf_28_clk_core  OUTPUT  1276.1    939.8

and its global route read 1.9 ns of slew at those pins at the slow corner. In x2e the SRAM clock pins leave the clock while the trees are built, and each gets a ``clkbuf_8`` beside it, fed from the net above the nearest register leaf; their edges were then 0.09 ns and they arrived at 5.0 to 5.5 ns, before the pads brought them to the registers. x2e is the tree stage of the flow from afce17a. Its insertion at the slow corner stays about 6.3 ns for the core, of which about 1.8 ns is the register tree's wait for the gate tree at its root (``delaybuf_34`` to ``delaybuf_37``). Taking that wait away with the builder's own option (x2d) made the tree later and the skew worse.

Link ports
----------

The setup miss of c5 at the replay engine's grant clock gates came from ``mem_rd_req_ready``, whose 5.5 ns budget counts from the registers' mean clock arrival while the gates' clock pins arrive about 2 ns earlier. The RTL now gives each link a two-entry port stage, so that both ready ports reach flops only (the specification, RTL freeze). Synthesized alone, ``mem_rd_req_ready`` went from 114 endpoints, 17 of them clock-gate enables, to 31 flop inputs behind two levels of logic, and ``mem_wr_ready`` from 21 endpoints with 9 gate enables to 85 flop inputs.

Route stage on the new floorplan (x2b)
--------------------------------------

Run x2b took x2b's tree through the hold stage and the route stage of d060951, which repairs slew and capacitance at global route with nets cut at 500 um and 20% of each limit in hand. Global route had no overflow. After the repair the global-route parasitics showed 11 pins over a limit, all SRAM clock pins and two logic nets, and setup at -0.121 ns on one ``mem_rd_req_ready`` path. Once extracted, setup was +0.016 ns at the slow corner. The slew misses had moved:

.. list-table::
   :header-rows: 1

   * - Pins over the slew limit at the slow corner
     - c5, sign-off
     - x2b, route stage
   * - logic nets
     - about 1,000 on 56 nets
     - a handful
   * - pass-through hops
     - the repeaters' detours
     - 120, at 2.0 to 2.2 ns on the second stages' D pins
   * - SRAM clock pins
     - split in the fix stage
     - up to 2.09 ns (the tree of x2b)
   * - antenna diodes
     - on the long nets above
     - about 5,900 pins, on the hops

Antenna repair had inserted 17,674 diodes before the detailed route (25,949 in c5), and the route left 248 nets over a ratio, 147 of them hops, each on met4 side area, for example::

    Net: u_pass_through.request_stage_1\[104\]
      Pin: pt_req_out\[104\]$_DFF_P_/D
        Layer: met4 ... Required ratio: 12876.20 (Side area) (VIOLATED)

One more round left 133, 122 of them hops. The hops therefore get a ``buf_4`` at three levels of the pass-through channel (4c6853e), and the SRAM clock pins their own buffers on the register tree (afce17a).

Runs c6, c7, c7b and c7c
------------------------

Each of these is ``make signoff THREADS=8`` in a clone of its commit beside the sign-off lock, with ``build/`` a link to a folder of its own.

* c6 (9772ea6's parent, 451e738) synthesized the RTL with the port stages (37,916 logic cells) and sized the core from the cells, which grew the die to 3,580.64 x 1,803.36 um, 6,457,100 um2 against the limit of 6,440,000. It was stopped in the tree stage. The floorplan now keeps the frozen outline (9772ea6), and the placement that c6 had reached read -0.046 ns at the slow corner, on a replay base adder, with the ``mem_rd_req_ready`` paths gone from the worst list.
* c7 (4c6853e, and 1053038 from the fix stage on) placed the design with the hop repeaters and built the tree of afce17a. Its tree stage left 0.788 ns of core skew at the slow corner, SRAM clock pins counted: the earliest sink was ``u_rep_b0_lo.u_macro/clk1`` at 5.377 ns and the latest a pass-through stage at 6.164 ns, behind two tree-stage pads that took 0.50 and 0.80 ns where their table gives 0.30 and 0.57 ns. The fix stage now takes such pads off (1053038); on c7's tree that moved the latest register from 6.164 to 5.891 ns. Global route had no overflow, and after its repair setup read -0.170 ns and 7 pins were over a limit. The route stage then stopped making progress in its second round of antenna diodes before the detailed route: after 3,081 diodes the global reroute maze-routed on one thread for over an hour (``grt::FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::repairAntennas``). It was stopped.
* c7b (b0d06e8) took c7's stages to the hold stage, whose inputs are equal by content, and ran the route stage with one round of diodes before the detailed route. That round's reroute took 8 minutes and the detailed route 27; it left 478 antenna nets, 312 of them hop segments, and the round after it inserted 3,327 diodes, rerouted in a few minutes and routed in detail again in about 40. The route stage took 84 minutes.
* c7c (ee046bd) tried the same with the reroute bounded to five rounds of rip-up and the overflow left to the detailed route. Its first reroute took as long as c7b's, and it was stopped in its detailed route to leave the machine to c7b, so that change was not judged and the flow returned to b0d06e8's route stage.

The route stage of c7b, on its own extraction at the slow corner, against c5's sign-off of its final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - c5, sign-off
     - c7b, route stage
   * - setup WNS (ns)
     - -0.178 (10 endpoints)
     - +0.221 (-0.170 at global route after repair, on 5 endpoints)
   * - hold WNS at the slow corner (ns)
     - +0.061
     - +0.092
   * - pins over the slew limit
     - 1,051 (worst 5.27 ns)
     - 49, and 27 diode pins (worst 2.76 ns, ``u_deskew_control.matched_stage[80]/D``)
   * - pins over capacitance
     - 43
     - 10
   * - antenna nets
     - 30
     - 57, of which 40 on the pass-through hops
   * - diodes
     - 25,949 before the detailed route, 2,177 after
     - 7,781 before, 3,327 after
   * - signal wire
     - 3.98 m
     - 3.93 m
   * - global route overflow
     - 0
     - 0

The hop segments still carry most antenna misses: a buf_4 input is a small gate, and a segment of up to 530 um on met4 is over the side-area ratio once its diodes are legalized away from the dense repeater rows.

Sign-off of c7b's route-stage layout (c7b-route)
------------------------------------------------

The sign-off command judged the route stage's database of c7b in part, with ``-D final=build/route`` and the checks that need no GDS, no bench and no power simulation (``lock``, ``design``, ``size``, ``equiv``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``goals``). It read SIGNOFF FAIL with 15 checks passed::

    slack  hold/func/tt_025C_1v80  -0.013835 ns, pt_rsp_in[10] to u_pass_through.response_stage_1[10]$_DFF_P_/D
    slack  hold/func/ff_n40C_1v95  -0.033957 ns, u_replay_engine.base_low[0]$_DFF_PN0_/Q to
                                   u_replay_engine.request_address[1]$_DFF_PN0_/SCD; 15 of 20422 endpoints miss
    slack  pending/setup/func/ss_100C_1v60  nothing fails under the pending row ...: remove the row
    clocks port_skew/func/ss_100C_1v60/clk_core  0.68032 ns (at most 0.5),
                                   u_pass_through.response_stage_1[5]$_DFF_P_/CLK at 5.901, mean 5.221
    clocks slew/func/tt_025C_1v80  191.51 ps (at most 150), u_deskew_control.lane_offset[39]$_DFF_PN0_/CLK
    electrical slew/func/ss_100C_1v60  76 pins over; worst u_deskew_control.matched_stage[80]$_DFF_PN0_/D 2.763 ns
    antenna nets  57 nets break an antenna rule
    goals  die_area_um2 pass 6.4392e+06 (at most 6.44e+06)

Setup met in both modes at every corner (+0.218 ns at the slow corner), so the setup miss of c5 at the grant clock gates is gone with the port stages. The goals check also asked for the bench figures, which a run without the bench does not measure. This layout is before the fix stage, which repairs hold at the typical and fast corners, splits clock nets with slow edges and balances the leaves; the port skew, the clock-pin slew and the typical and fast hold misses are the fix stage's work.

The fix stage of c7b, judged before its antenna round (c7b-fix)
----------------------------------------------------------------

Run c7b was stopped in the fix stage's last detailed route, but the stage had saved its layout after the first detailed route, before the antenna round (``fix/detailed.odb``). The sign-off command judged that database in part (``--only clocks,timing``, ``-D final`` at a folder holding only that database), and ``make check-skew-fix`` measured the skew on the sign-off command's own extraction of it:

.. list-table::
   :header-rows: 1

   * - Figure
     - c7b-route (before the fix stage)
     - c7b-fix
   * - setup WNS, slow corner (ns)
     - +0.218
     - +0.319
   * - hold WNS, typical / fast (ns)
     - -0.014 / -0.034
     - -0.108 (6 endpoints) / -0.052 (11 endpoints), ``phy_rx_data[4]`` into ``u_link_framer_0.data_word[4]``
   * - port registers against the mean clock arrival (ns)
     - 0.680
     - within 0.5 (the check passed)
   * - clock pins over 150 ps at the typical corner
     - 196 (191.5 ps)
     - 75 (234.7 ps), all on five nets behind the stage's own ``clkbuf_8`` slew buffers
   * - skew at the slow corner, core / pixel (ns)
     - 1.176 / 0.843
     - 0.454 / 0.844
   * - skew at the typical and fast corners, core / pixel (ns)
     - 0.652 / 0.442, 0.413 / 0.269
     - 0.259 / 0.444, 0.165 / 0.267
   * - pins over the slew limit, slow corner
     - 76
     - 36 (``u_deskew_control.matched_stage[20]`` and ``net5975``, rerouted from 0.076 to 0.182 pF and from 0.136 to 0.231 pF of wire by the stage's detailed route)

Three causes were read from these paths:

* Hold at the typical and fast corners. In the typical session the clock net ``clknet_4_0__leaf_clk_pix_regs``, which the slow session had given nine delay cells, carried 20 fF, its pins' capacitance alone, where the layout carries 159 fF, and the leaf behind it arrived 0.17 ns later than the session saw. OpenSTA drops every parasitic of a corner when it reads a SPEF for it, so the placement estimates that the session made before reading the route stage's extraction were lost for every net that an earlier session had changed. Reproduced in a scratch session: after ``estimate_parasitics -placement`` the net read 0.2114 pF of wire, after ``read_spef`` 0. The fix stage and the ECO sessions now write the estimates with ``estimate_parasitics -spef_file`` and read them in the same file as the extraction (``flow/spef_keep.py``). On c7b's slow session, the typical session then found ``u_link_framer_0.data_word[22]`` at -0.226 ns before repair and repaired it.
* Pixel skew. The clock slew split put 13 registers of ``u_deskew_control`` behind a ``clkbuf_8`` after their leaf, 0.57 ns later than the leaf (5.04 ns, the latest pixel register), while the stage's own view of them was 0.27 ns earlier. The split now copies the leaf driver beside each group, with any pad that feeds it alone, so the group stays at the leaf's depth; a first trial that copied only the driver hung five copies on one ``clkbuf_1`` pad, which then took 2 ns. On c7b's route stage the slow session with the copies put the latest pixel register at 4.17 ns (4.78 before) and added 216 delay cells (455 before), 290 cells in all (483), with 720 nets to route again (1,099).
* Clock-pin slew. The five nets over 150 ps at the typical corner were the slow session's own ``clkbuf_8`` nets, with groups up to 150 um from their first pin and up to 83 fF of routed wire. Groups are now at most 75 um from their first pin, behind a ``clkbuf_16`` at least.

The remaining slew misses come from nets that the stage's fresh global route (196 tracks of overflow) sent the detailed route round; they are not mended by these changes.

Run c8: the first full sign-off of the new flow
-----------------------------------------------

Run c8 is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6`` in a clone of 4a818cf, beside the sign-off lock, from an empty build folder. That commit repeats the pass-through hops with ``buf_8`` cells instead of ``buf_4``, whose gate area keeps a 530 um met4 segment within what one diode covers. While its route stage ran, the clone was moved to a7675df, which changes only the fix stage's scripts (and ``flow/spef_keep.py`` and the ECO's parasitics), so every stage before the fix stage ran on inputs equal by content to a7675df's. Its first fix stage stopped in the detailed route on a one-pin clock net (DRT-0222) that the first version of the driver copies left; a7675df keeps one group on the driver, and ``make signoff`` was started again in the same folder, which redid the fix stage and everything after it.

* Route stage (40 minutes): 4,540 diodes before the detailed route, 0 router markers, 12 antenna nets, none of them a pass-through hop (c7b: 57, 40 on hops); 3.87 m of signal wire; setup -0.097 ns and hold -0.005 ns at the slow corner on its extraction, one endpoint each, which the fix stage repairs.
* Fix stage (15 minutes): 1 late pad taken off, 47 clock nets split by copies of their drivers, 369 delay cells ahead of early leaves, 470 cells added in all and 923 nets routed again; global route overflow 0 (c7b: 196); 6 antenna nets after one diode round.
* ``make check-skew-fix`` on the fix stage's extraction: at the slow corner core 0.381 ns and pixel 0.368 ns; typical 0.251 and 0.227; fast 0.166 and 0.149. All within 0.6 ns, for the first time since the skew check counts the SRAM clock pins.

The sign-off command read SIGNOFF FAIL with 25 checks passed. Every timing, clock and electrical item passed; the failures were the pending rows that no longer had a miss under them (hold, slew, capacitance, port skew, clock-pin slew), the recorded figures of c5 in ``runs/signoff.csv``, and the 6 antenna nets::

    slack       setup +0.11823 ns at ss_100C_1v60 (rep_read_address[1] to u_replay_engine.gen_grant[0].u_last_gate GATE);
                hold +0.22467 ss, +0.07442 tt, +0.055125 ff
    clocks      port skew 0.18759 ns for 0.5 (clk_core, ss); clock-pin slew 135.67 ps for 150 at tt, 0 of 9,994 over
    electrical  0 pins over 1.5 ns at any corner (worst u_rep_b0_hi.u_macro/addr0[5], 1.343 ns at ss); 0 over capacitance
    antenna     6 nets: _27729_ on met3 at _57831_/C (734.57 for 400), cap_write_data[4] at place6461/A (1086.67),
                u_capture_writer.push_pair[11] at place4310/A (583.40) and 3 more
    ir          0.122% VDD, 0.139% VSS; drc, lvs, routing, gatesim, equiv, bench, mutants, coverage: pass
    figures     cell area 636,776 um2, wire 3.878 m, power 137.9 mW (workload at tt), die 6,439,161 um2

The 6 antenna nets are logic nets on met3 that the fix stage's one diode round left. The fix stage now repairs antennas in up to three rounds (ea00890). The base's pending rows for the checks that c8 passed were taken off.

Run c9: SIGNOFF PASS
--------------------

Run c9 is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clone of c0094b6, beside the sign-off lock, from an empty build folder. Its flow differs from c8's only in the fix stage's antenna repair, up to three rounds of diodes and detailed routes. While it ran, the clone was moved to 97971cd (the ECO's slew margin and the ECO's pending rows) and to 6ad695c (the lock on the ECO goals of make), before any of those files were used; every stage of the base ran on inputs equal by content to 6ad695c's.

Every stage up to the route stage reproduced c8 exactly at 8 threads (12 antenna nets and 3,869,701 um of wire at the route stage). The fix stage found 23 antenna nets after its detailed route, 6 after the first diode round and none after the second; it took 27 minutes. The sign-off command read::

    SIGNOFF PASS alyssum_dli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    slack       setup +0.11823 ns at ss_100C_1v60 (rep_read_address[1] to u_replay_engine.gen_grant[0].u_last_gate GATE);
                hold +0.21693 ss, +0.074432 tt (phy_rx_data[32] into u_link_framer_1), +0.054275 ff
    clocks      port skew 0.18697 ns for 0.5 (clk_core, ss); clock-pin slew 135.67 ps for 150 at tt, 0 of 9,994 over
    electrical  0 pins over 1.5 ns (worst u_rep_b0_hi.u_macro/addr0[5], 1.343 ns at ss); 0 over capacitance
    antenna     0 nets
    ir          0.122% VDD, 0.139% VSS
    figures     cell area 636,856 um2, wire 3.878 m, power 137.9 mW (workload at tt), die 6,439,161 um2, 47.1%
                of the core with the macros; 16 figures written to runs/signoff.csv

The project's checks on the same layout, from the run and from the same make goals in the same folder: ``check-skew-fix`` at the slow corner core 0.382 ns and pixel 0.368 ns, typical 0.250 and 0.227, fast 0.165 and 0.149; ``floorplan-final`` passed (44.4%, channels 146.8, 153.0 and 646.1 um); ``hold-area`` 770 cells, 1.21%; ``scan-check`` 4 x 1,306 and 4 x 1,192 to 1,193 flops; ``scan-sim`` 2,644 bits a chain without a mismatch; every failing twin failed (``check-skew-bad``, ``hold-area-bad``, ``scan-check-bad``, ``scan-sim-bad``, ``views-sdc-bad``). The worst path of each mode and corner is in ``runs/c9_paths.txt``, and the routed layout in ``runs/routed.png``.

Against c5, the last full sign-off before this closure work: setup from -0.178 to +0.118 ns, hold at the fast corner from -0.037 to +0.054 ns, skew at the slow corner from 0.674 and 0.738 to 0.382 and 0.368 ns (with the SRAM clock pins now counted), slew pins from 1,051 to 0, antenna nets from 30 to 0, cell area from 662,300 to 636,856 um2, wire from 3.98 to 3.88 m, on the same outline.
