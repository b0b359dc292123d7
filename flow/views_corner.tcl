# Liberty view and timing of one corner

source $::env(FLOW_DIR)/backend_setup.tcl
set out_dir $::env(VIEWS_DIR)
read_db $out_dir/$design.odb
design_settings
set corner [lindex $corners 0]
set corner_name [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]

# Copy the functional constraints without their input drivers. write_timing_model counts an input's driving cell into
# every arc from that port, the clock ports' too (about 25 ps of buf_4 in each clock-to-output arc), so the chip's
# own drivers would count twice. The reports below are timed on the same copy.
set model_sdc $out_dir/func_model_$corner_name.sdc
set source_file [open $::env(VIEWS_FUNC_SDC)]
set copy_file [open $model_sdc w]
set dropped 0
while {[gets $source_file line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy_file "# left out of the timing model: $line"
        incr dropped
    } else {
        puts $copy_file $line
    }
}
close $source_file
close $copy_file
if {$dropped == 0} {
    error "views: no set_driving_cell in $::env(VIEWS_FUNC_SDC) to leave out of the timing model"
}

# Read the corner's parasitics, then the constraints with the built tree. The parasitics must come first, because
# the port budgets are placed at the register nearest the mean clock arrival when the constraints are read.
read_spef $out_dir/$design.$corner_name.spef
set ::clock_tree_built 1
read_sdc $model_sdc

# Report the corner's slack and electrical checks
step "report"
report_corners $out_dir/timing_$corner_name.rpt "$out_dir, extracted parasitics, $corner_name, inputs without driving cells"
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
