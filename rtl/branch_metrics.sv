// Branch metrics of one sample

module branch_metrics (
  input  logic                  clk,
  input  logic                  advance,
  input  logic                  backward,
  input  logic [5:0]            sample,
  input  logic [5:0]            offset,
  input  logic [7:0][7:0]       levels,
  output logic [7:0][1:0][5:0]  metrics
);

  logic signed [7:0]      corrected;
  logic [7:0][1:0][5:0]   by_state;
  logic [7:0][1:0][5:0]   ordered;

  // Clip the distance at 63. The distance spans 0..127, so a ones' complement
  // magnitude of 63 or more always saturates.
  function automatic logic [5:0] distance(input logic signed [7:0] value);
    logic [7:0] magnitude;
    magnitude = value[7] ? ~value : value;
    if (magnitude[6] || magnitude[5:0] == 6'd63) begin
      return 6'd63;
    end
    return magnitude[5:0] + 6'(value[7]);
  endfunction

  assign corrected = 8'($signed(sample)) - 8'($signed(offset));

  // measure both input bits from every state
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      by_state[state][1] = distance(corrected - $signed(levels[state]));
      by_state[state][0] = distance(corrected + $signed(levels[7 - state]));
    end
  end

  // Order the metrics by target state and candidate. The backward recursion
  // runs on bit-reversed states, which gives it the forward connections.
  always_comb begin
    for (int target = 0; target < 8; target++) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (backward) begin
          ordered[target][candidate] = by_state[{target[0], target[1], target[2]}][candidate];
        end else begin
          ordered[target][candidate] = by_state[2 * (target % 4) + candidate][target / 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      metrics <= ordered;
    end
  end

endmodule
