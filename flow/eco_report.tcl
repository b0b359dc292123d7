# Timing summary of one mode and corner

source $::env(FLOW_DIR)/backend_setup.tcl
set corner $::env(CORNERS)
set mode $::env(REPORT_MODE)
set report_file $::env(REPORT_FILE)
read_db $::env(REPORT_DB)
design_settings

# Read the parasitics before the constraints, since the constraints' at_mean_arrival calls choose
# each port budget's reference register from the clock arrivals (see eco.tcl). The constraints set every load
# ahead of their first timing call, so no load is set after the parasitics are timed.
read_spef -corner $corner $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# Sum the worst slack of every failing endpoint
proc slack_summary {delay} {
    set worst [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
    set wns none
    if {[llength $worst]} {
        set wns [format %.3f [get_property [lindex $worst 0] slack]]
    }
    set tns 0.0
    set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 0.0]
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    return [list $wns [format %.3f $tns] [llength $failing]]
}

# Count the pins over the slew and capacitance limits
proc violators {check file} {
    tee -file $file -quiet [list report_check_types $check -violators -digits 3]
    set text [exec cat $file]
    set count [regexp -all -line {\(VIOLATED\)\s*$} $text]
    set worst 0.0
    foreach {-> value} [regexp -all -inline -line {^\S+\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return [list $count [format %.3f $worst]]
}

set base [file rootname $report_file]
lassign [slack_summary max] setup_wns setup_tns setup_failing
lassign [slack_summary min] hold_wns hold_tns hold_failing
lassign [violators -max_slew $base.slew.rpt] slew_pins slew_worst
lassign [violators -max_capacitance $base.capacitance.rpt] cap_pins cap_worst

# Keep the least slew and capacitance slack of any pin, so that the margin under the limits shows
set slew_slack [format %.3f [sta::max_slew_check_slack]]
set cap_slack [format %.4f [sta::max_capacitance_check_slack]]
set report [open $report_file w]
puts $report [join {mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing slew_pins slew_worst
    cap_pins slew_slack cap_slack} "\t"]
puts $report [join [list $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing \
    $slew_pins $slew_worst $cap_pins $slew_slack $cap_slack] "\t"]
close $report
puts [exec cat $report_file]

# Keep the worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $base.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $base.hold.rpt
