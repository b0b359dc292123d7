Deskew window sizing
====================

The plan sets ``DESKEW_WINDOW`` from the first synthesis. The RTL at commit e405784 was synthesized with the flow's synthesis stage (``make synth DESKEW_WINDOW=N``, Yosys with ``read_slang``, ABC mapping at the ss_100C_1v60 corner), once for each window below. Logic cells leave out buffers, clock buffers and ties. Area is the synthesized cell area plus the eight macros (2,276,284 um2).

.. list-table::
   :header-rows: 1

   * - ``DESKEW_WINDOW``
     - Logic cells
     - All cells
     - Area (um2)
   * - 16
     - 33,300
     - 35,115
     - 2,662,243
   * - 19
     - 36,018
     - 37,941
     - 2,691,671
   * - 20
     - 36,941
     - 38,894
     - 2,701,290
   * - 21
     - 38,210
     - 40,240
     - 2,711,059
   * - 22
     - 39,212
     - 41,316
     - 2,721,209

Each word of window adds about 900 logic cells, almost all in the eight ``lane_deskew`` units (a delay-line stage and a correlator with its 11-bit counter each). A window of 19 comes to 36,018 cells, 18 from the planned 36,000, so the RTL's default is 19. The synthesized cell area at 19 is 0.415 mm2, which with the macros and 44% utilization gives a core of about 6.12 mm2.

An odd window puts the reference 9 words behind link 0 lane 0 and leaves 9 words of reach on each side. The unit bench of the deskew at 8, 16 and 24 was run again at 19 with skews from -9 to +9: every lane got its expected delay and all eight outputs lined up. Its case of a constant lane with a one-word window came out failed rather than ambiguous at 19, because whether a constant word equals the single reference word depends on the PRBS7 phase, which moves with the window. The design's rule (none matched is failed, more than one is ambiguous) held in every case.
