Runs
====

Each row is one run of the flow that decided something. Timing is at ss_100C_1v60 in the functional mode. Placement rows use placement parasitics and ideal clocks, and no timing repair. Figures that rest on the SRAMs' typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS / TNS (ns)
     - clk_pix WNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - ripple carry chains
     - RTL of e405784
     - placement
     - -2.70 / -17.34
     - not read
     - not run
     - not read
     - not run
     - 0.42
     - place_first_rtl
   * - Kogge-Stone carry chains
     - RTL between e405784 and d150647
     - placement
     - -0.73 / -2.40
     - +1.94
     - not run
     - 211 tiles
     - not run
     - 0.50
     - place_first_rtl
   * - adders of the replay base and capture room split, clean checkout
     - cd5db32
     - placement
     - -0.61 / -1.04
     - +0.47
     - not run
     - 431 tiles
     - not run
     - 0.51
     - place_first_rtl
   * - next grant index registered, clean checkout (CI)
     - 328961a
     - placement
     - +0.41 / 0
     - +0.77
     - not run
     - 286 tiles
     - not run
     - 0.51
     - place_first_rtl
   * - pass-through pins at 1.84 um on met2 and met4 (fp2, and the CI run of af40ac3 with the same figures)
     - af40ac3
     - placement
     - +0.53 / 0
     - +0.75
     - not run
     - 164 tiles
     - not run
     - 0.51
     - place_first_rtl
   * - clock tree and global route on the floorplan of af40ac3 (fp2), scripts in progress
     - af40ac3 with uncommitted stage scripts
     - global route (detailed route stopped by a script error)
     - -0.73 / -24.66 at global route before repair
     - not read
     - -1.34 ns slow, -2.14 ns fast at global route before repair
     - 0
     - not run
     - not read
     - backend_first_try
