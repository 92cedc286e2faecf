// Port 0 of the kit's 1024 x 8 dual-port SRAM, used as one read/write port.
module sram_1024x8 (
  input  logic       clk,
  input  logic       cs,
  input  logic       we,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic [7:0] macro_dout;

  // Port 1 is tied off and its outputs are left open.
  sky130_sram_1kbyte_1rw1r_8x1024_8 macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );

  // The macro drives its read data after the falling edge, so the byte is
  // taken on the next rising edge by a flop placed at the macro's pins.
  always_ff @(posedge clk)
    rdata <= macro_dout;

endmodule
