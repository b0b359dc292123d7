# Broken copy of a stitched database

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain $::env(SCAN_BAD_CHAIN)

# Walk the chain halfway, passing through buffers. Buffers are told from the Liberty functions, as in the check
# itself: a name match missed the fix stage's hold delay cells (dlygate4sd3_1) on scan links in run c8.
set buffers {}
foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_buffer]} {
        dict set buffers [get_name $lib_cell] 1
    }
}
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[dict exists $::buffers [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    error "scan_break: the chain ends at [$net getName]"
}
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set step 0} {$step < 200} {incr step} {
    set flop [next_scan_input $net]
    set net [[$flop findITerm Q] getNet]
}

# Move the flop's scan input from its predecessor onto its own output
set scan_data [$flop findITerm SCD]
$scan_data disconnect
$scan_data connect $net
write_db $::env(SCAN_BROKEN_DB)
puts "scan_break: chain $chain, SCD of [$flop getName] now on its own Q net [$net getName]"
