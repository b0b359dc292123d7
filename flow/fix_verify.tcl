# Routed check and repair, one corner a session

source $::env(FLOW_DIR)/backend_setup.tcl
source $::env(FLOW_DIR)/fix_common.tcl
set corner $::env(CORNERS)
set out_dir $::env(FIX_OUT)
set repair $::env(FIX_REPAIR)
file mkdir $out_dir
file delete $out_dir/check.txt $out_dir/repair.txt
read_db $::env(FIX_FROM)/$design.odb
design_settings
read_built_constraints
free_test_inputs
set block [ord::get_db_block]

# Tighten the limits for a trial of the check. A slack limit above zero also raises the repair's aim by as much.
set setup_limit $::env(FIX_SETUP_LIMIT_NS)
set hold_limit $::env(FIX_HOLD_LIMIT_NS)
if {$::env(FIX_SLEW_LIMIT_NS) ne ""} {
    set_max_transition $::env(FIX_SLEW_LIMIT_NS) [current_design]
}
if {$::env(FIX_CAP_LIMIT_PF) ne ""} {
    set_max_capacitance $::env(FIX_CAP_LIMIT_PF) [current_design]
}

# Time the routed nets on their extraction, and those that an earlier session of this round changed on estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the tie cells' padding of placement for the new cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_parasitics
report_corners $out_dir/timing.rpt "$corner, routed extraction where routed"

# Read the figures that sign-off holds to a limit
proc limit_figures {} {
    return [dict create \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        hold_endpoints [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
}

# Put the four figures in one line
proc describe {figures} {
    return [format "setup %.3f ns, hold %.3f ns, %d pins over the slew limit, %d over the capacitance limit" \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures capacitance]]
}

# Describe a slack under its limit
proc slack_miss {check slack limit endpoints} {
    set text [format "%s %.3f ns" $check $slack]
    if {$limit != 0.0} {
        append text [format " under the %.3f ns trial limit" $limit]
    }
    if {$endpoints > 0} {
        append text " on $endpoints endpoints"
    }
    return $text
}

# Compare each figure with its limit
step "check"
set figures [limit_figures]
set misses {}
if {[dict get $figures setup] < $setup_limit} {
    lappend misses [slack_miss setup [dict get $figures setup] $setup_limit [dict get $figures setup_endpoints]]
}
if {[dict get $figures hold] < $hold_limit} {
    lappend misses [slack_miss hold [dict get $figures hold] $hold_limit [dict get $figures hold_endpoints]]
}
if {[dict get $figures slew] > 0} {
    lappend misses "slew on [dict get $figures slew] pins"
}
if {[dict get $figures capacitance] > 0} {
    lappend misses "capacitance on [dict get $figures capacitance] pins"
}
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt
set result [expr {[llength $misses] == 0 ? "met" : "MISS [join $misses {, }]"}]
set check [format "%-8s %s: %s" $corner [describe $figures] $result]
set file [open $out_dir/check.txt w]
puts $file $check
close $file
puts "fix verify: $check"

# Report every clock gate's enable slack and clock arrival, worst first
if {$corner eq "slow"} {
    step "clock gates"
    set gates {}
    foreach cell [get_cells -quiet -filter "ref_name=~*dlclkp*" *] {
        set name [get_full_name $cell]
        set slack [get_property [get_pins $name/GATE] slack_max]
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        lappend gates [list [expr {$slack eq "INF" ? 1e30 : $slack}] $name [get_property $cell ref_name] $slack $arrival]
    }
    if {[llength $gates] == 0} {
        error "fix: no clock gate (*dlclkp*) in the design"
    }
    set gates [lsort -real -index 0 $gates]
    set file [open $out_dir/clock_gates.rpt w]
    puts $file "clock gates at $corner on the routed extraction, worst enable slack first"
    puts $file [format "%-52s %-26s %14s %14s" gate cell gate_slack_ns clk_arrival_ns]
    foreach gate $gates {
        lassign $gate key name cell slack arrival
        puts $file [format "%-52s %-26s %14s %14.3f" $name $cell \
            [expr {$slack eq "INF" ? $slack : [format %.3f $slack]}] $arrival]
    }
    puts $file "[llength $gates] clock gates"
    close $file
    lassign [lindex $gates 0] key name cell slack arrival
    puts [format "fix verify: worst clock gate %s, GATE slack %.3f ns, CLK at %.3f ns (%d gates)" $name $slack \
        $arrival [llength $gates]]
}

# Buffer each net that repair_design leaves over the slew limit. A driver with no stronger size cannot be resized,
# and repair_design does not buffer a short net whose slew comes from its load pins: in run q1 an a222oi_1 (the
# only size) drove the A1 pin of an o21bai_4 35 um away at 1.56 ns. A buffer at the driver takes the load.
proc buffer_slow_nets {report_path} {
    report_check_types -max_slew -violators > $report_path
    set file [open $report_path]
    set lines [split [read $file] "\n"]
    close $file
    set nets {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "fix: slew on port $name is left to the check"
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [$::block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0} {
            puts "fix: slew on $name (clock or port net) is left to the check"
            continue
        }
        if {[lsearch -exact $nets $db_net] < 0} {
            lappend nets $db_net
        }
    }
    set count 0
    foreach db_net $nets {
        set driver [$db_net getFirstOutput]
        if {$driver eq "NULL"} {
            error "fix: net [$db_net getName] over the slew limit has no driver"
        }
        lassign [$driver getAvgXY] found x y
        set units [$::block getDefUnits]
        set name "slew_buffer_[incr count]"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$db_net getName] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $name -net_name "${name}_net"
        puts "fix: $name after [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) on [$db_net getName]"
    }
    puts "fix: $count nets over the slew limit buffered"
}

# Repair what misses, from the extraction. Setup repair aims at the slow setup margin above the limit, since the
# nets that it changes are timed on estimates until the next route.
set rerouted 0
if {$repair && [llength $misses] > 0} {
    set before [net_signatures]
    set cells_before [llength [$block getInsts]]
    set masters_before [instance_masters]
    set setup_margin [expr {$setup_limit + $slow_setup_margin}]
    if {[dict get $figures slew] > 0 || [dict get $figures capacitance] > 0} {
        step "repair design"
        repair_design -slew_margin 10 -cap_margin 10
        step "buffer slow nets"
        buffer_slow_nets $out_dir/slew_left.rpt
    }
    if {[dict get $figures setup] < $setup_limit} {
        step "repair setup"
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    }
    if {[dict get $figures hold] < $hold_limit} {
        step "repair hold"
        set hold_setup_margin [expr {max($setup_margin, [dict get $hold_setup_margins $corner])}]
        repair_timing -hold -hold_margin [expr {$hold_limit + [dict get $hold_margins $corner]}] \
            -setup_margin $hold_setup_margin -max_buffer_percent 10
    }

    step "npc spacing"
    swap_npc_cells

    step "legalize"
    set moved_cells [legalize_changed $masters_before]
    puts "fix: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $moved_cells new or resized cells\
        legalized"
    set rerouted [clear_changed_nets $before]
    global_connect
    puts "fix verify: [describe [limit_figures]] after repair, estimated where changed"
}

write_db $out_dir/$design.odb
set file [open $out_dir/repair.txt w]
puts $file "rerouted_nets $rerouted"
close $file
puts [format "fix verify %s: finished in %.1f s" $corner [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
