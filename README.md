# Alyssum-DLI

Alyssum-DLI is the dual-link OpenLDI capture and injection block of a display hardware-in-the-loop chip. It sits behind the LVDS PHY, between a vehicle ECU's display output and its panel. It captures the ECU's frames into host memory over a 64-bit write link, and can replace live frames with recorded ones, fetched over a 64-bit read link, on the way back to the panel. Eight data lanes are framed from their clock lanes and deskewed against a PRBS7 training burst. The block also carries the host bridge's two 152-bit buses across the chip with two flop stages each. It is one flat level, `alyssum_dli`, in sky130hd at 82 MHz (ss, 1.60 V, 100 C), with about 37,000 cells and eight 512x32 SRAMs.

![Placed layout](runs/placed.png)

The placed layout (clean-checkout CI run of commit af40ac3) shows the capture ring in the north row of macros and the replay ring in the south row, both under soft placement blockages (hatched). The pass-through stages stand in fenced columns (green) at the north and south ends of the channel between the banks. Nearly all other logic sits in the middle channel, since the west and east strips are only 237 and 194 um wide.

## Status

The block is at its trial netlist: full RTL, testbench and constraints, and the flow through placement. It is **not signed off**. The clock tree, routing, GDS, the full sign-off run, scan stitching and the ECO revision are still open, and so are the targets that only a routed database can show.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Logic cells, buffers and ties aside | about 36,000, ceiling 72,000 | 37,236 (`DESKEW_WINDOW` 19) | CI synthesis, af40ac3 |
| Outline | about 2:1, 44% at the floorplan | 3,554.0 x 1,778.9 um core, aspect 2.00, 44.0% with scan flops | CI floorplan, af40ac3 |
| Placed setup WNS, slow corner, placement parasitics, before timing repair | within 5% of each period (-0.61 ns core, -0.67 ns pixel) | clk_core +0.53 ns, clk_pix +0.75 ns, clk_axi +5.04 ns | CI placement, af40ac3 |
| Global route estimate at placement | no overflow before detailed routing | 15.8% usage, 164 overflowing tiles at placement (not yet met) | CI placement, af40ac3 |
| Global route after the clock tree | no overflow | 0 overflowing tiles, 19.3% usage, with stage scripts still in progress | run `fp2`, af40ac3 |
| Capture throughput | 1,000 pairs per 1,000 core cycles | 1,000 | bench `test=workload`, CI af40ac3 |
| Replay throughput | 1,000 pairs per 1,000 core cycles | 1,000 | bench `test=workload`, CI af40ac3 |
| Live latency | at most 7 pixel clocks plus the applied deskew | 5 | bench `test=workload`, CI af40ac3 |
| Testbench | every run passes, under 40 s | 12 of 12, 21 s of simulation | sign-off `bench`, CI af40ac3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), 17 of 20 (85%) | sign-off `mutants`, CI af40ac3 |
| Coverage | 90% of lines and branches | 98.2% of lines, 98.1% of branches | sign-off `coverage`, 328961a |
| Early sign-off on the placed database | lock, sdc, constrained, exceptions, taps | all 5 pass (SIGNOFF PARTIAL) | CI, af40ac3 |
| Setup and hold at every corner and mode, skew 0.6 ns, slew 1.5 ns | | not run | |
| Routing, DRC, LVS, antennas, IR drop 2% | | not run | |
| Hold 60 ps, slew 1.0 ns, hold buffers under 8% (ECO) | | not run | |

Figures that rest on the SRAMs' typical-only model are estimates. The placed setup figures come before any timing repair, with ideal clocks.

## Running it

The test command is `bash .ci/run`, which installs what it needs and runs `make ci`. That runs, side by side:

- `signoff lock`, the reference model's tests (`pytest tests`), the four-state Icarus check that no control output is unknown after reset (and the same check failing with the resets left unknown), and `signoff run signoff/alyssum_dli.toml --only lock,design,bench,mutants`;
- the flow through placement (`make ci-flow`), which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; `make floorplan-check`, which holds the placed design to the floorplan and scan targets (and `floorplan-check-bad`, which must fail on a rotated macro); and `signoff run --early` on the placed database.

It took 14 minutes on this machine (CI run of af40ac3, 8 threads for the flow and 6 for the sign-off command). Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, redone only when the content of its inputs changes |
| `make bench-direct` | the bench without the sign-off command, with the kit's models |
| `make model` | the two Murphi models of the replay refill protocol (Debian package `rumur`, outside CI, about a minute) |
| `make xcheck` | the four-state check alone |

Set `BUILD` to a folder of your own for runs beside another (`make place BUILD=/var/cache/me`). `build/` is best made a link to a folder outside the checkout.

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
