# ECO routing, antennas and fill

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(ECO_FROM)
design_settings
set out_dir $::env(ECO_OUT)
set pass $::env(ECO_PASS)
file mkdir $out_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the tie cells' padding of placement for the diodes of the passes
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Read the figures that a pass left
proc pass_figures {number} {
    set file [open $::out_dir/pass_$number.txt]
    set figures [dict create {*}[read $file]]
    close $file
    foreach name {markers antenna_nets open_nets} {
        if {![dict exists $figures $name] || ![string is integer -strict [dict get $figures $name]]} {
            error "eco: no $name count in $::out_dir/pass_$number.txt"
        }
    }
    return $figures
}

# Check that each signal net's wires join all of its pins, in a session of its own (flow/net_opens.py), and return
# the number of open nets. The detailed router can leave a pin out of a net and count no marker: in run y1's ECO,
# pass 2 routed again two nets whose wires it had taken off for the antenna ratio, and left each one's SRAM address
# pin apart from the rest (u_cap_b0_hi.u_macro addr0[7] and addr0[4]), with 0 markers and 0 antenna nets. Trials
# from that ECO's first pass tie it to the antenna jumpers: the same pass without them left no net open, and a
# further pass that routed the two open nets again joined both. The next pass routes the open nets again.
proc count_opens {db report} {
    file delete $report
    if {[catch {exec openroad -python -no_splash $::env(FLOW_DIR)/net_opens.py $db $report 2>@1} output]} {
        error "eco: the open check failed on $db: [join [lrange [split $output \n] end-5 end] \n]"
    }
    puts [lindex [split [string trim $output] \n] end]
    if {![file readable $report]} {
        error "eco: the open check wrote no $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^open_nets (\d+)$} $text -> opens] || ![regexp -line {^checked_nets (\d+)$} $text -> checked]
        || $checked == 0} {
        error "eco: no open or checked net count in $report"
    }
    if {[llength [regexp -all -line -inline {^open \S+ } $text]] != $opens} {
        error "eco: $report lists another number of open nets than $opens"
    }
    return $opens
}

# Take the wires off the nets that a pass left open, so that they are routed again
proc clear_open_nets {report_path} {
    set report [open $report_path]
    set cleared 0
    while {[gets $report line] >= 0} {
        if {![regexp {^open (\S+) } $line -> name]} continue
        set net [marker_net $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr cleared
    }
    close $report
    puts "eco: $cleared open nets lose their wires"
    return $cleared
}

# Find a net by the name that a marker gives
proc marker_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Take the wires off the nets at each marker of a pass. A frozen net (clock tree or port) keeps its wires where
# another net at the marker can move, because antenna repair adds no diode to it.
proc clear_marker_nets {report_path} {
    set report [open $report_path]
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
    puts "eco: [dict size $free_nets] nets and [dict size $frozen_nets] frozen nets at the markers lose their wires"
}

# Take the wires off the nets over the antenna ratio, so that they are routed again, with jumpers and diodes, in
# the same session. A frozen net's wires go too: it gets no diode, but its wires are not frozen, and the ECO's route
# passes have already moved them. In run h1 three frozen nets (two pass-through hops and clknet_2_0_0_clk_pix_regs)
# came over the ratio where the detailed router had torn up and rerouted their wires beside changed nets, and kept
# them through the last passes.
proc clear_antenna_nets {report_path} {
    set report [open $report_path]
    set cleared 0
    set frozen 0
    while {[gets $report line] >= 0} {
        if {![regexp {^Net:\s*(\S+)\s*$} $line -> name]} continue
        set net [marker_net $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
            if {[$net isDoNotTouch]} {
                incr frozen
            }
        }
    }
    close $report
    puts "eco: $cleared antenna nets lose their wires, $frozen of them frozen"
    return $cleared
}

# Fill the empty sites again and write the revision
if {$pass eq "finish"} {
    step "fill"
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $out_dir/$net.errors
    }
    write_db $out_dir/$design.odb
    write_def $out_dir/$design.def
    set passes [lsort -integer [lmap path [glob $out_dir/pass_*.txt] {
        regsub {.*pass_(\d+)\.txt$} $path {\1}
    }]]
    set figures [pass_figures [lindex $passes end]]
    set summary [open $out_dir/route.txt w]
    puts $summary "global_route_overflow [dict get [pass_figures 1] overflow]"
    puts $summary "router_markers [dict get $figures markers]"
    puts $summary "antenna_nets [dict get $figures antenna_nets]"
    puts $summary "open_nets [dict get $figures open_nets]"
    puts $summary "route_passes [llength $passes]"
    close $summary
    puts [exec cat $out_dir/route.txt]
    if {[dict get $figures open_nets] > 0} {
        error "eco: the last route pass left [dict get $figures open_nets] open nets, listed in\
            $out_dir/opens_[lindex $passes end].txt"
    }
    puts [format "eco route: finished in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
    exit
}

# Each pass after the first mends what the one before left: the nets at its markers and the open nets lose their
# wires, or, with neither left, the nets over the antenna ratio do. Each pass is a session of its own, since a second
# detailed route in one session kept the first one's 4,292 markers of run c9's ECO after their nets had lost their
# wires, while a new session routed them clean.
set antenna_pass 0
if {$pass > 1} {
    set previous [pass_figures [expr {$pass - 1}]]
    if {[dict get $previous markers] > 0} {
        step "clear markers"
        clear_marker_nets $out_dir/drc_[expr {$pass - 1}].rpt
    }
    if {[dict get $previous open_nets] > 0} {
        step "clear open nets"
        clear_open_nets $out_dir/opens_[expr {$pass - 1}].txt
    }
    if {[dict get $previous markers] == 0 && [dict get $previous open_nets] == 0} {
        step "clear antenna nets"
        set antenna_pass [expr {[clear_antenna_nets $out_dir/antenna_[expr {$pass - 1}].rpt] > 0}]
    }
}

# Count the nets that this pass routes
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: pass $pass routes $unrouted nets"

# Route globally afresh with the route stage's reserve on each layer, since the guides in the database are the
# route stage's and would lead the changed nets along their old paths
step "global route"
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
tee -variable global_log -quiet [list global_route -congestion_iterations 60 -allow_congestion -verbose \
    -congestion_report_file $out_dir/congestion_$pass.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $global_log -> overflow]} {
    error "eco: no overflow total in the global route report"
}
puts "eco: global route overflow $overflow"

# In a pass that routes the nets over the antenna ratio again, lift their long lower-layer runs into a higher layer
# near the gates (jumpers) in the global route, before the detailed route follows it. A jumper changes wires only,
# so the frozen nets take part: their dont_touch, which stops repair_antennas, is lifted for this step alone, and the
# cell count is held.
if {$antenna_pass} {
    step "antenna jumpers"
    set frozen_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net isDoNotTouch]} {
            lappend frozen_nets $net
            $net setDoNotTouch 0
        }
    }
    set cells_before_jumpers [llength [$block getInsts]]
    repair_antennas -iterations 1 -ratio_margin 30 -jumper_only -allow_congestion
    foreach net $frozen_nets {
        $net setDoNotTouch 1
    }
    if {[llength [$block getInsts]] != $cells_before_jumpers} {
        error "eco: the jumper step changed the cell count"
    }
}

# Route in detail, 10 iterations at a time. The untouched nets' markers with the changed nets stay through any
# number of iterations (4,292 from the tenth to the 64th in run c9's ECO), and the next pass clears them. The router
# can stop on a pin of an untouched net that has no access point (DRT-1231); taking that net's wires off too and
# starting again routes it with the rest.
proc route_in_detail {} {
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        if {![catch {tee -variable ::route_log [list detailed_route -output_drc $::out_dir/drc_$::pass.rpt \
            -droute_end_iter 10 -verbose 1]} error]} {
            set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $::route_log] end]
            if {$markers eq ""} {
                error "eco: no marker count in the detailed route report"
            }
            return $markers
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
step "detailed route"
set markers [route_in_detail]
step "antenna check"
set antenna_nets [check_antennas -report_file $out_dir/antenna_$pass.rpt]

# With no marker left, add diodes and route in the same session, after the global route that repair_antennas needs
# (without one it crashed in mergeSegments). The clock tree's nets and the port nets are made special while diodes
# go in, since the ECO may not change their pins, and repair_antennas also takes nets within its margin and stops on
# a dont_touch net (ODB-0373). The other frozen nets, the pass-through hops between their repeaters, are kept from
# repair and not from diodes, as in the route stage: their dont_touch is lifted for this step alone. In a trial on
# pass 3 of run h1's ECO the jumpers brought clknet_2_0_0_clk_pix_regs under the ratio, but left the two hops at
# 429 on met2 for 400.
proc tree_and_port_nets {} {
    set nets [dict create]
    set queue {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    foreach port {clk_core clk_pix} {
        lappend queue [[$::block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|dlygate|dlymetal)} $master]
                && !([regexp {__s?dlclkp} $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}
if {$markers == 0 && $antenna_nets > 0 && $unrouted > 0} {
    step "antenna diodes for $antenna_nets nets"
    set kept [tree_and_port_nets]
    set frozen_nets {}
    set released_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || ![$net isDoNotTouch]} continue
        if {[dict exists $kept [$net getName]]} {
            lappend frozen_nets $net
            $net setSpecial
        } else {
            lappend released_nets $net
            $net setDoNotTouch 0
        }
    }
    puts "eco: [llength $frozen_nets] tree and port nets kept from diodes, [llength $released_nets] frozen nets released"
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    foreach net $frozen_nets {
        $net clearSpecial
    }
    foreach net $released_nets {
        $net setDoNotTouch 1
    }
    global_connect
    step "detailed route after diodes"
    set markers [route_in_detail]
    step "antenna check"
    set antenna_nets [check_antennas -report_file $out_dir/antenna_$pass.rpt]
}

write_db $out_dir/pass_$pass.odb
step "open check"
set open_nets [count_opens $out_dir/pass_$pass.odb $out_dir/opens_$pass.txt]
set summary [open $out_dir/pass_$pass.txt w]
puts $summary "overflow $overflow"
puts $summary "markers $markers"
puts $summary "antenna_nets $antenna_nets"
puts $summary "open_nets $open_nets"
puts $summary "rerouted $unrouted"
close $summary
puts "eco: pass $pass left $markers markers, $antenna_nets antenna nets and $open_nets open nets"
puts [format "eco route pass %s: finished in %.1f s" $pass [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
