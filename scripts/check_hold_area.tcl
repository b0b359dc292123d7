# Hold buffer area

set limit $::env(HOLD_AREA_LIMIT_PCT)
puts "check_hold_area: $::env(HOLD_DB), limit $limit% of the standard cell area"
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cells that timing repair inserted for hold, and every standard cell that carries logic
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0.0} {
    puts "FAIL check_hold_area: no standard cells in the database"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "check_hold_area: %d hold cells, %.0f um2 of %.0f um2 standard cell area, %.2f%%" \
    $hold_count $hold_area $cell_area $share]
if {$share > $limit} {
    puts [format "FAIL check_hold_area: hold cells take %.2f%%, over %s%%" $share $limit]
    exit 1
}
puts "check_hold_area: passed"
