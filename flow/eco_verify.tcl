# ECO verify rounds

set design $::env(DESIGN_TOP)
set flow_dir $::env(FLOW_DIR)
set work_dir $::env(ECO_VERIFY_DIR)
set sdc_dir $::env(ECO_VERIFY_SDC_DIR)
set max_rounds $::env(ECO_VERIFY_ROUNDS)
set slew_margin $::env(ECO_VERIFY_SLEW_MARGIN)
set setup_margin $::env(ECO_VERIFY_SETUP_MARGIN)
set hold_margin $::env(ECO_VERIFY_HOLD_MARGIN)
set route_passes $::env(ECO_ROUTE_PASSES)
set corners {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set columns {setup_wns setup_failing hold_wns hold_failing slew_pins slew_worst slew_slack cap_pins cap_slack}
set started [clock seconds]

proc say {text} {
    puts [format "eco verify: %s (%d min)" $text [expr {([clock seconds] - $::started) / 60}]]
    flush stdout
}

# Run one openroad session with its own settings, and stop on its failure
proc session {log script settings} {
    dict for {name value} $settings {
        set ::env($name) $value
    }
    set status [catch {exec openroad -exit -no_init -no_splash -threads $::env(THREADS) -log $log $script \
        2>@ stderr} output]
    dict for {name value} $settings {
        unset ::env($name)
    }

    # The session's own error message goes to its output and not to the log
    if {$status} {
        puts stderr [join [lrange [split $output \n] end-20 end] \n]
        error "eco verify: [file tail $script] failed, see $log"
    }
}

# Read the figures that a session wrote as name and value pairs
proc read_figures {path names} {
    if {![file readable $path]} {
        error "eco verify: no figures in $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[catch {dict create {*}$text} figures]} {
        error "eco verify: $path does not hold names and values"
    }
    foreach name $names {
        if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
            error "eco verify: no figure $name in $path"
        }
    }
    return $figures
}

# Time both modes at each corner on a layout's own extraction, one session each, and read back every figure
proc check_layout {check_dir layout} {
    file mkdir $check_dir
    set rows {}
    foreach mode {func shift} {
        foreach {corner role} $::corners {
            set table $check_dir/${mode}_$corner.tsv
            file delete $table
            session $check_dir/${mode}_$corner.log $::flow_dir/eco_report.tcl [dict create CORNERS $role \
                REPORT_DB $layout/$::design.odb REPORT_SPEF $layout/$::design.$corner.spef REPORT_MODE $mode \
                REPORT_SDC $::sdc_dir/$mode.sdc REPORT_FILE $table]
            if {![file readable $table]} {
                error "eco verify: the report wrote no $table"
            }
            set file [open $table]
            set lines [split [string trim [read $file]] \n]
            close $file
            if {[llength $lines] != 2} {
                error "eco verify: $table holds [llength $lines] lines, not a header and one row"
            }
            set row [dict create]
            foreach name [split [lindex $lines 0] \t] value [split [lindex $lines 1] \t] {
                dict set row $name $value
            }
            dict set row mode $mode
            dict set row corner $corner
            dict set row role $role
            foreach name $::columns {
                if {![dict exists $row $name] || ![string is double -strict [dict get $row $name]]} {
                    error "eco verify: no number for $name in $table"
                }
            }
            lappend rows $row
        }
    }
    return $rows
}

# Count the layout's open nets (flow/net_opens.py): a signal net whose wires do not join all of its pins
proc count_layout_opens {check_dir layout} {
    file mkdir $check_dir
    set report $check_dir/opens.txt
    file delete $report
    if {[catch {exec openroad -python -no_splash $::flow_dir/net_opens.py $layout/$::design.odb $report 2>@1} \
        output]} {
        error "eco verify: the open check failed on $layout: [join [lrange [split $output \n] end-5 end] \n]"
    }
    if {![file readable $report]} {
        error "eco verify: the open check wrote no $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp -line {^open_nets (\d+)$} $text -> opens] || ![regexp -line {^checked_nets (\d+)$} $text -> checked]
        || $checked == 0} {
        error "eco verify: no open or checked net count in $report"
    }
    return [list $opens $checked $report]
}

# List what misses its limit, and the corner whose session repairs it. Setup is repaired at the slow corner only.
proc find_misses {rows} {
    set misses {}
    foreach row $rows {
        dict with row {
            set where "$mode $corner"
            if {$setup_wns < 0 || $setup_failing > 0} {
                lappend misses slow "$where setup WNS $setup_wns ns, $setup_failing failing endpoints"
            }
            # Hold counts as missed below the check's margin: this check extracts and picks the port budgets'
            # reference registers on its own, and on the ECO layout of run s1 sign-off read a port path 0.6 ps
            # worse than it did (see eco.tcl)
            if {$hold_wns < $::hold_margin || $hold_failing > 0} {
                lappend misses $role "$where hold WNS $hold_wns ns (margin $::hold_margin ns),\
                    $hold_failing failing endpoints"
            }
            if {$slew_pins > 0} {
                lappend misses $role "$where slew $slew_pins pins over, worst $slew_worst ns\
                    (limit [dict get $::limits max_transition_ns] ns)"
            }
            if {$cap_pins > 0} {
                lappend misses $role "$where capacitance $cap_pins pins over, least slack $cap_slack pF"
            }
        }
    }
    return $misses
}

# Raise each setup uncertainty in a copy of the functional constraints for repair, since eco.tcl repairs setup to
# 0.03 ns and the round aims at the verify margin
proc write_repair_sdc {path} {
    set file [open $::sdc_dir/func.sdc]
    set text [read $file]
    close $file
    set raised 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*set_clock_uncertainty\s+-setup\s+)([0-9.]+)(\s.*)$} $line -> head value tail]} {
            set line [format "%s%.3f%s" $head [expr {$value + $::setup_margin - 0.03}] $tail]
            incr raised
        }
        lappend lines $line
    }
    if {$raised == 0} {
        error "eco verify: no setup uncertainty in $::sdc_dir/func.sdc"
    }
    set file [open $path w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# Read the limits of the patched constraints
set limits [read_figures $sdc_dir/limits.txt {max_transition_ns hold_uncertainty_ns}]
set slew_target [expr {[dict get $limits max_transition_ns] * $slew_margin / 100.0}]
say "limits max transition [dict get $limits max_transition_ns] ns, hold uncertainty\
    [dict get $limits hold_uncertainty_ns] ns; repair margins $slew_margin% of the transition limit and\
    $setup_margin ns of setup at the slow corner; hold missed below $hold_margin ns; $max_rounds rounds at most"

# Clear the rounds of an earlier run
foreach old [glob -nocomplain -directory $work_dir round_*] {
    file delete -force $old
}
set layout $::env(ECO_VERIFY_FROM)
set table {}
set notes {}
set misses {}
set round 0
while 1 {

    # Check the layout on its own extraction
    say "round $round: checking $layout"
    set rows [check_layout $work_dir/round_$round/check $layout]
    set misses [find_misses $rows]
    foreach row $rows {
        lappend table [join [list $round {*}[lmap name [list mode corner {*}$columns] {dict get $row $name}]] \t]
    }
    lassign [count_layout_opens $work_dir/round_$round/check $layout] opens checked opens_report
    say "round $round: $opens open nets of $checked"
    if {$opens > 0} {
        lappend misses route "$opens open nets, listed in $opens_report"
    }
    foreach {role text} $misses {
        say "round $round: $text"
    }
    if {$opens > 0} {
        say "round $round: no round mends an open net"
        break
    }
    if {[llength $misses] == 0} {
        say "round $round: every figure meets its limit"
        break
    }
    if {$round >= $max_rounds} {
        say "round $round: no rounds left"
        break
    }

    # Repair at each corner that misses, one session a corner, from this layout's extraction
    incr round
    set round_dir $work_dir/round_$round
    file mkdir $round_dir
    write_repair_sdc $round_dir/func_repair.sdc
    set repair_roles [lsort -unique [dict keys $misses]]
    set from $layout/$design.odb
    set changed 0
    foreach {corner role} $corners {
        if {$role ni $repair_roles} continue
        say "round $round: repairing at $role"
        session $round_dir/$role.log $flow_dir/eco.tcl [dict create CORNERS $role ECO_FROM $from \
            ECO_SPEF $layout/$design.$corner.spef ECO_SDC $round_dir/func_repair.sdc ECO_OUT $round_dir/$role \
            ECO_SLEW_MARGIN $slew_margin]
        set repair [read_figures $round_dir/$role/eco.txt {cells_added cells_legalized rerouted_nets}]
        say "round $round: $role added [dict get $repair cells_added] cells, legalized\
            [dict get $repair cells_legalized], [dict get $repair rerouted_nets] nets to route"
        incr changed [dict get $repair rerouted_nets]
        set from $round_dir/$role/$design.odb
    }
    if {$changed == 0} {
        lappend notes "round $round: the repair changed no net, so no further round can help"
        say [lindex $notes end]
        break
    }

    # Hold the repair to the ECO's budget of moved cells and hold buffers, which routing does not change. A round
    # that spends it is not routed, and the layout before it stands.
    set spent {}
    foreach {script settings pattern} [list \
        scripts/check_eco.tcl [dict create ECO_DB $from] {^check_eco: \d+ base instances without fill, \d+ moved .*$} \
        scripts/check_hold_area.tcl [dict create HOLD_DB $from] {^check_hold_area: \d+ hold cells.*$}] {
        set log $round_dir/[file rootname [file tail $script]].log
        set failed [catch {session $log $script $settings}]
        if {![file readable $log] || ![regexp -line $pattern [exec cat $log] figure]} {
            error "eco verify: $script gave no figure, see $log"
        }
        say "round $round: $figure"
        set failures [regexp -all -inline -line {^FAIL .*$} [exec cat $log]]
        if {$failed && [llength $failures] == 0} {
            error "eco verify: $script failed without a FAIL line, see $log"
        }
        lappend spent {*}$failures
    }
    if {[llength $spent] > 0} {
        lappend notes "round $round: not routed, since its repair breaks the budget: [join $spent {; }]"
        say [lindex $notes end]
        break
    }

    # Route what changed in passes of one session each, with the stop rules of the ECO's route stage
    set route_dir $round_dir/route
    file mkdir $route_dir
    for {set pass 1} {$pass <= $route_passes} {incr pass} {
        say "round $round: route pass $pass"
        session $route_dir/route_$pass.log $flow_dir/eco_route.tcl [dict create CORNERS slow ECO_FROM $from \
            ECO_OUT $route_dir ECO_PASS $pass]
        set from $route_dir/pass_$pass.odb
        set figures [read_figures $route_dir/pass_$pass.txt {markers antenna_nets open_nets rerouted}]
        say "round $round: route pass $pass left [dict get $figures markers] markers,\
            [dict get $figures antenna_nets] antenna nets and [dict get $figures open_nets] open nets, rerouted\
            [dict get $figures rerouted] nets"
        if {[dict get $figures markers] == 0 && [dict get $figures antenna_nets] == 0
            && [dict get $figures open_nets] == 0} break
        if {[dict get $figures rerouted] == 0} break
    }
    session $route_dir/route_finish.log $flow_dir/eco_route.tcl [dict create CORNERS slow ECO_FROM $from \
        ECO_OUT $route_dir ECO_PASS finish]
    set route [read_figures $route_dir/route.txt {router_markers antenna_nets open_nets route_passes}]
    lappend notes "round $round: repaired at [join $repair_roles {, }], $changed nets routed in\
        [dict get $route route_passes] passes, [dict get $route router_markers] markers,\
        [dict get $route antenna_nets] antenna nets and [dict get $route open_nets] open nets left"
    say [lindex $notes end]

    # Extract the routed round at the three corners
    say "round $round: extracting"
    session $route_dir/extract.log $flow_dir/eco_extract.tcl [dict create CORNERS slow \
        EXTRACT_DB $route_dir/$design.odb EXTRACT_DIR $route_dir]
    set layout $route_dir
}

# Write the outcome, with every miss that is left
set summary [open $work_dir/verify.txt w]
puts $summary "eco verify: limits max transition [dict get $limits max_transition_ns] ns, hold uncertainty\
    [dict get $limits hold_uncertainty_ns] ns, from $sdc_dir"
puts $summary [join [list round mode corner {*}$columns] \t]
puts $summary [join $table \n]
foreach note $notes {
    puts $summary "eco verify: $note"
}

# Compare the last check with the repair margins, which are aims and not limits
set slow_setup [tcl::mathfunc::min {*}[lmap row $rows {
    expr {[dict get $row role] eq "slow" ? [dict get $row setup_wns] : 1e9}
}]]
set slew_slack [tcl::mathfunc::min {*}[lmap row $rows {dict get $row slew_slack}]]
puts $summary [format "eco verify: margins setup %.3f ns at the slow corner (aim %.3f), slew slack %.3f ns (aim %.3f)" \
    $slow_setup $setup_margin $slew_slack $slew_target]
puts $summary "eco verify: rounds $round of $max_rounds"
puts $summary "eco verify: layout $layout"
if {[llength $misses] == 0} {
    puts $summary "eco verify: PASS, every figure meets its limit, hold with $hold_margin ns, after $round rounds"
} else {
    foreach {role text} $misses {
        puts $summary "eco verify: MISS $text"
    }
    puts $summary "eco verify: MISS, [expr {[llength $misses] / 2}] figures over their limits after $round rounds"
}
close $summary
puts [exec cat $work_dir/verify.txt]
