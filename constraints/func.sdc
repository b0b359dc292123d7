# Functional mode

# Core and pixel clocks
create_clock -name clk_core -period 12.195 [get_ports clk_core]
create_clock -name clk_pix -period 13.333 [get_ports clk_pix]

# AXI clock: the gate opens on every second core edge, chosen by the registered axil_phase input
create_generated_clock -name clk_axi -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_axi_clock_gate.u_cell/GCLK]

# Setup uncertainty at 3% of each period
set_clock_uncertainty -setup 0.366 [get_clocks clk_core]
set_clock_uncertainty -setup 0.400 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.732 [get_clocks clk_axi]
set_clock_uncertainty -hold 0.040 [get_clocks {clk_core clk_pix clk_axi}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Use the reset synchronizers
set_case_analysis 0 [get_ports scan_mode]
# Select the functional input of every flop and let the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl

# PHY words, timed against the clk_pix pin because the PHY launches with the clock that it sends
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_clk_lane[*]}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_clk_lane[*]}]
set_input_delay -clock clk_pix -max 4.7 $phy_inputs
set_input_delay -clock clk_pix -min 0.0 $phy_inputs
set_output_delay -clock clk_pix -max 4.7 $phy_outputs
set_output_delay -clock clk_pix -min 0.0 $phy_outputs

# Write and read links
set core [at_mean_arrival clk_core]
set link_inputs [get_ports {mem_wr_ready mem_rd_req_ready mem_rd_rsp_valid mem_rd_rsp_data[*]}]
set link_outputs [get_ports {mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_rd_req_valid mem_rd_req_addr[*] mem_rd_rsp_ready}]
set_input_delay {*}$core -max 5.5 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 5.5 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# AXI clock phase from the chip's divider
set_input_delay {*}$core -max 5.5 [get_ports axil_phase]
set_input_delay {*}$core -min 0.0 [get_ports axil_phase]

# Pass-through buses
set pass_inputs [get_ports {pt_req_in[*] pt_rsp_in[*]}]
set pass_outputs [get_ports {pt_req_out[*] pt_rsp_out[*]}]
set_input_delay {*}$core -max 6.7 $pass_inputs
set_input_delay {*}$core -min 0.0 $pass_inputs
set_output_delay {*}$core -max 6.7 $pass_outputs
set_output_delay {*}$core -min 0.0 $pass_outputs

# AXI4-Lite
set axi [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
    axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axi -max 12.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 12.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Test ports at 20% of the period of each clock that a chain may use
set pixel [at_mean_arrival clk_pix]
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 2.439 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 2.439 $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
set_input_delay {*}$pixel -max 2.667 -add_delay $test_inputs
set_input_delay {*}$pixel -min 0.0 -add_delay $test_inputs
set_output_delay {*}$pixel -max 2.667 -add_delay $test_outputs
set_output_delay {*}$pixel -min 0.0 -add_delay $test_outputs

# Pixel to core crossings pass only through async_fifo Gray pointers and sync_2ff, so bound them to one core period
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_axi}]
# Their hold is unrelated to either clock, because the clocks are asynchronous
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_axi}]

# Core to pixel crossings pass only through async_fifo Gray pointers and sync_2ff. A Gray pointer launched on
# clk_core is safe only while its bits' delays spread less than one core period, so bound them to that period,
# not to the longer pixel period of the capturing clock.
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_pix]
# Their hold is unrelated to either clock, because the clocks are asynchronous
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_pix]

# Core reset is asserted asynchronously and released through reset_sync, so bound it to one core period
set_max_delay 12.195 -ignore_clock_latency -from [get_ports rst_core_n]
# Its release is resynchronized, so it has no hold relation to the core clock
set_false_path -hold -from [get_ports rst_core_n]

# Pixel reset is asserted asynchronously and released through reset_sync, so bound it to one pixel period
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_pix_n]
# Its release is resynchronized, so it has no hold relation to the pixel clock
set_false_path -hold -from [get_ports rst_pix_n]
