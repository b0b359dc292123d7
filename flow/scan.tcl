# Scan insertion

# Scan twin of each flop that synthesis uses. OpenROAD's scan_replace picks sdfrbp for dfrtp, so an sdfrbp
# without a load on Q_N goes to sdfrtp of the same drive too.
set scan_twins {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__sdfrbp_2 sky130_fd_sc_hd__sdfrtp_2
}
set scan_masters {sky130_fd_sc_hd__sdfrtp_* sky130_fd_sc_hd__sdfxtp_* sky130_fd_sc_hd__sdfstp_*}
set scan_sram sky130_sram_2kbyte_1rw1r_32x512_8

proc is_scan_master {name} {
    foreach pattern $::scan_masters {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Rebuild an instance on another master under the same name, since swapMaster refuses a different pin list
proc rebuild_instance {block inst master} {
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$master findMTerm $pin] eq "NULL"} {
            error "scan: $name ([[$inst getMaster] getName]) uses $pin, which [$master getName] lacks"
        }
        lappend connections $pin $net
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        error "scan: the scan_en port has no net"
    }

    # Sort the sequential cells; clock gates and SRAMs stay as they are
    set swaps {}
    set kept {}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            if {$name ne $::scan_sram} {
                lappend unknown "[$inst getName] ($name)"
            }
            continue
        }
        if {[string match sky130_fd_sc_hd__sdlclkp_* $name] || ![$master isSequential]} continue
        if {[dict exists $::scan_twins $name]} {
            lappend swaps $inst
        } elseif {[is_scan_master $name]} {
            lappend kept $inst
        } else {
            lappend unknown "[$inst getName] ($name)"
        }
    }
    if {[llength $unknown]} {
        error "scan: [llength $unknown] sequential cells without a scan twin: [lrange $unknown 0 9]"
    }

    # Swap the masters
    set counts {}
    set flops {}
    foreach inst $swaps {
        set from [[$inst getMaster] getName]
        set to [dict get $::scan_twins $from]
        set master [$db findMaster $to]
        if {$master eq "NULL"} {
            error "scan: no master $to in the loaded libraries"
        }
        lappend flops [rebuild_instance $block $inst $master]
        dict incr counts "$from -> $to"
    }
    foreach inst $kept {
        lappend flops $inst
        dict incr counts "[[$inst getMaster] getName] kept"
    }

    # Leave every scan enable open until the chains are stitched. On scan_en, its 10,000 loads stalled the virtual
    # repair of timing-driven placement.
    foreach inst $flops {
        set iterm [$inst findITerm SCE]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }

    dict for {change count} $counts {
        puts [format "scan: %6d %s" $count $change]
    }
    puts "scan: [llength $flops] scan flops, scan enables open until stitching"
}

# Split flops among chains by recursive bisection across the longer side, so each region holds one chain
proc split_regions {flops sizes} {
    if {[llength $sizes] == 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    set half [expr {[llength $sizes] / 2}]
    set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
    set count [tcl::mathop::+ {*}$first_sizes]
    return [concat \
        [split_regions [lrange $sorted 0 [expr {$count - 1}]] $first_sizes] \
        [split_regions [lrange $sorted $count end] [lrange $sizes $half end]]]
}

# Order one region along horizontal bands, each band run in the opposite direction of the one before.
# An even band count starts and ends the chain on the side of the scan ports.
proc serpentine {flops ports_east} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set count [llength $flops]
    set bands [expr {max(1, round(sqrt($count * double($height) / (3.0 * $width))))}]
    if {$bands > 1 && $bands % 2} {
        incr bands
    }
    set sorted [lsort -integer -index 2 $flops]
    set order {}
    set descending $ports_east
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set row [lsort -integer -index 1 [lrange $sorted $first $last]]
        if {$descending} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set descending [expr {!$descending}]
    }
    return $order
}

# Remove a dead tie or buffer, then whatever fed only it
proc remove_dead_driver {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(conb|buf|clkbuf)_\d+$} $name]} {
        error "scan: [$inst getName] ($name) drives a scan output, and only a tie or buffer may be removed there"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
        $iterm disconnect
    }
    puts "scan: removed [$inst getName] ($name)"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [$net getBTermCount]} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            lappend drivers [$iterm getInst]
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        foreach driver $drivers {
            remove_dead_driver $driver
        }
    }
}

proc scan_stitch_chains {report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set chain_count 8

    # Find each scan flop's domain from the loaded clocks
    foreach clock {clk_pix clk_core clk_axi} {
        if {[get_clocks -quiet $clock] eq ""} {
            error "scan: clock $clock is not defined; read constraints/func.sdc first"
        }
    }
    set domain_of {}
    foreach {domain clocks} {clk_pix {clk_pix} clk_core {clk_core clk_axi}} {
        foreach cell [all_registers -edge_triggered -clock [get_clocks $clocks]] {
            set inst [sta::sta_to_db_inst $cell]
            if {![is_scan_master [[$inst getMaster] getName]]} continue
            set name [$inst getName]
            if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $domain} {
                error "scan: $name is clocked from both domains"
            }
            dict set domain_of $name $domain
        }
    }

    # Collect name, centre and instance of every scan flop
    set members {clk_pix {} clk_core {}}
    set unclocked {}
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$inst getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} continue
        if {![is_scan_master [$master getName]]} {
            lappend plain "$name ([$master getName])"
            continue
        }
        if {![dict exists $domain_of $name]} {
            lappend unclocked $name
            continue
        }
        if {![$inst isPlaced]} {
            error "scan: $name has no location; run a global placement first"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend members [dict get $domain_of $name] [list $name $x $y $inst]
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] flops are not scan flops: [lrange $plain 0 9]"
    }
    if {[llength $unclocked]} {
        error "scan: [llength $unclocked] scan flops in no clock domain: [lrange $unclocked 0 9]"
    }

    # Share the chains in proportion to the flop counts
    set pixel_flops [llength [dict get $members clk_pix]]
    set core_flops [llength [dict get $members clk_core]]
    set total [expr {$pixel_flops + $core_flops}]
    set pixel_chains [expr {min($chain_count - 1, max(1, round($chain_count * double($pixel_flops) / $total)))}]
    set shares [list clk_pix $pixel_chains clk_core [expr {$chain_count - $pixel_chains}]]
    puts "scan: $pixel_flops clk_pix flops, $core_flops clk_core and clk_axi flops, chains [join $shares { }]"

    # Find the side of the scan ports
    set die [$block getDieArea]
    set port_box [[$block findBTerm "scan_in\[0\]"] getBBox]
    set ports_east [expr {[$port_box xMin] + [$port_box xMax] >= [$die xMin] + [$die xMax]}]

    # Cut each domain into equal regions and order each region
    set chains {}
    dict for {domain chains_here} $shares {
        set flops [dict get $members $domain]
        set count [llength $flops]
        set sizes {}
        for {set index 0} {$index < $chains_here} {incr index} {
            lappend sizes [expr {($index + 1) * $count / $chains_here - $index * $count / $chains_here}]
        }
        foreach region [split_regions $flops $sizes] {
            set order [serpentine $region $ports_east]

            # Move the nearest flop that is no synchronizer first stage to the end, so a scan capture never ends there
            set last [expr {[llength $order] - 1}]
            set index $last
            while {$index >= 0 && [string match *stage_1* [lindex $order $index 0]]} {
                incr index -1
            }
            if {$index < 0} {
                error "scan: a $domain chain holds only synchronizer first stages"
            }
            if {$index != $last} {
                set flop [lindex $order $index]
                set order [lreplace $order $index $index]
                lappend order $flop
            }
            lappend chains [list $domain $order]
        }
    }

    # Stitch scan_in[k] to SCD, Q to SCD, and the last Q to scan_out[k]
    set report [open $report_file w]
    puts $report [format "%-5s %-8s %6s %10s  %-40s %s" chain domain flops wire_um first last]
    set chain 0
    foreach entry $chains {
        lassign $entry domain order
        set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set output_port [$block findBTerm "scan_out\[$chain\]"]
        set output [$output_port getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            error "scan: scan_in\[$chain\] or scan_out\[$chain\] has no net"
        }
        set wire 0
        set previous_net $input
        set previous {}
        set position 0
        foreach flop $order {
            lassign $flop name x y inst
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $previous_net
            if {$previous ne ""} {
                set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
            }
            set output_pin [$inst findITerm Q]
            set previous_net [$output_pin getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_chain${chain}_q$position"]
                $output_pin connect $previous_net
            }
            set previous $flop
            incr position
        }

        # Take the scan output off its tie, then merge it with the last Q net
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_dead_driver $driver
            }
        }
        if {[$output getITermCount]} {
            error "scan: scan_out\[$chain\] still has loads after its driver was removed"
        }
        foreach iterm [$previous_net getITerms] {
            $iterm disconnect
            $iterm connect $output
        }
        foreach bterm [$previous_net getBTerms] {
            $bterm disconnect
            $bterm connect $output
        }
        odb::dbNet_destroy $previous_net

        set first [lindex $order 0 0]
        set last [lindex $order end 0]
        set microns [expr {$wire / double($dbu)}]
        puts $report [format "%-5d %-8s %6d %10.0f  %-40s %s" $chain $domain [llength $order] $microns $first $last]
        puts [format "scan: chain %d %-8s %5d flops, %7.0f um Q to SCD, first %s, last %s" \
            $chain $domain [llength $order] $microns $first $last]
        incr chain
    }
    close $report
}

# Drive the scan enable of every flop through a two-level tree of buffers, each serving a tile of nearby flops.
# repair_design alone did not finish its first pass on a net with about 10,000 loads.
proc scan_enable_tree {tile_um group_size trunk_tile_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set tile [expr {round($tile_um * $dbu)}]
    set trunk_tile [expr {round($trunk_tile_um * $dbu)}]

    # Group the scan enables of the flops and clock gates by tile
    set tiles {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![is_scan_master $master] && ![string match sky130_fd_sc_hd__sdlclkp_* $master]} continue
        set iterm [$inst findITerm SCE]
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $scan_enable} {
            error "scan: [$inst getName] has its scan enable on [$net getName]"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $iterm $x $y]
    }

    # Give each group of pins in a tile its own buffer at their centre
    set leaves {}
    set count 0
    dict for {key pins} $tiles {
        set pins [lsort -integer -index 1 $pins]
        for {set start 0} {$start < [llength $pins]} {incr start $group_size} {
            set group [lrange $pins $start [expr {$start + $group_size - 1}]]
            set name scan_enable_leaf_$count
            set net [odb::dbNet_create $block ${name}_net]
            set inst [odb::dbInst_create $block $buffer $name]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin iterm x y
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $inst setPlacementStatus PLACED
            [$inst findITerm X] connect $net
            [$inst findITerm A] connect $scan_enable
            dict lappend leaves [list [expr {$sum_x / [llength $group] / $trunk_tile}] \
                [expr {$sum_y / [llength $group] / $trunk_tile}]] $inst
            incr count
        }
    }

    # Drive the leaf buffers of each larger tile from one trunk buffer at their centre
    set trunks 0
    dict for {key insts} $leaves {
        set name scan_enable_trunk_$trunks
        set net [odb::dbNet_create $block ${name}_net]
        set inst [odb::dbInst_create $block $buffer $name]
        set sum_x 0
        set sum_y 0
        foreach leaf $insts {
            set input [$leaf findITerm A]
            $input disconnect
            $input connect $net
            set location [$leaf getLocation]
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
        }
        $inst setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
        $inst setPlacementStatus PLACED
        [$inst findITerm X] connect $net
        [$inst findITerm A] connect $scan_enable
        incr trunks
    }
    puts "scan: scan enable through $trunks trunk and $count leaf buffers, tiles of $trunk_tile_um and $tile_um um"
}
