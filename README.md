# Alyssum-DLI

Alyssum-DLI is the dual-link OpenLDI capture and injection block of a display hardware-in-the-loop chip. It sits behind the LVDS PHY, between a vehicle ECU's display output and its panel. It captures the ECU's frames into host memory over a 64-bit write link, and can replace live frames with recorded ones, fetched over a 64-bit read link, on the way back to the panel. Eight data lanes are framed from their clock lanes and deskewed against a PRBS7 training burst. The block also carries the host bridge's two 152-bit buses across the chip with two flop stages each. It is one flat level, `alyssum_dli`, in sky130hd at 82 MHz (ss, 1.60 V, 100 C), with about 37,000 cells and eight 512x32 SRAMs.

![Routed layout](runs/routed.png)

The routed layout (run `r2`, flow of 3097cdb) shows met2 to met5 over the capture ring's macros in the north row and the replay ring's in the south row. The pass-through buses run on met2 and met4 through the channel between the banks, and nearly all other logic sits in the middle channel, since the west and east strips are only 237 and 194 um wide.

## Status

The block has made its first pass to GDS with full scan (run `r2`, flow of 3097cdb), and the sign-off command has judged every check in both modes on that layout. It is **not signed off**: the misses below stand in `signoff/pending`, each with its figure and cause, and they are the next work, with the ECO revision after them. The RTL is frozen at 328961a (see the specification, RTL freeze). That sign-off run ended SIGNOFF FAIL, since it came before the pending list; a run with the list, which should read SIGNOFF OPEN, has not been made. `make signoff` has not yet been run as a whole from a clean checkout: the stages of run `r2` were made with `make views` in a working tree, and the command and the project's checks with the targets that `make signoff` calls.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells, buffers and ties aside | about 36,000, ceiling 72,000 | 37,236 (`DESKEW_WINDOW` 19) | sign-off `size`, r2 |
| Outline | about 2:1, 44% at the floorplan | die 3,576.0 x 1,800.6 um (core 3,554.0 x 1,778.9), aspect 1.99, 44.0% with scan flops | `floorplan-final`, r2 |
| Setup, every mode and corner | 0 ns | -0.182 ns at ss_100C_1v60 (4 endpoints, SRAM read data, an estimate); shift and the other corners met | sign-off `slack`, r2 |
| Hold, every mode and corner | 0 ns | -0.275 ns slow, -0.249 ns typical, -0.158 ns fast (57, 157, 166 endpoints); shift removal -0.731 ns | sign-off `slack`, r2 |
| Skew per domain, every corner | 0.6 ns | core 1.060 ns slow, 0.603 ns typical, 0.350 ns fast; pixel 0.280 ns at most | `check-skew-route`, r2 |
| Port registers against the mean clock arrival | 0.5 ns | 0.456 ns | sign-off `clocks`, r2 |
| Clock-pin slew at the typical corner | 150 ps | 202.6 ps (27 pins) | sign-off `clocks`, r2 |
| Slew 1.5 ns, capacitance | Liberty and SDC limits | 11,128 pins over the slew limit at the slow corner, 10,381 of them antenna diodes; 328 over capacitance | sign-off `electrical`, r2 |
| Global route | no overflow before detailed routing | 0 tracks, 21.2% usage | route stage, r2 |
| Routing | no router marker, no open or short | met, 3.91 m of signal wire | sign-off `routing`, r2 |
| Antennas | none | 32 nets | sign-off `antenna`, r2 |
| DRC | none | 15 npc.2 markers | sign-off `drc`, r2 |
| LVS | clean | clean | sign-off `lvs`, r2 |
| Static IR drop | 2% | 0.15% (2.75 mV), 138.4 mW at the typical corner, an estimate | sign-off `ir`, r2 |
| Hold buffers | under 8% of cell area | 1.26% (813 cells) | `hold-area`, r2 |
| Scan | 8 chains, one domain each, balanced within 10% | 4 x 1,306 pixel, 4 x 1,164 core; every chain shifts a walking one and PRBS31 cleanly | `scan-check`, `scan-sim`, r2 |
| Equivalence, RTL against layout, gate simulation, crossings | pass | pass | sign-off `equiv`, `rtl`, `gatesim`, `crossings`, r2 |
| Capture and replay throughput | 1,000 pairs per 1,000 core cycles | 1,000 and 1,000 | bench `test=workload`, r2 |
| Live latency | at most 7 pixel clocks plus the applied deskew | 5 | bench `test=workload`, r2 |
| Testbench | every run passes, under 40 s | 12 of 12 | sign-off `bench`, r2 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), 17 of 20 (85%) | sign-off `mutants`, r2 |
| Coverage | 90% of lines and branches | 98.2% of lines, 98.1% of branches | sign-off `coverage`, in CI from 62bf79b |
| Hold 60 ps, slew 1.0 ns, hold buffers under 8% (ECO) | | not run | |

Figures that rest on the SRAMs' typical-only model are estimates. The run records are in `runs/`: `first_pass.rst` for this pass, `runs.rst` for the table of runs, `first_pass_paths.txt` for the worst setup and hold path of each mode and corner, and `signoff.csv` for the recorded figures.

## Running it

The test command is `bash .ci/run`, which installs what it needs and runs `make ci`. That runs, side by side:

- `signoff lock`, the reference model's tests (`pytest tests`), the four-state Icarus check that no control output is unknown after reset (and the same check failing with the resets left unknown), and `signoff run signoff/alyssum_dli.toml --only lock,design,bench,mutants,coverage`;
- the flow through placement with scan (`make ci-flow`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; `make floorplan-check`, which holds the placed design to the floorplan targets (and `floorplan-check-bad`, which must fail on a rotated macro); `make scan-check`, which traces the eight chains (and `scan-check-bad`, which must fail on a broken chain); and `signoff run --early` on the placed database.

The clean-checkout CI run of b20f1ae took 17.5 minutes on this machine, its first minutes beside a sign-off run (8 threads for the flow and 6 for the sign-off command). Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `hold`, `route`, `fix`, `finish` | one flow stage each, redone only when the content of its inputs changes; `fix` is the post-route repair (clock slew and skew, slew, capacitance, setup and hold at each corner, one detailed route of what changed) |
| `make views` | the hand-off views in `build/final`: GDS, abstract LEF, Liberty at the three corners, netlists, SPEF at the three corners, and both SDCs |
| `make signoff` | every stage to the views, then the sign-off command in full and the project's own checks: floorplan and outline on the final layout, skew per domain at every corner on the fix stage's layout (`check-skew-fix`, limit 0.6 ns), hold buffer area (`hold-area`, limit 8%), the chains (`scan-check`) and the scan shift simulation (`scan-sim`), with the failing twins of the last four. It takes hours |
| `make bench-direct` | the bench without the sign-off command, with the kit's models |
| `make model` | the two Murphi models of the replay refill protocol (Debian package `rumur`, outside CI, about a minute) |
| `make xcheck` | the four-state check alone |

Set `BUILD` to a folder of your own for runs beside another (`make place BUILD=/var/cache/me`), and keep `THREADS` the same between runs of one build folder, since it is one of each stage's inputs. `build/` is best made a link to a folder outside the checkout.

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
| `flow/` | the Tcl flow, one script a stage, and `flow.mk` |
| `scripts/` | project checks: floorplan and scan targets, four-state check, clock skew |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, pictures and report excerpts |
