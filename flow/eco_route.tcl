# ECO routing, antennas and fill

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(ECO_FROM)
design_settings
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route"

# Route globally afresh with the route stage's reserve on each layer, since the guides in the database are the
# route stage's and would lead the changed nets along their old paths
step "global route"
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
tee -variable global_log -quiet [list global_route -congestion_iterations 60 -allow_congestion -verbose \
    -congestion_report_file $out_dir/congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $global_log -> overflow]} {
    error "eco: no overflow total in the global route report"
}
puts "eco: global route overflow $overflow"

# Route in detail. The router can stop on a pin of an untouched net that has no access point (DRT-1231); taking
# that net's wires off too and starting again routes it with the rest.
proc detailed_route_once {} {
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        if {![catch {tee -variable ::route_log [list detailed_route -output_drc $::out_dir/drc.rpt \
            -droute_end_iter 20 -verbose 1]} error]} {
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
            error "eco: no instance $inst_name"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "eco: no access point at $pin, routing [$net getName] again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    error "eco: detailed route stopped on pin access eight times"
}

# Find a net by the name that a marker gives
proc marker_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Take the wires off the nets at each marker and route again, up to four passes. The untouched nets keep their
# wires but get guides drawn afresh, and the router left the markers between them and the changed nets through
# every later iteration (4,292 in the ECO of run c9, where one more pass after this cleared them). A frozen net
# keeps its wires where another net at the marker can move, because repair_antennas cannot add a diode to it.
proc route_changed {} {
    for {set pass 1} {$pass <= 4} {incr pass} {
        detailed_route_once
        set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $::route_log] end]
        if {$markers eq ""} {
            error "eco: no marker count in the detailed route report"
        }
        puts "eco: pass $pass of the detailed route left $markers markers"
        if {$markers == 0 || $pass == 4} {
            return
        }
        set report [open $::out_dir/drc.rpt]
        set free_nets [dict create]
        set frozen_nets [dict create]
        while {[gets $report line] >= 0} {
            if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
            set free {}
            set frozen {}
            foreach source [split [string trim $sources]] {
                if {![string match net:* $source]} continue
                set net [marker_net [string range $source 4 end]]
                if {$net eq "NULL"} {
                    error "eco: no net [string range $source 4 end] in the database"
                }
                if {[$net isSpecial]} continue
                if {[$net isDoNotTouch]} {
                    lappend frozen $net
                } else {
                    lappend free $net
                }
            }
            foreach net $free {
                dict set free_nets [$net getName] $net
            }
            if {[llength $free] == 0} {
                foreach net $frozen {
                    dict set frozen_nets [$net getName] $net
                }
            }
        }
        close $report
        foreach net [concat [dict values $free_nets] [dict values $frozen_nets]] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: routing [dict size $free_nets] nets and [dict size $frozen_nets] frozen nets again"
    }
}

step "detailed route"
route_changed

step "antenna check"
write_db $out_dir/detailed.odb
set antenna_nets [check_antennas -report_file $out_dir/antenna_0.rpt]

# Repair antennas with diodes and route again, until none is left or the rounds run out. A rerouted long net can
# break the ratio that its old wires met. The frozen nets (clock and port nets) are made special while diodes go
# in, since repair_antennas also takes nets within its margin and stops on a dont_touch net (ODB-0373).
set frozen_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net isDoNotTouch]} {
        lappend frozen_nets $net
    }
}
set rounds $::env(ECO_ANTENNA_ROUNDS)
for {set round 1} {$round <= $rounds && $antenna_nets > 0} {incr round} {
    step "antenna round $round, $antenna_nets nets"
    foreach net $frozen_nets {
        $net setSpecial
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    foreach net $frozen_nets {
        $net clearSpecial
    }
    global_connect
    route_changed
    set antenna_nets [check_antennas -report_file $out_dir/antenna_$round.rpt]
}
puts "eco: $antenna_nets antenna nets after [expr {$round - 1}] rounds, [llength $frozen_nets] frozen nets left alone"

# Fill the empty sites again
step "fill"
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/$net.errors
}

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
if {$markers eq ""} {
    error "eco: no marker count in the detailed route report"
}
set summary [open $out_dir/route.txt w]
puts $summary "global_route_overflow $overflow"
puts $summary "router_markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts [exec cat $out_dir/route.txt]

puts [format "eco route: finished in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
