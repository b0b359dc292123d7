# Views and settings shared by the OpenROAD stages

set design $::env(DESIGN_TOP)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set stage_start [clock milliseconds]

# Read the technology, the cells and the SRAM
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/$sram.lef
read_liberty $::env(CELL_LIB)
read_liberty $::env(KIT_DIR)/$sram.lib

# Route signals and clocks on met1 to met4 only, since met5 belongs to the chip grid
set signal_layers met1-met4
set clock_layers met3-met4

# Keep probe, power-domain and enable-flop cells out, and take the platform's layer RC for estimates
proc design_settings {} {
    set_dont_use $::env(DONT_USE)
    source $::platform/setRC.tcl
}

# Load the database of an earlier stage
proc load_stage {stage} {
    read_db $::build/$stage/$::design.odb
    design_settings
}

# Log a step with the time since the stage started
proc step {text} {
    puts [format "== %s (%.0f s)" $text [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# Save the database and the stage's run time
proc save_stage {stage} {
    write_db $::build/$stage/$::design.odb
    write_def $::build/$stage/$::design.def
    set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
    set file [open $::build/$stage/runtime.txt w]
    puts $file [format "%s %.1f s on %s threads" $stage $seconds $::env(THREADS)]
    close $file
    puts [format "%s: finished in %.1f s" $stage $seconds]
}
