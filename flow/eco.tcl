# ECO repair, one corner a session

source $::env(FLOW_DIR)/backend_setup.tcl
set corner $::env(CORNERS)
set from_db $::env(ECO_FROM)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
read_db $from_db
design_settings
set block [ord::get_db_block]

# Take the fill out, so that new and resized cells find room. The routing session fills again.
step "remove fill"
remove_fillers

# Time every net that still has its wires on the base layout's extraction, and the changed ones on estimates, from
# one SPEF: OpenSTA drops every parasitic of a corner when it reads a SPEF, so estimates made before read_spef
# would leave the changed nets with pin capacitance only (the fix stage's typical-corner hold miss of run c7b)
step "parasitics"
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $out_dir/estimated.spef
set routed_nets [open $out_dir/routed_nets.txt w]
set estimated_nets [open $out_dir/estimated_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
        puts $routed_nets [$net getName]
    } else {
        puts $estimated_nets [$net getName]
    }
}
close $routed_nets
close $estimated_nets
exec python3 $::env(FLOW_DIR)/spef_keep.py $::env(ECO_SPEF) $out_dir/routed_nets.txt $out_dir/routed.spef \
    $out_dir/estimated.spef $out_dir/estimated_nets.txt >@ stdout
read_spef -corner $corner $out_dir/routed.spef

# Read the constraints after the parasitics: their at_mean_arrival calls choose each port budget's
# reference register from the clock arrivals, and without wires they chose another register. On the ECO layout of
# run s1, read the other way round, clk_axi's budgets counted from axil_rresp[1] and the hold of axil_araddr[8] into
# u_axil_regs.read_address[6] read +0.015 ns at the fast corner; from u_settings_handshake.held_data[28], the
# register that sign-off chose, it read +0.0003 ns, and sign-off -0.0003 ns. The constraints set every load ahead of
# their first timing call.
step "constraints"
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
free_test_inputs

# Freeze the clock tree: every net from the clock ports through buffers, inverters, delay cells and clock gates,
# and the buffers, inverters and delay cells that drive them
step "dont touch"
set tree_nets [dict create]
set tree_cells [dict create]
set gates 0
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
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s|dlygate|dlymetal)} $master]} {
            dict set tree_cells [$inst getName] $inst
        } elseif {[regexp {__s?dlclkp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr gates
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
dict for {name net} $tree_nets {
    $net setDoNotTouch 1
}
dict for {name inst} $tree_cells {
    $inst setDoNotTouch 1
}

# Freeze the nets at the ports
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        $net setDoNotTouch 1
        incr port_nets
    }
}

# Keep every register, clock gate and macro in its size, so that with the locking below none moves. The
# pass-through registers and macros are held so and not by dont_touch, which here also fixes an instance's
# connections: repair_design stops with RSZ-3006 at the first net that needs a buffer ahead of such a pin.
set_dont_use {sky130_fd_sc_hd__*df* sky130_fd_sc_hd__*dlclkp*}
set macros 0
set pass_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp {^(u_pass_through\.|pt_(req|rsp)_out)} [$inst getName]] && [regexp {__s?df} [$master getName]]} {
        incr pass_flops
    }
}
puts "eco: dont_touch on [dict size $tree_nets] clock nets, [dict size $tree_cells] clock cells and $port_nets port\
    nets; $gates clock gates, $macros macros and $pass_flops pass-through registers kept"
if {$pass_flops != 608 || $macros != 8} {
    error "eco: expected 608 pass-through registers and 8 macros"
}

report_corners $out_dir/timing_before.rpt "$corner before repair, extracted parasitics where routed"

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

set before [net_signatures]
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup at the slow corner, where it binds. The ECO's 1.0 ns transition limit is
# met with 30% in hand on estimates: with 10%, the ECO of run c8 left 48 pins at 1.0 to 1.207 ns at the slow corner
# once its changed nets were routed (u_deskew_control.matched_stage[134] and the nets that it drives). The round
# after the first route sets ECO_SLEW_MARGIN, since it times every net on its extraction.
# On the ECO's own extraction, list the nets with a pin over the transition limit before repair. repair_design
# times a net that it takes up on placement estimates, so a net whose route came out long is left as it is: in run
# i1, u_deskew_control.matched_stage[97] was routed at 94 fF (43 fF in the base) by the ECO's route passes, read
# 1.372 ns for 1.0 ns, and two verify rounds left it, since their repair found it within the limit on estimates and
# changed nothing. Such a net that the repair leaves unchanged loses its wires below, so that it is routed afresh.
set over_nets [dict create]
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    step "slew violators"
    tee -file $out_dir/slew_before.rpt -quiet [list report_check_types -max_slew -violators -digits 3]
    set text [exec cat $out_dir/slew_before.rpt]
    set listed [regexp -all -line {\(VIOLATED\)\s*$} $text]
    set found 0
    foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)\s*$} $text] {
        incr found
        set slash [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name of the slew report"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: no net at $pin_name of the slew report"
        }
        set net [$iterm getNet]
        if {![$net isDoNotTouch] && ![$net isSpecial]} {
            dict set over_nets [$net getName] 1
        }
    }
    if {$found != $listed} {
        error "eco: $listed pins over the transition limit in $out_dir/slew_before.rpt, $found read"
    }
    puts "eco: $found pins over the transition limit on [dict size $over_nets] nets before repair"
}

step "repair design"
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 30}]
repair_design -slew_margin $slew_margin -cap_margin 20
if {$corner eq "slow"} {
    step "repair setup"
    repair_timing -setup -setup_margin 0.03 -repair_tns 100
}

# Repair hold. Setup is judged at this corner alone, so the typical and fast sessions keep a margin that covers
# the slow corner's longer delays.
set setup_margin [dict get {slow 0.0 typical 2.0 fast 3.0} $corner]
step "repair hold"
repair_timing -hold -hold_margin 0.02 -setup_margin $setup_margin -max_buffer_percent 10

# Swap an and2_0 that abuts an o21ai_0 for an and2_1 of the same width. Their upper npc shapes stop 0.08 um short
# of the common edge, which leaves 0.16 um against the 0.27 um of npc.2.
step "npc spacing"
set and2_1 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set rows [dict create]
foreach inst [$block getInsts] {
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
puts "eco: $swapped and2_0 cells swapped for and2_1"

# Legalize only the new and resized cells, with every other cell locked where it was routed
step "legalize"
set locked {}
set legalized 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr legalized
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $added cells added, $legalized new or resized cells legalized"

# Take the wires off every net whose pins changed or moved, for the routing session
set after [net_signatures]
set rerouted 0
dict for {net pins} $after {
    if {[dict exists $before $net] && [dict get $before $net] eq $pins} continue
    set db_net [$block findNet $net]
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set detoured 0
dict for {name value} $over_nets {
    if {![dict exists $after $name] || ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} continue
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$db_net getWire]
    incr detoured
    incr rerouted
}
puts "eco: $rerouted nets to route again, $detoured of them over the transition limit and unchanged by the repair"
global_connect
write_db $out_dir/$design.odb

report_corners $out_dir/timing_after.rpt "$corner after repair, estimated where changed"
set summary [open $out_dir/eco.txt w]
puts $summary "cells_added $added"
puts $summary "cells_legalized $legalized"
puts $summary "rerouted_nets $rerouted"
puts $summary "detoured_nets $detoured"
close $summary
puts [exec cat $out_dir/eco.txt]
puts [format "eco %s: finished in %.1f s" $corner [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
