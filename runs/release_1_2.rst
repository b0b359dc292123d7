Release 1.2: closure runs
=========================

Release 1.2 mends five faults of release 1.1 that tests of the top level against the interface document found, tightens the core-to-pixel crossing bound, and limits the reset-copy crossing waiver to what its reason covers. All of them change what is laid out or signed off.

* ``q1``: ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of 14f9e15 (the mended RTL, the 12.195 ns crossing bound and the narrowed waiver, with the bench of release 1.1) in a clone beside the lock, from an empty build folder, on a machine that had built no earlier run.
* ``w1``: the fix stage's routed check of 9346b42 (a buffer at the driver of each net that ``repair_design`` leaves over the slew limit) on ``q1``'s routed layout ``fix/route_0``, outside make: the slow session with repair, the routing session of the round, and the slow check of its result.
* ``s1``: ``make views THREADS=8`` of 07c9552 in a clone beside the lock, from an empty build folder, then in the same folder ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of 2a13ef7, which differs from 07c9552 only in the bench, the pending list and documents, so every base stage was up to date by content. Then ``signoff run signoff/alyssum_dli.toml --release`` of 5f1bf72 (the base's record) on the same layout.
* ``e8``: ``make eco-signoff ECO_BASE=<s1's build folder>/final THREADS=8 SIGNOFF_FLAGS=--record`` of fe6477f in a clone beside the lock, with a build folder of its own that holds no base stage: the ECO of 6081269 on the routed base of ``s1``. Its ECO stages were made by ``make eco`` of 6081269 (fe6477f changes only the pending list), and ``make synth`` of fe6477f wrote the netlist that the sign-off command's ``size`` check reads (byte for byte that of ``s1``).
* ``s2``: ``make views THREADS=8`` of 843d217 in a clone beside the lock, from an empty build folder, then in the same folder ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` of 6081269, from which the base stages differ in no input. It ran beside ``e8`` at a lower priority and was ended in its ECO's second route, for the session's time.
* ``u1``: ``signoff run signoff/alyssum_dli.toml --only design,bench,mutants,coverage`` of 416740e, the bench with the five cases of the mends, and ``make bench-misses`` of the same commit.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault in release 1.1
     - Mend
     - Bench case (sign-off run)
   * - A JEIDA change decoded the VSYNC pair and the pair after it in the old mapping and encoded them in the new one, so two pairs a switch left ``phy_tx`` with their colour bits scrambled, and capture entries 0 and 1 of the frame held the old decode.
     - ``injection_select`` finds the live VSYNC on the unpackers' input, so the VSYNC pair is decoded in the new mapping, and the packers take the mapping of each pair two registers later.
     - ``jeida_switch`` (``capture``)
   * - ``REPLAY_FRAMES`` lowered during a session let the frame number run on past the new count, up to 511, so memory outside the recording was replayed.
     - The frame after f is 0 once f + 1 is not below the count.
     - ``frames_lowered`` (``select``)
   * - ``REPLAY_FRAMES`` written a few core cycles before a frame's first request gave the frame the address of one number and the count of another (fetched 0, 0, 0, 2, 0, 1, 2).
     - The index travels through three registers beside its base-plus-index-times-stride sum, so both come from one value.
     - ``frames_race`` (``select``)
   * - A replay sample refused while sixteen frames waited counted as the start of a session, so the next session began at recorded frame 16.
     - ``session_taken`` is set only by a sample that is taken.
     - ``refused_restart`` (``select``)
   * - Setting ``CAPTURE_ENABLE`` again while a frame was being captured restarted ``CAPTURE_LINES`` inside the frame (1 where 7 was due).
     - The write clears the count only when no frame is being captured.
     - ``lines_restart`` (``capture``)

The constraints bound paths from ``clk_core`` and ``clk_axi`` to ``clk_pix`` to 12.195 ns. They were bounded to 13.333 ns, one pixel period, while a Gray pointer launched on ``clk_core`` is safe only while its bits' delays spread less than one core period. The ECO's patched constraints take the same line.

Run q1
------

Stage times at 8 threads, beside two bench builds of 3 threads: synthesis under a minute, placement 20 min, tree 3 min, route 61 min (its detailed route ended at 2 markers, which the fix stage's route cleared), fix stage 48 min.

The fix stage's routed layout met setup and hold at every corner (setup +0.298 ns at ss, hold +0.238 ss, +0.081 tt, +0.053 ff), with no router marker and no antenna net, but its routed check missed slew on one net at the slow corner, and its repair round changed nothing::

    slow     setup 0.298 ns, hold 0.238 ns, 2 pins over the slew limit, 0 over the capacitance limit: MISS slew on 2 pins
    typical  setup 3.311 ns, hold 0.081 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    fast     setup 3.975 ns, hold 0.053 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    result MISS

    _56139_/A1                              1.50    1.56   -0.06 (VIOLATED)
    _56133_/Y                               1.50    1.56   -0.06 (VIOLATED)

``_56133_`` is an ``a222oi_1``, the only size of that cell, and it drives the A1 pin of an ``o21bai_4`` 35 um away. ``repair_design`` found the two violations and added and resized nothing, since the driver cannot be upsized and the short net has no wire to buffer. The routed check now puts a ``buf_4`` at the driver of each such net (9346b42). Trial ``w1`` on ``q1``'s routed layout buffered that one net, routed it in the round's routing session (global route overflow 0, 0 antenna nets) and read::

    fix verify: slow     setup 0.299 ns, hold 0.238 ns, 0 pins over the slew limit, 0 over the capacitance limit: met

Skew on the fix stage's layout (``check-skew-fix``): core 0.499 ns and pixel 0.348 ns at ss, 0.323 and 0.212 at tt, 0.199 and 0.145 at ff. Hold buffers 792 cells, 1.23% (``hold-area``). The scan chains hold 4 x 1,309 pixel and 4 x 1,207 core flops, and the scan shift simulation read 0 mismatches on every chain. Each failing twin failed.

The base's sign-off command read::

    SIGNOFF FAIL alyssum_dli (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail slew/func/ss_100C_1v60: 2 pins over; worst _56139_/A1 1.561 ns (at most 1.5), _56133_/Y 1.561 ns (at most 1.5)

    setup +0.297 ns at ss_100C_1v60; hold +0.225 ss, +0.067 tt, +0.018 ff; port skew 0.153 ns; clock-pin slew
    134.2 ps; ir 0.139%; cell area 642,012 um2; wire 3.876 m; power 138.8 mW; mutants 90% of all, 90% of control

That is the net of the routed check's miss, so the one failure is the one that ``w1`` mends. The five surviving mutants are release 1.1's four and one in ``link_framer`` (``position[0]`` stuck at 1). The bench of this run is that of release 1.1, without the cases below.

The ECO was not built. Its slow session stopped at its legalize::

    [WARNING DPL-0011] Padding check failed (1).
     u_capture_fifo.write_active$_DFF_PN0__9234
    [ERROR DPL-0033] detailed placement checks failed.

The cell is a ``conb_1``, and ``ANTENNA_6369``, a ``diode_2`` that the fix stage's antenna round put in ``fix/route_0``, abuts it. Placement, the tree, hold, the route stage and the ECO's legalize keep one site free beside each ``conb_1``, but the fix stage's sessions set no such padding. The fix sessions, the fix route and the ECO's route passes now set it (61c9aeb). No run has tried that change yet.

Bench cases
-----------

The five bench cases of the table were written from the interface document. Each was run alone on the sign-off command's build of the bench (Verilator at -O1), once with the RTL of release 1.1 and once with the mended RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of release 1.1 (8961b9c)
     - Mended RTL
   * - ``jeida_switch``
     - FAIL, 32 errors: 16 pairs on the panel and 16 capture entries in the old mapping's decode at 8 switches
     - PASS
   * - ``lines_restart``
     - FAIL, 2 errors: ``CAPTURE_LINES`` read 1 in line 6 and 4 in line 9, where 7 and 10 are due
     - PASS
   * - ``frames_lowered``
     - FAIL, 21 errors: with ``REPLAY_FRAMES`` lowered from 6 to 1 after frame 4, frames 5 to 8 were fetched
     - PASS
   * - ``frames_race``
     - FAIL, 6 errors: with ``REPLAY_FRAMES`` raised 6 core cycles before a first request, frame 2 followed frame 0
     - PASS
   * - ``refused_restart``
     - FAIL, 1 error: the first frame of the new session was fetched at recorded frame 16
     - PASS

Two changes to the bench came first. With the new cases the command's build of the bench did not finish within its 60 min time-out, because the bench's one main ``initial`` block called every test and compiled to a single C++ routine of 18 MB. Each test now runs from an ``initial`` block of its own (13bf653). The largest file is 5.3 MB, and the bench verilates in 13 s and compiles in about 3 min at -O1 with four jobs. The ``select`` run then failed on the mended RTL in ``frames_race``: the trials aimed at a distance of 20 core cycles all came out at 19, since the first request can fall one core edge from where the bench places it and the trials repeat one phase of the live frame. The case now aims a missed distance off by the error seen (3aab527), and covered 0 to 20 in 29 trials.

``signoff run signoff/alyssum_dli.toml --only design,bench,mutants,coverage`` of 416740e (run ``u1``) read::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 244 s
    PASS  coverage     4 of 4 items passed, 246 s
    PASS  mutants      2 of 2 items passed, 704 s

with 15.9 s of simulation over the 12 runs (beside a layout run), lines 98.3% and branches 98.2%, and mutants 90% of all and 90% of the control logic. The five survivors are those of run ``q1``. ``make bench-misses`` of 416740e passed all 19 entries of ``tb/misses.txt``, the five new cases among them.

Run s1
------

Stage times at 8 threads: route 63 min (0 markers), fix stage 32 min, whose routed check met every corner with no repair round::

    slow     setup 0.473 ns, hold 0.282 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    typical  setup 3.289 ns, hold 0.106 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    fast     setup 3.914 ns, hold 0.051 ns, 0 pins over the slew limit, 0 over the capacitance limit: met

The base's sign-off command read, in 56 min beside the ECO::

    SIGNOFF PASS alyssum_dli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.431 ns at ss, hold +0.238 ss, +0.073 tt, +0.020 ff, port skew 0.261 ns, clock-pin slew 135.4 ps, IR 0.139%, 139.1 mW, 0 DRC, 14.8 s of simulation, mutants 90% and 90%. ``signoff run --release`` of 5f1bf72 on the same layout read ``SIGNOFF PASS alyssum_dli: 30 passed; not applicable: frozen, rebuilt, levels, faults``, ``record`` among the passed. The project's checks passed, and each failing twin failed: skew core 0.513 and pixel 0.340 ns at ss, 0.315 and 0.208 at tt, 0.189 and 0.141 at ff; hold buffers 808 cells, 1.26%; scan 4 x 1,309 pixel and 4 x 1,207 core flops with 0 mismatches in the shift simulation; floorplan and outline.

The ECO legalized with the tie cells' padding (2,308 new or resized cells, 513 added), routed in three passes, took its second slow repair, and its own routed check met every figure in round 0 (hold +0.015 ns at ff with 60 ps). ``eco-check``: 851 of 108,943 base instances moved (0.78%), macros, pass-through registers and clock tree unchanged; ``eco-hold-area`` 1.23%. Its sign-off command read::

    SIGNOFF FAIL alyssum_dli_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
    fail hold/func/ff_n40C_1v95: -0.000266 ns (at least 0), axil_araddr[8] to u_axil_regs.read_address[6]$_DFFE_PN0P_/D; 1 of 20562 endpoints miss

with setup +0.528 ns and hold +0.219 ss, +0.053 tt. The path starts at the input port, whose hold budget the sign-off command takes from the clock arrival at the register nearest the mean ``clk_axi`` arrival (``u_settings_handshake.held_data[28]``), 60 ps of uncertainty against 89 ps of reconvergence credit. The ECO's own check read the corner at +0.015 ns and so repaired nothing there. The miss is listed in ``signoff/pending``. It was met by no attempt beyond the ECO's own two repair rounds, and the likely fix is a hold margin for port paths in the ECO's fast repair. ``signoff run --release`` was not run on the ECO. The routed base layout is in ``runs/routed_s1.png``, and the worst paths of each mode and corner in ``runs/s1_paths.txt`` and ``runs/s1_eco_paths.txt``.

Run e8
------

The ECO's own checks had read port paths against other registers than the sign-off command. The constraints' ``at_mean_arrival`` calls choose each port budget's reference register from the clock arrivals when the constraints are read, and the ECO's repair and check sessions read the constraints before the parasitics. Read so on ``s1``'s ECO layout, ``clk_axi``'s budgets counted from the register of ``axil_rresp[1]`` and the hold of ``axil_araddr[8]`` into ``u_axil_regs.read_address[6]`` read +0.015 ns at ff; with the parasitics read first they counted from ``u_settings_handshake.held_data[28]``, the register that the sign-off command named, and the path read +0.0003 ns against the command's -0.0003 ns. 6081269 reads the parasitics first in both sessions, and counts hold below 10 ps as a miss in the ECO's routed check, which leaves a repair round for what is left between its extraction and the command's.

On ``s1``'s routed base, the ECO's table of the base now read hold +0.001 ns at ff with the ECO's 60 ps. The slow session added 513 cells as in ``s1``, the typical session none, and the fast session 13 hold buffers, where ``s1``'s added none. The ECO routed in three passes (22:12 to 23:41), its second slow repair added 11 buffers and routed in one pass, and its routed check met every figure in round 0::

    func  ss_100C_1v60  setup 0.544 ns, hold 0.281 ns, 0 pins over the slew limit, 0 over the capacitance limit
    func  tt_025C_1v80  setup 3.299 ns, hold 0.065 ns
    func  ff_n40C_1v95  setup 3.931 ns, hold 0.018 ns
    eco verify: PASS, every figure meets its limit, hold with 0.010 ns, after 0 rounds

``eco-check``: 850 of 108,943 base instances moved (0.78%), 1,801 resized, 937 added; macros, pass-through registers and the clock tree unchanged. ``eco-hold-area``: 821 hold cells, 1.25%. Both failing twins failed.

A first start of the ECO's sign-off stopped at the ``size`` check, since the build folder held no synthesis netlist, and was ended; ``make synth`` then wrote it. The first full sign-off of the ECO, of 6081269, failed only on the pending list: every figure met, and the command found nothing under the two rows that ``s1`` had left for the fast hold (``nothing fails under the pending row ...: remove the row``). fe6477f removes them, and the sign-off of fe6477f on the same layout read::

    SIGNOFF PASS alyssum_dli_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.541 ns at ss, hold +0.281 ss, +0.064 tt, +0.016 ff (60 ps uncertainty), cell area 655,489 um2, wire 3.906 m, 139.5 mW. ``eco-check`` and ``eco-hold-area`` passed again with the figures above, and both failing twins failed. The worst paths of each mode and corner are in ``runs/e8_eco_paths.txt``; the hold path at ff now ends elsewhere than ``u_axil_regs``. The sign-off took 54 min, most of it in ``drc``. ``signoff run --release`` was not run on the ECO, for the session's time.

Run s2
------

``s2`` rebuilt the base from an empty build folder on the machine and at the thread count of ``s1``, from the same base inputs, and did not repeat it: the two logs agree up to the placement stage's global route, whose via and overflow counts differ (a total overflow of 19 on met2 against 24 in ``s1``), and every stage after it differs. Its fix stage read the figures of ``q1``'s (setup 0.298 ns at ss, hold 0.238 ss, 0.081 tt, 0.052 ff, and two pins over the slew limit at the slow corner), and its first round buffered that net, after which every corner met::

    slow     setup 0.299 ns, hold 0.238 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    typical  setup 3.310 ns, hold 0.081 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    fast     setup 3.974 ns, hold 0.052 ns, 0 pins over the slew limit, 0 over the capacitance limit: met

Stage times at 8 threads, beside ``e8``: placement 21 min, route 74 min, fix stage 60 min with its one round. The base's sign-off command read::

    SIGNOFF PASS alyssum_dli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.299 ns at ss, hold +0.224 ss, +0.067 tt, +0.018 ff, cell area 642,025 um2, wire 3.875 m, 138.8 mW. Hold buffers 792 cells, 1.23%; the scan shift simulation read 0 mismatches on the 4 x 1,309 and 4 x 1,207 chains, and the chain check's failing twin failed. Its record went to the clone's copy of ``runs/signoff.csv`` and is not committed, since the release's base is ``s1``'s layout. Its ECO was ended in its second route, so ``s2`` gives no verdict on the ECO, and the base's ``--release`` was not run on it.

Runs z1 and z2
--------------

``signoff run --release`` of b6791f3, each from a clean clone whose ``build`` pointed at the run's build folder, with three jobs each at nice 5, side by side and beside run ``y1``. On ``e8``'s ECO (``-D build`` at ``e8``'s build folder, ``-D base`` at ``s1``'s routed base), in 87 min::

    SIGNOFF PASS alyssum_dli_eco: 31 passed; not applicable: rebuilt, levels, faults

and on ``s1``'s base, in 83 min::

    SIGNOFF PASS alyssum_dli: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both passed ``record`` (18 of 18 items), so the figures of ``runs/signoff.csv`` at b6791f3 are those of the two layouts. The ECO's port skew (0.265 ns), clock-pin slew (135.5 ps) and IR drop (0.139%) were read from ``e8``'s sign-off report.

Run y1
------

``y1`` is one ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` of b6791f3, in a clean clone whose build folder was empty, beside runs ``z1`` and ``z2`` for its first 88 minutes. It built every stage of the base, the base's views and sign-off, the ECO on that base, the ECO's views and sign-off, and every project check with its failing twin.

Its base layout is byte for byte that of ``s2`` (the routed and final DEF files are identical), so two rebuilds from an empty build folder on this machine at 8 threads agreed, while ``s1``, whose base stages ``make views`` of 07c9552 made, is another layout. Stage times: synthesis and floorplan 1 min, placement 24 min, tree and hold 5 min, route 62 min (0 markers), fix stage 73 min, whose first round buffered the slow corner's two slew pins and whose second found every corner met::

    slow     setup 0.299 ns, hold 0.238 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    typical  setup 3.310 ns, hold 0.081 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    fast     setup 3.974 ns, hold 0.052 ns, 0 pins over the slew limit, 0 over the capacitance limit: met

The views were written 2 h 54 min after the start. The base's sign-off command read, in 59 min beside the ECO::

    SIGNOFF PASS alyssum_dli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.299 ns at ss, hold +0.224 ss, +0.067 tt, +0.018 ff, port skew 0.151 ns, clock-pin slew 134.1 ps, IR 0.139%, cell area 642,025 um2, wire 3.875 m, 138.8 mW, 13.2 s of simulation, lines 98.3% and branches 98.2%, mutants 90% and 90% (the five survivors of ``q1``). The project's checks passed: floorplan and outline on the final layout; skew core 0.505 and pixel 0.347 ns at ss, 0.326 and 0.214 at tt, 0.201 and 0.146 at ff (``check-skew-fix``); hold buffers 792 cells, 1.23%; the eight chains traced, 4 x 1,309 pixel and 4 x 1,207 core flops, and the shift simulation read 0 mismatches on each. Each failing twin failed: ``check-skew-bad``, ``hold-area-bad``, ``views-sdc-bad``, ``fix-verify-bad``, ``scan-check-bad`` and ``scan-sim-bad``.

The ECO's slow session added 494 cells (2,290 new or resized cells legalized), the typical session none, and the fast session 16 hold buffers. It routed in two passes (07:23 to 08:24), its second slow repair added 9 cells on 14 nets over the transition limit and routed in one pass, and its routed check met every figure in round 0::

    eco verify: PASS, every figure meets its limit, hold with 0.010 ns, after 0 rounds

with setup +0.376 ns at ss and hold +0.299 ss, +0.053 tt, +0.032 ff in its own table. ``eco-check``: 870 of 108,667 base instances moved (0.80%), 1,804 resized, 1,002 added; macros, pass-through registers and clock tree unchanged. ``eco-hold-area``: 808 cells, 1.24%. Both failing twins failed. The ECO's sign-off command failed ``parasitics``, ``lvs`` and ``routing``, all three on the same two nets, which are open::

    FAIL  parasitics   0 of 3 items passed, 2354 s
            fail ss_100C_1v60: 2 of 50422 loaded nets have no or partial parasitics (unrouted or open?): net12390, net12393
    FAIL  lvs          9 of 10 items passed, 2358 s
            fail opens: 2 opens: net12390 is in 2 pieces, the smallest with u_cap_b0_hi.u_macro/addr0[7] (1343.05, 1434.73), net12393 is in 2 pieces, the smallest with u_cap_b0_hi.u_macro/addr0[4] (1343.05, 1434.73)
    FAIL  routing      5 of 6 items passed, 3165 s
            fail opens: 2 of 50452 signal nets open: net12390 (u_cap_b0_hi.u_macro/addr0[7] on met3 at 1684.070 1463.290 um does not reach place6443/A), net12393 (u_cap_b0_hi.u_macro/addr0[4] on met3 at 1684.070 1487.770 um does not reach cap_write_address[0]$_DFF_P_/SCD)

The ECO's route passes reported 0 global-route overflow, 0 router markers and 0 antenna nets, and its routed check judges timing, slew and capacitance only, so nothing in the ECO's flow saw the two opens at the capture macro's address pins. Their cause was not found: the session ended its work with the command's verdict still to come, so no further ECO attempt was made, and ``drc`` had not reported when the run records were written. Every other check of the ECO that had reported passed, among them ``slack``, ``clocks``, ``electrical``, ``antenna`` and ``ir``; ``slack`` and ``electrical`` time the two nets without their wires, so they say nothing about them. So ``y1`` gives SIGNOFF PASS for the base and not for the ECO. Its record and the base's went to the clone's copy of ``runs/signoff.csv`` and are not committed, since the committed record is that of ``s1`` and ``e8``, which runs ``z1`` and ``z2`` compared. ``signoff run --release`` was not run on ``y1``'s layouts, for the session's time.

The routed base layout of ``y1`` is in ``runs/routed_y1.png`` (``flow/routed_image.py``), and the worst paths of each mode and corner in ``runs/y1_paths.txt`` (base) and ``runs/y1_eco_paths.txt`` (ECO), both written by ``scripts/path_excerpts.py`` from the sign-off command's timing reports.

The opens of y1's ECO
---------------------

Read from ``y1``'s ECO databases with ``flow/net_opens.py`` (added at 3971823; it joins each signal net's wire segments, via boxes and pin shapes by layer): route pass 1 joined both nets, ``net12390`` reaching ``addr0[7]`` on met3. Pass 1 left 8 nets over the antenna ratio, these two among them (``net12390`` at its SRAM pin, met3 side area ratio 954 for 400; ``net12393`` at the scan input of ``cap_write_address[0]``, met2 side area ratio 828 for 400), so pass 2 took their wires off, routed them globally again, ran the antenna jumper step (``repair_antennas -jumper_only``) and routed in detail. Its wires of both nets end among the standard cells and never reach the SRAM, with 0 markers and 0 antenna nets reported; ``post`` and ``final`` kept them so. The global route guides of ``net12390`` after pass 2's global route cover the SRAM pin, with or without the jumper step.

Trials from ``y1``'s pass 1 database, each one session of ``flow/eco_route.tcl`` as pass 2 or 3, checked with ``flow/net_opens.py``:

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Threads
     - Outcome
   * - repeat
     - none
     - 8
     - the same two nets open; 1,164 markers after the first detailed iteration, 0 after the sixth
   * - no restart
     - ``net5394`` (the net of the DRT-1231 pin) taken off before the detailed route, so the route did not restart
     - 7
     - the same two nets open
   * - no jumpers
     - the antenna jumper step left out
     - 8
     - no net open; 131 markers after the first iteration, 0 after the fifth; 0 antenna nets
   * - pass 3
     - from the repeat's pass 2, the two open nets' wires taken off before the global route
     - 7
     - no net open, 0 markers, 0 antenna nets (one diode added)

So the opens come with the jumper step, and a further pass mends them. The flow at 3971823 keeps the jumper step (it took three nets under the ratio in run ``h1``) and checks every pass for opens: ``eco_route.tcl`` runs ``flow/net_opens.py`` on each pass's database and writes ``open_nets`` among its figures, the next pass takes the open nets' wires off and routes them again, the pass loops go on while a net is open, and the fill session fails if the last pass left one. The ECO's routed check counts the layout's open nets as a miss as well. ``make opens`` and ``make eco-opens`` run the same check on the final layouts; their twins (``opens-bad``, ``eco-opens-bad``) move one routed cell 10 um (``scripts/open_damage.tcl``) and must find its net open. On ``y1``'s layouts the check read 0 open of 49,903 nets on the base and 2 of 50,422 on the ECO, ``net12390`` and ``net12393``, the nets that sign-off named.

Run y2
------

``y2`` is one ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 ECO_SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` of 3971823, in a clean clone whose build folder was ``y1``'s. Between b6791f3 and 3971823 only the ECO's route, its routed check, the new open checks and the documents changed, so every base stage found its inputs' content unchanged and was not redone; the base's views were written again, since their rule compares the dates of its scripts and constraints, which a new clone renews. Then came, as in any ``make signoff``, the base's sign-off command and project checks, the whole ECO (its stamp holds ``eco_route.tcl`` and ``net_opens.py``), its sign-off command, checks and views. So ``y2`` is not a run from an empty build folder: its base is the one that ``y1`` built from empty at b6791f3.

The base's sign-off command read, in 68 min beside the ECO::

    SIGNOFF PASS alyssum_dli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every figure as in ``y1`` (setup +0.299 ns at ss, hold +0.224 ss, +0.067 tt, +0.018 ff, 642,025 um2, 138.8 mW). The project's checks passed with ``y1``'s figures (floorplan; skew core 0.505 and pixel 0.347 ns at ss, 0.326 and 0.214 at tt, 0.201 and 0.146 at ff; hold buffers 792 cells, 1.23%; eight chains and their shift simulation), and ``opens`` read 0 open of 49,903 nets. Each failing twin failed: ``check-skew-bad``, ``hold-area-bad``, ``views-sdc-bad``, ``fix-verify-bad``, ``scan-check-bad``, ``scan-sim-bad`` and ``opens-bad`` (it moved one cell 10 um and found its two nets open, ``net5373`` among them).

The ECO started at 14:57 and repeated ``y1``'s up to its second route pass: the slow session added 494 cells, the typical none and the fast 16 hold buffers; pass 1 routed 5,255 nets and left 8 antenna nets and no open net; pass 2 routed those 8 again and left 0 markers, 0 antenna nets and 2 open nets, ``net12390`` and ``net12393`` at ``u_cap_b0_hi.u_macro`` ``addr0[7]`` and ``addr0[4]``, as in ``y1``. Pass 3 took their wires off, routed them again and left 0 markers, 0 antenna nets and 0 open nets (16:31). The second slow repair added 9 cells on 55 nets, routed in one pass with no open net (16:47), and the routed check met every figure in round 0::

    eco verify: round 0: 0 open nets of 50422 (5 min)
    eco verify: PASS, every figure meets its limit, hold with 0.010 ns, after 0 rounds

with setup +0.376 ns at ss and hold +0.299 ss, +0.053 tt, +0.032 ff in its own table. ``eco-check``: 870 of 108,667 base instances moved (0.80%), 1,804 resized, 1,001 added; macros, pass-through registers and clock tree unchanged. ``eco-hold-area``: 808 cells, 1.24%. ``eco-opens``: 0 open of 50,422 nets. Each twin failed: ``eco-check-bad``, the ECO's ``hold-area-bad`` and ``eco-opens-bad``. The ECO's sign-off command read::

    SIGNOFF PASS alyssum_dli_eco: 30 passed; not applicable: rebuilt, levels, faults, record

in 55 min, with setup +0.375 ns at ss, hold +0.299 ss, +0.051 tt, +0.033 ff (60 ps uncertainty), port skew 0.152 ns, clock-pin slew 134.4 ps, IR 0.139%, cell area 654,411 um2, wire 3.910 m, 139.1 mW; ``parasitics``, ``lvs`` and ``routing`` passed. Its record went to the clone's ``runs/signoff.csv`` and is committed at the commit that follows 2c4ea2f.

The routed ECO layout of ``y2`` is in ``runs/routed_y2_eco.png`` (``flow/routed_image.py``), and the worst paths of each mode and corner in ``runs/y2_eco_paths.txt`` (``scripts/path_excerpts.py``, from the sign-off command's timing reports). The base's are those of ``y1`` (``runs/y1_paths.txt``), whose layout it is.

Runs y3 and y4
--------------

``signoff run --release`` of 2c4ea2f, which commits ``y2``'s base figures to ``runs/signoff.csv``, from a clean clone whose ``build`` pointed at ``y1``'s build folder. On ``y2``'s base, with three jobs at nice 5 beside ``y2``'s ECO, in 93 min::

    SIGNOFF PASS alyssum_dli: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` among the passes. On ``y2``'s ECO (``-D build=build -D base=build/final``), with four jobs at nice 5 beside the end of ``y2``, in 70 min::

    SIGNOFF PASS alyssum_dli_eco: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` passed (18 of 18 items) against the ECO rows of 2c4ea2f, which were still those of run ``e8``: every figure of ``y2``'s ECO lies within 2% of them (setup within 2% of the period). The commit after 2c4ea2f replaces those rows with ``y2``'s own; ``--release`` was not run again on it.
