# Route after a post-route repair

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(FIX_FROM)/$design.odb
design_settings
set out_dir $::env(FIX_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the wires off the reset nets as well. Routed around the repair sessions' new cells, their existing wires
# left the router with no access point at register reset pins (DRT-1231 at u_lane_deskew_7.delay_line[68], then
# at two more lane_deskew registers, one restart each), while nets that it routes afresh get their access points.
set reset_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            odb::dbWire_destroy [$net getWire]
            incr reset_nets
            break
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "fix: $reset_nets reset nets taken up, $unrouted nets to route"

# Route globally again with the route stage's reserve on each layer. The repair sessions changed the nets without
# routing them, and the guides that the database keeps for those nets are the route stage's: with them the router
# ran one 354 um net over 2 mm of its old path.
step "global route"
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
tee -variable global_log -quiet [list global_route -congestion_iterations 60 -allow_congestion -verbose \
    -congestion_report_file $out_dir/congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $global_log -> overflow]} {
    error "fix: no overflow total in the global route report"
}
puts "fix: global route overflow $overflow"

# Route in detail. The router can stop on a pin of an untouched net that has no access point (DRT-1231);
# taking that net's wires off too and starting again routes it with the rest.
proc route_changed {} {
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        if {![catch {tee -variable ::route_log [list detailed_route -output_drc $::out_dir/drc.rpt -verbose 1]} error]} {
            return
        }
        if {![regexp {DRT-1231} $error] || ![regexp {Pin (\S+) does not have access point} $::route_log -> pin]} {
            error $error
        }
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "fix: no instance $inst_name"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "fix: no access point at $pin, routing [$net getName] again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    error "fix: detailed route stopped on pin access eight times"
}
step "detailed route"
route_changed

# Repair the antennas that are left, in up to three rounds of diodes and detailed routes. One round left 6 nets of
# run c8 over the ratio, on met3 into logic gates, which the sign-off command found too; each round after the first
# routes only what its diodes changed.
step "antenna check"
set antenna_nets [check_antennas -report_file $out_dir/antenna_first.rpt]
write_db $out_dir/detailed.odb
set round 0
while {$antenna_nets > 0 && $round < 3} {
    incr round
    step "antenna round $round, $antenna_nets nets"
    # The new global route may overflow by a few tracks, which the detailed route clears; without
    # -allow_congestion the next detailed route stops on its guides (DRT-0352)
    # Release the pass-through hops, which repair may not buffer, so that a diode can join them
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend kept_nets $net
            $net setDoNotTouch 0
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    global_connect
    route_changed
    set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
}
puts "fix: $antenna_nets antenna nets after $round diode rounds"

# Route the nets still over the ratio again, with jumpers, in up to two rounds. Diodes alone left one net of run
# m1 over the met1 ratio after three rounds (u_lane_deskew_7.delay_line[7], 432.7 for 400 at a scan input); in
# trial t1 on that layout, its wires taken off, a global route, repair_antennas -jumper_only and a detailed route
# brought it under the ratio with no marker. A jumper changes wires only, so the pass-through hops take part too:
# their dont_touch is lifted for this step alone, and the cell count is held.
set jumper_round 0
while {$antenna_nets > 0 && $jumper_round < 2} {
    incr jumper_round
    step "antenna jumper round $jumper_round, $antenna_nets nets"
    set report [open $out_dir/antenna.rpt]
    set cleared 0
    while {[gets $report line] >= 0} {
        if {![regexp {^Net:\s*(\S+)\s*$} $line -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "fix: no net $name in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    close $report
    if {$cleared == 0} {
        error "fix: $antenna_nets antenna nets reported, but no net of antenna.rpt has wires to take up"
    }
    puts "fix: $cleared antenna nets lose their wires"
    tee -variable global_log -quiet [list global_route -congestion_iterations 60 -allow_congestion -verbose \
        -congestion_report_file $out_dir/congestion_jumper_$jumper_round.rpt]
    set kept_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net isDoNotTouch]} {
            lappend kept_nets $net
            $net setDoNotTouch 0
        }
    }
    set cells_before_jumpers [llength [$block getInsts]]
    repair_antennas -iterations 1 -ratio_margin 30 -jumper_only -allow_congestion
    foreach net $kept_nets {
        $net setDoNotTouch 1
    }
    if {[llength [$block getInsts]] != $cells_before_jumpers} {
        error "fix: the jumper step changed the cell count"
    }
    route_changed
    set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
}
puts "fix: $antenna_nets antenna nets after $round diode rounds and $jumper_round jumper rounds"

# Save before extraction, which drops the router's patches
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
set file [open $out_dir/runtime.txt w]
puts $file [format "fix route %.1f s on %s threads" $seconds $::env(THREADS)]
close $file
puts [format "fix route: finished in %.1f s" $seconds]

set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
if {$markers eq ""} {
    error "fix: no marker count in the detailed route report"
}
set file [open $out_dir/route.txt w]
puts $file "global_route_overflow $overflow"
puts $file "router_markers $markers"
puts $file "antenna_nets $antenna_nets"
close $file
puts [exec cat $out_dir/route.txt]

# Extract parasitics with the max, nominal and min RC rules, for the slow, typical and fast corners
step "extraction"
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $out_dir/$corner.spef
}

# Time the slow corner on its parasitics
read_built_constraints
read_spef -corner slow $out_dir/slow.spef
report_corners $out_dir/timing.rpt "after post-route repair, extracted parasitics (max RC)"
report_worst_slack -max -digits 3 >> $out_dir/timing.rpt
report_worst_slack -min -digits 3 >> $out_dir/timing.rpt
report_tns -digits 3 >> $out_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
step "done"
