# Post-route repair procedures and margins

# Keep 0.15 ns of setup slack at the slow corner in the skew pads and in the repairs on the routed extraction.
# Routed and extracted, the repaired paths of run b1 lost 0.12 ns against their estimates; the other 0.03 ns is the
# margin that the first repair keeps.
set slow_setup_margin 0.15

# Hold margins by corner. Setup is judged only at a session's own corner, so in hold repair a setup margin that
# covers the slow corner's longer delays keeps the buffers off paths that are tight there. The typical and fast
# corners keep 60 ps of hold, since the layout of run c5 missed hold there by up to 37 ps once the changed nets were
# routed.
set hold_margins {slow 0.03 typical 0.06 fast 0.06}
set hold_setup_margins {slow 0.0 typical 2.0 fast 3.0}

# Time the nets that still have their wires on the extraction in FIX_SPEF_DIR, and the nets that an earlier session
# changed on placement estimates, from one SPEF: OpenSTA drops every parasitic of a corner when it reads a SPEF,
# so estimates made before read_spef are lost. Read after the estimates, the routed extraction alone left the
# changed nets with pin capacitance only: in run c7b a clock net that the slow session had split carried 20 fF in
# the typical session for 159 fF routed, its leaves came out 0.17 ns later than that session saw, and hold missed
# by 0.108 ns at the typical corner (phy_rx_data[4] into u_link_framer_0).
# With every net routed the extraction is read alone. The estimator is then not yet watching the database, so a
# direct edit is still safe; after estimate_parasitics, an edit outside a repair command stops the next repair
# (EST-0104).
proc read_parasitics {} {
    set out_dir $::out_dir
    set routed_nets [open $out_dir/routed_nets.txt w]
    set estimated_nets [open $out_dir/estimated_nets.txt w]
    set estimated_count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] ne "NULL"} {
            puts $routed_nets [$net getName]
        } else {
            puts $estimated_nets [$net getName]
            incr estimated_count
        }
    }
    close $routed_nets
    close $estimated_nets
    if {$estimated_count == 0} {
        exec python3 $::env(FLOW_DIR)/spef_keep.py $::env(FIX_SPEF_DIR)/$::corner.spef $out_dir/routed_nets.txt \
            $out_dir/routed.spef >@ stdout
    } else {
        estimate_parasitics -placement -spef_file $out_dir/estimated.spef
        exec python3 $::env(FLOW_DIR)/spef_keep.py $::env(FIX_SPEF_DIR)/$::corner.spef $out_dir/routed_nets.txt \
            $out_dir/routed.spef $out_dir/estimated.spef $out_dir/estimated_nets.txt >@ stdout
    }
    read_spef -corner $::corner $out_dir/routed.spef
    # A second read_spef in a session leaves the delays of the first one in place: in a trial on the layout of run
    # h1, a pin that the clock split had moved to a copy of its driver still read its old 1.052 ns after the split
    # nets were read again, and 0.315 ns once the delays were invalidated. Every read is followed by it.
    report_worst_slack -max -digits 3
    sta::delays_invalid
    puts "fix: $estimated_count nets without wires timed on placement estimates"
}

# Describe each net by its pins, their cells and places, so that the nets that a repair touches can be found after it
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Name the master of every instance
proc instance_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Swap an and2_0 that abuts an o21ai_0 for an and2_1 of the same width. The upper npc shapes of the two cells
# stop 0.08 um short of their common edge, which leaves 0.16 um against the 0.27 um of npc.2.
proc swap_npc_cells {} {
    set and2_1 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
    set rows [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ne "sky130_fd_sc_hd__and2_0" && $master ne "sky130_fd_sc_hd__o21ai_0"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $master $inst]
    }
    set swapped 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 1} {$i < [llength $cells]} {incr i} {
            lassign [lindex $cells [expr {$i - 1}]] left_min left_max left_master left_inst
            lassign [lindex $cells $i] right_min right_max right_master right_inst
            if {$left_max != $right_min || $left_master eq $right_master} continue
            set inst [expr {$left_master eq "sky130_fd_sc_hd__and2_0" ? $left_inst : $right_inst}]
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
                $inst swapMaster $and2_1
                incr swapped
            }
        }
    }
    puts "fix: $swapped and2_0 cells swapped for and2_1"
}

# Legalize only the new and resized cells: the rest stay locked where they were routed
proc legalize_changed {masters_before} {
    set locked {}
    set moved_cells 0
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr moved_cells
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $moved_cells
}

# Take the wires off every net whose pins changed or moved, for the routing session, and count those nets
proc clear_changed_nets {before} {
    set rerouted 0
    dict for {net pins} [net_signatures] {
        if {[dict exists $before $net] && [dict get $before $net] eq $pins} continue
        set db_net [$::block findNet $net]
        set wire [$db_net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "fix: $rerouted nets to route again"
    return $rerouted
}
