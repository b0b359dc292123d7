# Hold repair at the fast corner

source $::env(FLOW_DIR)/backend_setup.tcl
load_stage cts
set out_dir $build/hold
read_built_constraints
free_test_inputs
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair hold with the margin of the slow corner's repair
step "hold repair"
estimate_parasitics -placement
report_corners $out_dir/timing_before_repair.rpt "hold stage before repair, placement parasitics"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legalize the repair
step "detailed placement"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

step "report"
read_built_constraints
estimate_parasitics -placement
report_corners $out_dir/timing.rpt "hold stage after repair, placement parasitics"
save_stage hold
