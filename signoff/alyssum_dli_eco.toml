# Alyssum-DLI ECO revision sign-off configuration

include = "signoff/alyssum_dli.limits.toml"
design = "design.json"

# The build folder, the base layout that the ECO starts from, and the ECO's own folder
[vars]
build = "build"
base = "$build/final"
eco = "$build/eco"

[files]
synth = "$build/synth/alyssum_dli.v"
odb = "$eco/final/alyssum_dli.odb"
gds = "$eco/final/alyssum_dli.gds"

# The ECO's constraints are the base's with 60 ps of hold uncertainty and a 1.0 ns transition limit, patched
# into the build folder
[[mode]]
name = "func"
sdc = ["$eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/constraints/shift.sdc"]

# The ECO adds and resizes cells and routes them, and changes nothing else of the base
[frozen]
start = "$base/alyssum_dli.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# SRAM address and mask pins carry a 0.04 ns slew limit in the macro's typical view that no sky130hd cell
# can meet at any corner. They are held to the SDC's max transition instead.
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view sets 0.04 ns on address and mask pins, below any sky130hd driver's output slew"

# Scan chains are stitched after placement; in function the scan enable and mode are held low.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["phy_tx_clk_lane"]
reason = "the clock lane words for the panel always carry 1100011"

[[allow]]
what = "constant_output"
names = ["phy_tx_data[27]", "phy_tx_data[55]"]
reason = "bit 6 of lane 3 is sent as 0 on both links"

[[allow]]
what = "constant_output"
names = ["mem_wr_data[27]", "mem_wr_data[28]", "mem_wr_data[29]", "mem_wr_data[30]", "mem_wr_data[31]",
    "mem_wr_data[59]", "mem_wr_data[60]", "mem_wr_data[61]", "mem_wr_data[62]", "mem_wr_data[63]"]
reason = "the spare bits of each pixel in a ring entry are written as zero"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, never EXOKAY or DECERR"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot", "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "protection bits are ignored, and addresses are byte addresses of 32-bit registers"

# Clock-domain crossings. The shift constraints hold both reset ports deasserted, so the synchronizer bypass
# carries no crossing in that mode.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_pix_n"]
to = ["u_reset_sync_pix.stage_1", "u_reset_sync_pix.stage_2"]
reason = "pixel reset port, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_sync_core.stage_1", "u_reset_sync_core.stage_2"]
reason = "core reset port, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_sync_core.stage_2", "u_reset_sync_pix.stage_2"]
to = ["u_core_reset_to_pix.stage_1", "u_pix_reset_to_core.stage_1"]
reason = "each domain's reset reaches the other domain only through a sync_2ff copy that clears the FIFO side there"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture_fifo.read_gray", "u_capture_fifo.u_write_gray_sync.d", "u_replay_fifo.read_gray",
    "u_replay_fifo.u_write_gray_sync.d"]
reason = "Gray-coded FIFO pointers through three-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_handshake.acknowledge", "u_event_handshake.request", "u_settings_handshake.acknowledge",
    "u_settings_handshake.request", "u_status_handshake.acknowledge", "u_status_handshake.request"]
reason = "request and acknowledge levels of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_capture_fifo.storage", "u_replay_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_status_handshake.held_data", "u_settings_handshake.held_data", "u_event_handshake.held_data"]
reason = "handshake data, held while the request is raised and taken only after the request is synchronized"

[power]
workload = "test=workload"

# The bench holds scan_mode at 0 as the block's function requires; only the scan shift test raises it.
[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_n_in : stage_2"]
reason = "scan_mode is 0 in function, so the bypass of the reset synchronizer is reached only in scan test"
