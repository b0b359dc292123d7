# Clock trees and timing repair

source $::env(FLOW_DIR)/backend_setup.tcl
load_stage place
set out_dir $build/cts
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Build the trees of clk_core, through u_axi_clock_gate to clk_axi and to the SRAM clock pins, and of clk_pix
step "clock tree synthesis"
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
report_cts -out_file $out_dir/cts.rpt

# Legalize the tree buffers
step "detailed placement of the tree"
estimate_parasitics -placement
detailed_placement

# Count port budgets from the built tree
step "constraints with the built tree"
read_built_constraints
estimate_parasitics -placement
report_corners $out_dir/timing_before_repair.rpt "cts before repair, placement parasitics"

# Repair setup, then hold at both corners with a margin a little over the hold uncertainty
step "setup repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100
step "hold repair"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legalize the repair
step "detailed placement"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

step "report"
estimate_parasitics -placement
report_corners $out_dir/timing.rpt "cts after repair, placement parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
save_stage cts
