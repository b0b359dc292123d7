# Damaged copy of a routed layout for the open check's failing twin: the first placed standard cell (no fill, tap or
# diode) whose input pin is on a routed signal net moves 10 um to the east and keeps its wires where they were

read_db $::env(DAMAGE_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|tapvpwrvgnd|diode|decap)} [$master getName]]} continue
    set chosen ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || ![$iterm isInputSignal]} continue
        set chosen $net
        break
    }
    if {$chosen eq ""} continue
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * $dbu}] $y
    $inst setPlacementStatus $status
    puts "open_damage: moved [$inst getName] 10 um on net [$chosen getName]"
    write_db $::env(DAMAGE_TO)
    exit
}
error "open_damage: no cell with an input on a routed net"
