// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic released;

  // assertion and release both pass through the synchronizer, so every flop of
  // the domain sees its reset change on a clock edge
  sync_cell u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(released)
  );

  assign rst = ~released;

endmodule
