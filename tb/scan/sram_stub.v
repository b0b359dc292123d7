// SRAM stand-in for the scan shift simulation

// Drive both read ports low, since no scan chain passes through the macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    assign dout0 = 32'd0;
    assign dout1 = 32'd0;

endmodule
