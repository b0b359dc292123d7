# Placed timing and congestion report

set report [open $out_dir/timing.rpt w]
puts $report "mode func, corner ss_100C_1v60, placement parasitics"
puts $report [format "%-12s %10s %10s %9s" group wns_ns tns_ns failing]
foreach clock [list clk_core clk_pix clk_axi {path delay} asynchronous] {
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $clock] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    set paths [find_timing_paths -path_group [list $clock] -path_delay max]
    set worst_any [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report [format "%-12s %10s %10.3f %9d" [string map {" " _} $clock] $worst_any $total $failing]
}
puts $report ""
puts $report "design wns [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
close $report
puts [exec cat $out_dir/timing.rpt]

# Write the five worst setup paths
set worst [lrange [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1] 0 4]
sta::redirect_file_begin $out_dir/worst_paths.rpt
sta::report_path_ends $worst
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
