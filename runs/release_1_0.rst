Release 1.0
===========

Release 1.0 is commit 416074f. This record keeps the status that the README gave for it, with the figures of the runs that built it. A clean rebuild of 8642ee6 on another machine of the same kind (run ``b1``, in the record of that rebuild) did not repeat its sign-off: the base missed setup by 0.110 ns at ss_100C_1v60 and the ECO left 4 pins at 1.012 ns for the 1.0 ns transition limit. Runs repeat exactly only on one machine at one thread count, so the SIGNOFF PASS of release 1.0 holds for the layouts of ``c9`` and ``e6``, which were built on this machine at 8 threads, and not for every rebuild of its commit.


As released, both revisions were signed off: the base ``alyssum_dli`` with SIGNOFF PASS in run ``c9`` and in a ``--release`` run of the same layout, the ECO ``alyssum_dli_eco`` with SIGNOFF PASS in run ``e6``, in a ``--release`` run of the same layout, and in run ``e7``, which rebuilt that layout by make alone.

Run ``c9`` is ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a clone of c0094b6, beside the sign-off lock, from an empty build folder. While it ran, the clone was moved to 97971cd and then 6ad695c, which change only the ECO's scripts, the ECO's rows of ``signoff/pending`` and the ECO goals of make, before any of those were used; every stage of the base ran on inputs equal by content to 6ad695c's. The sign-off command read SIGNOFF PASS for ``alyssum_dli`` with 29 checks passed (frozen, rebuilt, levels and faults not applicable, record written), and wrote ``runs/signoff.csv``. The project's own checks passed on the same layout: skew per domain at every corner, floorplan and outline, hold buffer area, the eight scan chains and their shift simulation, and the SDC read-back of the hand-off views, each with its failing twin. The worst paths of every mode and corner are in ``runs/c9_paths.txt``; the runs that led here are in runs/closure.rst.

Later, with the clone at baa4efb, the base's hand-off views were written again (Liberty models without the input driving cells), and ``signoff run signoff/alyssum_dli.toml --release --out build/signoff/release -j 5`` read SIGNOFF PASS for ``alyssum_dli`` on the same layout with the release bars: 30 checks passed, ``record`` among them, which holds the figures to ``runs/signoff.csv``.

What closed the misses of ``c5``: the core height split by the data flow, with each ring's write stage at its port 0 edge and each macro's read capture at its ``dout1`` edge; the pass-through hops driven and repeated by ``buf_8`` cells in the pass-through channel; the clock plan with leaf limits and the SRAM clock pins on the register tree; two-entry port stages on the link ready ports (an RTL change, with its reason in the specification, RTL freeze); repair that cuts nets at 500 um with a fifth of each limit in hand; and a fix stage that times the nets it changed on estimates read in the same file as the extraction, splits slow clock nets with copies of their drivers at the same depth of the tree, and repairs antennas in up to three rounds.

The ECO revision is a scripted stage on the routed base (``make eco``, ``eco/``, ``flow/eco*.tcl``, ``signoff/alyssum_dli_eco.toml``). On ``c9``'s layout, run ``e5`` (d87c87d, ``make eco-signoff views-eco``) repaired the slow corner on estimates and routed the changes in four passes of one session each to no router marker and no antenna net, but left 20 pins over 1.0 ns (worst 1.359 ns) on nets that the passes had routed longer than their estimates. The ECO now repairs the slow corner once more from the routed ECO's own extraction (f4dfd45). Run ``e6`` ran that second round's recipes by hand on ``e5``'s route, since a make run would have started the ECO over and not ended within the working session; the GDS, reports, own checks and hand-off views (with their SDC read-back) were then made by ``make`` with ``ECO_DIR`` set to its folder and the finished files marked old. The sign-off command on ``signoff/alyssum_dli_eco.toml`` with ``-D eco=build/eco6 --record`` read ``SIGNOFF PASS alyssum_dli_eco: 30 passed; not applicable: rebuilt, levels, faults, record``. The project's checks of the ECO passed: 852 base instances moved (0.79%, limit 4%), macros, pass-through registers and clock tree unchanged (``eco-check``, and its failing twin failed), hold buffers 1.19% (``eco-hold-area``, and its twin failed). The figures are in runs/eco.rst, the worst paths in ``runs/e6_paths.txt``, the ECO's layout picture in ``runs/eco.png``, and the ECO rows of ``runs/signoff.csv`` were written by that run. Later, with the clone at 08c7820, ``signoff run signoff/alyssum_dli_eco.toml --release`` with ``-D eco=build/eco6`` read ``SIGNOFF PASS alyssum_dli_eco: 31 passed; not applicable: rebuilt, levels, faults`` on the same layout, ``record`` among them. Run ``e7`` then built the ECO with both repair rounds in one make run: ``make eco-signoff views-eco`` in a clone at 08c7820, on copies of ``c9``'s base stages (whose content stamps matched, so nothing of the base was rebuilt), took 2 h 43 min and read ``SIGNOFF PASS alyssum_dli_eco: 31 passed``, with ``record`` matching ``runs/signoff.csv`` and both own checks and their twins as in ``e6``. Its final database is byte-identical to ``e6``'s. After it, ``make -j2 signoff THREADS=8 SIGNOFF_JOBS=6`` in the same build folder at cd5449c, where every stage was up to date by content, wrote the base views again and ran both sign-off commands and every project check with its failing twin in 1 h 12 min: ``SIGNOFF PASS alyssum_dli: 30 passed`` and ``SIGNOFF PASS alyssum_dli_eco: 31 passed``, each with ``record`` matching ``runs/signoff.csv``, and the make run ended without an error. No single ``make signoff`` from an empty build folder has built both revisions in one run; ``c9`` built the base so, and ``e7`` the ECO on that base.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run ``c5``, 1a7a7a1
     - Run ``c9``, flow of 6ad695c (ECO row: run ``e6``)
     - Source
   * - Logic cells, buffers and ties aside
     - about 36,000, ceiling 72,000
     - 37,236
     - 37,916 (port stages added)
     - sign-off ``size``
   * - Outline
     - die at most 6,440,000 um2, about 2:1
     - 3,576.0 x 1,800.6 um, 44.0%
     - 3,576.0 x 1,800.6 um, 6,439,161 um2; 44.4% in ``floorplan-final``
     - sign-off ``goals``; ``floorplan-final``
   * - Setup, every mode and corner
     - 0 ns
     - -0.178 ns at the slow corner (10 endpoints)
     - +0.118 ns at the slow corner
     - sign-off ``slack``
   * - Hold, every mode and corner
     - 0 ns, 40 ps uncertainty
     - +0.061 slow, -0.015 typical, -0.037 fast
     - +0.217 slow, +0.074 typical, +0.054 fast
     - sign-off ``slack``
   * - Skew per domain, SRAM clock pins counted in ``c9``
     - 0.6 ns at every corner
     - slow: core 0.674, pixel 0.738 (registers only)
     - slow 0.382 and 0.368; typical 0.250 and 0.227; fast 0.165 and 0.149
     - ``check-skew-fix``
   * - Port registers against the mean clock arrival
     - 0.5 ns
     - 0.497 ns
     - 0.187 ns
     - sign-off ``clocks``
   * - Clock-pin slew at the typical corner
     - 150 ps
     - 137.0 ps
     - 135.7 ps
     - sign-off ``clocks``
   * - Slew 1.5 ns, capacitance
     - Liberty and SDC limits
     - 1,051 slew pins at the slow corner (worst 5.27 ns), 43 over capacitance
     - none (worst 1.343 ns, an SRAM address pin)
     - sign-off ``electrical``
   * - Antennas
     - none
     - 30 nets
     - none (two diode rounds in the fix stage)
     - sign-off ``antenna``
   * - Global route
     - no overflow
     - 0
     - 0 at the route and fix stages
     - stage reports
   * - Routing, DRC, LVS
     - clean
     - clean
     - clean
     - sign-off ``routing``, ``drc``, ``lvs``
   * - Static IR drop
     - 2%
     - 0.15%, an estimate
     - 0.14%
     - sign-off ``ir``
   * - Power, workload at the typical corner
     - reported
     - 141.8 mW
     - 137.9 mW
     - sign-off ``power``
   * - Hold buffers
     - under 8% of cell area
     - 1.39%
     - 770 cells, 1.21%
     - ``hold-area``
   * - Scan
     - 8 chains, one domain each, within 10%
     - 4 x 1,306 pixel, 4 x 1,164 core; shift simulation clean
     - 4 x 1,306 pixel, 4 x 1,192 to 1,193 core; shift simulation clean (2,644 bits a chain)
     - ``scan-check``, ``scan-sim``
   * - Capture and replay throughput
     - 1,000 pairs per 1,000 core cycles
     - 1,000 and 1,000
     - 1,000 and 1,000
     - sign-off ``bench``
   * - Testbench
     - every run passes, under 40 s
     - 12 of 12
     - 16 of 16 items, 32.2 s of simulation
     - sign-off ``bench``
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 27 of 30, 17 of 20
     - 28 of 30 (93%), 18 of 20 (90%)
     - sign-off ``mutants``
   * - Coverage
     - 90% of lines and branches
     - 98.2%, 98.1%
     - 98.2%, 98.2%
     - sign-off ``coverage``
   * - ECO: hold 60 ps, transition 1.0 ns, setup 0 ns, hold buffers under 8%, at most 4% moved
     -  
     - run ``e1`` on ``c5``: hold met; 2,929 pins over 1.0 ns at the slow corner; setup -0.831 ns; 1.36%; 0.40% moved; equivalent; SIGNOFF FAIL
     - run ``e6`` on ``c9``: setup +0.084 ns, hold +0.196 / +0.067 / +0.022 ns (own report); no pin over 1.0 ns; 1.19%; 0.79% moved; equivalent; SIGNOFF PASS
     - ``make eco``, ``eco-check``, ``eco-hold-area``, sign-off of ``alyssum_dli_eco``


Figures that rest on the SRAMs' typical-only model are estimates. Stage reports time one corner a session on the stage's own extraction; they are the flow's view, not sign-off's. A weakness found by the bench work and left in the RTL is a listed bench miss: on a return to live with two recorded frames waiting behind a slipped frame, only the first of them plays, live pixels resume two frames early, ``STATUS.REPLAY_ACTIVE`` stays 1, and the next session starts from the frame left in the replay FIFO in place of recorded frame 0. The bench test ``replay_backlog`` shows it, and fails at 25 and 75 MHz with ``+waiting=2`` (22 errors each), while it passes with one frame waiting. It is kept out of the sign-off bench, where it would fail the frozen RTL, and is listed in ``tb/misses.txt`` and, as the project check ``bench-misses``, in ``signoff/pending``. ``make bench-misses`` runs the list and fails until the RTL is mended. One likely cause, read from the RTL and not traced in a waveform, is the single ``release_pending`` bit of ``injection_select``, which loses a second release that comes while one is pending. An earlier scratch test suggested that ``REPLAY_SLIPS`` could count one slip a VSYNC after such a return; ``replay_backlog`` did not show that (the count stayed at 5 over the live frames that followed). The run records are in ``runs/``: ``closure.rst`` for the closure runs after ``c5``, ``post_route_fix.rst`` for the fix stage and run ``c5``, ``first_pass.rst`` for the first pass to GDS, ``views.rst`` for the hand-off views (run ``v1``), ``eco.rst`` for the ECO revision, ``mutants.rst`` for the mutant survivors, ``runs.rst`` for the table of runs, the ``*_paths.txt`` files for worst paths, and ``signoff.csv`` for the recorded figures.

Layouts and release checks
--------------------------


Release 1.0 is the local tag ``v1.0`` (416074f): its scripts and documents, with the two signed-off layouts that they build.

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Layout
     - Sign-off
     - Release check
   * - base
     - ``signoff/alyssum_dli.toml``
     - run ``c9``, ``make signoff`` from an empty build folder (flow of 6ad695c)
     - SIGNOFF PASS, 29 checks, record written
     - ``--release`` at baa4efb: SIGNOFF PASS, 30 checks
   * - ECO
     - ``signoff/alyssum_dli_eco.toml``
     - run ``e6``, the ECO of f4dfd45 on ``c9``'s layout
     - SIGNOFF PASS, 30 checks, record written
     - ``--release`` at 08c7820: SIGNOFF PASS, 31 checks


The hand-off views of each revision are written by ``make views`` and ``make views-eco`` (GDS, abstract LEF, Liberty and SPEF at the three corners, netlists with and without supplies, an SDC per mode), and doc/integration.rst describes them for chip integration. No view is kept in the repository. The scripts, constraints and RTL that built the two layouts are unchanged in the release, which added only run records and documents. The commits after it add run records, the bench test ``replay_backlog`` with ``make bench-misses``, which are not part of the sign-off bench, and documents.

After the release, run ``e7`` rebuilt the ECO by make alone (``make eco-signoff views-eco`` on ``c9``'s base stages) to a database byte-identical to ``e6``'s, with SIGNOFF PASS, and ``make signoff`` in its build folder then passed for both revisions. Open in the release: no single ``make signoff`` from an empty build folder has built both revisions in one run, and the replay weakness described above is not fixed in the RTL (it is a listed bench miss).
