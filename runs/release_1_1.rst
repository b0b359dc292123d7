Release 1.1: closure runs
=========================

Release 1.1 changes the RTL in two places and the fix stage and the ECO in their last steps, for the two margins that the clean rebuild of release 1.0 (run ``b1``) moved across zero. The first two runs below judged the changes on the base at the fix stage and at sign-off, and ``h1`` is the one ``make signoff`` of both revisions. All three ran in clones beside the sign-off lock, from empty build folders, on the machine that built ``c9``.

* ``g1``: the RTL of 4c8def0 (grant clock gate enables from flops) with the flow of 8642ee6, ``make fix THREADS=4``.
* ``g2``: the RTL, bench and flow of 5c5d175 (the release count of ``injection_select`` as well, and the fix stage's padding limit and routed check), ``make fix views THREADS=8``, then ``make -k -j2 signoff-command signoff-scripts signoff-scan THREADS=8 SIGNOFF_JOBS=6``. Its fix scripts differ from those of later commits only in comments.
* ``h1``: ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` of 5ae2ac5 (the RTL of a887bc7, with the review fixes of ``injection_select``), then ``signoff run --release`` on both configurations of its layouts.
* ``k1`` to ``k4`` and ``j1``, ``j2``: trials of the fixes of ``h1``'s two ECO misses on copies of ``h1``'s own databases (below).
* ``i1``: ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` of 388828f in a clone beside the lock, in a copy of ``h1``'s build folder. The RTL and every input of synthesis to the route stage are those of ``h1``, so make, which redoes a stage when the content of its inputs changes, began at the fix stage. It is not a run from an empty build folder.
* ``d1``: the ECO's last repair of b79e391 on ``i1``'s routed ECO, routed and extracted by the ECO's own scripts outside make, then ``signoff run --release`` on that layout.
* ``m1``: ``make -j2 signoff THREADS=8`` of f857529, the commit of release 1.1, in a clone beside the lock from an empty build folder, then the sign-off command of each revision with ``--record`` and with ``--release`` on the same build.
* ``t1``: the ECO's antenna pass on ``m1``'s final base, outside make, as a trial of the missing fix-stage jumper pass.
* ``t2``: the fix stage of a3e25f3 on a copy of ``m1``'s build folder up to the route stage, ``make fix THREADS=8``, with scratch sessions of the slow repair and of the antenna steps beside it.
* ``p1``: ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of a3e25f3 in a clone beside the lock from an empty build folder, stopped in the base's sign-off command; then the same command in that build folder at 4bfc254, which made again the fix stage and everything after it, and ``signoff run --release`` on both configurations of its layouts.

Grant clock gates
-----------------

In ``c9`` the sixteen grant gates had the least enable slack of all 51 clock gates at ss_100C_1v60, from +0.118 to +0.808 ns, and their clocks arrived at 3.7 to 4.2 ns, against 5.2 to 5.7 ns at the registers. With the enables taken from ``last_load``, the worst grant gate in ``fix/clock_gates.rpt`` of ``g2`` has +8.162 ns (``gen_grant[12]``, clock at 3.609 ns), and the worst gates are now those of the replay engine's beat queue:

::

    clock gates at slow on the routed extraction, worst enable slack first
    gate                                                 cell                        gate_slack_ns clk_arrival_ns
    u_replay_engine.gen_skid[2].u_entry_gate.u_cell      sky130_fd_sc_hd__sdlclkp_4          0.528          3.122
    u_replay_engine.gen_skid[0].u_entry_gate.u_cell      sky130_fd_sc_hd__sdlclkp_4           0.57          3.122
    u_replay_engine.gen_skid[1].u_entry_gate.u_cell      sky130_fd_sc_hd__sdlclkp_4          0.578          3.122
    u_replay_engine.gen_skid[3].u_entry_gate.u_cell      sky130_fd_sc_hd__sdlclkp_4          0.624          3.122
    u_replay_engine.u_address_gate.u_cell                sky130_fd_sc_hd__sdlclkp_4          1.186          3.286

Synthesis gave 37,626 logic cells in ``g1`` (37,916 in ``c9``), 38,032 in ``g2``, whose release count, refusal toggle and wider settings word add 12 flops, and 37,968 in ``h1``. In ``h1`` the worst clock gate is ``u_replay_engine.u_address_gate`` at +0.345 ns (clock at 3.387 ns), and the beat-queue gates have about 3 ns.

Fix stage at the slow corner
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - ``c9``
     - ``g1``
     - ``g2``
     - ``h1``
   * - setup after the tree, placement estimates
     - +0.077 ns
     - +0.363 ns
     - +0.046 ns (``next_frame_base[27]``, the frame base adder)
     - +0.245 ns
   * - setup at the route stage, extracted
     - -0.097 ns
     - -0.063 ns (``u_capture_writer.write_pointer[1]``)
     - +0.095 ns
     - +0.272 ns
   * - delay cells ahead of early leaves
     - 369
     - 277
     - 278, 3 of them shorter for setup
     - 398, 1 of them shorter for setup
   * - setup after the fix stage, extracted
     - +0.118 ns
     - +0.187 ns
     - +0.105 ns (``cap_read_address[0]`` to ``u_capture_writer.room``)
     - +0.282 ns (``cap_read_address[0]`` to ``u_capture_writer.write_pointer[10]``)
   * - hold after the fix stage, extracted, slow / typical / fast
     - not read apart
     - +0.316 ns at slow
     - +0.186 / +0.115 / +0.054 ns
     - +0.216 / +0.077 / +0.049 ns
   * - routed check rounds
     - not in the flow
     - not in the flow
     - 1 check, ``result met``, no repair
     - 1 check, ``result met``, no repair
   * - skew, core and pixel (``check-skew-fix``)
     - 0.382 and 0.368 ns
     - 0.402 and 0.482 ns
     - 0.506 and 0.404 ns
     - 0.359 and 0.407 ns
   * - antenna nets after the fix stage
     - 0
     - 0
     - 0
     - 0

In ``g2`` the paths through the grant gates no longer bind. The worst setup path at sign-off is the capture ring's room compare, from the drain's read address into ``u_capture_writer.room``, at +0.106 ns. It was the second worst in ``g1`` (+0.207 ns at the route stage) and is a one-cycle compare of two pointers that sit in different channels. It is the path to watch in the next rebuild, where the routed check would repair it if it missed.

Sign-off of ``g2``
------------------

The sign-off command read::

    SIGNOFF FAIL alyssum_dli (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail excepted_endpoints: 1088, recorded as 1080 (within 0.02)

    slack       setup +0.10607 ns at ss_100C_1v60 (cap_read_address[0] to u_capture_writer.room);
                hold +0.35723 ss, +0.051583 ff (u_capture_writer.read_b1_hi[18] to read_b1_hi[17]/SCD)
    clocks      port skew 0.23854 ns for 0.5 (clk_core, ss); clock-pin slew 133.37 ps for 150 at tt, 0 of 10,033 over
    electrical  0 pins over 1.5 ns (worst u_rep_b1_lo.u_macro/addr0[2], 1.326 ns at ss); 0 over capacitance
    antenna     0 nets;  ir 0.122% VDD, 0.139% VSS;  drc, lvs, routing, gatesim, equiv, crossings: pass
    bench       12 runs pass, 6.2 s of simulation
    mutants     28 of 30 (93%), control 18 of 20 (90%);  coverage 98.3% of lines, 98.3% of branches
    figures     38,032 cells, cell area 634,858 um2, wire 3.879 m, power 137.4 mW (workload at tt)

Every check passed but ``record``, which holds the figures to ``runs/signoff.csv``, recorded from ``c9``. The new RTL adds 8 endpoints under exceptions (1,088 for 1,080), so that figure moved by more than its 2%. The file is recorded again from the one ``make signoff`` run of release 1.1, so ``g2`` is not signed off. The project's checks passed on the same layout: ``floorplan-final`` (44.4%), ``check-skew-fix``, ``hold-area`` (747 cells, 1.18%), ``scan-check`` (4 x 1,308 to 1,309 pixel flops, 4 x 1,200 core flops), ``scan-sim``, and each failing twin, ``fix-verify-bad`` among them. The worst paths of every mode and corner are in ``runs/g2_paths.txt``, and the routed layout in ``runs/routed_g2.png``.

The ECO was not built on ``g2``'s base, and no ``--release`` run was made of ``g2``. Run times of ``g2`` at 8 threads: synthesis under a minute, placement 9 min, tree 1.5 min, route 31 min, fix stage 20 min with its routed check, sign-off command about 40 min.

Run h1: the base
----------------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran once in a clean clone of 5ae2ac5, from an empty build folder. The base took 78 minutes from synthesis to the end of the fix stage (placement 11 min, tree 2 min, route 35 min, fix stage 27 min with its routed check), and the views 14 more. The fix stage's routed check met every corner in its first round, with no repair:

::

    fix verify: route_0, checked in round 1 with 2 repair rounds allowed
    slow     setup 0.282 ns, hold 0.216 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    typical  setup 3.336 ns, hold 0.077 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    fast     setup 3.944 ns, hold 0.049 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    result met

The sign-off command, run beside the ECO, took 75 minutes and read::

    SIGNOFF FAIL alyssum_dli (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail pending/excepted_endpoints: nothing fails under the pending row alyssum_dli:record:excepted_endpoints: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared

    slack       setup +0.28541 ns at ss_100C_1v60 (cap_read_address[0] to u_capture_writer.write_pointer[10]);
                hold +0.29999 ss, +0.073981 tt, +0.047462 ff (u_capture_writer.slot_count[8] to u_settings_handshake.held_data[25]/SCD)
    clocks      port skew 0.21897 ns for 0.5 (clk_core, ss); clock-pin slew 141.13 ps for 150 at tt, 0 of 10,035 over
    electrical  0 pins over 1.5 ns (worst u_cap_b0_hi.u_macro/addr0[2], 1.065 ns at ss); 0 over capacitance
    antenna     0 nets;  ir 0.122% VDD, 0.139% VSS;  drc, lvs, routing, gatesim, equiv, crossings: pass
    bench       12 runs pass, 8.8 s of simulation beside the ECO
    mutants     28 of 30 (93%), control 18 of 20 (90%);  coverage 98.3% of lines, 98.2% of branches
    figures     37,968 logic cells, cell area 640,498 um2, wire 3.884 m, power 137.9 mW (workload at tt)

The run recorded its own figures in ``runs/signoff.csv`` (with ``--record``, so ``record`` compared nothing), and the one failure is the pending row for the excepted endpoints. It held the figure of ``g2`` until the figures were recorded again, so once the run had recorded them nothing failed under it, and the command asks for the row to go. With the row removed and nothing else changed, ``signoff run signoff/alyssum_dli.toml --release --out build/signoff/release -j 5`` in the same clone and build folder read, in 87 minutes beside the ECO::

    SIGNOFF PASS alyssum_dli: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``record`` comparing the layout to the figures that ``h1`` wrote. The project's checks passed on the same layout, and each failing twin failed: ``floorplan-final`` (44.4% at the floorplan, outline 3,576.0 x 1,800.6 um), ``check-skew-fix`` (0.359 and 0.407 ns at ss, 0.237 and 0.236 at tt, 0.140 and 0.163 at ff), ``hold-area`` (845 cells, 1.32%), ``scan-check`` (4 x 1,308 to 1,309 pixel flops, 4 x 1,200 core flops), ``scan-sim``, ``views-sdc-bad`` and ``fix-verify-bad``. The worst paths of every mode and corner are in ``runs/h1_paths.txt``, and the routed layout in ``runs/routed_h1.png``.

Run h1: the ECO
---------------

The same make run built the ECO on ``h1``'s base with its existing patch and limits, in 2 h 3 min to its GDS. After the last route, its routed check found a real miss for the first time: 26 pins over the 1.0 ns transition limit at ss_100C_1v60 (worst 1.502 ns). Its first repair round added 5 cells and routed 42 nets, which left 3 pins at 1.069 ns. The second round changed no net, so the stage ended with the miss printed:

::

    eco verify: margins setup 0.212 ns at the slow corner (aim 0.120), slew slack -0.069 ns (aim 0.150)
    eco verify: rounds 2 of 2
    eco verify: MISS func ss_100C_1v60 slew 3 pins over, worst 1.069 ns (limit 1.0 ns)
    eco verify: MISS shift ss_100C_1v60 slew 3 pins over, worst 1.069 ns (limit 1.0 ns)
    eco verify: MISS, 2 figures over their limits after 2 rounds

The three pins are on one clock net, ``clknet_4_12_0_clk_core_regs``: the inputs of the skew pads ``clock_pad_1369345`` and ``clock_pad_889297`` and the diode ``ANTENNA_4499``. The net is driven by one clkbuf_16 at y = 1,212 um and has 11 loads from y = 23 um to y = 1,655 um, across both macro rows, with 0.58 pF of wire. In the base the same pins read 1.052 ns at ss_100C_1v60, within the base's 1.5 ns limit, and it is the only clock net of the base over 0.8 ns. The ECO keeps the clock tree unchanged (``eco-check``), and the repair leaves clock nets alone, so no ECO round can mend it. The cause is in the base: the tree builder gave that branch loads in both macro rows, and neither the tree stage nor the fix stage holds clock nets to the ECO's 1.0 ns limit. The fix is to hold every clock net of the base to the ECO's limit less its margin (0.85 ns at ss) in the fix stage, by splitting such a net ahead of the skew padding, and to build the base again. It has not been tried.

The sign-off command on ``signoff/alyssum_dli_eco.toml`` read::

    SIGNOFF FAIL alyssum_dli_eco (not signed off): 28 passed; failed: antenna, electrical; not applicable: rebuilt, levels, faults, record
            fail slew/func/ss_100C_1v60: 3 pins over; worst clock_pad_1369345/A 1.07 ns (at most 1), ANTENNA_4499/DIODE 1.07 ns (at most 1)
            fail slew/shift/ss_100C_1v60: the same 3 pins
            fail nets: 3 nets break an antenna rule: pt_req_hop_98_segment_2 on met2 (ratio 460.84, at most 400.00),
                 pt_req_hop_106_segment_2 on met2 (ratio 464.49), clknet_2_0_0_clk_pix_regs on met3 (ratio 660.25)

    slack       setup +0.21175 ns at ss_100C_1v60 (rep_read_address[0] to u_replay_engine.u_address_gate GATE);
                hold +0.2907 ss, +0.028729 tt, +0.006069 ff, with 60 ps of uncertainty
    clocks      port skew 0.19917 ns (clk_core, ss); clock-pin slew 140.73 ps at tt
    figures     37,968 logic cells, cell area 654,324 um2, wire 3.932 m, power 138.3 mW; ir 0.139%
    bench       12 runs pass, 9.3 s;  mutants 28 of 30 and 18 of 20;  coverage 98.3% and 98.2%

Its ``record`` check wrote the ECO's figures to ``runs/signoff.csv`` and compared nothing, so the ECO rows there now come from ``h1``.

Besides the slew miss, 3 nets break an antenna rule in the ECO that did not in the base: the pass-through hop nets ``pt_req_hop_98_segment_2`` and ``pt_req_hop_106_segment_2`` on met2 (ratios 460.8 and 464.5, limit 400) and the clock net ``clknet_2_0_0_clk_pix_regs`` on met3 (660.3). The base had no antenna net, so their wires changed in the ECO's route passes, whose first two left 4,118 and 8,675 router markers to clear. All three are frozen (dont_touch) in the ECO, and its antenna repair puts no diode on a frozen net. After the third pass the route log reads ``7 antenna nets lose their wires, 3 frozen antenna nets keep them``, and those 3 are left from the fourth pass on. The fix, not tried, is to keep the frozen nets' wires out of the ECO's rerouting, or to let diodes onto them where ``eco-check`` allows it. The worst paths of the ECO are in ``runs/h1_eco_paths.txt``. The project's checks of the ECO passed: ``eco-check`` (881 of 109,099 base instances moved, 0.81%, with the macros, pass-through registers and clock tree unchanged) and ``eco-hold-area`` (845 hold cells, 1.29%), and each failing twin failed.

``signoff run signoff/alyssum_dli_eco.toml --release --out build/signoff/eco_release -j 4 -D build=build -D base=build/final`` was started on the same layout beside the make run's ECO sign-off. It had not ended when this record was written, after 2 hours, and it was stopped unfinished at the end of the working session. By then it had passed 15 checks and failed ``antenna`` and ``electrical`` with the same items as above, so it cannot read SIGNOFF PASS. A separate ``--only antenna`` run with the pending rows below in place read ``open: antenna``, which shows that the sign-off command reads those rows.

The ECO revision of release 1.1 is not signed off. Both misses are listed in ``signoff/pending`` with these figures and causes. Only one attempt was made at them, the ECO's own routed check with its two repair rounds, and both fixes named above need the ECO built again, the first also the base.

Trials on the layout of h1
--------------------------

The two misses of ``h1``'s ECO were judged on copies of ``h1``'s own databases before the next make run, at the slow corner, each trial a script of its own outside the make flow. None of them wrote into a build folder that a record reads.

* ``k1``: the fix stage's slow session on ``h1``'s routed layout, stopped before the skew pads, with the tree's own nets held to 0.85 ns and each group of far loads moved to a copy of its driver halfway between the driver and the group. All 11 loads of ``clknet_4_12_0_clk_core_regs`` read 0.92 to 1.05 ns, since the driver's slow edge reaches its near loads too, so the groups held every load; the first version of the split then left the driver with a diode alone. After the split the same loads still read 0.93 to 1.05 ns: a second ``read_spef`` in one session had left the first read's delays in place. With ``sta::delays_invalid`` after the read, the far pad read 0.315 ns.
* ``k2``: as ``k1``, with the delays invalidated and the group nearest the driver left on it. No tree pin was over 0.85 ns, but the copies halfway to the loads hung the long wire on ``clknet_3_6_0_clk_core_regs``, the driver's input net, whose other branch (``clkbuf_4_13_0_clk_core_regs``) came 0.15 ns later (3.499 ns against 3.351 routed in ``h1``). Its leaves became the latest of the core domain at 5.920 ns, 0.13 ns after the rest, and the pads rose from 398 to 521. A make run started with this version was stopped in its fix stage.
* ``k3``: the copies beside the driver. The input net's other branch read 3.378 ns, no tree pin was over 0.85 ns (the far pad 0.476 ns), and the latest core register was 5.766 ns, in the clock gate tree's ``clkbuf_4_2__f_clk_axi_regs`` as in ``h1`` (5.772 ns routed). With the split, the near loads of the net sped up, and the pads then left ``clkbuf_leaf_88_clk_core_regs`` at 5.183 ns, 0.58 ns before the latest: its ``clkdlybuf4s25_2`` gave 0.45 ns for the table's 0.55 ns. A make run started with this version was stopped in its fix stage.
* ``k4``: ``k3`` with a second round of pads. The second round padded 6 more leaves, and the core registers spread from 5.391 to 5.766 ns on estimates, against 5.413 to 5.787 ns in ``h1``'s log. This is the version of the make run ``i1``.
* ``j1``: pass 4 of the ECO's route on ``h1``'s pass 3 (10 antenna nets, 3 of them frozen), with every antenna net's wires taken off, frozen ones too, and ``repair_antennas -jumper_only`` after the global route. ``clknet_2_0_0_clk_pix_regs`` came under the ratio; the two pass-through hops stayed over it on met2 (429.2 for 400), and 3 free nets took diodes.
* ``j2``: ``j1`` with the pass-through hops, which are frozen against repair and not against diodes, allowed diodes while the clock tree's and the ports' nets stay special. The pass left 0 router markers and 0 antenna nets, in 19 minutes at 4 threads.

Run i1: the base
----------------

``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a clone beside the lock whose build folder was a copy of ``h1``'s. The clone was moved three minutes in from a commit with the same flow files to 388828f, which adds only ``doc/spec.rst`` and ``signoff/pending``. Since make redoes a stage when the content of its inputs changes, and every input of synthesis to the route stage, the thread count among them, is that of ``h1``, the run began at the fix stage and took ``h1``'s route stage as its input. Runs repeat exactly on one machine at one thread count, so these stages are the ones that a run from an empty build folder would have made here, but ``i1`` is not such a run.

The fix stage took 31 minutes. Its slow session split ``clknet_4_12_0_clk_core_regs`` onto two copies of its driver (2 and 4 far loads), padded 377 leaves in its first round and 6 in its second (383 delay cells, against 398 in ``h1``), and read the core registers from 5.391 to 5.766 ns and the pixel registers from 4.045 to 4.413 ns on estimates. Its routed check met every corner in its first round, with no repair:

::

    fix verify: route_0, checked in round 1 with 2 repair rounds allowed
    slow     setup 0.131 ns, hold 0.119 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    typical  setup 3.283 ns, hold 0.077 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    fast     setup 3.925 ns, hold 0.051 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    result met

On the final base layout's SPEF at ss_100C_1v60, read with a plain ``openroad`` session outside the flow, the slowest clock net is ``clknet_4_6__leaf_clk_pix_regs`` at 0.681 ns, and the former ``clknet_4_12_0_clk_core_regs`` is no longer over 0.6 ns (1.052 ns in ``h1``). The sign-off command, run beside the ECO, read::

    SIGNOFF PASS alyssum_dli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
            note: 16 figures were written to runs/signoff.csv, not compared

    slack       setup +0.13394 ns at ss_100C_1v60 (cap_read_address[0] to u_capture_writer.write_pointer[10]);
                hold +0.29934 ss, +0.073861 tt, +0.049073 ff
    clocks      port skew 0.23882 ns for 0.5 (clk_core, ss); clock-pin slew 141.38 ps for 150 at tt, 0 of 10,035 over
    electrical  0 pins over 1.5 ns (worst u_cap_b0_hi.u_macro/addr0[2], 1.065 ns at ss); 0 over capacitance
    antenna     0 nets;  ir 0.122% VDD, 0.139% VSS;  drc, lvs, routing, gatesim, equiv, rtl, crossings: pass
    bench       16 runs pass, 10.3 s of simulation beside the ECO
    mutants     28 of 30 (93%), control 18 of 20 (90%);  coverage 98.3% of lines, 98.2% of branches
    figures     37,968 logic cells, cell area 640,345 um2, wire 3.884 m, power 138.0 mW (workload at tt)

``record`` compared nothing, as the run wrote its own figures. The setup slack is 0.151 ns less than ``h1``'s, on the same path; the fix stage's own reading fell by about as much (0.131 against 0.282 ns), after the two tree copies and the padding on fresh timing. The project's checks passed on the same layout, and each failing twin failed: ``floorplan-final`` (44.4%, outline 3,576.0 x 1,800.6 um), ``check-skew-fix`` (core and pixel 0.413 and 0.407 ns at ss, 0.253 and 0.237 at tt, 0.161 and 0.164 at ff, for 0.6), ``hold-area`` (833 cells, 1.30%), ``scan-check`` (4 x 1,308 to 1,309 pixel flops, 4 x 1,200 core flops), ``scan-sim``, ``views-sdc-bad`` and ``fix-verify-bad``. The worst paths of every mode and corner are in ``runs/i1_paths.txt``, and the routed layout in ``runs/routed_i1.png``.

Run i1: the ECO
---------------

The same make run built the ECO on ``i1``'s base with its existing patch and limits, in 2 h 33 min to its GDS: the repair sessions 7 minutes, the first route passes 93 minutes, the second slow-corner repair and its route 16 minutes, and the routed check 36 minutes, of which 8 were a second check of the same layout, which make ran again once the first check's layout had replaced the one in ``eco/final``. The route passes ran as follows (markers, then nets over the antenna ratio):

::

    pass 1: 5,039 nets routed, 4,583 markers, 122 antenna nets
    pass 2: 2,666 nets routed (at the markers), 0 markers, 6 antenna nets (pt_req_hop_106_segment_2 among them)
    pass 3: the 6 antenna nets routed again, with jumpers; 698 markers, 1 antenna net (u_axil_regs.read_value[6])
    pass 4: 152 nets routed (at the markers), 0 markers, 1 antenna net after its diode step
    pass 5: that net routed again, 0 markers, 0 antenna nets

So the frozen nets that ``h1`` left over the antenna ratio did not recur, and the pass-through hop that came over it in pass 2 was mended. Pass 3 stopped on a pin without an access point once (DRT-1231 at ``place5963/X``) and routed that net again, as the script allows. The second slow-corner repair added 6 cells and routed 68 nets. The routed check then found 17 pins over the 1.0 ns transition limit at ss_100C_1v60; its first round repaired 12 of them (6 buffers, 6 resized cells, 33 nets routed), and its second changed nothing, so it ended with the miss printed:

::

    eco verify: margins setup 0.195 ns at the slow corner (aim 0.120), slew slack -0.372 ns (aim 0.150)
    eco verify: MISS func ss_100C_1v60 slew 5 pins over, worst 1.372 ns (limit 1.0 ns)
    eco verify: MISS shift ss_100C_1v60 slew 5 pins over, worst 1.372 ns (limit 1.0 ns)

The 5 pins are one net, ``u_deskew_control.matched_stage[97]``: the Q pin of its ``sdfrtp_1`` and four loads within 150 um of it. The ECO's route passes routed it at 94 fF of extracted capacitance, against 43 fF in the base. The repair times a net that it takes up on placement estimates, on which the net is within the limit, so it changed nothing, and no round could mend it. No clock net is among the pins over the limit. The fix, in b79e391, is for every session that reads the ECO's own extraction to route such a net afresh when its repair leaves it unchanged; trial ``d1`` below judged it on this layout. The project's checks of the ECO passed: ``eco-check`` (880 of 109,080 base instances moved, 0.81%, with the macros, pass-through registers and clock tree unchanged) and ``eco-hold-area`` (834 hold cells, 1.28%), and each failing twin failed.

Trial d1: the ECO's last repair on i1's routed ECO
--------------------------------------------------

``d1`` ran the ECO's repair session of b79e391 on the layout that ``i1``'s routed check left in ``eco/final``, at the slow corner with its extraction and the check's repair constraints, as a verify round does, outside make at 4 threads. It listed 5 pins over the limit on one net, added and resized nothing, and took the wires off that net alone. One route pass of the ECO's own script routed it with 0 markers and 0 antenna nets, and the extraction and timing report of the ECO read, at ss_100C_1v60 in the functional mode::

    mode  corner  setup_wns  hold_wns  slew_pins  slew_worst  cap_pins  slew_slack
    func  slow    0.195      0.323     0          0.000       0         0.065

The layout, with a GDS streamed by the flow's own command, was put in a folder of its own with ``i1``'s ECO constraints. On it, ``eco-check`` passed (880 of 109,080 base instances moved, 0.81%; macros, pass-through registers and clock tree unchanged) and ``eco-hold-area`` passed (834 hold cells, 1.28%).

``signoff run signoff/alyssum_dli_eco.toml --release -j 5`` with ``eco`` set to that folder and ``base`` to ``i1``'s base, beside ``i1``'s ECO sign-off, took 2 h 24 min and read::

    SIGNOFF PASS alyssum_dli_eco: 31 passed; not applicable: rebuilt, levels, faults

with setup +0.198 ns at ss_100C_1v60, ``electrical`` and ``antenna`` passed, and ``record`` (18 items) compared with the ECO figures that ``i1`` wrote. The make run's own ECO sign-off read ``SIGNOFF FAIL alyssum_dli_eco (not signed off): 29 passed; failed: electrical`` on the 5 pins above, with setup +0.198 ns and hold +0.325 ss, +0.042 tt, +0.036 ff. The fix is committed (b79e391) but no make run of it has been made, so release 1.1 is not named by a commit yet, and ``signoff run --release`` was not run on ``i1``'s base.

The worst paths of every mode and corner are in ``runs/i1_eco_paths.txt`` (``i1``'s ECO) and ``runs/d1_eco_paths.txt`` (``d1``).

Run m1: the base
----------------

``m1`` is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 ECO_SIGNOFF_JOBS=12 SIGNOFF_FLAGS="--record --release"`` of f857529 in a clone beside the lock, from an empty build folder. f857529 adds the fifth RTL change since the freeze (the underrun count across a core reset) to the flow and ECO scripts of b79e391. Synthesis gave 37,840 logic cells. The base took 1 h 21 min to its views: placement 14 min, tree 2 min, route 32 min (0 overflow, 0 markers, 15 antenna nets left to the fix stage), fix stage 24 min.

The fix stage split one tree net onto copies of its driver, padded 415 early leaves in two rounds, and read the core registers from 5.358 to 5.901 ns and the pixel registers from 3.806 to 4.209 ns at the slow corner on estimates. One leaf was left without a pad, because its launched path had too little setup slack::

    leaf_driver              gap_ns  slack_ns  planned                           padded
    clock_pad_209279/X        0.393     0.097  sky130_fd_sc_hd__clkdlybuf4s15_2  none

Its routed check met every corner in its first reading, with no repair (setup +0.138 ns, hold +0.265 ns at slow, +0.046 ns at fast, no pin over the slew or capacitance limit). The worst clock gate in ``fix/clock_gates.rpt`` is ``u_replay_engine.u_address_gate`` at +0.261 ns (clock at 3.383 ns). The fix stage's three diode rounds ended with one antenna net, and nothing after them looks at antennas.

The sign-off command of the make run stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so it was run again on the same build by ``make signoff-command SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, which took 88 minutes beside the ECO and read::

    SIGNOFF FAIL alyssum_dli (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record
            fail nets: 1 nets break an antenna rule: u_lane_deskew_7.delay_line[7] on met1 at
                       u_lane_deskew_7.delay_line[132]$_DFF_PN0_/SCD (ratio 432.74, at most 400.00)

    slack       setup +0.136 ns at ss_100C_1v60 (cap_read_address[0] to u_cap_b0_hi.write_enable);
                hold +0.270 ss, +0.084 tt, +0.046 ff
    clocks      port skew 0.161 ns for 0.5 (clk_pix, ss); clock-pin slew 137.6 ps for 150 at tt, 0 of 10,035 over
    electrical  0 pins over 1.5 ns (worst u_cap_b0_hi.u_macro/addr0[3], 1.09 ns at ss); 0 over capacitance
    ir 0.122% VDD, 0.139% VSS;  drc, lvs, routing, gatesim, equiv, rtl, crossings: pass
    bench       16 runs pass, 6.1 s of simulation
    mutants     28 of 30 (93%), control 18 of 20 (90%);  coverage 98.3% of lines, 98.2% of branches
    figures     37,840 logic cells, cell area 641,659 um2, wire 3.909 m, power 137.8 mW (workload at tt)

``record`` wrote the base's figures to ``runs/signoff.csv``. ``signoff run signoff/alyssum_dli.toml --release -j 4`` on the same layout, started beside it with an output folder of its own, took about 2 h 20 min and read ``SIGNOFF FAIL alyssum_dli (not signed off): 29 passed; failed: antenna``, with ``record`` (18 items) among the passed checks and the same antenna net as the only failure. The project's checks ran on the same layout by hand, ``make floorplan-final check-skew-fix check-skew-bad views-sdc-bad fix-verify-bad THREADS=8``, and by the make run (``hold-area``, ``scan-check``, ``scan-sim`` and their twins). Each failing twin failed, and every check passed but one:

::

    clock skew at ss_100C_1v60, late arrival of the rising edge at the registers and SRAM clock pins
    domain  clocks           registers earliest_ns  latest_ns   skew_ns
    core    clk_core,clk_axi     5205      5.360      5.987     0.627
            earliest cap_read_address[0]$_DFF_PN0_/CLK, latest u_replay_engine.gen_grant[5].last_pointer[10]$_DFF_PN0_/CLK
    pixel   clk_pix              5235      3.788      4.234     0.446
    FAIL check_skew ss_100C_1v60 core: skew 0.627 ns over 0.600 ns

The typical and fast corners read 0.288 and 0.247 ns, 0.192 and 0.167 ns. The earliest register is the one behind the unpadded leaf: it kept its estimate (5.360 against 5.358 ns), and the latest register came 86 ps later than the estimate. The routed check would not have seen it, since it reads setup, hold, slew and capacitance but not the spread. ``floorplan-final`` passed (outline 3,576.0 x 1,800.6 um), ``hold-area`` 790 cells (1.23%), ``scan-check`` 4 x 1,308 to 1,309 pixel flops and 4 x 1,200 core flops, ``scan-sim`` 0 mismatches. The worst paths of every mode and corner are in ``runs/m1_paths.txt``, and the routed layout in ``runs/routed_m1.png``.

Trial ``t1`` ran the ECO's own route script (``flow/eco_route.tcl``, one antenna pass) on ``m1``'s final base outside make, at 4 threads, with the sign-off command's antenna report as its list. It took the wires off the one net, found no violation in the jumper step on the new global route, and routed the net again in 14 minutes, most of it in restarts on a reset pin without an access point (DRT-1231), which the script routes again. It left 0 markers and 0 antenna nets, and ``signoff run --only antenna`` on that database passed. The layout of ``t1`` is not used further.

Two fixes followed from this run; trial ``t2`` and run ``p1`` below judged them, and they were made in a different way from the one first planned.

Run m1: the ECO
---------------

The same make run built the ECO on ``m1``'s base with its existing patch and limits, in 1 h 25 min to its GDS. The repair sessions added 615 cells and took 5,253 nets up. The route passes ran as follows (markers, then nets over the antenna ratio)::

    pass 1: 5,251 nets routed, 4,205 markers, 99 antenna nets
    pass 2: 2,442 nets routed (at the markers), 0 markers, 5 antenna nets
    pass 3: the 5 antenna nets routed again, with jumpers; 0 markers, 0 antenna nets

The ECO's sign-off found no antenna net, the base's one included; its passes route again every net that their own check lists. The second slow-corner repair routed 36 nets in three passes (81, 24 and 0 markers), and the routed check met every figure in its first reading::

    eco verify: margins setup 0.203 ns at the slow corner (aim 0.120), slew slack 0.035 ns (aim 0.150)
    eco verify: PASS, every figure meets its limit after 0 rounds

``eco-check`` passed (888 of 108,694 base instances moved, 0.82%; macros, pass-through registers and clock tree unchanged) and ``eco-hold-area`` passed (792 hold cells, 1.21%), and each failing twin failed.

The ECO's sign-off command of the make run stopped as the base's did. ``make eco-signoff-command SIGNOFF_FLAGS=--record ECO_SIGNOFF_JOBS=5`` on the same build took 1 h 40 min beside the other sign-off runs and read::

    SIGNOFF PASS alyssum_dli_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    slack       setup +0.201 ns at ss_100C_1v60 (cap_read_address[0] to u_capture_writer.write_pointer[10]);
                hold +0.221 ss, +0.063 tt, +0.024 ff (60 ps uncertainty)
    clocks      port skew 0.162 ns for 0.5 (clk_pix, ss); clock-pin slew 138.1 ps for 150 at tt
    electrical  0 pins over 1.0 ns (worst u_cap_b1_lo.u_macro/addr0[7], 0.711 ns at ss); 0 over capacitance
    antenna     0 nets;  ir 0.122% VDD, 0.139% VSS;  drc, lvs, routing, frozen, equiv: pass
    figures     cell area 654,841 um2, wire 3.952 m, power 138.2 mW (workload at tt)

``record`` wrote the ECO's figures to ``runs/signoff.csv``. ``signoff run signoff/alyssum_dli_eco.toml --release -j 4``, started beside it with an output folder of its own, took 2 h 28 min and read ``SIGNOFF PASS alyssum_dli_eco: 31 passed; not applicable: rebuilt, levels, faults``, with ``record`` (18 items) passed. The worst paths of every mode and corner are in ``runs/m1_eco_paths.txt``.

What went wrong in the run
--------------------------

- ``SIGNOFF_FLAGS="--record --release"``: the command refuses the two flags together, so both sign-off commands of the make run stopped at once. They were run again on the same build, as above.
- A by-hand make of the project checks, started in the run's folder without ``THREADS=8``, took the default of 4 threads as a changed input and redid the floorplan and power grid stages before it was stopped in placement. The placed database and everything after it are the run's own. The two stages' stamps were set back to 8 threads and their dates to before the placed database, so that make takes the layout as built.
- When the ECO was done, the make run's ECO sign-off and its ECO views entered the ECO's stages at the same moment, and both rewrote the ECO's input stamp through one shared temporary file. The stamp changed, and make started the ECO again. It was stopped in its second repair session, after it had written the first session's database again, which nothing read afterwards, so the ECO's routed layout in ``eco/final`` is the one built at first. ``flow/stamp.sh`` now gives each writer its own temporary file. The ECO's checks and views were then run by hand on the same build, and no stage was redone.

Trial t2: the fix stage on m1's route
-------------------------------------

``t2`` ran the fix stage of a3e25f3 in a copy of ``m1``'s build folder, whose stages up to the route are those of every later commit in content. Its slow session, with a first form of the capture-leaf pads, padded the same leaves as ``m1``; scratch sessions of the final form beside it read the figures in the specification's section on the skew pads (core registers from 5.530 to 5.901 ns on estimates after the pads, against 5.358 to 5.901 ns, and worst setup slack 0.110 ns after them, against 0.097 ns). ``fix/slow/skew_pads.rpt`` lists what the rescue tried::

    clock_pad_209279/X          0.393  0.097  sky130_fd_sc_hd__clkdlybuf4s15_2  none
        with sky130_fd_sc_hd__clkdlybuf4s15_2  capture leaf clock_pad_2029461/X at 5.672 ns, launched slack 8.989694, for sky130_fd_sc_hd__clkdlybuf4s15_2
        with sky130_fd_sc_hd__clkbuf_1         capture leaf clock_pad_2029461/X at 5.672 ns, launched slack 8.989694, for sky130_fd_sc_hd__clkbuf_1
    clock_pad_209279/X                 0.097  sky130_fd_sc_hd__clkdlybuf4s15_2  sky130_fd_sc_hd__clkbuf_2   with 2 capture leaves
        capture leaf clock_pad_2029461/X                             sky130_fd_sc_hd__clkbuf_2
        capture leaf clkbuf_leaf_82_clk_core_regs/X                  sky130_fd_sc_hd__clkbuf_2

The longer cells would have put ``u_cap_b0_hi.write_enable``'s clock more than 0.05 ns after the latest register. ``t2``'s own route of the fix stage left, as in ``m1``, one net over the ratio after the three diode rounds (``u_lane_deskew_7.delay_line[7]``, 432.74 for 400 on met1, at the SCD pin of ``delay_line[132]``). Its two jumper rounds took the net's wires off and routed it globally again, but ``repair_antennas -jumper_only`` found no violation on that global route (``GRT-0012 Found 0 antenna violations``), and the detailed route made the same wires. The jumper rounds were then replaced by a diode at each pin still over the ratio: in a scratch session on ``t2``'s routed layout the diode went in 2.7 um from the flop, the net was routed again (with one restart on a reset pin without an access point), and ``check_antennas`` read 0 nets, with 0 markers.

Run p1
------

``p1`` began as ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` of a3e25f3 from an empty build folder, beside the lock. Synthesis to the route stage repeated ``m1`` exactly (37,840 logic cells; the route stage's database and the fix stage's slow session read the same figures as ``m1``'s), and the fix stage ended with one antenna net after the jumper rounds, as in ``t2``. The make run was stopped in the base's views, the diodes at pins went in as 5a768b5, and ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again in the same build folder at 5a768b5: make found the inputs of every stage up to the route unchanged in content, and made again the fix stage and everything after it. The base's sign-off command then failed on ``antenna`` alone, for the pending row of the one net, which no longer failed (``nothing fails under the pending row alyssum_dli:antenna:nets: remove the row``). It was stopped, the row was taken out in 4bfc254, and the base's sign-off command was run again at 4bfc254 by ``make signoff-command SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``; the ECO's sign-off command of the make run went on, since the row did not name it. 4bfc254 differs from 5a768b5 only in ``signoff/pending``, and from a3e25f3 in ``flow/fix_route.tcl``, the specification and the pending file. So ``p1`` is not one make run from an empty build folder: its stages up to the route were made from empty at a3e25f3, whose inputs to them are those of 4bfc254.

The fix stage of 5a768b5 took 32 minutes (slow, typical and fast sessions 110, 43 and 48 s, the route 26 min, the routed check 84 s). It padded 418 early leaves, among them ``clock_pad_209279/X`` with its two capture leaves, and its route left 0 overflow, 0 markers and, after the three diode rounds and one round of diodes at pins, 0 antenna nets. The routed check met every corner in its first reading, with no repair::

    slow     setup 0.130 ns, hold 0.262 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    typical  setup 3.275 ns, hold 0.088 ns, 0 pins over the slew limit, 0 over the capacitance limit: met
    fast     setup 3.916 ns, hold 0.047 ns, 0 pins over the slew limit, 0 over the capacitance limit: met

The worst clock gate is ``u_replay_engine.u_address_gate`` at +0.241 ns (clock at 3.387 ns). ``check-skew-fix`` passed at every corner::

    corner          core (clk_core, clk_axi)          pixel (clk_pix)
    ss_100C_1v60    5.505 to 5.981 ns, 0.476 ns       3.786 to 4.235 ns, 0.449 ns
    tt_025C_1v80    0.251 ns                          0.247 ns
    ff_n40C_1v95    0.168 ns                          0.167 ns

The earliest core register is now ``u_capture_writer.read_b0_hi[12]``, and the latest is still ``u_replay_engine.gen_grant[5].last_pointer[10]``. ``floorplan-final`` passed (utilization 44.4% at the floorplan, outline 3,576.0 x 1,800.6 um), ``hold-area`` 790 cells (1.23%), ``scan-check`` 4 x 1,308 to 1,309 pixel flops and 4 x 1,200 core flops, ``scan-sim`` 0 mismatches on all eight chains; ``check-skew-bad``, ``hold-area-bad``, ``scan-check-bad``, ``scan-sim-bad`` (chain 2 alone, 729 mismatches), ``views-sdc-bad`` and ``fix-verify-bad`` each failed as they must. The routed layout is ``runs/routed_p1.png``.

The ECO on this base took 57 minutes to its routed check. Its table of timing (``eco/summary.txt``) reads setup +0.130 ns before and +0.052 ns after at the slow corner, hold +0.013 ns after at the fast corner, and 1,710 pins over the 1.0 ns transition limit before (worst 1.335 ns) and none after, with 0.015 ns of slew slack::

    eco verify: margins setup 0.052 ns at the slow corner (aim 0.120), slew slack 0.015 ns (aim 0.150)
    eco verify: PASS, every figure meets its limit after 0 rounds

The check repairs only while a figure misses its limit, so the margins under their aims were left as they were. ``eco-check`` passed (884 of 108,696 base instances moved, 0.81%, 1,749 resized, 1,119 added; 8 macros, 608 pass-through registers and the clock tree's 2,569 nets and 2,970 cells unchanged), ``eco-hold-area`` passed (791 hold cells, 1.21%), and each failing twin failed.

The base's sign-off command at 4bfc254 (``make signoff-command SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``) ran beside the ECO's and the two ``--release`` runs and read::

    SIGNOFF PASS alyssum_dli: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    slack       setup +0.128 ns at ss_100C_1v60 (cap_read_address[0] to u_cap_b0_hi.write_enable);
                hold +0.267 ss, +0.085 tt, +0.046 ff
    clocks      port skew 0.164 ns for 0.5; clock-pin slew 137.5 ps for 150 at tt
    electrical  0 pins over the limits;  antenna 0 nets;  ir 0.139%;  drc, lvs, routing, gatesim, equiv, rtl, crossings: pass
    bench       every run passes, 6.5 s of simulation
    mutants     28 of 30 (93%), control 18 of 20 (90%);  coverage 98.3% of lines, 98.2% of branches
    figures     37,840 logic cells, cell area 641,672 um2, wire 3.909 m, power 137.8 mW (workload at tt)

``record`` wrote the base's 16 figures to ``runs/signoff.csv``. The ECO's sign-off command of the make run (``-j 6``, with ``--record``) read::

    SIGNOFF FAIL alyssum_dli_eco (not signed off): 29 passed; failed: routing; not applicable: rebuilt, levels, faults, record
    ERROR routing      5 of 6 items passed, 4620 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 272 STEP 6614 ;; see .../signoff/eco/routing/tile46-1.log

The kernel log of that time reads ``Out of memory: Killed process 24637 (openroad.bin) ... anon-rss:8969144kB``: the check's routing session of one tile was killed for want of memory while the base's and the ECO's sign-off commands and both ``--release`` runs shared the machine (47 GB). It says nothing of the layout, and it is not listed as pending. The other checks passed: setup +0.050 ns at ss_100C_1v60 (``cap_read_address[0]`` to ``u_capture_writer.write_pointer[10]``), hold +0.227 ss, +0.053 tt, +0.012 ff with 60 ps of uncertainty, port skew 0.158 ns, clock-pin slew 138.8 ps, no pin over 1.0 ns, 0 antenna nets, drc, lvs, frozen and equiv clean, cell area 654,752 um2, wire 3.954 m, power 138.2 mW. ``record`` wrote the ECO's figures to ``runs/signoff.csv``. ``signoff run signoff/alyssum_dli_eco.toml --only routing -j 2`` on the same layout, started once the base's command had ended, read ``PASS routing 6 of 6 items passed, 383 s`` and ``SIGNOFF PARTIAL``; the full command was not run again, for want of time. The worst paths of every mode and corner are in ``runs/p1_paths.txt`` (base) and ``runs/p1_eco_paths.txt`` (ECO).

``signoff run signoff/alyssum_dli.toml --release -j 4`` and ``signoff run signoff/alyssum_dli_eco.toml --release -j 4`` ran on the same layouts, each with an output folder of its own, from 01:50, beside the two sign-off commands. When this record was written, 2 h 10 min later, the base's run had passed 10 checks (lock, design, size, structure, equiv, grid, crossings, placement, drc, macros) and the ECO's 11 (lock, design, size, structure, equiv, frozen, antenna, lvs, drc, placement, crossings), with none failed; neither had ended, and their results are not recorded.

What went wrong in run p1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The jumper rounds of a3e25f3 did not clear the antenna net (trial ``t2`` showed it too late to stop the run), so the make run was stopped and the fix stage made again at 5a768b5 in the same build folder.
- ``signoff/pending`` still held the base's antenna row, which the sign-off command fails once nothing fails under it; the base's command was stopped and run again at 4bfc254.
- Four sign-off runs side by side ran the 47 GB machine out of memory, and the kernel killed the ECO's routing check. At most two should run together.
