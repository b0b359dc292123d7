# Fill and final database

source $::env(FLOW_DIR)/backend_setup.tcl
load_stage fix
set out_dir $build/final

# Fill the empty sites with filler cells, which carry only the supply rails
step "fill"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/$net.errors
}

save_stage final
