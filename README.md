# Alyssum-DLI

Alyssum-DLI is the dual-link OpenLDI capture and injection block of a display hardware-in-the-loop chip. It sits behind the LVDS PHY, between a vehicle ECU's display output and its panel. It captures the ECU's frames into host memory over a 64-bit write link, and can replace live frames with recorded ones, fetched over a 64-bit read link, on the way back to the panel. Eight data lanes are framed from their clock lanes and deskewed against a PRBS7 training burst. The block also carries the host bridge's two 152-bit buses across the chip with two flop stages each. It is one flat level, `alyssum_dli`, in sky130hd at 82 MHz (ss, 1.60 V, 100 C), with about 38,000 cells and eight 512x32 SRAMs. It has two revisions: the base, and an ECO for automotive qualification (60 ps hold uncertainty, 1.0 ns transition on every net).

![Routed layout](runs/routed_s1.png)

The picture is the routed base layout of run `s1`, drawn from its GDS by `flow/routed_image.py`: met2 to met5 over the capture ring's macros in the north row and the replay ring's in the south row, the pass-through buses in the channel between the banks, and the logic in the middle channel. The worst paths of each mode and corner are in runs/s1_paths.txt (base) and runs/e8_eco_paths.txt (ECO of release 1.2); runs/s1_eco_paths.txt holds those of `s1`'s ECO, which missed. runs/routed_e8_eco.png is the same picture of the ECO layout of run `e8`, and runs/routed_y2_eco.png that of run `y2`'s ECO, whose worst paths are in runs/y2_eco_paths.txt (its base is `y1`'s layout: runs/routed_y1.png, runs/y1_paths.txt).

## Status

Release 1.2 is commit b6791f3, whose flow, RTL, constraints, sign-off configuration and record are those of 8c61b3d. Both of its revisions are signed off: the base on the layout of run `s1`, the ECO on that of run `e8`, which ran the ECO of this commit's flow on `s1`'s routed base, and `signoff run --release` of b6791f3 read SIGNOFF PASS on both (runs `z2` and `z1`). Release 1.2 mends five RTL faults that tests against the interface document found in release 1.1 (the JEIDA switch at a live VSYNC, three faults of the replay frame numbering, and `CAPTURE_LINES` inside a frame), bounds the core-to-pixel crossings to one core period (12.195 ns), limits the reset-copy crossing waiver to the two `sync_2ff` copies in `func`, and adds a bench case for each mend. The record is runs/release_1_2.rst.

Since release 1.2, the ECO's route passes check every signal net for opens (3971823; `flow/net_opens.py`), and the committed record (`runs/signoff.csv`) is that of run `y2`: the base rows since 2c4ea2f, the ECO rows since the commit after it. RTL, constraints and the sign-off configuration are those of release 1.2.

Closed:

- Release 1.2 (b6791f3): run `s1` laid out 2a13ef7 from an empty build folder and its base read SIGNOFF PASS (29 checks, `--record`); run `e8` made the ECO of 6081269 on `s1`'s routed base, and `make eco-signoff` of fe6477f read SIGNOFF PASS for `alyssum_dli_eco` (30 checks, `--record`), hold +0.016 ns at the fast corner; `signoff run --release` of b6791f3 read SIGNOFF PASS on `e8`'s ECO (run `z1`, 31 checks) and on `s1`'s base (run `z2`, 30 checks). The stages, commands and figures are in runs/release_1_2.rst.
- The two open nets of run `y1`'s ECO are found and mended in the flow. Route pass 2 of that ECO took the wires off nets over the antenna ratio and, after the antenna jumper step, routed two of them without their SRAM address pins (`u_cap_b0_hi.u_macro` `addr0[7]` and `addr0[4]`) while counting 0 markers; a trial of the same pass without the jumper step left no net open. Each route pass now runs the open check, the next pass routes the open nets again, and the fill session fails if the last pass left one; the ECO's routed check counts open nets as a miss. `make opens` and `make eco-opens` check the final layouts, and their twins, which move one routed cell 10 um, must find its net open. The check read exactly sign-off's two nets on `y1`'s ECO layout.
- Run `y2`, one `make -j2 signoff THREADS=8 SIGNOFF_JOBS=4 ECO_SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` of 3971823 in `y1`'s build folder, signed off both revisions: the base (`y1`'s layout, byte for byte `s2`'s) read SIGNOFF PASS (29 checks), and the ECO, made again by the mended flow (its pass 3 routed the two nets that pass 2 left open), read SIGNOFF PASS (30 checks), with setup +0.375 ns and hold +0.033 ns at the fast corner. Every project check of both revisions passed and each failing twin failed, `opens-bad` and `eco-opens-bad` among them.
- `signoff run --release` of 2c4ea2f read SIGNOFF PASS on `y2`'s base (run `y3`, 30 checks, `record` among them). On `y2`'s ECO (run `y4`) it read SIGNOFF PASS (31 checks, `record` among them, against the ECO rows of 2c4ea2f, which were still `e8`'s; `y2`'s figures lie within 2% of them).
- The bench has a case for each mend of release 1.2. Each fails on the RTL of release 1.1 and passes on the mended RTL, and `make bench-misses` passes.
- The clean-checkout CI run of 6081269, with an empty HOME, passed (11 checks) in 38 minutes with `THREADS=4` and `SIGNOFF_JOBS=4`, beside `s2` and `e8`.

Open:

- No single `make signoff` from an empty build folder has signed off both revisions. `y2`'s make found the base's stages up to date from `y1`, which built them from an empty build folder at b6791f3 with the same inputs (the stage stamps compare content); it redid the base's views, whose rule compares the dates of its script and constraint inputs, and made the ECO and everything after it. Such a run takes about six hours at 8 threads (`y1`: views after 2 h 54 min, the ECO's sign-off verdict after about 6 h).
- `s2` did not repeat `s1`, although both ran on one machine at 8 threads from the same base inputs: their logs part at the placement stage's global route. `y1` repeated `s2` byte for byte. So a rebuild gives `s2`'s base layout rather than `s1`'s.
- The antenna jumper step of the ECO's route passes is kept, and it can leave nets open that a further pass mends; why the detailed router leaves those pins out with no marker was not found.
- The `--release` runs of release 1.1 (run `p2`) were ended before their verdicts.
- The bench's scoreboard checks `REPLAY_UNDERRUNS` only as a lower bound after a core reset cuts a frame off (`underruns_uncertain`); only `underrun_after_reset` checks the exact count there.

The table below is from run `y2` (base: `y1`'s layout; ECO: 3971823 on it), whose figures `runs/signoff.csv` holds. Those of release 1.2 as named (runs `s1` and `e8`) and of release 1.1 (run `p2`) are in runs/release_1_2.rst and runs/release_1_1.rst.

Release 1.0 is commit 416074f. Its sign-off holds only for the layouts of runs `c9` and `e6`, built on this machine at 8 threads: a clean rebuild of 8642ee6 on another machine of the same kind (run `b1`) missed setup on the base by 0.110 ns and left 4 pins of the ECO at 1.012 ns for 1.0 ns. Runs repeated exactly at best on one machine at one thread count (`p2` repeated `p1` exactly, and `p1` repeated `m1` up to the route stage), and not always: `s2` parted from `s1` at the placement stage's global route. The history of both releases is in runs/ (runs/runs.rst lists every run).

| Target | Limit | Base, run `y2` (`y1`'s layout, b6791f3 base stages) | ECO, run `y2` (3971823 on that base) | Source |
|---|---|---|---|---|
| Logic cells, buffers and ties aside | about 36,000, ceiling 72,000 | 37,866 | the base's netlist (`size` passed) | sign-off `size` |
| Outline | die at most 6,440,000 um2, about 2:1 | 3,576.0 x 1,800.6 um, 6,439,161 um2 | the base's | sign-off `goals` |
| Setup, every mode and corner | 0 ns | +0.299 ns at the slow corner | +0.375 ns at the slow corner | sign-off `slack` |
| Hold, every mode and corner | 0 ns, 40 ps uncertainty (ECO 60 ps) | +0.224 slow, +0.067 typical, +0.018 fast | +0.299 slow, +0.051 typical, +0.033 fast | sign-off `slack` |
| Skew per domain, SRAM clock pins counted | 0.6 ns at every corner | core 0.505, pixel 0.347 at the slow corner; 0.326 and 0.214 typical; 0.201 and 0.146 fast | the base's (clock tree unchanged, `eco-check`) | `check-skew-fix` |
| Port registers against the mean clock arrival | 0.5 ns | 0.151 ns | 0.152 ns | sign-off `clocks` |
| Clock-pin slew at the typical corner | 150 ps | 134.1 ps | 134.4 ps | sign-off `clocks` |
| Slew, capacitance | 1.5 ns (ECO 1.0 ns), Liberty and SDC limits | none over | none over | sign-off `electrical` |
| Antennas | none | none | none | sign-off `antenna` |
| Routing, DRC, LVS | clean | clean; 0 open nets of 49,903 (`opens`) | clean; 0 open nets of 50,422 (`eco-opens`) | sign-off `routing`, `drc`, `lvs`; `opens`, `eco-opens` |
| Static IR drop | 2% | 0.14% | 0.14% | sign-off `ir` |
| Power, workload at the typical corner | reported | 138.8 mW | 139.1 mW | sign-off `power` |
| Hold buffers | under 8% of cell area | 792 cells, 1.23% | 808 cells, 1.24% | `hold-area`, `eco-hold-area` |
| Moved instances | ECO: at most 4% | not applicable | 870 of 108,667 (0.80%); macros, pass-through registers and clock tree unchanged | `eco-check` |
| Scan | 8 chains, one domain each, within 10% | 4 x 1,309 pixel, 4 x 1,207 core; shift simulation clean | not checked on the ECO | `scan-check`, `scan-sim` |
| Capture and replay throughput | 1,000 pairs per 1,000 core cycles | 1,000 and 1,000 | the base's RTL | sign-off `bench` |
| Testbench | every run passes, under 40 s | every run passes, 17.5 s of simulation | the base's RTL | sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% of all, 90% of control | the base's RTL | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.3%, 98.2% | the base's RTL | sign-off `coverage` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, `--record`); `--release` of 2c4ea2f (run `y3`): **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (30 checks, `--record`); `--release` of 2c4ea2f (run `y4`): **SIGNOFF PASS** (31 checks) | sign-off command |

Figures that rest on the SRAMs' typical-only model are estimates. Stage reports time one corner a session on the stage's own extraction; they are the flow's view, not sign-off's.

## Running it

The test command is `bash .ci/run`, which installs what it needs and runs `make ci`. That runs, side by side:

- `signoff lock`, the reference model's tests (`pytest tests`), the four-state Icarus check that no control output is unknown after reset (and the same check failing with the resets left unknown), and `signoff run signoff/alyssum_dli.toml --only lock,design,bench,mutants,coverage`;
- the flow through placement with scan (`make ci-flow`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; `make floorplan-check`, which holds the placed design to the floorplan targets (and `floorplan-check-bad`, which must fail on a rotated macro); `make scan-check`, which traces the eight chains (and `scan-check-bad`, which must fail on a broken chain); and `signoff run --early` on the placed database.

The clean-checkout CI run of c6299b7, with an empty HOME, passed (11 checks) in 34 minutes with `THREADS=8` and `SIGNOFF_JOBS=6` on an otherwise idle machine, most of it in the mutants of the sign-off command. That of 388828f passed (11 checks) in 80 minutes with `THREADS=4` and `SIGNOFF_JOBS=4`, beside run `i1`; the defaults are 8 threads for the flow and 6 for the sign-off command. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `hold`, `route`, `fix`, `finish` | one flow stage each, redone only when the content of its inputs changes; `fix` is the post-route repair (clock slew and skew, slew, capacitance, setup and hold at each corner, one detailed route of what changed), then a check of the routed layout at every corner that repairs and routes what misses for up to `FIX_VERIFY_ROUNDS` rounds and reports the result in `build/fix/verify.txt` |
| `make views` | the hand-off views in `build/final`: GDS, abstract LEF, Liberty at the three corners, netlists, SPEF at the three corners, and the SDC of each mode written with the sign-off command's SDC procedures resolved, which must read back in a plain `sta` session at every corner |
| `make views-eco` | the same views of the ECO revision in `build/eco/final`, from its patched constraints in `build/eco/constraints` |
| `make signoff` | every stage to the views, then the sign-off command in full and the project's own checks: floorplan and outline on the final layout, skew per domain at every corner on the fix stage's layout (`check-skew-fix`, limit 0.6 ns), hold buffer area (`hold-area`, limit 8%), the chains (`scan-check`) and the scan shift simulation (`scan-sim`), a check that every signal net's wires join all of its pins (`opens`, `flow/net_opens.py`), with the failing twins of the last five, of the SDC read-back (`views-sdc-bad`) and of the routed check (`fix-verify-bad`); then `make eco-signoff` and `make views-eco` for the ECO revision on that base. In run `m1`, from an empty build folder at 8 threads, the base took 1 h 21 min to its views (synthesis 1 min, placement 14, tree 2, route 32, fix stage 24) and the ECO 1 h 25 min to its GDS; in `p1` the fix stage took 32 min and the ECO 57 min to its routed check. Each sign-off command took 80 to 90 min beside other work, and four side by side ran the machine out of memory in `p1`. Run `p2` took 4 h 15 min from an empty build folder to both verdicts. `SIGNOFF_FLAGS` may hold `--record` but not `--release` as well, since the command refuses the two together |
| `make eco` | the ECO revision on the routed base in `ECO_BASE` (default `$(BUILD)/final`): patched constraints, repair one corner a session, routing of what changed in passes of one session each (markers and open nets, then antenna diodes; each pass checks every signal net for opens, and the fill session fails if the last pass left one), a second slow-corner repair from the routed ECO's extraction and its own route passes, then a check of the routed ECO at every corner against the limits read from its constraints, with up to two repair rounds, fill and extraction into `$(BUILD)/eco`, and a table of timing before and after, ending with the check's PASS or MISS lines, in `$(BUILD)/eco/summary.txt` |
| `make eco-signoff` | `make eco` and the ECO's GDS, then the sign-off command on `signoff/alyssum_dli_eco.toml` and the project's checks of the ECO: moved cells, macros, pass-through registers and clock tree against the base (`eco-check`, limit 4%), hold buffer area (`eco-hold-area`), open nets (`eco-opens`), with the failing twins of the three |
| `make bench-direct` | the bench without the sign-off command, with the kit's models |
| `make bench-misses` | the listed misses in `tb/misses.txt` on the same bench build; it fails while any entry fails. Each entry failed on an earlier RTL, and every entry passes on the current one |
| `make model` | the two Murphi models of the replay refill protocol (Debian package `rumur`, outside CI, about two minutes) |
| `make xcheck` | the four-state check alone |

Set `BUILD` to a folder of your own for runs beside another (`make place BUILD=/var/cache/me`), and keep `THREADS` the same between runs of one build folder, since it is one of each stage's inputs. Runs repeat exactly only on one machine at one thread count: a rebuild on another machine of the same kind, or at another thread count, gives another layout. `build/` is best made a link to a folder outside the checkout.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also uses OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Rumur for `make model`, with the sky130A kit in `$PDK_ROOT` and the sky130hd platform files in `$FLOW_HOME`. No kit file is kept in the repository; the flow makes its run-time copies under the build folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | one module a file; the top is `alyssum_dli` |
| `tb/` | self-checking top-level testbench, written from the interface document |
| `model/` | Murphi models of the refill protocol, their findings, and the Python reference model |
| `tests/` | the reference model's tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one script a stage, `flow.mk`, and `eco.mk` for the ECO revision |
| `eco/` | the ECO revision's patch of the constraints |
| `scripts/` | project checks: floorplan and scan targets, four-state check, clock skew, SDC read-back, ECO moves |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, pictures and report excerpts |
