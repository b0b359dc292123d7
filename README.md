# Alyssum-DLI

Alyssum-DLI is the dual-link OpenLDI capture and injection block of a display hardware-in-the-loop chip. It sits behind the LVDS PHY, between a vehicle ECU's display output and its panel. It captures the ECU's frames into host memory over a 64-bit write link, and can replace live frames with recorded ones, fetched over a 64-bit read link, on the way back to the panel. Eight data lanes are framed from their clock lanes and deskewed against a PRBS7 training burst. The block also carries the host bridge's two 152-bit buses across the chip with two flop stages each. It is one flat level, `alyssum_dli`, in sky130hd at 82 MHz (ss, 1.60 V, 100 C), with about 38,000 cells and eight 512x32 SRAMs. It has two revisions: the base, and an ECO for automotive qualification (60 ps hold uncertainty, 1.0 ns transition on every net).

![Routed layout](runs/routed_i1.png)

The picture is the routed base layout of run `i1`, drawn from its GDS by `flow/routed_image.py`: met2 to met5 over the capture ring's macros in the north row and the replay ring's in the south row, the pass-through buses in the channel between the banks, and the logic in the middle channel.

## Status

Release 1.1 is not complete. Its base is signed off from a make run; its ECO revision is signed off only on a layout repaired outside make (trial `d1`).

Run `i1` is `make signoff` of commit 388828f at 8 threads, with `SIGNOFF_FLAGS=--record`, in a copy of run `h1`'s build folder. Every input of synthesis to the route stage is that of `h1`, so make began at the fix stage; `i1` is not a run from an empty build folder. It built the base from the fix stage to its views and the ECO on that base, and ran both sign-off commands with every project check and its failing twin. runs/release_1_1.rst records it, with the trials that chose its fixes.

- Base `alyssum_dli`: signed off. The make run's sign-off command read SIGNOFF PASS (29 checks; `record` wrote the figures). Every project check passed and every failing twin failed. The fix stage now holds the clock tree's own nets to 0.85 ns at the slow corner (the slowest clock net is 0.681 ns, against 1.052 ns in `h1`), times the split nets afresh and pads early leaves in two rounds; the setup margin fell from +0.285 to +0.134 ns on the same path. `signoff run --release` was not run on this layout.
- ECO `alyssum_dli_eco`: not signed off from the make run. Its antennas are clean: the frozen nets that `h1` left over the ratio are now routed again with jumpers, and the pass-through hops may take diodes. Its routed check left 5 pins of one signal net, `u_deskew_control.matched_stage[97]`, at 1.372 ns for 1.0 ns at the slow corner: the ECO's route passes had routed it at 94 fF against 43 fF in the base, and the repair, which times such a net on placement estimates, changed nothing. Its sign-off command read SIGNOFF FAIL on `electrical` alone (29 checks passed). The fix in b79e391 routes such a net afresh; trial `d1` judged it on `i1`'s ECO layout outside make. Routed afresh there, the net left no pin over the limit at the slow corner (slew slack +0.065 ns), and `eco-check` and `eco-hold-area` passed; `signoff run signoff/alyssum_dli_eco.toml --release` on that layout read SIGNOFF PASS (31 checks). So the ECO revision is signed off on the layout of trial `d1`, which is not the output of a make run. That fix has not yet been run in a make run.
- A second review of the mended release logic found one open fault: after a core reset the flushed frame's empty slots still count in `REPLAY_UNDERRUNS`. It is a listed bench miss (`+test=release_review +case=underruns_reset` in `tb/misses.txt`), so `make bench-misses` fails. The RTL of release 1.1 is unchanged by it.

Release 1.1 will be named by its commit once both revisions pass from one make run. Release 1.0 is commit 416074f. Its sign-off holds for the layouts of runs `c9` and `e6`, built on this machine at 8 threads. A clean rebuild of 8642ee6 on another machine of the same kind (run `b1`) did not repeat it: the base missed setup by 0.110 ns at ss_100C_1v60 at a grant clock gate, and the ECO left 4 pins at 1.012 ns for its 1.0 ns limit. Runs repeat exactly only on one machine at one thread count. The record of release 1.0 is runs/release_1_0.rst, the rebuild's is runs/rebuild.rst, and the table of every run is runs/runs.rst.

| Target | Limit | Release 1.1 base, run `i1` (388828f) | Release 1.1 ECO, run `i1` (388828f) | Source |
|---|---|---|---|---|
| Logic cells, buffers and ties aside | about 36,000, ceiling 72,000 | 37,968 | 37,968 | sign-off `size` |
| Outline | die at most 6,440,000 um2, about 2:1 | 3,576.0 x 1,800.6 um, 6,439,161 um2; 44.4% in `floorplan-final` | the base's | sign-off `goals`; `floorplan-final` |
| Setup, every mode and corner | 0 ns | +0.134 ns at the slow corner (capture ring pointer compare) | +0.198 ns at the slow corner (capture ring pointer compare) | sign-off `slack` |
| Hold, every mode and corner | 0 ns, 40 ps uncertainty (ECO 60 ps) | +0.299 slow, +0.074 typical, +0.049 fast | +0.325 slow, +0.042 typical, +0.036 fast | sign-off `slack` |
| Skew per domain, SRAM clock pins counted | 0.6 ns at every corner | slow 0.413 and 0.407; typical 0.253 and 0.237; fast 0.161 and 0.164 | clock tree unchanged from the base (`eco-check`) | `check-skew-fix` |
| Port registers against the mean clock arrival | 0.5 ns | 0.239 ns | 0.249 ns | sign-off `clocks` |
| Clock-pin slew at the typical corner | 150 ps | 141.4 ps | 139.1 ps | sign-off `clocks` |
| Slew, capacitance | 1.5 ns (ECO 1.0 ns), Liberty and SDC limits | none over (worst 1.065 ns, an SRAM address pin); slowest clock net 0.681 ns | **5 pins over 1.0 ns at 1.372 ns** (one signal net, slow corner); no capacitance over | sign-off `electrical` |
| Antennas | none | none | none | sign-off `antenna` |
| Routing, DRC, LVS | clean | clean | clean | sign-off `routing`, `drc`, `lvs` |
| Static IR drop | 2% | 0.14% | 0.14% | sign-off `ir` |
| Power, workload at the typical corner | reported | 138.0 mW | 138.4 mW | sign-off `power` |
| Hold buffers | under 8% of cell area | 833 cells, 1.30% | 834 cells, 1.28% | `hold-area`, `eco-hold-area` |
| Moved instances | ECO: at most 4% | not applicable to the base | 880 of 109,080 (0.81%); macros, pass-through registers and clock tree unchanged | `eco-check` |
| Scan | 8 chains, one domain each, within 10% | 4 x 1,308 to 1,309 pixel, 4 x 1,200 core; shift simulation clean | not checked on the ECO | `scan-check`, `scan-sim` |
| Capture and replay throughput | 1,000 pairs per 1,000 core cycles | 1,000 and 1,000 | the base's RTL | sign-off `bench` |
| Testbench | every run passes, under 40 s | 16 of 16 runs, 10.3 s of simulation (beside the ECO) | the base's RTL | sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93%), 18 of 20 (90%) | the base's RTL | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.3%, 98.2% | the base's RTL | sign-off `coverage` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) in the make run | SIGNOFF FAIL on `electrical` (29 passed) | sign-off command |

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
| `make signoff` | every stage to the views, then the sign-off command in full and the project's own checks: floorplan and outline on the final layout, skew per domain at every corner on the fix stage's layout (`check-skew-fix`, limit 0.6 ns), hold buffer area (`hold-area`, limit 8%), the chains (`scan-check`) and the scan shift simulation (`scan-sim`), with the failing twins of the last four, of the SDC read-back (`views-sdc-bad`) and of the routed check (`fix-verify-bad`); then `make eco-signoff` and `make views-eco` for the ECO revision on that base. At 8 threads it took 5 h 8 min in run `h1` from an empty build folder: the base 1 h 32 min to its views, the ECO 2 h 3 min to its GDS, and the two sign-off commands 75 and 89 min, each beside other work. In run `i1`, from the fix stage on, the fix stage took 31 min and the ECO 2 h 33 min |
| `make eco` | the ECO revision on the routed base in `ECO_BASE` (default `$(BUILD)/final`): patched constraints, repair one corner a session, routing of what changed in passes of one session each (markers, then antenna diodes), a second slow-corner repair from the routed ECO's extraction and its own route passes, then a check of the routed ECO at every corner against the limits read from its constraints, with up to two repair rounds, fill and extraction into `$(BUILD)/eco`, and a table of timing before and after, ending with the check's PASS or MISS lines, in `$(BUILD)/eco/summary.txt` |
| `make eco-signoff` | `make eco` and the ECO's GDS, then the sign-off command on `signoff/alyssum_dli_eco.toml` and the project's checks of the ECO: moved cells, macros, pass-through registers and clock tree against the base (`eco-check`, limit 4%), hold buffer area (`eco-hold-area`), with the failing twins of both |
| `make bench-direct` | the bench without the sign-off command, with the kit's models |
| `make bench-misses` | the listed misses in `tb/misses.txt` on the same bench build; it fails while any entry fails, which the `underruns_reset` entries do on the RTL of release 1.1 |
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
