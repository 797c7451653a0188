// det_clk reset, aligned to fab_clk

module det_reset_align (
  input  logic clk,
  input  logic det_rst_sync,
  output logic det_rst
);

  // Register the synchronized det reset on fab_clk and apply it to the det_clk
  // logic from here. The det_clk logic then enters and leaves reset at the
  // det_clk edge after a fab_clk edge, and the command port, which keeps a copy
  // of this register, never takes a command at an edge at which it is in reset.
  always_ff @(posedge clk) begin
    det_rst <= det_rst_sync;
  end

endmodule
