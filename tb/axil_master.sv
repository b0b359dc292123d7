// AXI4-Lite master on the 41 MHz clock

`timescale 1ns/1ps

module axil_master (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  longint      core_edge,
  output logic        axil_phase,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic [2:0]  axil_awprot,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  output logic [2:0]  axil_arprot,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);

  // The master's clock rises on core edges whose number has this parity
  bit phase_select = 0;
  int timeout_cycles = 2000;
  int errors = 0;

  event sample_point;
  event drive_point;

  // Slave outputs as seen just before a master edge
  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } slave_view_t;

  slave_view_t seen;
  slave_view_t last_view;
  bit          last_view_valid = 0;
  bit          write_busy = 0;
  bit          read_busy = 0;
  longint      master_cycle = 0;
  longint      last_address_edge = 0;
  longint      last_response_edge = 0;

  initial begin
    axil_phase = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_awprot = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_arprot = '0;
    axil_rready = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("%0t ERROR axi: %s", $time, text);
  endfunction

  function automatic slave_view_t current_view();
    slave_view_t v;
    v.awready = axil_awready;
    v.wready = axil_wready;
    v.bvalid = axil_bvalid;
    v.bresp = axil_bresp;
    v.arready = axil_arready;
    v.rvalid = axil_rvalid;
    v.rdata = axil_rdata;
    v.rresp = axil_rresp;
    return v;
  endfunction

  // Alternate sample and drive points on the core's falling edges
  always @(negedge clk_core) begin
    bit          next_is_master;
    slave_view_t v;
    next_is_master = ((core_edge + 1) % 2) == longint'(phase_select);
    v = current_view();
    if (rst_core_n !== 1'b1) begin
      if (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1
          || axil_bvalid === 1'b1 || axil_rvalid === 1'b1)
        fail("AXI ready or valid is high while rst_core_n is low");
      last_view_valid = 0;
    end else begin
      // Slave outputs may move only on the master's rising edge
      if (next_is_master && last_view_valid && v !== last_view)
        fail("slave outputs changed on a core edge where the master's clock does not rise");
      last_view = v;
      last_view_valid = 1;
    end
    axil_phase <= !next_is_master;
    if (next_is_master) begin
      seen = v;
      master_cycle++;
      ->sample_point;
    end else begin
      ->drive_point;
    end
  end

  // Write one register, with the address and the data offered after their own delays
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, input int address_delay = 0, input int data_delay = 0,
                       input int response_delay = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    int cycle;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    cycle = 0;
    response = 2'bxx;
    write_busy = 1;
    @(drive_point);
    forever begin
      if (!address_done && cycle >= address_delay) begin
        axil_awvalid = 1'b1;
        axil_awaddr = address;
        axil_awprot = 3'(cycle);
      end
      if (!data_done && cycle >= data_delay) begin
        axil_wvalid = 1'b1;
        axil_wdata = data;
        axil_wstrb = strobe;
      end
      axil_bready = (cycle >= response_delay);
      @(sample_point);
      if (rst_core_n !== 1'b1) begin
        fail($sformatf("write of %h cut by a core reset", address));
        break;
      end
      if (seen.bvalid && axil_bready) begin
        if (!address_done || !data_done)
          fail($sformatf("write response for %h before its address and data were taken", address));
        response = seen.bresp;
        response_done = 1;
        last_response_edge = core_edge + 1;
      end
      if (axil_awvalid && seen.awready) begin
        address_done = 1;
        last_address_edge = core_edge + 1;
      end
      if (axil_wvalid && seen.wready) data_done = 1;
      @(drive_point);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (response_done) break;
      cycle++;
      if (cycle > timeout_cycles) begin
        fail($sformatf("write of %h never completed", address));
        break;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    write_busy = 0;
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input int response_delay = 0);
    bit address_done;
    bit response_done;
    int cycle;
    address_done = 0;
    response_done = 0;
    cycle = 0;
    data = 'x;
    response = 2'bxx;
    read_busy = 1;
    @(drive_point);
    forever begin
      if (!address_done) begin
        axil_arvalid = 1'b1;
        axil_araddr = address;
        axil_arprot = 3'(cycle + 1);
      end
      axil_rready = (cycle >= response_delay);
      @(sample_point);
      if (rst_core_n !== 1'b1) begin
        fail($sformatf("read of %h cut by a core reset", address));
        break;
      end
      if (seen.rvalid && axil_rready) begin
        if (!address_done) fail($sformatf("read data for %h before its address was taken", address));
        data = seen.rdata;
        response = seen.rresp;
        response_done = 1;
      end
      if (axil_arvalid && seen.arready) begin
        address_done = 1;
        last_address_edge = core_edge + 1;
      end
      @(drive_point);
      if (address_done) axil_arvalid = 1'b0;
      if (response_done) break;
      cycle++;
      if (cycle > timeout_cycles) begin
        fail($sformatf("read of %h never completed", address));
        break;
      end
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    read_busy = 0;
  endtask

  // Flag responses that nobody asked for, and valid that falls before its handshake
  bit          previous_b_pending = 0;
  bit          previous_r_pending = 0;

  always @(sample_point) begin
    if (rst_core_n === 1'b1) begin
      if (seen.bvalid === 1'b1 && !write_busy) fail("write response without a write");
      if (seen.rvalid === 1'b1 && !read_busy) fail("read data without a read");
      if (previous_b_pending && seen.bvalid !== 1'b1) fail("bvalid fell before bready");
      if (previous_r_pending && seen.rvalid !== 1'b1) fail("rvalid fell before rready");
      previous_b_pending = seen.bvalid === 1'b1 && !axil_bready;
      previous_r_pending = seen.rvalid === 1'b1 && !axil_rready;
    end else begin
      previous_b_pending = 0;
      previous_r_pending = 0;
    end
  end

endmodule
