// Smoother offset estimate

module smoother_estimate (
  input  logic              clk,
  input  logic [7:0][4:0]   forward,
  input  logic [7:0][4:0]   backward,
  input  logic [7:0][5:0]   offsets,
  output logic signed [5:0] estimate
);

  // Ties go to the state nearest the centre, in the order 4, 3, 5, 2, 6, 1, 7, 0.
  localparam logic [7:0][2:0] RANK = {3'd6, 3'd4, 3'd2, 3'd0, 3'd1, 3'd3, 3'd5, 3'd7};

  logic [7:0][5:0] posterior;
  logic [7:0]      chosen;
  logic [5:0]      selected;

  // add forward and backward messages
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      posterior[j] <= {1'b0, forward[j]} + {1'b0, backward[j]};
    end
  end

  // pick the first minimum in rank order
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      chosen[j] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (RANK[k] < RANK[j]) begin
          chosen[j] = chosen[j] & (posterior[j] < posterior[k]);
        end else if (RANK[k] > RANK[j]) begin
          chosen[j] = chosen[j] & !(posterior[k] < posterior[j]);
        end
      end
    end
    selected = 6'd0;
    for (int j = 0; j < 8; j++) begin
      selected = selected | ({6{chosen[j]}} & offsets[j]);
    end
  end

  // register the offset of that state
  always_ff @(posedge clk) begin
    estimate <= selected;
  end

endmodule
