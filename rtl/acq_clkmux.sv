// Test clock multiplexer, wrapping the kit's mux cell.
module acq_clkmux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  output logic clk
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (sel),
    .X  (clk)
  );

endmodule
