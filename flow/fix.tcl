# Post-route repair, one corner a session

source $::env(FLOW_DIR)/backend_setup.tcl
source $::env(FLOW_DIR)/fix_common.tcl
set corner $::env(CORNERS)
set from_dir $::env(FIX_FROM)
set out_dir $::env(FIX_OUT)
file mkdir $out_dir
read_db $from_dir/$design.odb
design_settings
read_built_constraints
free_test_inputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the nets that have their wires on the route stage's extraction
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the tie cells' padding of placement for the new cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_parasitics
report_corners $out_dir/timing_before.rpt "$corner before repair, extracted parasitics where routed"

# Report every clock pin of a register or macro over the typical corner's limit
proc clock_pins {} {
    return [concat [all_registers -clock_pins] [get_pins -quiet *.u_macro/clk*]]
}

# Centre of a pin's shape, or of its cell for a standard cell, in database units
proc pin_centre {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clock_slew_report {file limit} {
    set report [open $file w]
    set over 0
    foreach pin [clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            puts $report [format "%-70s %.4f" [get_full_name $pin] $slew]
            incr over
        }
    }
    puts $report "clock pins over $limit ns: $over"
    close $report
    return $over
}

# Copy the driver of a clock net beside a group of its pins, fed from the driver's own inputs, and move the group
# to the copy. Only a clock buffer or inverter is copied, as a clkbuf_16 or clkinv_16 at least; the caller buffers
# the group otherwise. A tree pad (clock_pad_*, clock_skew_buffer_*) that feeds only the driver is copied with it,
# since a pad driving the copies as well took 2 ns with a 2.5 ns edge in a trial on the layout of run c7b.
# Returns 1 when copied.
set clones 0
proc clone_driver {net_name pins x y inst_name net_name_new} {
    set net [$::block findNet [string map {\\ {}} $net_name]]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkinv)_(\d+)$} $master -> kind size]} {
        return 0
    }
    if {$size < 16} {
        set master sky130_fd_sc_hd__${kind}_16
    }
    if {[$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
        return 0
    }

    # Walk up through the pads that feed only this driver
    set chain [list [list $inst $master]]
    set current $inst
    while 1 {
        set input_net [[$current findITerm A] getNet]
        set up [$input_net getFirstOutput]
        if {$up eq "NULL" || [llength [$input_net getITerms]] != 2} break
        set up_inst [$up getInst]
        if {![string match clock_pad_* [$up_inst getName]] && ![string match clock_skew_buffer_* [$up_inst getName]]} break
        if {[$up_inst findITerm A] eq "NULL" || [[$up_inst findITerm A] getNet] eq "NULL"} break
        set chain [linsert $chain 0 [list $up_inst [[$up_inst getMaster] getName]]]
        set current $up_inst
    }

    # Copy the chain from its top, beside the group
    set feed [[[lindex $chain 0 0] findITerm A] getNet]
    set index 0
    foreach link $chain {
        lassign $link original copy_master
        incr index
        if {$index == [llength $chain]} {
            set name $inst_name
            set out_name $net_name_new
        } else {
            set name ${inst_name}_pad_$index
            set out_name ${net_name_new}_pad_$index
        }
        set copy [odb::dbInst_create $::block [[ord::get_db] findMaster $copy_master] $name]
        [$copy findITerm A] connect $feed
        set feed [odb::dbNet_create $::block $out_name]
        $feed setSigType CLOCK
        [$copy findITerm X] connect $feed
        $copy setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $copy setPlacementStatus PLACED
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $feed
    }
    incr ::clones
    return 1
}

# Worst setup slack of the paths launched from the registers and macros on a leaf driver's net, or INF
proc launch_slack {driver} {
    set worst INF
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"] {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Longest delay cell of a list, longest first, that fits a budget, or none
proc pick_delay_cell {cells budget} {
    foreach {cell delay} $cells {
        if {$delay <= $budget} {
            return $cell
        }
    }
    return ""
}

set before [net_signatures]
set cells_before [llength [$block getInsts]]
set masters_before [instance_masters]

if {$corner eq "slow"} {
    step "late pads"
    # Done first, on the routed extraction alone: the estimator watches the database once the split nets below are
    # estimated, and a direct edit after that stops the next repair (EST-0104).
    # Take the last pad off each leaf that the tree stage's pads made one of the latest. Those delay cells took 0.5
    # to 0.8 ns where their table gives 0.3 to 0.57 ns, so a few leaves came out up to 0.4 ns after the rest of
    # their domain (the pass-through stages of run c7). A pad goes if its leaf arrives 0.1 ns or more after the
    # domain's 95th percentile; a leaf that comes out early then gets a delay cell below, whose delay is known.
    set removed 0
    foreach clocks {{clk_core clk_axi} clk_pix} {
        set arrivals {}
        set leaf_latest [dict create]
        foreach clock $clocks {
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
                set arrival [get_property $pin arrival_max_rise]
                lappend arrivals $arrival
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
                if {[llength $driver] != 1} continue
                set key [get_full_name $driver]
                if {![dict exists $leaf_latest $key] || [dict get $leaf_latest $key] < $arrival} {
                    dict set leaf_latest $key $arrival
                }
            }
        }
        set sorted [lsort -real $arrivals]
        set reference [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
        set pads {}
        dict for {driver latest} $leaf_latest {
            set excess [expr {$latest - $reference}]
            if {$excess < 0.1} continue
            set leaf [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
            set input [$leaf findITerm A]
            if {$input eq "NULL"} {
                set input [$leaf findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            set pad_output [[$input getNet] getFirstOutput]
            if {$pad_output eq "NULL"} continue
            set pad [$pad_output getInst]
            if {![string match clock_pad_* [$pad getName]] || [llength [[$pad_output getNet] getITerms]] != 2} continue
            lappend pads $pad
        }

        # Hand each pad's load to the pad's input net
        foreach pad $pads {
            set input_net [[$pad findITerm A] getNet]
            set output_net [[$pad findITerm X] getNet]
            set loads {}
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            foreach iterm $loads {
                $iterm disconnect
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output_net
            foreach iterm $loads {
                $iterm connect $input_net
            }
            incr removed
        }
        puts [format "fix: %s 95th percentile %.3f ns, %d late pads taken off" [join $clocks ,] $reference [llength $pads]]
    }

    # Split clock nets whose far registers or macros see a slow edge. The tree builder clustered some leaves across
    # 600 um and hung two SRAM write clocks 3 mm apart on one net (up to 1.2 ns at the typical corner). A copy of the
    # net's driver beside each group of such pins, fed from the driver's own input, gives them a short net of their
    # own at the same depth of the tree. A buffer behind the driver, as before run c8, added a stage: in run c7b it
    # put 13 pixel registers 0.57 ns after their leaf, the latest of their domain, and the pixel skew at the slow
    # corner came out at 0.84 ns. A net driven by anything but a clock buffer or inverter still gets a buffer.
    # Sign-off allows 150 ps at the typical corner; on the layout of run r2 the slow corner's clock slews were 1.55 to
    # 1.62 times the typical ones, so 215 ps here stands for about 135 ps there.
    step "clock slew"
    set limit 0.215
    clock_slew_report $out_dir/clock_slew_before.rpt $limit
    set groups [dict create]
    foreach pin [clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    dict for {net pins} $groups {
        # Gather the pins into groups of at most 75 um from their first pin, and buffer each group from its centre
        # with a clkbuf_16. Groups of 150 um from the first pin behind a clkbuf_8 left 20 registers of run c7b at
        # 235 ps at the typical corner, with 83 fF of routed wire on the buffer's net.
        set split {}
        while {[llength $pins] > 0} {
            lassign [pin_centre [lindex $pins 0]] seed_x seed_y
            set group {}
            set rest {}
            set x_sum 0.0
            set y_sum 0.0
            foreach pin $pins {
                lassign [pin_centre $pin] pin_x pin_y
                if {abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= 75 * $dbu} {
                    lappend group $pin
                    set x_sum [expr {$x_sum + $pin_x}]
                    set y_sum [expr {$y_sum + $pin_y}]
                } else {
                    lappend rest $pin
                }
            }
            lappend split [list $group [expr {$x_sum / [llength $group] / $dbu}] [expr {$y_sum / [llength $group] / $dbu}]]
            set pins $rest
        }

        # When the groups hold every load of the net, the first group stays on the driver: a driver left with no
        # load keeps a one-pin net, which the global route gives no guide and the detailed route then stops on
        # (DRT-0222 at clkbuf_leaf_4_u_lane_deskew_6.correlator_clk/X in a trial on the layout of run c7b)
        set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]]
        set grouped 0
        foreach entry $split {
            incr grouped [llength [lindex $entry 0]]
        }
        if {$grouped >= $loads} {
            set split [lrange $split 1 end]
        }
        foreach entry $split {
            lassign $entry group x y
            if {![clone_driver $net $group $x $y clock_slew_buffer_$count clock_slew_net_$count]} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $group -location [list $x $y] \
                    -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
            }
            incr count
        }
    }
    puts "fix: $count clock buffers for [dict size $groups] nets over $limit ns, $::clones of them copies of the driver"

    # Split the tree's own nets whose far loads see a slow edge. The ECO holds every net to 1.0 ns and may not
    # change the tree, so the tree's nets are held here to 0.85 ns at this corner. In run h1 the builder's net
    # clknet_4_12_0_clk_core_regs ran from one clkbuf_16 to pads 1.2 mm above and below it (0.58 pF of wire): 1.052 ns
    # in the base and 1.069 ns in the ECO, whose routed check could not mend it. The far loads of such a net go to a
    # copy of its driver at the same depth, fed from the driver's input, and the copy stands beside the
    # driver, so that the driver's net and the copy's net each carry part of the long wire and the input net is
    # unchanged but for one pin. Loads within 600 um of the group's first load share one copy; diodes go with the
    # pads beside them.
    set tree_limit 0.85
    set tree_nets [dict create]
    set queue {}
    foreach port {clk_core clk_pix} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $tree_nets [$net getName]]} continue
        dict set tree_nets [$net getName] $net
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
    set sinks [dict create]
    foreach pin [clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    set tree_report [open $out_dir/clock_tree_slew_before.rpt w]
    set tree_groups [dict create]
    dict for {name net} $tree_nets {
        if {[$net getFirstOutput] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [dict exists $sinks [get_full_name $pin]]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $tree_limit} {
                puts $tree_report [format "%-60s %-50s %.4f" $name [get_full_name $pin] $slew]
                dict lappend tree_groups $name $pin
            }
        }
    }
    puts $tree_report "tree pins over $tree_limit ns: [llength [concat {*}[dict values $tree_groups]]]"
    close $tree_report
    set tree_count 0
    dict for {net pins} $tree_groups {
        set driver_inst [[[$block findNet $net] getFirstOutput] getInst]
        lassign [$driver_inst getLocation] driver_x driver_y
        set driver_x [expr {$driver_x / double($dbu)}]
        set driver_y [expr {$driver_y / double($dbu)}]
        # The far loads' diodes follow them
        foreach iterm [[$block findNet $net] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
            set pin [get_pins "[[$iterm getInst] getName]/DIODE"]
            if {[lsearch -exact $pins $pin] >= 0} continue
            lassign [pin_centre $pin] diode_x diode_y
            foreach other $pins {
                lassign [pin_centre $other] other_x other_y
                if {abs($diode_x - $other_x) + abs($diode_y - $other_y) <= 20 * $dbu} {
                    lappend pins $pin
                    break
                }
            }
        }
        set split {}
        while {[llength $pins] > 0} {
            lassign [pin_centre [lindex $pins 0]] seed_x seed_y
            set group {}
            set rest {}
            set x_sum 0.0
            set y_sum 0.0
            foreach pin $pins {
                lassign [pin_centre $pin] pin_x pin_y
                if {abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= 600 * $dbu} {
                    lappend group $pin
                    set x_sum [expr {$x_sum + $pin_x}]
                    set y_sum [expr {$y_sum + $pin_y}]
                } else {
                    lappend rest $pin
                }
            }
            set pins $rest
            set centre_x [expr {$x_sum / [llength $group] / $dbu}]
            set centre_y [expr {$y_sum / [llength $group] / $dbu}]
            lappend split [list $group $centre_x $centre_y \
                [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]]
        }

        # A slow driver makes every load slow, the near ones too (all 11 loads of that net of run h1 read 0.92 to
        # 1.05 ns). When the groups hold every load, the group nearest the driver stays on it, since a driver
        # left with no load keeps a one-pin net (DRT-0222, above).
        set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction==input"]]
        set grouped 0
        foreach entry $split {
            incr grouped [llength [lindex $entry 0]]
        }
        set split [lsort -real -index 3 $split]
        if {$grouped >= $loads} {
            set split [lrange $split 1 end]
        }
        foreach entry $split {
            lassign $entry group centre_x centre_y
            # The copy stands beside the driver. Halfway to the loads, as first tried, it hung the long wire on the
            # driver's input net: in a trial on the layout of run h1 two copies there put 0.15 ns on that net's
            # other branch, whose leaves then came latest of the core domain by 0.13 ns.
            set x [expr {$driver_x + 2.0}]
            set y $driver_y
            if {![clone_driver $net $group $x $y clock_tree_buffer_$tree_count clock_tree_net_$tree_count]} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $group -location [list $x $y] \
                    -buffer_name clock_tree_buffer_$tree_count -net_name clock_tree_net_$tree_count
            }
            puts [format "fix: %s: %d far loads to clock_tree_buffer_%d at (%.0f, %.0f)" $net [llength $group] \
                $tree_count $x $y]
            incr tree_count
        }
    }
    puts "fix: $tree_count clock buffers for [dict size $tree_groups] tree nets over $tree_limit ns"

    # Time the split nets on estimates before the skew is measured: their routed wires still reach the pins that
    # moved to the copies
    dict for {net pins} [net_signatures] {
        if {[dict exists $before $net] && [dict get $before $net] eq $pins} continue
        set db_net [$block findNet $net]
        if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$db_net getWire]
        }
    }
    read_parasitics

    # Report the tree's pins over its limit once more, on estimates where the split changed a net
    set tree_report [open $out_dir/clock_tree_slew_after.rpt w]
    set tree_over 0
    set names [dict keys $tree_nets]
    for {set index 0} {$index < $tree_count} {incr index} {
        lappend names clock_tree_net_$index
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || [dict exists $sinks [get_full_name $pin]]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $tree_limit} {
                puts $tree_report [format "%-60s %-50s %.4f" $name [get_full_name $pin] $slew]
                incr tree_over
            }
        }
    }
    puts $tree_report "tree pins over $tree_limit ns after the split: $tree_over"
    close $tree_report
    puts "fix: $tree_over tree pins over $tree_limit ns after the split, on estimates where it changed a net"

    # Delay the early leaves of each domain. After routing, the core domain's registers saw the clock from 5.83 to
    # 6.89 ns at this corner, one leaf net at a time within 10 ps, so a delay cell ahead of each early leaf driver
    # closes the spread. Each leaf is brought up to 0.15 ns below the latest register at most; delays are the
    # cells' Liberty values at this corner for a 0.22 ns input edge and a 5 to 10 fF load.
    # A delay also comes off every setup path that the leaf's registers launch. In run b1 the pads took the worst
    # setup slack from +0.105 to -0.157 ns, repair won back only +0.013 ns on estimates, and the routed layout
    # missed by 0.109 ns from rep_read_address[1] into a grant clock gate, whose clock comes about 2 ns before the
    # registers'. A leaf therefore gets only a delay that leaves its launched paths the slow setup margin: a
    # shorter cell, or none.
    step "clock skew"
    set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
        sky130_fd_sc_hd__clkdlybuf4s15_2 0.43 sky130_fd_sc_hd__clkbuf_1 0.33 sky130_fd_sc_hd__clkbuf_2 0.255}
    set count 0
    set limited [open $out_dir/skew_pads.rpt w]
    puts $limited "leaves whose pad the setup slack of their launched paths limits, margin $slow_setup_margin ns"
    puts $limited [format "%-60s %7s %9s %-32s %-32s" leaf_driver gap_ns slack_ns planned padded]
    # Two rounds: the second pads again, behind the first pad, each leaf that the first left early. A pad's
    # delay falls short of its table value on some leaves: in a trial on the layout of run h1, where the split
    # above had sped up the clock of clkbuf_leaf_88_clk_core_regs, its clkdlybuf4s25_2 (0.55 ns in the table)
    # gave 0.45 ns and left its registers 0.58 ns before the latest of the domain.
    foreach round {1 2} {
    foreach clocks {{clk_core clk_axi} clk_pix} {
        set leaves [dict create]
        set latest 0.0
        foreach clock $clocks {
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {[string match *dlclkp* $cell]} continue
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
                if {[llength $driver] != 1} continue
                set arrival [get_property $pin arrival_max_rise]
                dict lappend leaves [get_full_name $driver] $arrival
                set latest [expr {max($latest, $arrival)}]
            }
        }

        # Choose each leaf's delay cell before any goes in, so that every slack is read on the same timing. A pad
        # takes slack only from the paths that its own leaf launches and gives it to the paths that end there,
        # so a slack read before the other pads is never better than the one that follows them.
        set target [expr {$latest - 0.15}]
        set plan {}
        set skipped 0
        set reduced 0
        set rescued 0
        set setup_held {}
        set planned_drivers [dict create]
        set capture_drivers [dict create]
        dict for {driver arrivals} $leaves {
            set sorted [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set gap [expr {$target - $mean}]
            if {$gap < 0.22} continue
            set budget [expr {min($gap + 0.05, $latest - [lindex $sorted end] - 0.02)}]
            set planned [pick_delay_cell $delay_cells $budget]
            if {$planned eq ""} continue

            # Delay only a driver whose net ends at registers, macros, dummy loads and diodes
            set inst [get_cells -of_objects [get_pins $driver]]
            set inner 0
            foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"] {
                set load_cell [get_cells -of_objects $load]
                set ref [get_property $load_cell ref_name]
                if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|dlclkp|sdlclkp|dlygate)} $ref]
                    && ![string match clkload* [get_full_name $load_cell]]} {
                    set inner 1
                }
            }
            if {$inner} continue
            set input [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $input] == 0} {
                set input [get_pins -quiet [get_full_name $inst]/A]
            }
            if {[llength $input] != 1} continue

            set slack [launch_slack $driver]
            set chosen $planned
            if {$slack ne "INF"} {
                set chosen [pick_delay_cell $delay_cells [expr {min($budget, $slack - $slow_setup_margin)}]]
            }
            if {$chosen ne $planned} {
                if {$chosen eq ""} {
                    incr skipped
                } else {
                    incr reduced
                }
                puts $limited [format "%-60s %7.3f %9.3f %-32s %-32s" $driver $gap $slack $planned \
                    [expr {$chosen eq "" ? "none" : $chosen}]]
            }
            if {$chosen ne ""} {
                lappend plan [list $inst $input $chosen]
                dict set planned_drivers $driver [dict get $delay_cells $chosen]
            } elseif {$slack ne "INF"} {
                lappend setup_held [list $driver $inst $input $planned $slack $sorted]
            }
        }

        # A leaf left without a pad for setup can still hold the earliest registers of its domain: in run m1 the one
        # register of clock_pad_209279/X (cap_read_address[0], 0.097 ns of launched slack) stayed 0.627 ns before the
        # latest of the core domain once routed, over the 0.6 ns limit. Such a leaf is padded together with the
        # leaves that capture its limiting paths, the paths whose slack is under the pad plus the margin. Each
        # capture leaf gets the shortest delay cell that leaves each such path no less than the margin, or than its
        # slack before the pad where that was under the margin. A capture leaf qualifies when it ends at registers
        # alone, its own launched paths keep the margin, and its registers come out at most 0.05 ns after the latest
        # of the domain, since the leaf that is rescued comes up by 0.255 ns at least. The longest pad of the table
        # up to the planned one for which every capture leaf qualifies is taken; the leaf stays unpadded when none
        # does, or when more than 50 paths, a clock gate, an SRAM or a port limit it.
        foreach held $setup_held {
            lassign $held driver inst input planned slack sorted
            set registers {}
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] \
                -filter "direction==input"] {
                if {[lindex [split [get_full_name $load] /] end] in {CLK clk0 clk1}} {
                    lappend registers [get_cells -of_objects $load]
                }
            }
            if {[llength $registers] == 0} {
                puts $limited [format "%-60s no register to start a path: left without a pad" $driver]
                continue
            }
            set rescue {}
            set found 0
            foreach {cell delay} $delay_cells {
                if {$delay > [dict get $delay_cells $planned]} continue
                set need_limit [expr {$delay + $slow_setup_margin}]
                set paths [find_timing_paths -from $registers -path_delay max -slack_max $need_limit \
                    -group_path_count 51 -endpoint_path_count 1 -unique_paths_to_endpoint]
                if {[llength $paths] > 50} {
                    puts $limited [format "    with %-40s more than 50 paths under %.3f ns" $cell $need_limit]
                    continue
                }
                set captures [dict create]
                set ok 1
                foreach path $paths {
                    set endpoint [get_property $path endpoint]
                    set end_cell [get_cells -quiet -of_objects $endpoint]
                    if {[llength $end_cell] != 1} {
                        set reason "a path ends at [get_full_name $endpoint]"
                        set ok 0
                        break
                    }
                    set end_clock [get_pins -quiet [get_full_name $end_cell]/CLK]
                    if {[llength $end_clock] != 1 || [string match *dlclkp* [get_property $end_cell ref_name]]} {
                        set reason "a path ends at [get_full_name $endpoint]"
                        set ok 0
                        break
                    }
                    set end_driver [get_pins -quiet -of_objects [get_nets -of_objects $end_clock] \
                        -filter "direction==output"]
                    if {[llength $end_driver] != 1} {
                        set reason "no single clock driver at [get_full_name $end_clock]"
                        set ok 0
                        break
                    }
                    set key [get_full_name $end_driver]
                    set need [expr {$delay - max(0.0, [get_property $path slack] - $slow_setup_margin)}]
                    if {![dict exists $captures $key] || [dict get $captures $key] < $need} {
                        dict set captures $key $need
                    }
                }
                if {!$ok} {
                    puts $limited [format "    with %-40s %s" $cell $reason]
                    continue
                }
                set capture_plan {}
                dict for {end_driver need} $captures {
                    if {$need <= 0.0} continue
                    # A capture leaf that has its own pad in the plan gives the paths that pad
                    if {[dict exists $planned_drivers $end_driver] && [dict get $planned_drivers $end_driver] >= $need
                        && ![dict exists $capture_drivers $end_driver]} continue
                    if {$end_driver eq $driver || [dict exists $planned_drivers $end_driver]
                        || [dict exists $capture_drivers $end_driver]} {
                        set reason "capture leaf $end_driver is padded already"
                        set ok 0
                        break
                    }
                    # The shortest cell that covers the need
                    set cover ""
                    for {set index [expr {[llength $delay_cells] - 2}]} {$index >= 0} {incr index -2} {
                        lassign [lrange $delay_cells $index [expr {$index + 1}]] candidate candidate_delay
                        if {$candidate_delay >= $need} {
                            set cover $candidate
                            set cover_delay $candidate_delay
                            break
                        }
                    }
                    set end_inst [get_cells -of_objects [get_pins $end_driver]]
                    set end_input [get_pins -quiet [get_full_name $end_inst]/CLK]
                    if {[llength $end_input] == 0} {
                        set end_input [get_pins -quiet [get_full_name $end_inst]/A]
                    }
                    if {$cover eq "" || [llength $end_input] != 1} {
                        set reason [format "capture leaf %s needs %.3f ns" $end_driver $need]
                        set ok 0
                        break
                    }
                    set end_latest 0.0
                    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $end_driver]] \
                        -filter "direction==input"] {
                        set load_cell [get_cells -of_objects $load]
                        set load_pin [lindex [split [get_full_name $load] /] end]
                        if {[string match clkload* [get_full_name $load_cell]] || $load_pin eq "DIODE"} continue
                        if {$load_pin ni {CLK clk0 clk1} || [string match *dlclkp* [get_property $load_cell ref_name]]} {
                            set reason "capture leaf $end_driver also drives [get_full_name $load]"
                            set ok 0
                            break
                        }
                        set end_latest [expr {max($end_latest, [get_property $load arrival_max_rise])}]
                    }
                    if {!$ok} break
                    set end_slack [launch_slack $end_driver]
                    if {$end_latest + $cover_delay > $latest + 0.05
                        || ($end_slack ne "INF" && $end_slack - $slow_setup_margin < $cover_delay)} {
                        set reason [format "capture leaf %s at %.3f ns, launched slack %s, for %s" $end_driver \
                            $end_latest $end_slack $cover]
                        set ok 0
                        break
                    }
                    lappend capture_plan [list $end_inst $end_input $cover $end_driver]
                }
                if {!$ok} {
                    puts $limited [format "    with %-40s %s" $cell $reason]
                }
                if {$ok} {
                    set rescue [list $cell $capture_plan]
                    set found 1
                    break
                }
            }
            if {!$found} {
                puts $limited [format "%-60s capture leaves cannot take a pad: left without one" $driver]
                continue
            }
            lassign $rescue cell capture_plan
            lappend plan [list $inst $input $cell]
            dict set planned_drivers $driver [dict get $delay_cells $cell]
            incr rescued
            puts $limited [format "%-60s %7s %9.3f %-32s %-32s with %d capture leaves" $driver "" $slack $planned \
                $cell [llength $capture_plan]]
            foreach capture $capture_plan {
                lassign $capture end_inst end_input cover end_driver
                lappend plan [list $end_inst $end_input $cover]
                dict set planned_drivers $end_driver [dict get $delay_cells $cover]
                dict set capture_drivers $end_driver 1
                puts $limited [format "    capture leaf %-47s %-32s" $end_driver $cover]
            }
        }

        foreach entry $plan {
            lassign $entry inst input chosen
            # Place the delay cell at its leaf driver, so that the long wire stays ahead of it
            set box [[sta::sta_to_db_inst $inst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $chosen -load_pins $input -location [list $x $y] \
                -buffer_name clock_skew_buffer_$count -net_name clock_skew_net_$count

            # Route the few microns to the leaf driver as a signal. Held to met3 and met4 as a clock net, one
            # ran 500 um up and back around a crowded spot, and its clkdlybuf4s15_1 took 1.6 ns.
            [sta::sta_to_db_net [get_nets -of_objects $input]] setSigType SIGNAL
            incr count
        }
        puts [format "fix: round %d: %s latest register at %.3f ns, leaves before %.3f ns delayed" $round \
            [join $clocks ,] $latest [expr {$target - 0.22}]]
        puts [format "fix: round %d: %s %d leaves left without a pad and %d given a shorter one for setup, %d of\
            the first padded with their capture leaves" $round [join $clocks ,] $skipped $reduced $rescued]
    }
    }
    close $limited
    puts "fix: $count delay cells ahead of early leaves"

    # Report the spread and the worst setup slack that the pads leave, before repair
    foreach clocks {{clk_core clk_axi} clk_pix} {
        set arrivals {}
        foreach clock $clocks {
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        set sorted [lsort -real $arrivals]
        puts [format "fix: %s registers from %.3f to %.3f ns after the pads" [join $clocks ,] [lindex $sorted 0] \
            [lindex $sorted end]]
    }
    # Take the worst slack from the paths: after the direct edits above, report_worst_slack read -14.993 ns on the
    # layout of run c9, where no path was worse than -0.097 ns
    set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
    puts [format "fix: worst setup slack %.3f ns after the pads" [get_property [lindex $worst 0] slack]]
}

# Repair slew, capacitance and setup at the slow corner, where they bind. Setup keeps 0.03 ns in hand, not the
# pads' 0.15 ns. In a trial on the routed layout of run c9 the wider margin also upsized _55266_ (nor3_2 to nor3_4),
# a load of the net that _54209_ drives on the path into gen_grant[12]'s clock gate. That net came out at 38 fF
# routed for 31 fF, and the routed worst slack at 0.063 ns for 0.119 ns. The routed check at the end of the stage
# repairs what the estimates miss.
if {$corner eq "slow"} {
    step "repair design"
    repair_design -slew_margin 10 -cap_margin 10
    step "repair setup"
    repair_timing -setup -setup_margin 0.03 -repair_tns 100
}

# Repair hold at each corner
step "repair hold"
repair_timing -hold -hold_margin [dict get $hold_margins $corner] -setup_margin [dict get $hold_setup_margins $corner] \
    -max_buffer_percent 10

step "npc spacing"
swap_npc_cells

step "legalize"
set moved_cells [legalize_changed $masters_before]
puts "fix: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $moved_cells new or resized cells legalized"

# Take the wires off every net whose pins changed or moved, for the last session to route
set rerouted [clear_changed_nets $before]
global_connect
write_db $out_dir/$design.odb
set file [open $out_dir/fix.txt w]
puts $file "rerouted_nets $rerouted"
puts $file "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
tee -variable worst_setup -quiet {report_worst_slack -max -digits 3}
tee -variable worst_hold -quiet {report_worst_slack -min -digits 3}
puts $file "[string trim $worst_setup], estimated where changed"
puts $file "[string trim $worst_hold], estimated where changed"
close $file
puts [exec cat $out_dir/fix.txt]
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "fix %s: finished in %.1f s" $corner $seconds]
