Release 1.1: closure runs
=========================

Release 1.1 changes the RTL in two places and the fix stage and the ECO in their last steps, for the two margins that the clean rebuild of release 1.0 (run ``b1``) moved across zero. The first two runs below judged the changes on the base at the fix stage and at sign-off, and ``h1`` is the one ``make signoff`` of both revisions. All three ran in clones beside the sign-off lock, from empty build folders, on the machine that built ``c9``.

* ``g1``: the RTL of 4c8def0 (grant clock gate enables from flops) with the flow of 8642ee6, ``make fix THREADS=4``.
* ``g2``: the RTL, bench and flow of 5c5d175 (the release count of ``injection_select`` as well, and the fix stage's padding limit and routed check), ``make fix views THREADS=8``, then ``make -k -j2 signoff-command signoff-scripts signoff-scan THREADS=8 SIGNOFF_JOBS=6``. Its fix scripts differ from those of later commits only in comments.
* ``h1``: ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` of 5ae2ac5 (the RTL of a887bc7, with the review fixes of ``injection_select``), then ``signoff run --release`` on both configurations of its layouts.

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
