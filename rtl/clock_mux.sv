// Clock root mux

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // select is static in each mode, so a plain mux serves
  assign clk_out = sel ? clk1 : clk0;

endmodule
