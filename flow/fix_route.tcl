# Route after a post-route repair

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(FIX_FROM)/$design.odb
design_settings
set out_dir $::env(FIX_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the tie cells' padding of placement for the diodes of this session. Without it a diode of run q1's fix
# stage (ANTENNA_6369) abutted a conb_1, and the ECO's placement check stopped on it (DPL-0033).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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

# Put a diode beside each pin that is still over the ratio, in up to two rounds. repair_antennas reads the global
# route, whose estimate saw no violation on the one net that three rounds left over the met1 side-area ratio in run
# m1 and trial t2 (u_lane_deskew_7.delay_line[7], 432.7 for 400, at the SCD pin of delay_line[132]); jumpers, which
# also follow the global route, found none there either in trial t2. The diode goes in at the pin's cell, is
# legalized with every other cell locked, and the net loses its wires and is routed again.
set pin_round 0
while {$antenna_nets > 0 && $pin_round < 2} {
    incr pin_round
    step "antenna pin diodes, round $pin_round, $antenna_nets nets"
    set report [open $out_dir/antenna.rpt]
    set net_name ""
    set pin_name ""
    set violations {}
    while {[gets $report line] >= 0} {
        if {[regexp {^Net:\s*(\S+)\s*$} $line -> net_name]} continue
        if {[regexp {^\s*Pin:\s*(\S+)} $line -> pin_name]} continue
        if {[string match *VIOLATED* $line]} {
            if {$net_name eq "" || $pin_name eq ""} {
                error "fix: a violation in antenna.rpt without its net and pin: $line"
            }
            if {[lsearch -exact $violations [list $net_name $pin_name]] < 0} {
                lappend violations [list $net_name $pin_name]
            }
        }
    }
    close $report
    if {[llength $violations] == 0} {
        error "fix: $antenna_nets antenna nets counted, but no violated pin read from antenna.rpt"
    }
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set new_diodes {}
    set nets {}
    foreach violation $violations {
        lassign $violation net_name pin_name
        # The report keeps the escapes of the names, which the database may keep too
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $net_name]]
        }
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "fix: no net $net_name or no instance of pin $pin_name"
        }
        set diode [odb::dbInst_create $block $diode_master antenna_pin_diode_${pin_round}_[llength $new_diodes]]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend new_diodes $diode
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
        puts "fix: diode [$diode getName] on [$net getName] beside $pin_name"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_diodes $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    tee -variable global_log -quiet [list global_route -congestion_iterations 60 -allow_congestion -verbose \
        -congestion_report_file $out_dir/congestion_pin_diodes_$pin_round.rpt]
    route_changed
    set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
}
puts "fix: $antenna_nets antenna nets after $round diode rounds and $pin_round rounds of diodes at pins"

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
