ECO revision for automotive qualification
=========================================

Qualification of Alyssum-DLI raises the hold uncertainty of every clock to 60 ps and limits the transition on every
net, clock nets included, to 1.0 ns. Run ``e1`` is the first ECO for it, with the stage of b6f7497 on the routed,
filled layout of run ``c5`` (flow of 1a7a7a1) and its synthesized netlist, in a build folder of its own at
``THREADS=4``. Timing below comes from ``make eco-report``, one OpenROAD session for each mode and corner on
extracted parasitics, with the patched constraints on both sides, so the base column shows the ``c5`` layout judged
by the new targets.

``e1`` closed hold in both modes at every corner and kept the macros, pins, clock tree and the 608 pass-through
registers as they were, but it did not meet the transition limit at any corner, and setup at the slow corner fell
to -0.831 ns. Both came from the nets that it rerouted. Some kept the route stage's antenna diodes along their old
wires, and others took long detours.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c5`` base
     - ``e1``
   * - Setup WNS, func, ss / tt / ff (ns)
     - -0.191 / 2.475 / 3.404
     - -0.831 / 2.465 / 3.400
   * - Setup WNS, shift, ss / tt / ff (ns)
     - 17.884 / 20.244 / 21.172
     - 17.879 / 20.234 / 21.168
   * - Hold WNS and TNS, func, ss (ns)
     - +0.042, 0
     - +0.161, 0
   * - Hold WNS and TNS, func, tt (ns)
     - -0.034, -0.077 (4 endpoints)
     - +0.034, 0
   * - Hold WNS and TNS, func, ff (ns)
     - -0.057, -0.112 (5 endpoints)
     - +0.020, 0
   * - Hold WNS and TNS, shift, ss (ns)
     - +0.042, 0
     - +0.161, 0
   * - Hold WNS and TNS, shift, tt (ns)
     - -0.034, -0.046 (3 endpoints)
     - +0.045, 0
   * - Hold WNS and TNS, shift, ff (ns)
     - -0.057, -0.112 (5 endpoints)
     - +0.020, 0
   * - Pins over 1.0 ns, ss / tt / ff
     - 13,887 / 893 / 202 (worst 5.27 ns)
     - 2,929 / 958 / 406 (worst 6.14 ns)
   * - Pins over capacitance, ss / tt / ff
     - 43 / 8 / 2
     - 29 / 9 / 4
   * - Cells added, resized, moved (share of 129,775 base instances without fill)
     - 
     - 4,501 added, 902 resized, 521 moved (0.40%)
   * - Hold buffers
     - 916 cells, 1.39% of cell area
     - 936 cells, 1.36%
   * - Antenna nets (own check)
     - 30
     - 15
   * - Macros, pass-through registers, clock tree (``make eco-check``)
     - 
     - unchanged
   * - Equivalence, frozen (sign-off)
     - 
     - ``equiv`` and ``rtl`` pass; ``frozen`` passes on ports, logic, clock tree, pins, pin order and outline
   * - Sign-off verdict
     - 
     - SIGNOFF FAIL: 25 checks passed; antenna, slack, clocks and electrical failed

Sign-off
--------

``signoff run signoff/alyssum_dli_eco.toml --record`` judged the layout of ``e1`` against the base of ``c5`` and
read SIGNOFF FAIL, with 25 checks passed. Equivalence, the frozen items, DRC, LVS, routing, crossings, gate
simulation, IR drop and the bench passed. These failed, and stand in ``signoff/pending`` under ``alyssum_dli_eco``::

   FAIL  antenna      15 nets break an antenna rule: net5876 on met3 ... (ratio 756.39, at most 400.00), ...
   FAIL  electrical   slew/func/ss_100C_1v60: 2931 pins over; worst ANTENNA_9342/DIODE 6.164 ns (at most 1)
                      slew/func/tt_025C_1v80: 976 pins over; slew/func/ff_n40C_1v95: 406 pins over
                      capacitance/func/ss_100C_1v60: 29 pins over; worst place6107/X 923.9 fF (at most 353.4)
   FAIL  slack        setup/func/ss_100C_1v60: -0.83307 ns, threshold[3]$_DFF_PN0_/Q to
                      u_deskew_control.matched_stage[102]$_DFF_PN0_/D; 17 of 20226 endpoints miss
   FAIL  clocks       port_skew/func/ss_100C_1v60/clk_core: 0.50437 ns (at most 0.5)

Hold met in both modes at every corner with the 60 ps uncertainty, at +0.160, +0.029 and +0.020 ns in ``func`` at
the slow, typical and fast corners, and the sign-off slacks lay within 5 ps of the table's. The port skew of
0.504 ns comes from a clock tree that ``make eco-check`` found unchanged, and the base read 0.497 ns. The run wrote the ECO's figures into
``runs/signoff.csv``.

Cause
-----

On the base, 13,887 pins were over 1.0 ns at ss_100C_1v60, and 10,150 of them were antenna diodes. The route stage
had put 29,605 diodes on 2,126 nets, up to 66 on one net, and the fix stage had buffered those nets on placement
estimates, so their drivers saw the diodes' load only once the nets were routed. The worst pin was the input of
``wire13478`` at 5.27 ns. At 1.5 ns the same layout had 1,051 pins over the limit, so most of the misses lay between
1.0 and 1.5 ns (8,564 under 1.2 ns). The 20 ps of added hold uncertainty turned the typical and fast corners' hold
from -0.015 and -0.037 ns to -0.034 and -0.057 ns, on port inputs and scan links.

Fix
---

The slow session of ``flow/eco.tcl`` found 1,556 nets over the slew limit with its 10% margin, 29 over capacitance,
and repaired them with 735 buffers and 900 resized drivers. Setup repair then found 7 endpoints short on placement
estimates (worst -0.117 ns at ``out_pair[44]``) and resized 2 cells. The typical and fast sessions added 5 and 15 hold buffers. With the
unchanged cells locked, legalization moved the new and resized cells by 0.1 um on average. 3,587 nets lost their
wires, and the routing session routed them after a new global route (13 overflowing tracks, which the detailed
route cleared).

The first detailed route took 23 minutes and ended with 0 router markers, but 319 nets broke the antenna rule,
against 30 in the base. Two rounds of ``repair_antennas`` (3,020 diodes on 437 nets, then 726 on 98) left 15 nets,
which took 34 and 18 minutes of detailed routing. Three of them are clock nets that broke the rule in the base
already (``clknet_5_4_0_clk_core_regs``, ``clknet_leaf_108_clk_pix_regs`` and ``clknet_leaf_173_clk_core_regs``) and
one is the port net ``pt_req_in[148]``, all of which the ECO leaves alone. The other 11 are rerouted nets.

Rerouting is what broke the transition limit. ``net6107`` carries ``place6107`` (``buf_4``) to ``place6106`` and 31
diodes that the route stage had placed along its old wires, between x = 982 and 2,632 um. Once ``place6106`` was
resized, the net lost its wires, and its new route had to reach every diode::

   base  place6106/A  slew 0.837 ns  wire 0.159 pF  32 loads
   e1    place6106/A  slew 6.144 ns  wire 0.890 pF  32 loads

Of the 2,929 pins over 1.0 ns at the slow corner, 2,384 are diode pins on such nets. Among the setup misses at the
slow corner are recovery checks from ``u_reset_sync_core.stage_2`` into ``u_capture_fifo`` through the reset tree, where the slow session had split ``net7528`` with ``wire13817`` (``buf_12``). The new net had 0.883
pF of wire against 0.253 pF before, so ``place7527`` took 2.30 ns behind a 2.51 ns edge. The worst miss, from ``threshold[3]`` to
``u_deskew_control.matched_stage[102]``, was not traced.

The diodes are not the whole cause. Nets without diodes came out long as well, for instance ``_11318_`` from
``_36118_`` (one load, 5.82 ns at ``_36121_/B`` in ``e1``)::

   base  _31131_/A  _07439_  xor2_1  wire 0.025 pF  slew 1.02 ns
   base  _36121_/B  _11318_  a22oi_2 wire 0.045 pF  slew 0.95 ns
   e2    _31131_/A  _07439_  xor2_2  wire 0.574 pF  slew 10.45 ns
   e2    _36121_/B  _11318_  a22oi_4 wire 0.608 pF  slew 7.02 ns

Both drivers were upsized by the slow session and moved by 3 and 11 um, and their loads stand 76 and 130 um away,
so the length is a detour of the new route. The new global route laid out every net afresh while the unchanged nets
kept their old wires, and the changed nets then had to find room in a layout that the global route did not see.

Failed runs
-----------

The first slow session stopped in ``repair_design``::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'axil_rdata\[14\]$_DFF_PN0_/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net5889

Every register of the clock tree had been set dont_touch, so that none would be resized and take its clock net's
wires with it. A dont_touch instance also keeps its connections, so no buffer could go in front of it. Registers,
clock gates and macros are now held by ``set_dont_use`` on their cells and by the locking around legalization,
and only the clock nets, the tree's buffers, inverters and delay cells and the port nets are dont_touch.

The first routing session stopped after 36 minutes, at the first antenna round::

   [INFO ANT-0002] Found 319 net violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net pt_req_in[134]

``repair_antennas`` takes every net within its 30% margin, and ``pt_req_in[134]`` was one of them. The frozen nets
are now made special while the diodes go in, and the detailed layout is saved before the first antenna round.

Run ``e2`` (680be58) took the diodes off every net that a repair session rerouted, 14,165 of them on the 3,550 nets
of the slow session. Its detailed route ended with 0 markers and 566 antenna nets. Timed on that layout before
antenna repair, the slow corner had 1,142 pins over 1.0 ns (worst 10.45 ns) and -4.26 ns of setup (67 endpoints),
and the typical corner 350 pins (worst 6.26 ns). ``repair_antennas`` then crashed::

   2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
   3# grt::RepairAntennas::setDiodeLoc(...)
   Segmentation fault

The diodes stay on their nets again (99dff0b), so that the stage is that of ``e1``.

Open
----

The ECO misses the transition limit at every corner and setup at the slow corner, so it is not signed off. The
open problem is the route of the changed nets. An incremental global route in the session that makes the change
(``global_route -start_incremental`` and ``-end_incremental``), which sees the unchanged nets' wires, is the next
step, followed by a repair session on the routed ECO.

Not run
-------

``make eco-signoff`` did not run as one command. Its parts ran on the layout of ``e1``: ``make eco``, the GDS
target, the sign-off command with ``--record``, ``eco-check``, ``eco-check-bad``, ``eco-hold-area`` and
``eco-hold-area-bad``. The twins failed as they must: ``eco-check-bad`` on its damaged copy (5.38% moved, the moved
macro, 30 pass-through registers and 176 clock cells) and ``eco-hold-area-bad`` with no allowance. ``make
scan-check`` passed on the ECO's database (8 chains, 1,306 and 1,164 flops). The
hand-off views of the ECO, the skew check and the scan shift simulation were not run on it. ``e2`` has no sign-off
run. The final base layout has not been through the stage.

The picture of ``e1``'s layout that stood in ``runs/eco.png`` has been replaced by that of run e6.

Run e3: the ECO on the layout of run c8
---------------------------------------

Run ``e3`` is the ECO stage of a7675df as ``make -j2 signoff`` of run c8 ran it, on c8's routed layout (runs/closure.rst, run c8), at ``THREADS=8``. The base already met hold with the ECO's 60 ps of uncertainty at every corner (+0.056 ns typical, +0.036 ns fast in ``func``, from ``make eco-report`` on the base), since the fix stage keeps 60 ps at the typical and fast corners; so the typical and fast sessions added nothing. The slow session found 610 slew violations against the ECO's 1.0 ns and resized 450 cells and inserted 170 buffers on 351 nets, and 1,692 nets were routed again.

``make eco-report``, one session a mode and corner, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - c8 base
     - e3
   * - Setup WNS, func, ss / tt / ff (ns)
     - +0.119 / 3.325 / 4.027
     - +0.095 / 3.313 / 4.027
   * - Hold WNS, func, ss / tt / ff (ns), 60 ps uncertainty
     - +0.206 / +0.056 / +0.036
     - +0.204 / +0.053 / +0.027
   * - Pins over 1.0 ns at ss (worst)
     - 2,135 (1.351 ns)
     - 48 (1.207 ns)
   * - Pins over 1.0 ns at tt and ff, over capacitance
     - 0, 0
     - 0, 0

The sign-off command judged e3 on ``signoff/alyssum_dli_eco.toml`` against c8's layout. Before the run was stopped in its DRC (see below) it had passed ``frozen``, ``equiv``, ``lvs``, ``routing``, ``ir``, ``gatesim``, ``bench``, ``mutants``, ``coverage`` and every timing and clock item (setup, hold with 60 ps, port skew, clock-pin slew), and failed:

* ``electrical``: 48 pins over 1.0 ns at ss_100C_1v60, worst ``_36242_/A`` at 1.207 ns, on the nets that ``u_deskew_control.matched_stage[134]`` and its neighbours drive. The slow session repaired them with 10% of the limit in hand on estimates, and they came out up to 21% over once routed. The ECO now keeps 30% in hand (97971cd).
* ``antenna``: one net, ``clknet_4_2__leaf_clk_pix_regs`` at ``clock_slew_buffer_24_pad_1/A`` (1651.6 for 400), a clock net of the base that was already among the base's 6 antenna nets, and which the ECO keeps out of its repair with the rest of the clock tree.
* the pending rows of e1 that had no miss under them any more (setup, port skew, capacitance).

``make -j2 signoff`` ran ``eco-signoff`` and ``views-eco`` side by side, and both built the ECO's stages: the second copy rerouted the ECO while the sign-off command was judging it. The run was stopped there, in the sign-off's DRC, with ``eco-check`` (moved cells) and the ECO's views not made. The two goals now build the ECO under one lock (6ad695c).

The ECO's own route summary (``build/eco/final/route.txt``) was not read at the time. It gives 2,291 router markers left by the detailed route, so the DRC that the sign-off was stopped in would have failed. Run e4 below found the cause.

Run e4: the ECO on the layout of run c9, stopped
------------------------------------------------

Run ``e4`` is the ECO stage of 6ad695c on the signed-off layout of run c9, started by ``make -j2 signoff`` of that run at ``THREADS=8``. The base met hold with 60 ps at every corner, so only the slow session changed the layout. It found the slew at 1.0 ns less 30% missed on many nets and resized 1,804 cells and added 566 buffers, so 2,370 cells were legalized, 848 base instances moved (0.78%, from ``scripts/check_eco.tcl`` on the repaired database) and 5,157 nets lost their wires.

The detailed route then did not converge. Its markers fell from 27,113 to 4,292 in ten iterations and stayed at 4,292 up to the 64th::

    [INFO DRT-0199]   Number of violations = 4292.
    [INFO DRT-0198] Complete detail routing.

They were spread over the whole core, 3,180 shorts and 1,103 spacing markers, 86% of them on met1, between 2,761 nets. Each sampled marker joined a changed net with an untouched one (``net5793``, a 38-pin net of a repaired ``buf_4``, against ``_12117_``, whose wires were the base's). The ECO's route session draws new global routes for every net, so that the changed nets are not led along their old paths, and the untouched nets then keep wires that their new guides do not follow. The first antenna round's detailed route kept the same 4,292 markers, and the session was stopped by the end of the working session in that round.

A trial in a scratch folder took the wires off the 2,007 nets named at the markers whose names it could read and routed again from the same database. The markers fell to 0 in eight iterations (16,000, 1,974, 1,397, 84, 13, 11, 11, 0) in 15 minutes, and 113 nets broke the antenna rule, six of them clock nets that the trial had rerouted (``clknet_4_2__leaf_clk_pix_regs`` at 438 for 400). A second trial that routed every signal net afresh was stopped after its first iteration (33,856 markers, as many as the route stage's first), since the first trial had settled the question.

The ECO route first did the same within its own session (baa4efb): a detailed route of 20 iterations, and while markers remained, the nets at each marker lost their wires and were routed again. Run on the same repaired database, the first pass again ended at 4,292 markers, and the second pass, in the same session, took 2,560 nets and 7 frozen nets off and came back to the same 4,292 markers on the same nets. The trial above had read its database in a new session. That version was stopped after its second pass.

The ECO route now runs each pass as a session of its own (9438e91). The first pass routes the changed nets in 10 iterations. Each later pass reads the last one's database and either takes the wires off the nets at its markers or, with no marker left, adds diodes to the nets over the antenna ratio, then routes globally and in detail again. The passes end when one leaves no marker and no antenna net, or after seven, and a last session places fill. A frozen net keeps its wires where another net at the marker can move, because antenna repair adds no diode to a frozen net.

Run e5: the ECO in route passes on the layout of run c9
-------------------------------------------------------

Run ``e5`` is ``make eco-signoff views-eco THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` of d87c87d in the clone of run c9, on c9's signed-off layout. The repair sessions made the same changes as in e4. The route took four passes, from 04:29 to 05:42:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - What the pass did
     - Markers left
     - Antenna nets left
   * - 1
     - 5,157
     - route the changed nets
     - 4,295
     - 98
   * - 2
     - 2,568
     - take the wires off the nets at the markers (7 of them frozen), route them, then 438 diodes and a route in the same session
     - 0
     - 4
   * - 3
     - 4
     - take the wires off the 4 antenna nets and route them
     - 24
     - 2
   * - 4
     - 19
     - take the wires off the nets at the markers, route them, then 23 diodes and a route in the same session
     - 0
     - 0

``make eco-report`` on the result met setup and hold with 60 ps in both modes at every corner, but 20 pins on six nets stayed over 1.0 ns at ss_100C_1v60 (worst ``_36244_/C`` at 1.359 ns, driven by ``place5840``), and setup at the slow corner fell to +0.010 ns. The nets had been repaired on estimates with 30% in hand and came out longer once the passes had routed them. The sign-off command had passed ``lock``, ``design``, ``size``, ``structure``, ``equiv``, ``frozen``, ``antenna``, ``crossings`` and ``bench`` when it was stopped, since its ``electrical`` check would fail on those pins. ``scripts/check_eco.tcl`` on the layout gave 848 base instances moved (0.78%), 1,804 resized and 1,027 added.

The ECO now extracts its routed layout and repairs the slow corner once more from that extraction, with 10% in hand, and routes what that changes in passes (f4dfd45).

Run e6: the ECO with its second repair round
--------------------------------------------

A make run of f4dfd45 would have started the ECO over, since its repair script changed (by one environment variable whose default keeps the first round as it was), and would not have ended within the working session. Run ``e6`` therefore ran the recipes of f4dfd45's new stages by hand on e5's routed layout, which is what f4dfd45's route stage builds: the second repair session (``flow/eco.tcl`` with ``ECO_SLEW_MARGIN=10`` on e5's slow-corner extraction), the route passes and fill (``flow/eco_route.tcl``), the extraction (``flow/eco_extract.tcl``), and then ``make`` for the GDS, ``eco-report``, ``eco-check``, ``eco-hold-area`` and the views with the folder set by ``ECO_DIR`` and the finished files marked old (``make -o``). The sign-off command ran on it with ``-D eco=build/eco6``.

The second session added 6 cells and resized or moved 17, which changed 41 nets, and raised setup at the slow corner from +0.010 to +0.084 ns. One route pass routed them with no marker and no antenna net.

``make eco-report``, one session a mode and corner, before (c9) and after (e6):

.. list-table::
   :header-rows: 1

   * - Figure
     - c9 base
     - e6
   * - Setup WNS, func, ss / tt / ff (ns)
     - +0.119 / 3.327 / 4.027
     - +0.084 / 3.367 / 4.025
   * - Setup WNS, shift, ss / tt / ff (ns)
     - 22.581 / 22.799 / 22.863
     - 22.589 / 22.807 / 22.866
   * - Hold WNS and TNS, func, ss / tt / ff (ns), 60 ps uncertainty
     - +0.196 / +0.056 / +0.034, TNS 0
     - +0.196 / +0.067 / +0.022, TNS 0
   * - Hold WNS and TNS, shift, ss / tt / ff (ns), 60 ps uncertainty
     - +0.196 / +0.066 / +0.034, TNS 0
     - +0.196 / +0.078 / +0.022, TNS 0
   * - Pins over 1.0 ns, ss / tt / ff
     - 2,144 (worst 1.351 ns) / 0 / 0
     - 0 / 0 / 0
   * - Pins over capacitance
     - 0
     - 0
   * - Cells added, resized, moved (share of 108,350 base instances without fill), ``make eco-check``
     - 
     - 1,044 added (461 of them antenna diodes; the sign-off command counts 572 without them), 1,811 resized, 852 moved (0.79%)
   * - Hold buffers, ``make eco-hold-area``
     - 770 cells, 1.21% of cell area
     - 770 cells, 1.19%
   * - Router markers, antenna nets (ECO route summary)
     - 0, 0
     - 0, 0
   * - Equivalence, frozen items, sign-off verdict
     - 
     - equivalent, frozen items passed; SIGNOFF PASS (30 checks)

``eco-check`` found the eight macros, the 608 pass-through registers and the clock tree's 2,505 nets and 2,941 cells unchanged, and its failing twin failed on a moved macro and 5.74% of the cells moved. ``runs/eco.png`` shows the layout of ``e6``, drawn by ``flow/routed_image.py`` from its GDS.

The sign-off command on ``signoff/alyssum_dli_eco.toml`` with ``-D eco=build/eco6 --record`` read::

    SIGNOFF PASS alyssum_dli_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.084 ns (func, ss_100C_1v60), hold +0.021 ns (ff_n40C_1v95) with 60 ps of uncertainty, port skew 0.183 ns, clock-pin slew 137.0 ps, no slew or capacitance miss, 0 router markers, DRC and LVS clean, IR drop 0.14%, 138.2 mW, and 8,110 nets rerouted against the base. It wrote the ECO rows of ``runs/signoff.csv``. Its worst paths are in ``runs/e6_paths.txt``.

Later, with the clone at 08c7820 (whose ECO scripts and configuration are those of e6, and whose ``runs/signoff.csv`` holds e6's rows), ``signoff run signoff/alyssum_dli_eco.toml --release --out build/signoff/eco6rel -j 7 -D build=build -D base=build/final -D eco=build/eco6`` read, in 44 minutes::

    SIGNOFF PASS alyssum_dli_eco: 31 passed; not applicable: rebuilt, levels, faults

Its ``record`` check held the run's figures to the ECO rows of ``runs/signoff.csv`` (18 of 18 items).

Run e7: the ECO in one make run
-------------------------------

Run ``e7`` is ``make eco-signoff views-eco THREADS=8 SIGNOFF_JOBS=6`` in a clone at 08c7820, whose ECO scripts are those of f4dfd45, with a build folder that held copies of run c9's base stages. Their content stamps matched the clone's inputs, so make started at the ECO and rebuilt nothing of the base. The run took 2 h 43 min, from 08:07 to 10:50: the ECO and its extraction about 95 minutes, the sign-off command 52 minutes (DRC the last to end), then the own checks and the views.

Every step repeated e5 and e6 at the same thread count. The first route passes left 4,295 markers and 98 antenna nets, then 0 and 4, and ended clean after the fourth. The second repair round added 6 cells and legalized 17, which changed 41 nets, and one route pass left no marker and no antenna net. The final database is byte-identical to e6's (the same md5 sum of the .odb and the DEF), and the summary of ``eco-report`` is the same file. The SPEF files differ only in their date line, and the GDS only in the time stamps of its library and structure records (all 2,232 differing bytes lie in those records).

The sign-off command read::

    SIGNOFF PASS alyssum_dli_eco: 31 passed; not applicable: rebuilt, levels, faults

Its ``record`` check found the run's figures equal to the ECO rows of ``runs/signoff.csv`` (18 of 18 items). ``eco-check`` gave 852 of 108,350 base instances moved (0.79%), 1,811 resized and 1,044 added, with the macros, pass-through registers and clock tree unchanged, and its failing twin failed. ``eco-hold-area`` gave 770 hold cells, 1.19% of the cell area. The views and their SDC read-back were made. The ``--release`` bars were not run on e7, since its layout is e6's, on which they passed.
