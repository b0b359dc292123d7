# Liberty view and timing of one corner

source $::env(FLOW_DIR)/backend_setup.tcl
load_stage final
set out_dir $build/final
set corner [lindex $corners 0]
set corner_name [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]

# Read the corner's parasitics and the functional constraints with the built tree
read_built_constraints
read_spef $out_dir/$design.$corner_name.spef

# Report the corner's slack and electrical checks
step "report"
report_corners $out_dir/timing_$corner_name.rpt "final, extracted parasitics, $corner_name"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $out_dir/worst_setup_$corner_name.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $out_dir/worst_hold_$corner_name.rpt

# Write the timing model
step "timing model"
write_timing_model -library_name ${design}_$corner_name $out_dir/${design}_$corner_name.lib
if {![file exists $out_dir/${design}_$corner_name.lib]} {
    error "views: no Liberty view was written at $corner_name"
}
step "done"
