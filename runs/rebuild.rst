Clean rebuild of release 1.0
============================

Run ``b1`` is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6`` on a clean checkout of 8642ee6, beside the sign-off lock, from an empty build folder, on another machine of the same kind as the one that built runs ``c9`` and ``e7``. It took 2 h 54 min and ended with make errors in both sign-off commands. Its figures below are as that run reported them. Its logs and databases are not kept here.

::

    SIGNOFF FAIL alyssum_dli (not signed off): 29 passed; failed: slack
      setup/func/ss_100C_1v60  -0.10992 ns, rep_read_address[1]$_DFFE_PN0P_/Q to
      u_replay_engine.gen_grant[0].u_last_gate.u_cell/GATE; 2 of 20452 endpoints miss, by 0.2118 ns in all
    SIGNOFF FAIL alyssum_dli_eco (not signed off): 30 passed; failed: electrical
      slew/func/ss_100C_1v60  4 pins over; worst _34655_/B2 1.012 ns (at most 1), _36114_/A 1.012 ns
      (one net, driven by settings_data[9]$_DFF_PN0_/Q, also to replay_played[13]$_DFFE_PN0P_/SCD)

Every project check passed, and each failing twin failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``b1``
     - Run ``c9`` (base) and ``e7`` (ECO)
   * - ``check-skew-fix``, slow corner
     - core 0.387 ns, pixel 0.383 ns
     - core 0.382 ns, pixel 0.368 ns
   * - ``hold-area``
     - 782 cells, 1.23%
     - 770 cells, 1.21%
   * - ``eco-check``
     - 868 base instances moved, 0.80%
     - 852, 0.79%
   * - ``eco-hold-area``
     - 1.20%
     - 1.19%
   * - route stage
     - 9 antenna nets, 3,871,561 um of wire
     - 12 antenna nets, 3,869,701 um of wire
   * - sign-off setup at ss_100C_1v60
     - -0.110 ns (2 endpoints)
     - +0.118 ns

``floorplan-final``, ``scan-check``, ``scan-sim`` and the SDC read-back of the views passed as well.

Cause
-----

The layout left ``c9``'s by the route stage, so a rebuild does not repeat ``c9`` on every machine. Runs repeat exactly only on one machine at one thread count. The sign-off of release 1.0 rested on two small margins that the rebuild moved across zero.

* Base setup. The launch register sits on leaf ``clkbuf_leaf_150_clk_core_regs`` at 5.689 ns, behind 1.43 ns of the fix stage's padding (``clock_pad_1239457``, a ``clkdlybuf4s50_1`` of 0.976 ns, ``clock_pad_79510129`` and ``clock_skew_buffer_5411699``). The grant clock gate's CLK arrives at 3.742 ns. The data path is 9.57 ns through 17 cells, two ``maj3`` stages of the address compare and a ``nor3`` at the end, and the gate's setup time is 0.458 ns. The fix stage read +0.105 ns at ss before its work, -0.157 ns after its skew padding (364 delay cells ahead of early leaves), +0.013 ns on estimates after ``repair_timing`` resized 3 cells, and -0.109 ns once routed and extracted. Nothing checked or repaired after that route. In ``c9`` the same gate's path had +0.118 ns.
* ECO slew. The ECO's last repair round lands its slew figures near the 1.0 ns limit on estimates, and its last route passes are not followed by a check. In the rebuild one net came out at 1.012 ns.

What follows from it is taken up in release 1.1: the grant clock gates take their enables from flops (specification, RTL freeze), the fix stage pads a leaf only where the paths launched from it can afford the delay, and the fix stage and the ECO end by reading their own extraction at every corner and repairing what misses.
