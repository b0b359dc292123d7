# ECO limits from the patched constraints

lassign $argv base_dir patched_dir limits_file
set patterns {
    max_transition_ns {^\s*set_max_transition\s+([0-9.]+)\s}
    hold_uncertainty_ns {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s}
}

proc fail {text} {
    puts stderr "eco limits: $text"
    exit 1
}

# Collect the values that a constraints file gives one command
proc sdc_values {path pattern} {
    if {![file readable $path]} {
        fail "no constraints file $path"
    }
    set file [open $path]
    set values {}
    while {[gets $file line] >= 0} {
        if {[regexp $pattern $line -> value]} {
            lappend values $value
        }
    }
    close $file
    return $values
}

# Take each limit from both modes. The patch must have set it exactly once in each, away from the base value, and
# both modes must agree.
set limits [dict create]
foreach mode {func shift} {
    dict for {name pattern} $patterns {
        set values [sdc_values $patched_dir/$mode.sdc $pattern]
        if {[llength $values] != 1} {
            fail "$patched_dir/$mode.sdc sets $name [llength $values] times, expected once"
        }
        set value [lindex $values 0]
        set base_values [sdc_values $base_dir/$mode.sdc $pattern]
        if {[llength $base_values] == 1 && $value == [lindex $base_values 0]} {
            fail "$patched_dir/$mode.sdc keeps the base $name of $value, so the patch did not set it"
        }
        if {[dict exists $limits $name] && $value != [dict get $limits $name]} {
            fail "$name is [dict get $limits $name] in func and $value in $mode"
        }
        dict set limits $name $value
    }
}

# Write them for the verify rounds
set file [open $limits_file w]
dict for {name value} $limits {
    puts $file "$name $value"
}
close $file
puts "eco limits: max transition [dict get $limits max_transition_ns] ns, hold uncertainty\
    [dict get $limits hold_uncertainty_ns] ns, from $patched_dir"
