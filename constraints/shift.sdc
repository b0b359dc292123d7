# Scan shift mode

# Every clock at 20 MHz
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_pix -period 50.0 [get_ports clk_pix]

# AXI clock: scan_en holds the gate open in shift, so it follows the core clock edge for edge
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 1 \
    [get_pins u_axi_clock_gate.u_cell/GCLK]

# Uncertainty at 3% of the period
set_clock_uncertainty -setup 1.500 [get_clocks {clk_core clk_pix clk_axi}]
set_clock_uncertainty -hold 0.040 [get_clocks {clk_core clk_pix clk_axi}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Bypass the reset synchronizers from their ports
set_case_analysis 1 [get_ports scan_mode]
# Select the scan input of every flop and open every clock gate
set_case_analysis 1 [get_ports scan_en]
# Hold both resets deasserted, as the test procedure does for the whole shift. With scan_mode set, each port
# reaches every register's reset pin through the synchronizer bypass, and a reset edge during shift would
# clear the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_pix_n}]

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
set core [at_mean_arrival clk_core]
set pixel [at_mean_arrival clk_pix]
set axi [at_mean_arrival clk_axi]

# Pixel side ports at 20% of the period
set pixel_inputs [get_ports {phy_rx_data[*] phy_rx_clk_lane[*] rst_pix_n}]
set pixel_outputs [get_ports {phy_tx_data[*] phy_tx_clk_lane[*]}]
set_input_delay {*}$pixel -max 10.0 $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs
set_output_delay {*}$pixel -max 10.0 $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs

# Core side ports at 20% of the period
set core_inputs [get_ports {mem_wr_ready mem_rd_req_ready mem_rd_rsp_valid mem_rd_rsp_data[*] axil_phase
    pt_req_in[*] pt_rsp_in[*] rst_core_n}]
set core_outputs [get_ports {mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_rd_req_valid mem_rd_req_addr[*]
    mem_rd_rsp_ready pt_req_out[*] pt_rsp_out[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI4-Lite ports at 20% of the period
set axi_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
    axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Test ports at 20% of the period of each clock that a chain may use
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 10.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 10.0 $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
set_input_delay {*}$pixel -max 10.0 -add_delay $test_inputs
set_input_delay {*}$pixel -min 0.0 -add_delay $test_inputs
set_output_delay {*}$pixel -max 10.0 -add_delay $test_outputs
set_output_delay {*}$pixel -min 0.0 -add_delay $test_outputs

# Pixel to core paths only cross through async_fifo and sync_2ff, since every chain stays in one domain; bound them to one period
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_axi}]
# Their hold is unrelated to either clock, because the tester may run the two clocks apart
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_axi}]

# Core to pixel paths only cross through async_fifo and sync_2ff, since every chain stays in one domain; bound them to one period
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_pix]
# Their hold is unrelated to either clock, because the tester may run the two clocks apart
set_false_path -hold -from [get_clocks {clk_core clk_axi}] -to [get_clocks clk_pix]
