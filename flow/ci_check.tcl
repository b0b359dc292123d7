# Placed design checks for CI

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(CHECK_MODE)
set failures {}
puts "ci-flow check: $::env(CHECK_ODB), mode $mode"

# Read the mode's constraints and refuse any name that matches nothing
if {[catch {tee -variable sdc_log -quiet [list read_sdc constraints/$mode.sdc]} message]} {
    lappend failures "sdc: $message"
    set sdc_log ""
}
set missing [regexp -all -inline -line {^.*not found.*$} $sdc_log]
foreach line $missing {
    lappend failures "sdc: $line"
}
puts "ci-flow check: constraints/$mode.sdc read, [llength $missing] names that match nothing"

# Refuse unconstrained endpoints; scan inputs that no chain drives yet are listed apart until the chains are stitched
set setup_file [file rootname $::env(CHECK_ODB)].$mode.unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $setup_file
set file [open $setup_file]
set setup_log [read $file]
close $file
set unconstrained 0
set unstitched 0
set reported 0
foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> reported]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        lappend failures "check_setup: line not understood: $line"
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && $net in {"" NULL} && [regexp {/SC[DE]$} $name]} {
        incr unstitched
        continue
    }
    incr unconstrained
    if {$unconstrained <= 20} {
        lappend failures "unconstrained endpoint: $name"
    }
}
if {$reported != $unconstrained + $unstitched} {
    lappend failures "check_setup reported $reported unconstrained endpoints, and $unconstrained + $unstitched were read"
}
if {$unconstrained > 20} {
    lappend failures "unconstrained endpoints: [expr {$unconstrained - 20}] more"
}
puts "ci-flow check: $unconstrained unconstrained endpoints, $unstitched unstitched scan inputs"

if {$mode eq "func"} {
    # Hold every macro inside the die, on the manufacturing grid and clear of the others
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend failures "macro outside the die: $name"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                lappend failures "macro off the manufacturing grid: $name at [expr {$value / double($dbu)}]"
            }
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend failures "macro not fixed: $name is [$inst getPlacementStatus]"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend failures "macros overlap: [[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
            }
        }
    }
    puts "ci-flow check: [llength $macros] macros checked"
    if {[catch {check_placement -verbose} message]} {
        lappend failures "check_placement: $message"
    }

    # Hold every supply pin to its net and each net to a clean grid
    set stray 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                incr stray
                if {$stray <= 20} {
                    lappend failures "supply pin not on $want: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "check_power_grid $net: $message"
        }
    }
    puts "ci-flow check: supply pins and grid checked, $stray stray supply pins"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "ci-flow check: mode $mode FAILED with [llength $failures] findings"
    exit 1
}
puts "ci-flow check: mode $mode passed"
