# Alyssum-DLI sign-off configuration

include = "signoff/alyssum_dli.limits.toml"
design = "design.json"

[files]
synth = "build/synth/alyssum_dli.v"
odb = "build/final/alyssum_dli.odb"
gds = "build/final/alyssum_dli.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[power]
workload = "test=workload"

# The bench holds scan_mode at 0 as the block's function requires; only the scan shift test raises it.
[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_n_in : stage_2"]
reason = "scan_mode is 0 in function, so the bypass of the reset synchronizer is reached only in scan test"
