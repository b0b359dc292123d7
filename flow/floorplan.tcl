# Floorplan, macros, pins and taps

source $::env(FLOW_DIR)/setup.tcl
set out_dir $build/floorplan

read_verilog $build/synth/$design.v
link_design $design
design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the synthesized area before scan replacement
proc cell_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}
lassign [cell_area $block] synth_cells macro_area
puts [format "floorplan: synthesized cells %.0f um2, macros %.0f um2" $synth_cells $macro_area]

# Replace every flop with its scan flop; the chains are stitched later
scan_replace
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match sky130_fd_sc_hd__sdf* [$master getName]]
        && ![string match sky130_fd_sc_hd__sdlclkp* [$master getName]]} {
        lappend unscanned "[$inst getName] ([$master getName])"
    }
}
if {[llength $unscanned]} {
    error "floorplan: [llength $unscanned] flops without a scan flop: [lrange $unscanned 0 9]"
}
lassign [cell_area $block] cell_area macro_area
puts [format "floorplan: cells after scan replacement %.0f um2" $cell_area]

# Keep the outline that was sized at the RTL freeze for 44% utilization, about 2:1 with long edges north and south.
# It is a limit since the freeze (die 3,576.04 x 1,800.64 um); the utilization that the cells give now is reported.
set site_width 0.46
set row_height 2.72
set core_width 3553.96
set core_height 1778.88
set sized_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
puts [format "floorplan: %.0f um2 of core at %.0f%% utilization, against %.0f um2 kept" $sized_area \
    [expr {100 * $::env(CORE_UTILIZATION)}] [expr {$core_width * $core_height}]]
set margin_x [expr {24 * $site_width}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make routing tracks on the cell grid
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Find the eight macros by ring, bank and half
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    if {![regexp {(cap|rep)[^.]*[._]u?_?b([01])_(lo|hi)} [$inst getName] -> ring bank half]} {
        error "floorplan: macro [$inst getName] names no ring, bank and half"
    }
    dict set macros $ring$bank$half $inst
}
if {[dict size $macros] != 8} {
    error "floorplan: expected eight macros, found [dict keys $macros]"
}

# Lay out the columns from west to east: pixel strip, bank 0, pass-through channel, bank 1, AXI and link strip
set bank_channel 70.0
set pass_channel 250.0
set west_share 0.55
set strips [expr {$core_width - 4 * $macro_width - 2 * $bank_channel - $pass_channel}]
if {$strips < 100} {
    error "floorplan: only $strips um left for the west and east strips"
}
set west_strip [expr {$site_width * round($west_share * $strips / $site_width)}]
set x_b0_lo [expr {$margin_x + $west_strip}]
set x_b0_hi [expr {$x_b0_lo + $macro_width + $bank_channel}]
set x_b1_lo [expr {$x_b0_hi + $macro_width + $pass_channel}]
set x_b1_hi [expr {$x_b1_lo + $macro_width + $bank_channel}]
set pass_center [expr {$x_b0_hi + $macro_width + $pass_channel / 2}]

# Lay out the rows from south to north: south channel, replay row, middle channel, capture row, north channel.
# Each outer channel holds only the pass-through stages and the write stage of the ring beside it, so it gets 150 um;
# the rest of the core height goes to the middle channel, where the read data of both rings and the other logic meet.
set channels [expr {$core_height - 2 * $macro_height}]
set south_channel 150.0
set middle_channel [expr {$channels - 2 * $south_channel}]

# Put each SRAM top edge 0.8 um above a multiple of 6.9 um, where its pins meet the routing grid cleanly
proc snap_top {top} {
    return [expr {6.9 * round(($top - 0.8) / 6.9) + 0.8}]
}
set y_rep [expr {[snap_top [expr {$margin + $south_channel + $macro_height}]] - $macro_height}]
set y_cap [expr {[snap_top [expr {$y_rep + 2 * $macro_height + $middle_channel}]] - $macro_height}]

# Place the macros; read data of both rings faces the middle channel and port 1 side pins face the bank channel
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: %-40s %-4s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}
foreach {key x orient} [list \
    cap0lo $x_b0_lo MX cap0hi $x_b0_hi R180 cap1lo $x_b1_lo MX cap1hi $x_b1_hi R180] {
    place_sram [dict get $macros $key] $x $y_cap $orient
}
foreach {key x orient} [list \
    rep0lo $x_b0_lo R0 rep0hi $x_b0_hi MY rep1lo $x_b1_lo R0 rep1hi $x_b1_hi MY] {
    place_sram [dict get $macros $key] $x $y_rep $orient
}

# Keep cells a halo away from each macro edge
set halo 6.0
dict for {key inst} $macros {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# Keep the bank channels and the pass-through channel beside each macro row free of logic in global placement
foreach y [list $y_rep $y_cap] {
    foreach x [list [expr {$x_b0_lo + $macro_width}] [expr {$x_b1_lo + $macro_width}]] {
        create_blockage -soft -region [list $x $y [expr {$x + $bank_channel}] [expr {$y + $macro_height}]]
    }
    create_blockage -soft -region [list [expr {$x_b0_hi + $macro_width}] $y $x_b1_lo [expr {$y + $macro_height}]]
}

# Cut rows around the macros and insert taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# Run both pass-through buses straight across the pass-through channel, the request bus on met2 and the
# response bus on met4. The pins of one bus are 1.84 um apart, twice the first pitch, because 304 met2 pins
# at 0.92 um overflowed the global route at both edges.
set pitch 1.84
set bits 152
set first [expr {0.23 + 0.46 * round(($pass_center - $bits * $pitch - 0.23) / 0.46)}]
for {set bit 0} {$bit < $bits} {incr bit} {
    set x_request [expr {$first + 2 * $bit * $pitch}]
    set x_response [expr {0.46 + 0.92 * round(($x_request + $pitch - 0.46) / 0.92)}]
    place_pin -pin_name "pt_req_in\[$bit\]" -layer met2 -location [list $x_request [expr {$die_height - 0.5}]] -pin_size {0.28 1.0} -force_to_die_boundary
    place_pin -pin_name "pt_req_out\[$bit\]" -layer met2 -location [list $x_request 0.5] -pin_size {0.28 1.0} -force_to_die_boundary
    place_pin -pin_name "pt_rsp_out\[$bit\]" -layer met4 -location [list $x_response [expr {$die_height - 0.5}]] -pin_size {0.4 1.0} -force_to_die_boundary
    place_pin -pin_name "pt_rsp_in\[$bit\]" -layer met4 -location [list $x_response 0.5] -pin_size {0.4 1.0} -force_to_die_boundary
}

# Fence the pass-through stages: the first stage of each bus sits where the bus enters, the second where it leaves
proc port_net {block name} {
    return [[$block findBTerm $name] getNet]
}
proc flop_after {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            return [$iterm getInst]
        }
    }
    error "floorplan: no flop loads [$net getName]"
}
proc flop_before {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} {
        error "floorplan: no flop drives [$net getName]"
    }
    return [$iterm getInst]
}
set core_top [expr {$margin + $core_height}]

# Collect each edge's stages in the order of their pins
set north_flops {}
set south_flops {}
for {set bit 0} {$bit < $bits} {incr bit} {
    lappend north_flops [flop_after [port_net $block "pt_req_in\[$bit\]"]]
    lappend north_flops [flop_before [port_net $block "pt_rsp_out\[$bit\]"]]
    lappend south_flops [flop_before [port_net $block "pt_req_out\[$bit\]"]]
    lappend south_flops [flop_after [port_net $block "pt_rsp_in\[$bit\]"]]
}

# Lay the stages out in columns under their pins, leaving a gap in each slot for taps and hold buffers
set slot_width [expr {$site_width * 28}]
set fence_x1 [expr {$margin_x + $site_width * floor(($first - 10.0 - $margin_x) / $site_width)}]
set fence_x2 [expr {$margin_x + $site_width * ceil(($first + 2 * $bits * $pitch + 10.0 - $margin_x) / $site_width)}]
set columns [expr {int(($fence_x2 - $fence_x1) / $slot_width)}]
set stage_rows [expr {int(ceil([llength $north_flops] / double($columns)))}]
set stage_depth [expr {(2 * $stage_rows + 2) * $row_height}]
proc place_stages {flops x1 slot_width columns rows y_edge step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set index 0
    foreach inst $flops {
        set column [expr {$index / $rows}]
        set row [expr {$index % $rows}]
        set x [expr {$x1 + $column * $slot_width + $slot_width / 4}]
        set y [expr {$y_edge + $step * $row}]
        set y_dbu [expr {round($y * $dbu)}]
        $inst setOrient [dict get $orients $y_dbu]
        $inst setLocation [expr {round($x * $dbu)}] $y_dbu
        $inst setPlacementStatus FIRM
        incr index
    }
}
place_stages $north_flops $fence_x1 $slot_width $columns $stage_rows [expr {$core_top - $row_height}] [expr {-$row_height}]
place_stages $south_flops $fence_x1 $slot_width $columns $stage_rows $margin $row_height

# Fence the stages so that legalization and later repair keep them at their edge
proc fence {block name flops x1 y1 x2 y2} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops {
        $group addInst $inst
    }
    return $group
}
set north [fence $block pass_north $north_flops $fence_x1 [expr {$core_top - $stage_depth}] $fence_x2 $core_top]
set south [fence $block pass_south $south_flops $fence_x1 $margin $fence_x2 [expr {$margin + $stage_depth}]]
puts "floorplan: [llength $north_flops] pass-through flops placed and fenced north, [llength $south_flops] south, $stage_rows rows deep"

# Drive each long hop between the stages from a buf_8 beside its first stage, and repeat it with a buf_8 at three
# levels of the pass-through channel: the capture row, the middle channel and the replay row. Run c5 left the hops'
# repeaters to repair, which stood them among the middle channel's logic, and their routes detoured up to 4.5 mm
# round the macros. Unrepeated, a 1.8 mm hop on met4 broke the antenna side-area ratio by up to 50% in run x2b
# despite its diodes. Each segment is at most about 530 um and the chain is kept from repair. With buf_4 repeaters
# (gate area 0.2475 um2) such a segment reached a met4 side-area ratio of 3,400 in run c7b, more than one diode
# covers (2,774), and 40 segments kept their antenna misses; a buf_8's gate area (0.7425 um2) brings it to about
# 1,130, which the first diode covers.
set channel_x1 [expr {$x_b0_hi + $macro_width + $halo + 2.0}]
set channel_x2 [expr {$x_b1_lo - $halo - 2.0}]
set repeat_levels [list \
    capture [expr {$y_cap + $macro_height / 2}] \
    middle [expr {($y_rep + $macro_height + $y_cap) / 2}] \
    replay [expr {$y_rep + $macro_height / 2}]]
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set repeater_width [expr {[$repeater_master getWidth] / double($dbu)}]
set per_row [expr {int(($channel_x2 - $channel_x1) / ($repeater_width + $site_width))}]
set repeat_rows [expr {int(ceil(2 * $bits / double($per_row)))}]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set repeat_groups {}
set repeat_y {}
foreach {level y_level} $repeat_levels {
    set y0 [expr {$margin + $row_height * round(($y_level - $margin) / $row_height - $repeat_rows / 2)}]
    dict set repeat_y $level $y0
    dict set repeat_groups $level [fence $block pass_repeat_$level {} $channel_x1 [expr {$y0 - $row_height}] \
        $channel_x2 [expr {$y0 + ($repeat_rows + 1) * $row_height}]]
}

# Order the hops by the x of their pins, so that neighbouring hops take neighbouring slots at every level
set hops {}
foreach {port group} [list pt_req_in $north pt_rsp_in $south] {
    for {set bit 0} {$bit < $bits} {incr bit} {
        set pin_box [[$block findBTerm "$port\[$bit\]"] getBBox]
        lappend hops [list $port $bit $group [expr {[$pin_box xCenter] / double($dbu)}]]
    }
}
set hops [lsort -real -index 3 $hops]
set slot 0
set hop_buffers 0
foreach hop $hops {
    lassign $hop port bit group pin_x
    set stage [flop_after [port_net $block "$port\[$bit\]"]]
    set hop_net [[$stage findITerm Q] getNet]
    lassign [$stage getLocation] x y
    set x [expr {($x + [[$stage getMaster] getWidth]) / double($dbu) + 0.46}]
    set y [expr {$y / double($dbu)}]
    set name [string map {_in _hop} $port]_$bit
    insert_buffer -net [$hop_net getName] -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_net
    set buffer ""
    foreach load [[[$stage findITerm Q] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "sky130_fd_sc_hd__buf_8"} {
            set buffer [$load getInst]
        }
    }
    if {$buffer eq ""} {
        error "floorplan: no hop buffer after [$stage getName]"
    }
    $buffer setOrient [$stage getOrient]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus FIRM
    $group addInst $buffer

    # Chain the repeaters from the hop's first stage to its second
    set segment [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$segment getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            $iterm disconnect
        }
    }
    set levels [dict keys $repeat_levels]
    if {$port eq "pt_rsp_in"} {
        set levels [lreverse $levels]
    }
    set column [expr {$slot % $per_row}]
    set row [expr {$slot / $per_row}]
    set index 0
    set segments [list $segment]
    foreach level $levels {
        set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater_[incr index]]
        set x_repeat [expr {$channel_x1 + $column * ($repeater_width + $site_width)}]
        set x_repeat [expr {$margin_x + $site_width * round(($x_repeat - $margin_x) / $site_width)}]
        set y_repeat [expr {[dict get $repeat_y $level] + $row * $row_height}]
        set y_dbu [expr {round($y_repeat * $dbu)}]
        $repeater setOrient [dict get $row_orients $y_dbu]
        $repeater setLocation [expr {round($x_repeat * $dbu)}] $y_dbu
        $repeater setPlacementStatus FIRM
        [dict get $repeat_groups $level] addInst $repeater
        [$repeater findITerm A] connect $segment
        set segment [odb::dbNet_create $block ${name}_segment_$index]
        [$repeater findITerm X] connect $segment
        lappend segments $segment
    }
    foreach iterm $loads {
        $iterm connect $segment
    }
    foreach segment $segments {
        $segment setDoNotTouch 1
    }
    incr slot
    incr hop_buffers
}
puts "floorplan: $hop_buffers pass-through hops driven by buf_8, repeated at three levels in $repeat_rows rows of $per_row, kept from repair"

# Find the flop behind a net, directly or through one inverter or buffer
proc driving_flop {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return ""
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
        return $inst
    }
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs $input
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    set iterm [[[lindex $inputs 0] getNet] getFirstOutput]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
        return [$iterm getInst]
    }
    return ""
}

# Collect each macro's write stage (the flops on din0, addr0 and csb0) and read capture (the flops on dout1), with
# the x of the pins that each flop serves
set write_flops [dict create cap {} rep {}]
set read_flops {}
dict for {key inst} $macros {
    set ring [string range $key 0 2]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        if {[regexp {^(din0|addr0|csb0)} $pin]} {
            set flop [driving_flop $net]
            if {$flop ne ""} {
                set xs {}
                if {[dict exists $write_flops $ring $flop]} {
                    set xs [dict get $write_flops $ring $flop]
                }
                dict set write_flops $ring $flop [concat $xs $x]
            }
        } elseif {[string match dout1* $pin]} {
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {[$load isInputSignal] && [[$flop getMaster] isSequential]} {
                    dict set read_flops $key $flop $x
                }
            }
        }
    }
}

# Lay flops out along a macro edge, in rows that step away from it, each flop near the mean x of its pins
proc place_along_edge {flops y_edge step rows} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        dict set orients [[$row getBBox] yMin] [$row getOrient]
    }
    set wanted {}
    dict for {flop xs} $flops {
        lappend wanted [list $flop [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    }
    set free [lrepeat $rows 0.0]
    set box {}
    foreach entry [lsort -real -index 1 $wanted] {
        lassign $entry flop x
        set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
        set best 0
        set best_x 1e9
        for {set row 0} {$row < $rows} {incr row} {
            set candidate [expr {max($x - $width / 2, [lindex $free $row])}]
            if {$candidate - ($x - $width / 2) < $best_x - ($x - $width / 2) - 5.0} {
                set best $row
                set best_x $candidate
            }
        }
        lset free $best [expr {$best_x + $width + 1.38}]
        set x_site [expr {$::margin_x + $::site_width * round(($best_x - $::margin_x) / $::site_width)}]
        set y [expr {$y_edge + $step * $best}]
        set y_dbu [expr {round($y * $dbu)}]
        $flop setOrient [dict get $orients $y_dbu]
        $flop setLocation [expr {round($x_site * $dbu)}] $y_dbu
        $flop setPlacementStatus FIRM
        lappend box [list $x_site $y [expr {$x_site + $width}] [expr {$y + $::row_height}]]
    }
    return [list [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]] \
        [tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]]]
}

# Put each ring's write stage in the outer channel at its port 0 pins, and each macro's read capture at its dout1
# edge in the middle channel, then fence them there with two spare rows for legalization and repair
proc row_above {y} {
    return [expr {$::margin + $::row_height * ceil(($y - $::margin) / $::row_height)}]
}
proc row_below {y} {
    return [expr {$::margin + $::row_height * floor(($y - $::margin) / $::row_height) - $::row_height}]
}
# Leave 10 um beside the write pins and 4 um beside the read pins for the macro edge's own wiring: with the rows at
# the halo, the placed design's route estimate overflowed at the din0 and dout1 edges.
set cap_top [expr {$y_cap + $macro_height + $halo + 10.0}]
set rep_bottom [expr {$y_rep - $halo - 10.0}]
set rep_top [expr {$y_rep + $macro_height + $halo + 4.0}]
set cap_bottom [expr {$y_cap - $halo - 4.0}]
set edge_sets [list \
    capture_write [dict get $write_flops cap] [row_above $cap_top] 1 4 \
    replay_write [dict get $write_flops rep] [row_below $rep_bottom] -1 4]
foreach key [dict keys $read_flops] {
    if {[string match cap* $key]} {
        lappend edge_sets read_$key [dict get $read_flops $key] [row_below $cap_bottom] -1 2
    } else {
        lappend edge_sets read_$key [dict get $read_flops $key] [row_above $rep_top] 1 2
    }
}
foreach {name flops y_edge direction rows} $edge_sets {
    if {![dict size $flops]} {
        error "floorplan: no flops found for $name"
    }
    lassign [place_along_edge $flops $y_edge [expr {$direction * $row_height}] $rows] x1 y1 x2 y2
    if {$direction > 0} {
        set y2 [expr {$y2 + 2 * $row_height}]
    } else {
        set y1 [expr {$y1 - 2 * $row_height}]
    }
    fence $block $name [dict keys $flops] [expr {$x1 - 10.0}] $y1 [expr {$x2 + 10.0}] $y2
    puts [format "floorplan: %-16s %3d flops fenced in (%.1f, %.1f) to (%.1f, %.1f)" $name [dict size $flops] \
        [expr {$x1 - 10.0}] $y1 [expr {$x2 + 10.0}] $y2]
}

source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers met3 -ver_layers met2

# Save the figures that the later stages and the floorplan check use
set file [open $out_dir/floorplan.txt w]
puts $file "synthesized_cell_area_um2 $synth_cells"
puts $file "cell_area_um2 $cell_area"
puts $file "macro_area_um2 $macro_area"
puts $file "core_width_um $core_width"
puts $file "core_height_um $core_height"
puts $file "utilization_pct [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]"
puts $file "bank_channel_um $bank_channel"
puts $file "pass_channel_um $pass_channel"
puts $file "pass_center_um $pass_center"
puts $file "outer_channel_um $south_channel"
puts $file "middle_channel_um [expr {$y_cap - $y_rep - $macro_height}]"
close $file

save_stage floorplan
