// Round-robin read arbiter

module sample_arbiter #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [NUM_ENGINES-1:0] request,
  output logic [NUM_ENGINES-1:0] grant
);

  // The mask marks the engines above the last winner, which come first.
  logic [NUM_ENGINES-1:0] priority_mask;
  logic [NUM_ENGINES-1:0] masked;
  logic [NUM_ENGINES-1:0] masked_first;
  logic [NUM_ENGINES-1:0] request_first;

  assign masked = request & priority_mask;

  // pick the lowest request of each set
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      masked_first[engine] = masked[engine];
      request_first[engine] = request[engine];
      for (int lower = 0; lower < engine; lower++) begin
        masked_first[engine] = masked_first[engine] & ~masked[lower];
        request_first[engine] = request_first[engine] & ~request[lower];
      end
    end
  end

  assign grant = (|masked) ? masked_first : request_first;

  // move the mask past the winner
  logic [NUM_ENGINES-1:0] mask_next;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      mask_next[engine] = 1'b0;
      for (int lower = 0; lower < engine; lower++)
        mask_next[engine] = mask_next[engine] | grant[lower];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      priority_mask <= '1;
    else if (|request)
      priority_mask <= mask_next;
  end

endmodule
