# Scan chain check

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set chain_count 8
set balance_limit 0.10
puts "check_scan: $::env(SCAN_DB)"

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/$sram.lef
read_liberty $::env(CELL_LIB)
read_liberty $::env(KIT_DIR)/$sram.lib
read_db $::env(SCAN_DB)
read_sdc constraints/func.sdc
set block [ord::get_db_block]

set failures {}
proc check {ok text} {
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        lappend ::failures $text
    }
}

# Tell buffers from the Liberty functions, so that any buffer that repair inserts is traced through
set buffers {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer]} {
        dict set buffers [get_name $lib_cell] 1
    }
}
puts "check_scan: [dict size $buffers] buffer cells in the libraries"

# Follow a net through buffers and return the input pins and ports that it reaches
proc reached_pins {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::buffers [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# Sort the sequential cells; clock gates and SRAMs are no flops
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} continue
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    } else {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
check [expr {[llength $plain] == 0}] \
    "[expr {[dict size $scan_flops] + [llength $plain]}] flops, every one a scan flop ([llength $plain] not: [lrange $plain 0 4])"
check [expr {[dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops found"

# Check that every scan enable reaches back to scan_en
set enable_port [$block findBTerm scan_en]
set enabled {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    foreach iterm [lindex [reached_pins [$enable_port getNet]] 0] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set enabled [[$iterm getInst] getName] 1
        }
    }
}
set stray {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $enabled $name]} {
        lappend stray $name
    }
}
check [expr {[llength $stray] == 0}] "scan enables on scan_en: [dict size $enabled], elsewhere: [llength $stray] [lrange $stray 0 4]"

# Find each flop's domain from the clocks of constraints/func.sdc
set domain_of {}
set both {}
foreach {domain clocks} {clk_pix {clk_pix} clk_core {clk_core clk_axi}} {
    foreach cell [all_registers -edge_triggered -clock [get_clocks $clocks]] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $scan_flops $name]} continue
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $domain} {
            lappend both $name
        }
        dict set domain_of $name $domain
    }
}
check [expr {[llength $both] == 0}] "no flop clocked from both domains ([llength $both] are: [lrange $both 0 4])"
set unclocked [expr {[dict size $scan_flops] - [dict size $domain_of]}]
check [expr {$unclocked == 0}] "every scan flop in a clock domain ($unclocked in none)"

# Trace each chain from scan_in[k] through SCD and Q to scan_out[k]
puts [format "%-5s %-9s %6s %8s  %-44s %s" chain domain flops buffers first last]
set chain_of {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        check 0 "chain $chain: scan_in\[$chain\] has no net"
        continue
    }
    set net [$port getNet]
    set order {}
    set domains {}
    set problem ""
    while {1} {
        lassign [reached_pins $net] pins ports
        set scan_inputs {}
        foreach iterm $pins {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs [$iterm getInst]
            }
        }
        set outputs [lsearch -all -inline -glob $ports scan_out*]
        if {[llength $scan_inputs] == 0 && $outputs eq [list "scan_out\[$chain\]"]} break
        if {[llength $scan_inputs] != 1 || [llength $outputs]} {
            set where [expr {[llength $order] ? "after [lindex $order end]" : "at scan_in\[$chain\]"}]
            set problem "$where the chain reaches [llength $scan_inputs] scan inputs and ports {$outputs}"
            break
        }
        set inst [lindex $scan_inputs 0]
        set name [$inst getName]
        if {![dict exists $scan_flops $name]} {
            set problem "$name is no scan flop but its SCD is on the chain"
            break
        }
        if {[dict exists $chain_of $name]} {
            set problem "$name is reached a second time, first on chain [dict get $chain_of $name]"
            break
        }
        dict set chain_of $name $chain
        lappend order $name
        if {[dict exists $domain_of $name]} {
            dict set domains [dict get $domain_of $name] 1
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "$name has no net on Q"
            break
        }
    }

    # Count the buffers between the chain's pins
    set buffer_count 0
    foreach name $order {
        set driver [[[[dict get $scan_flops $name] findITerm SCD] getNet] getFirstOutput]
        while {$driver ne "NULL" && [dict exists $buffers [[[$driver getInst] getMaster] getName]]} {
            incr buffer_count
            set driver [[[[$driver getInst] getFirstInput] getNet] getFirstOutput]
        }
    }

    set domain [join [dict keys $domains] +]
    puts [format "%-5d %-9s %6d %8d  %-44s %s" $chain $domain [llength $order] $buffer_count \
        [lindex $order 0] [lindex $order end]]
    check [expr {$problem eq ""}] "chain $chain traced from scan_in\[$chain\] to scan_out\[$chain\] $problem"
    check [expr {[dict size $domains] == 1}] "chain $chain in one domain ($domain)"
    check [expr {[llength $order] > 0 && ![string match *stage_1* [lindex $order end]]}] \
        "chain $chain does not end on a synchronizer first stage ([lindex $order end])"
    if {[dict size $domains] == 1} {
        dict lappend lengths $domain [llength $order]
    }
}

# Check that every scan flop sits on exactly one chain
set missing {}
foreach name [dict keys $scan_flops] {
    if {![dict exists $chain_of $name]} {
        lappend missing $name
    }
}
check [expr {[llength $missing] == 0}] "every scan flop on a chain ([llength $missing] on none: [lrange $missing 0 4])"

# Check the domain shares and the balance inside each domain
set total [dict size $domain_of]
foreach domain {clk_pix clk_core} {
    set flops 0
    dict for {name flop_domain} $domain_of {
        if {$flop_domain eq $domain} {
            incr flops
        }
    }
    set chains [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
    set share [expr {$total ? $chain_count * double($flops) / $total : 0.0}]
    check [expr {abs([llength $chains] - $share) < 1.0}] \
        [format "%s: %d flops, %d chains for an exact share of %.2f" $domain $flops [llength $chains] $share]
    if {[llength $chains]} {
        set shortest [tcl::mathfunc::min {*}$chains]
        set longest [tcl::mathfunc::max {*}$chains]
        check [expr {$longest <= (1.0 + $balance_limit) * $shortest}] \
            [format "%s: chains of %d to %d flops, within %.0f%%" $domain $shortest $longest [expr {100 * $balance_limit}]]
    }
}

if {[llength $failures]} {
    puts "check_scan: FAILED, [llength $failures] findings"
    exit 1
}
puts "check_scan: passed"
