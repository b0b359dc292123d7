# Synthesis of alyssum_dli

yosys -import

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set cell_lib $::env(CELL_LIB)
set sram_lib $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# Read the cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# Read the RTL
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
if {$::env(DESKEW_WINDOW) ne ""} {
    lappend slang_args -G DESKEW_WINDOW=$::env(DESKEW_WINDOW)
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# Run generic synthesis, flattened, without the generic ABC pass, and with log-depth carry chains
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after its output bit, so that equivalence can pair them
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}

# Map flops and latches to the cells
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Map logic for delay at the slow corner
setundef -zero
set period_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000)}]
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 0.005"
close $file
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $period_ps
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Check and report
tee -o $out_dir/check.rpt check
check -assert -mapped
tee -o $out_dir/stat.rpt stat -liberty $cell_lib -liberty $sram_lib
tee -q -o $out_dir/stat.json stat -json -liberty $cell_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

# Count logic cells, leaving out buffers, clock buffers and ties
package require json
set file [open $out_dir/stat.json]
set stat [json::json2dict [read $file]]
close $file
set module [dict get $stat design]
set logic 0
set all 0
set macros 0
dict for {type count} [dict get $module num_cells_by_type] {
    incr all $count
    if {[string match *sram* $type]} {
        incr macros $count
    } elseif {![regexp {__(buf|clkbuf|conb|dlygate|clkdlybuf4s[0-9]+)_} $type]} {
        incr logic $count
    }
}
set file [open $out_dir/cells.rpt w]
puts $file "logic_cells $logic"
puts $file "all_cells $all"
puts $file "macros $macros"
puts $file "area_um2 [dict get $module area]"
close $file
puts "synth: [string trim [exec cat $out_dir/cells.rpt]]"
