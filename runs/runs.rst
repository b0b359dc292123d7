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
   * - x1: the backend runs' clock tree database routed and signed off, no scan chains
     - stage scripts of the working tree after 38b86f1
     - GDS and a full sign-off run
     - -0.39 / -5.57 (sign-off, 33 endpoints, worst on a crossing's bound)
     - not read
     - -0.037 ns fast, -0.151 ns removal slow (sign-off)
     - 0
     - 0 router markers, 21 npc.2 (sign-off drc), 208 antenna nets
     - 0.67 (sign-off)
     - first_pass
   * - r1: scan stitched after the placement without pins
     - 124382f to b6f3371
     - global route (stopped after 15 minutes without converging)
     - +0.06 / 0 after the clock tree (-3.21 before the test inputs' setup was left out of repair)
     - not read
     - +0.05 ns slow, +0.04 ns fast after the clock tree and hold stages
     - 3,811 tiles at placement
     - not run
     - not read
     - first_pass
   * - r2: scan stitched after the timing-driven placement
     - 62bf79b
     - route stage, stopped in antenna repair (DPL-0017)
     - +0.07 / 0 after the clock tree; -1.83 / -48.06 at global route before repair
     - met at placement
     - +0.05 ns slow, +0.04 ns fast after the clock tree and hold stages
     - 56 tiles at placement, 0 at global route
     - not run
     - not read
     - first_pass
   * - r2, rebuilt from the same scripts, route stage again
     - 38354d6
     - global route, stopped on 95 overflowing tracks
     - as r2
     - as r2
     - as r2
     - 95 tracks (86 on met3)
     - not run
     - not read
     - first_pass
   * - r2 to GDS: route stage with the fences dissolved, 60 rounds of rip-up and slew repair at global route
     - 3097cdb
     - GDS, views and a full sign-off run
     - -0.18 / -0.37 (sign-off, 4 endpoints, SRAM read data, estimate)
     - met
     - -0.275 ns slow, -0.249 ns typical, -0.158 ns fast; -0.731 ns shift removal (sign-off)
     - 0
     - 0 router markers, 15 npc.2 (sign-off drc), 32 antenna nets
     - 0.65 (sign-off)
     - first_pass
   * - c1: make signoff from a clean checkout
     - a262448
     - hand-off views; stopped as the sign-off command started
     - not read
     - not read
     - not read
     - 0 at global route
     - 0 router markers, 35 antenna nets
     - not read
     - post_route_fix
   * - f1, f2: fix stage on the layout of r2, three detailed routes, then one
     - working tree before 1be3ec8 and 3f0e4ca
     - fix stage (f1 stopped on DRT-1231 restarts)
     - f2: -0.27 / -0.45 in the stage's own report
     - not read
     - f2: -0.146 ns slow in the stage's own report
     - not read
     - f2: 0 router markers, 18 antenna nets, 841 slew pins
     - not read
     - post_route_fix
   * - c2: fix stage with a new global route
     - 3f0e4ca
     - fix stage, stopped in the antenna round (DRT-0352)
     - not read
     - not read
     - not read
     - 43 tracks in the fix stage's global route
     - 0 router markers before the antenna round
     - not read
     - post_route_fix
   * - c3, c4: fix stage to the end
     - a7f6079, 1c70561
     - fix stage; c4 also the views, its sign-off stopped
     - -1.96 (c4, report_worst_slack; the stage's report_corners gave -0.33)
     - -0.32
     - -1.21 ns slow
     - 43 and 50 tracks in the fix stage's global route
     - 0 router markers, 34 and 28 antenna nets
     - not read
     - post_route_fix
   * - c5: fix stage with delay cells routed as signals
     - 1a7a7a1 (stages to route from a262448)
     - GDS, views, make signoff in full
     - -0.178 / -0.80 (sign-off, 10 endpoints)
     - -0.12 in an own report of the fix stage's database; not read apart in sign-off
     - +0.061 ns slow, -0.015 ns typical, -0.037 ns fast (sign-off)
     - 0 in the route stage and in the fix stage
     - 0 router markers, 0 sign-off DRC, 30 antenna nets
     - 0.66 (sign-off)
     - post_route_fix
   * - v1: hand-off views of c5's layout, as the base and as an ECO stand-in
     - 534159c
     - GDS and views, no sign-off
     - -0.178 / -0.78 (views report)
     - not read
     - +0.062 ns slow, -0.014 ns typical, -0.037 ns fast (views reports)
     - not run
     - not run
     - not read
     - views
   * - x1: outer channels of 150 um, write stages and read capture placed by query
     - flow of 4dc69b5 without the hop drivers, RTL of 328961a
     - placement
     - -0.012 / -0.012
     - +0.88
     - not run
     - 22 tiles
     - not run
     - not read
     - closure
   * - x2: x1 and a buf_8 on each pass-through hop
     - 4dc69b5, RTL of 328961a
     - placement
     - -0.062 / -0.100
     - +0.56
     - not run
     - 22 tiles
     - not run
     - not read
     - closure
   * - x2a to x2e: clock tree variants on x2's placement
     - flow of 4dc69b5 to afce17a
     - clock tree
     - core skew 0.91 (a), 0.48 (b, c), 0.92 (d), 0.52 (e, SRAM clock pins counted) at the slow corner
     - pixel skew 0.25 to 0.29
     - not read
     - not run
     - not run
     - not read
     - closure
   * - x2b: route stage on x2b's tree
     - route stage of d060951
     - route
     - +0.016 (extracted); -0.121 at global route after repair
     - not read apart
     - -0.280 ns slow (extracted, before the fix stage)
     - 0
     - 0 router markers, 133 antenna nets (122 of them pass-through hops)
     - not read
     - closure
   * - e1: ECO revision on the layout of c5
     - b6f7497
     - ECO to GDS, its sign-off in full
     - -0.833 / -10.11 (sign-off, 17 endpoints)
     - not read apart
     - +0.161 ns slow, +0.034 ns typical, +0.020 ns fast (own report, 60 ps uncertainty)
     - 13 tracks in the ECO's global route
     - 0 router markers, 0 sign-off DRC, 15 antenna nets
     - 0.69 (sign-off)
     - eco
   * - e2: ECO with the diodes of rerouted nets removed
     - 680be58
     - ECO routing session, crashed in antenna repair
     - -4.26 (own report of the detailed layout before antenna repair)
     - not read apart
     - +0.096 ns slow (same layout)
     - 10 tracks in the ECO's global route
     - 0 router markers, 566 antenna nets
     - not read
     - eco
   * - c6: make signoff of the port-stage RTL and the new floorplan
     - 451e738
     - placement, stopped: the die grew to 6,457,100 um2
     - -0.046 / -0.046 (placement)
     - +0.67
     - not run
     - 18 tiles
     - not run
     - not read
     - closure
   * - c7: make signoff with the hop repeaters
     - 4c6853e
     - route stage, stopped in its second antenna round
     - +0.073 after the tree stage's repair; -0.170 at global route after repair
     - not read apart
     - +0.059 slow after the tree stage, +0.015 fast after the hold stage
     - 0
     - not reached
     - not read
     - closure
   * - c7b: c7's stages to hold, then one antenna round before the detailed route
     - b0d06e8
     - route stage; stopped in the fix stage's detailed route after its antenna round
     - +0.221 (route stage, extracted)
     - not read apart
     - +0.092 ns slow (route stage)
     - 0
     - 0 router markers, 57 antenna nets (sign-off of the route stage's layout)
     - not read
     - closure
   * - c7c: c7b with the antenna reroute bounded
     - ee046bd
     - route stage, stopped in its detailed route
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
     - closure
   * - c8: make signoff from an empty build folder, pass-through repeaters as buf_8
     - 4a818cf to the route stage; a7675df from the fix stage on
     - full sign-off and the ECO; SIGNOFF FAIL on 6 antenna nets and on stale pending rows
     - +0.118 (sign-off)
     - not read apart
     - +0.055 ns fast, +0.074 typical, +0.225 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs); 6 antenna nets
     - 0.637
     - closure
   * - c9: make signoff from an empty build folder, three antenna rounds in the fix stage
     - c0094b6, moved to 6ad695c during the run (ECO files only)
     - full sign-off of the base: SIGNOFF PASS; the ECO still routing at the commit of this row
     - +0.118 (sign-off)
     - not read apart
     - +0.054 ns fast, +0.074 typical, +0.217 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.637
     - closure
   * - e3: ECO revision on the layout of c8
     - a7675df
     - ECO to GDS; its sign-off stopped in DRC, after every other check but record and goals
     - +0.095 (own report after the ECO)
     - not read apart
     - +0.204 ns slow, +0.053 ns typical, +0.027 ns fast (own report, 60 ps uncertainty); sign-off hold passed
     - 0 in the ECO's global route
     - LVS and routing passed; DRC not finished; 1 antenna net (a clock net of the base); 2,291 router markers in the ECO's own route summary, read later
     - not read
     - eco
   * - e4: ECO revision on the layout of c9
     - 6ad695c
     - ECO detailed route, stopped in its first antenna round by the end of the session
     - not timed
     - not read apart
     - not timed
     - 0 in the ECO's global route
     - 4,292 router markers that 64 iterations did not clear; 98 antenna nets
     - not read
     - eco
   * - c9 release check
     - baa4efb (base unchanged since c9)
     - ``signoff run signoff/alyssum_dli.toml --release`` on c9's layout: SIGNOFF PASS, 30 checks, ``record`` included
     - +0.118 (sign-off)
     - not read apart
     - +0.054 ns fast, +0.074 typical, +0.217 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.637
     - closure
   * - e5: ECO in route passes on the layout of c9
     - d87c87d
     - ECO to GDS in four route passes; sign-off stopped after 9 passing checks, with 20 pins over 1.0 ns in the own report
     - +0.010 (own report after the ECO)
     - not read apart
     - +0.194 ns slow, +0.067 ns typical, +0.018 ns fast (own report, 60 ps uncertainty)
     - 0 in each pass's global route
     - 0 router markers and 0 antenna nets after pass 4
     - not read
     - eco
   * - e6: second ECO repair round on e5's route
     - f4dfd45 (its new recipes run by hand)
     - ECO to GDS and views; sign-off of ``alyssum_dli_eco``: SIGNOFF PASS, 30 checks
     - +0.084 (sign-off)
     - not read apart
     - +0.195 ns slow, +0.066 ns typical, +0.021 ns fast (sign-off, 60 ps uncertainty)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.650 (``eco-hold-area``)
     - eco
   * - e6 release check
     - 08c7820 (ECO unchanged since e6)
     - ``signoff run signoff/alyssum_dli_eco.toml --release`` on e6's layout: SIGNOFF PASS, 31 checks, ``record`` included
     - +0.084 (sign-off)
     - not read apart
     - +0.021 ns fast (sign-off, 60 ps uncertainty)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.650 (``eco-hold-area``)
     - eco
   * - e7: the ECO in one make run on c9's layout
     - 08c7820 (ECO scripts of f4dfd45)
     - ``make eco-signoff views-eco``: ECO, GDS, sign-off of ``alyssum_dli_eco`` (SIGNOFF PASS, 31 checks, ``record`` matched), own checks and views; database byte-identical to e6's
     - +0.084 (sign-off)
     - not read apart
     - +0.021 ns fast (sign-off, 60 ps uncertainty)
     - 0 in each pass's global route
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.650 (``eco-hold-area``)
     - eco
   * - e7 make signoff
     - cd5449c (scripts, constraints and RTL as in e7)
     - ``make -j2 signoff`` in e7's build folder, every stage up to date by content: base views again, both sign-off commands and every own check with its twin; SIGNOFF PASS for ``alyssum_dli`` (30 checks) and ``alyssum_dli_eco`` (31), ``record`` matched in both
     - +0.118 base, +0.084 ECO (sign-off)
     - not read apart
     - +0.054 ns base (40 ps), +0.021 ns ECO (60 ps), fast corner (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.637 base, 0.650 ECO
     - eco
   * - b1: clean rebuild of release 1.0 on another machine of the same kind
     - 8642ee6
     - ``make -j2 signoff`` from an empty build folder: SIGNOFF FAIL for ``alyssum_dli`` (setup) and ``alyssum_dli_eco`` (4 pins at 1.012 ns for 1.0)
     - -0.110 / -0.212 (sign-off)
     - not read here
     - not read here (the sign-off reports name setup and slew only)
     - not read here
     - clean (sign-off drc, lvs, routing, antenna passed); 9 antenna nets at the route stage
     - not read here
     - rebuild
   * - g1: grant clock gate enables from flops
     - RTL of 4c8def0, flow of 8642ee6
     - ``make fix THREADS=4`` from an empty build folder
     - +0.187 / 0 (fix stage, extracted)
     - not read apart
     - +0.316 ns slow (fix stage)
     - 0
     - 0 router markers, 0 antenna nets (fix stage)
     - not read
     - release_1_1
   * - g2: release count, padding limit and routed check
     - RTL, bench and flow of 5c5d175
     - ``make fix views`` from an empty build folder, then the sign-off command and every project check: SIGNOFF FAIL on ``record`` alone (excepted endpoints 1,088 for 1,080 recorded from c9), 29 checks passed
     - +0.106 / 0 (sign-off)
     - not read apart
     - +0.052 ns fast, +0.112 typical, +0.357 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.635
     - release_1_1
   * - h1: one make signoff of both revisions, base
     - 5ae2ac5
     - ``make -j2 signoff SIGNOFF_FLAGS=--record`` from an empty build folder: SIGNOFF FAIL on ``record`` alone (the pending row for the excepted endpoints, with nothing left under it), 29 checks passed; with the row removed, ``--release`` on the same layout: SIGNOFF PASS, 30 checks
     - +0.285 / 0 (sign-off)
     - not read apart
     - +0.047 ns fast, +0.074 typical, +0.300 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.640
     - release_1_1
   * - h1: ECO on that base
     - 5ae2ac5
     - built by the same make run; routed check MISS (3 pins of one clock net at 1.069 ns for 1.0 ns); sign-off fails ``electrical`` and ``antenna`` (3 frozen nets)
     - +0.212 / 0 (ECO routed check)
     - not read apart
     - +0.007 ns fast, +0.032 typical, +0.291 slow (ECO routed check, 60 ps uncertainty)
     - 2 (ECO global route)
     - 0 router markers; 3 antenna nets
     - 0.654
     - release_1_1
   * - k1: tree split, copies halfway, on h1's layout
     - trial script on h1's route stage
     - fix stage's slow session up to the pads: split timed on the first read's delays (loads still 0.93 to 1.05 ns); with the delays invalidated, the far pad 0.315 ns
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_1_1
   * - k2: as k1, delays invalidated
     - trial script; a make run of it stopped in the fix stage
     - copies hang the long wire on the input net: its other branch 0.15 ns later, latest core register 5.920 ns, 521 pads
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_1_1
   * - k3: copies beside the driver
     - trial script; a make run of it stopped in the fix stage
     - no tree pin over 0.85 ns (far pad 0.476 ns), latest core register 5.766 ns; one leaf left at 5.183 ns by a short pad
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_1_1
   * - k4: k3 and a second round of pads
     - flow of 69a22bd
     - core registers 5.391 to 5.766 ns on estimates, 383 pads; the version of run i1
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_1_1
   * - j1: ECO antenna pass with jumpers, on h1's ECO pass 3
     - trial script
     - clknet_2_0_0_clk_pix_regs under the ratio; two pass-through hops still over (429.2 on met2 for 400)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_1_1
   * - j2: j1 with diodes on the pass-through hops
     - flow of 69a22bd
     - 0 router markers, 0 antenna nets in one pass
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - release_1_1
   * - i1: make signoff from the fix stage on, base
     - 388828f
     - ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a copy of h1's build folder (synthesis to route unchanged in content, so taken from h1): SIGNOFF PASS, 29 checks
     - +0.134 / 0 (sign-off)
     - not read apart
     - +0.049 ns fast, +0.074 typical, +0.299 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.640
     - release_1_1
   * - i1: ECO on that base
     - 388828f
     - built by the same make run; routed check MISS (5 pins of one detoured signal net at 1.372 ns for 1.0 ns); sign-off fails ``electrical`` alone, 29 checks passed; 0 antenna nets
     - +0.198 / 0 (sign-off)
     - not read apart
     - +0.036 ns fast, +0.042 typical, +0.325 slow (sign-off, 60 ps uncertainty)
     - 0 (ECO global route)
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.654
     - release_1_1
   * - d1: ECO repair of b79e391 on i1's ECO
     - b79e391 (ECO scripts), outside make
     - the detoured net routed afresh; ``signoff run --release``: SIGNOFF PASS, 31 checks
     - +0.198 / 0 (sign-off)
     - not read apart
     - slow +0.323 (ECO report); sign-off hold passed
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.654
     - release_1_1

   * - m1: base, release 1.1
     - f857529
     - ``make -j2 signoff THREADS=8`` from an empty build folder; sign-off command again with ``--record`` on that build: SIGNOFF FAIL on ``antenna`` alone (1 net at 432.7 for 400), 28 checks passed; ``check-skew-fix`` fails (core 0.627 ns at ss for 0.6)
     - +0.136 / 0 (sign-off)
     - not read apart
     - +0.046 ns fast, +0.084 typical, +0.270 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 1 antenna net
     - 0.642
     - release_1_1
   * - m1: ECO on that base
     - f857529
     - built by the same make run (routed check PASS in its first reading); sign-off command again with ``--record``: SIGNOFF PASS, 30 checks; ``--release``: SIGNOFF PASS, 31 checks; clock tree and so skew the base's
     - +0.201 / 0 (sign-off)
     - not read apart
     - +0.024 ns fast, +0.063 typical, +0.221 slow (sign-off, 60 ps uncertainty)
     - 0 (ECO global route)
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.655
     - release_1_1
   * - t1: ECO antenna pass on m1's base
     - f857529 (``flow/eco_route.tcl``), outside make
     - the one antenna net routed again with jumpers: 0 markers, 0 antenna nets; ``signoff run --only antenna`` passes
     - not timed
     - not read apart
     - not timed
     - 0
     - 0 markers; 0 antenna nets
     - 0.642
     - release_1_1
   * - t2: fix stage on m1's route
     - a3e25f3, in a copy of m1's build folder
     - ``make fix THREADS=8``, with scratch sessions of the slow repair and of the antenna steps: capture-leaf pads bring the core spread after the pads to 0.371 ns on estimates; the jumper rounds leave the one antenna net, a diode at its pin clears it (0 markers)
     - +0.110 after the pads (estimates)
     - not read apart
     - not timed
     - 0
     - 0 markers; 0 antenna nets after the diode at the pin
     - not read
     - release_1_1
   * - p1: base, release 1.1
     - a3e25f3 to the route stage, 5a768b5 from the fix stage, sign-off at 4bfc254
     - ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder at a3e25f3, stopped in the views, again at 5a768b5 in the same folder; sign-off command with ``--record`` at 4bfc254: SIGNOFF PASS, 29 checks; ``check-skew-fix`` passes (core 0.476 ns at ss)
     - +0.128 / 0 (sign-off)
     - not read apart
     - +0.046 ns fast, +0.085 typical, +0.267 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.642
     - release_1_1
   * - p1: ECO on that base
     - 5a768b5 (make run)
     - built by the same make run (routed check PASS in its first reading); sign-off command with ``--record``: SIGNOFF FAIL on ``routing`` alone, whose tile session was killed for memory (29 passed)
     - +0.050 / 0 (sign-off)
     - not read apart
     - +0.012 ns fast, +0.053 typical, +0.227 slow (sign-off, 60 ps uncertainty)
     - 0 (ECO global route)
     - sign-off drc and lvs clean; ``routing`` not finished; 0 antenna nets
     - 0.655
     - release_1_1
   * - p2: base, release 1.1
     - 8961b9c
     - ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder, one run: SIGNOFF PASS, 29 checks; every database from the route on equals ``p1``'s; ``check-skew-fix`` passes (core 0.476 ns at ss)
     - +0.128 / 0 (sign-off)
     - not read apart
     - +0.046 ns fast, +0.085 typical, +0.267 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.642
     - release_1_1
   * - p2: ECO on that base
     - 8961b9c (same make run)
     - routed check PASS in its first reading; sign-off command with ``--record``: SIGNOFF PASS, 30 checks
     - +0.050 / 0 (sign-off)
     - not read apart
     - +0.012 ns fast, +0.053 typical, +0.227 slow (sign-off, 60 ps uncertainty)
     - 0 (ECO global route)
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.655
     - release_1_1
   * - q1: base, mended RTL of release 1.2
     - 14f9e15
     - ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder: routed check MISS on one net's slew; sign-off SIGNOFF FAIL, 28 passed, failed ``electrical`` (1.561 ns for 1.5 on one net); ECO stopped at its legalize (DPL-0033, a fix-stage diode against a ``conb_1``)
     - +0.297 / 0 (sign-off)
     - not read apart
     - +0.018 ns fast, +0.067 typical, +0.225 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.642
     - release_1_2
   * - w1: routed check with the slew buffers, on q1's route
     - 9346b42
     - slow session with repair, routing session, slow check: 1 net buffered, met
     - +0.299 / 0 (fix stage's check)
     - not read apart
     - +0.238 ns slow (fix stage's check)
     - 0
     - 0 antenna nets
     - not read
     - release_1_2
   * - s1: base and ECO of release 1.2
     - 07c9552 (base stages), 2a13ef7 (make signoff)
     - from an empty build folder; routed check met; base SIGNOFF PASS (29, ``--record``) and ``--release`` SIGNOFF PASS (30); ECO SIGNOFF FAIL on one fast hold path (-0.0003 ns)
     - +0.431 / 0 (sign-off); ECO +0.528
     - not read apart
     - +0.020 ns fast, +0.073 typical, +0.238 slow (sign-off); ECO -0.0003 fast
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.643
     - release_1_2
   * - e8: ECO of release 1.2 on s1's base
     - 6081269 (ECO stages), fe6477f (``make eco-signoff``)
     - own build folder, ``ECO_BASE`` at s1's routed base; routed check met in round 0 (hold +0.018 ns fast); ECO SIGNOFF PASS (30, ``--record``); the sign-off of 6081269 failed only on two stale pending rows
     - +0.541 / 0 (sign-off)
     - not read apart
     - +0.016 ns fast, +0.064 typical, +0.281 slow (sign-off, 60 ps uncertainty)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.655
     - release_1_2
   * - s2: base and ECO of release 1.2, from an empty build folder
     - 843d217 (base stages), 6081269 (make signoff)
     - did not repeat s1 (logs part at the placement stage's global route); routed check met after one round; base SIGNOFF PASS (29, ``--record``, not committed); ECO ended in its second route
     - +0.299 / 0 (sign-off)
     - not read apart
     - +0.018 ns fast, +0.067 typical, +0.224 slow (sign-off)
     - 0
     - clean (sign-off drc, lvs, routing); 0 antenna nets
     - 0.642
     - release_1_2
   * - z1: ``signoff run --release`` of the ECO on e8's layout
     - b6791f3
     - ECO SIGNOFF PASS (31, ``record`` among them), on e8's build folder with s1's routed base
     - as e8
     - not read apart
     - as e8
     - 0
     - clean (sign-off drc, lvs, routing)
     - 0.655
     - release_1_2
   * - z2: ``signoff run --release`` of the base on s1's layout
     - b6791f3
     - base SIGNOFF PASS (30, ``record`` among them), on s1's build folder
     - as s1
     - not read apart
     - as s1
     - 0
     - clean (sign-off drc, lvs, routing)
     - 0.643
     - release_1_2
   * - y1: one ``make signoff`` of release 1.2 from an empty build folder
     - b6791f3
     - base and ECO in one make command; base byte for byte ``s2``'s; routed check met after one round; base SIGNOFF PASS (29, ``--record``, not committed); ECO's routed check met in round 0, ECO sign-off failed ``parasitics``, ``lvs`` and ``routing`` on two open nets at ``u_cap_b0_hi``'s address pins
     - +0.299 / 0 (sign-off); ECO +0.376 (ECO's own check)
     - not read apart
     - +0.018 ns fast, +0.067 typical, +0.224 slow (sign-off); ECO +0.032 fast (ECO's own check)
     - 0
     - base clean (sign-off drc, lvs, routing); ECO 2 open nets
     - 0.642
     - release_1_2
   * - y2: ``make signoff`` of 3971823 (ECO open check) in y1's build folder
     - 3971823
     - base stages up to date from y1 (same inputs), views redone, ECO made again with the open check: pass 2 left the same two nets open, pass 3 routed them again; routed check met in round 0; base SIGNOFF PASS (29, ``--record``, base rows committed at 2c4ea2f); ECO SIGNOFF PASS (30, ``--record``)
     - +0.299 / 0 (sign-off); ECO +0.375 (sign-off)
     - not read apart
     - +0.018 ns fast, +0.067 typical, +0.224 slow (sign-off); ECO +0.033 fast, +0.051 typical, +0.299 slow (sign-off, 60 ps uncertainty)
     - 0
     - base clean (sign-off drc, lvs, routing); ECO clean (sign-off drc, lvs, routing); 0 open nets
     - 0.642
     - release_1_2
   * - y3: ``signoff run --release`` of the base on y2's layout
     - 2c4ea2f
     - base SIGNOFF PASS (30, ``record`` among them), on y1's build folder
     - as y2
     - not read apart
     - as y2
     - 0
     - clean (sign-off drc, lvs, routing)
     - 0.642
     - release_1_2
   * - y4: ``signoff run --release`` of the ECO on y2's layout
     - 2c4ea2f (ECO record rows of e8)
     - ECO SIGNOFF PASS (31, ``record`` among them), on y1's build folder
     - as y2
     - not read apart
     - as y2
     - 0
     - clean (sign-off drc, lvs, routing)
     - 0.654
     - release_1_2
