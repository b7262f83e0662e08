// SRAM macro wrapper with the port 0 read data registered at the macro.
module acq_sram (
  input  logic        clk,
  input  logic        csb,
  input  logic        web,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] dout0;
  logic [31:0] dout1_unused;  // port 1 is tied off
  logic [31:0] dout_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (dout1_unused)
  );

  // Read data settles after the falling edge, so nothing but this register may load it.
  always_ff @(posedge clk) begin
    dout_q <= dout0;
  end

  assign dout = dout_q;

endmodule
