Release 1.1: closure runs of the base
=====================================

Release 1.1 changes the RTL in two places and the fix stage and the ECO in their last steps, for the two margins that the clean rebuild of release 1.0 (run ``b1``) moved across zero. The two runs below judged the changes on the base at the fix stage and at sign-off. Both ran in clones beside the sign-off lock, from empty build folders, on the machine that built ``c9``.

* ``g1``: the RTL of 4c8def0 (grant clock gate enables from flops) with the flow of 8642ee6, ``make fix THREADS=4``.
* ``g2``: the RTL, bench and flow of 5c5d175 (the release count of ``injection_select`` as well, and the fix stage's padding limit and routed check), ``make fix views THREADS=8``, then ``make -k -j2 signoff-command signoff-scripts signoff-scan THREADS=8 SIGNOFF_JOBS=6``. Its fix scripts differ from those of later commits only in comments.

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

Synthesis gave 37,626 logic cells in ``g1`` (37,916 in ``c9``) and 38,032 in ``g2``, whose release count, refusal toggle and wider settings word add 12 flops.

Fix stage at the slow corner
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60
     - ``c9``
     - ``g1``
     - ``g2``
   * - setup after the tree, placement estimates
     - +0.077 ns
     - +0.363 ns
     - +0.046 ns (``next_frame_base[27]``, the frame base adder)
   * - setup at the route stage, extracted
     - -0.097 ns
     - -0.063 ns (``u_capture_writer.write_pointer[1]``)
     - +0.095 ns
   * - delay cells ahead of early leaves
     - 369
     - 277
     - 278, 3 of them shorter for setup
   * - setup after the fix stage, extracted
     - +0.118 ns
     - +0.187 ns
     - +0.105 ns (``cap_read_address[0]`` to ``u_capture_writer.room``)
   * - hold after the fix stage, extracted, slow / typical / fast
     - not read apart
     - +0.316 ns at slow
     - +0.186 / +0.115 / +0.054 ns
   * - routed check rounds
     - not in the flow
     - not in the flow
     - 1 check, ``result met``, no repair
   * - skew, core and pixel (``check-skew-fix``)
     - 0.382 and 0.368 ns
     - 0.402 and 0.482 ns
     - 0.506 and 0.404 ns
   * - antenna nets after the fix stage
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

Not run
-------

The ECO was not built on ``g2``'s base. It takes about two and a half hours with its sign-off, which did not fit in the same working session. The routed check of the ECO was tried only on the layout of run ``e7`` and on tightened limits. No ``--release`` run was made on either configuration of release 1.1.

Run times of ``g2`` at 8 threads: synthesis under a minute, placement 9 min, tree 1.5 min, route 31 min, fix stage 20 min with its routed check, sign-off command about 40 min.
