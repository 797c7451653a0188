// Soft output of one sample

module llr_unit (
  input  logic                  clk,
  input  logic                  advance,
  input  logic [7:1][8:0]       alpha,
  input  logic [7:0][1:0][5:0]  branch,
  input  logic [7:0][9:0]       beta,
  output logic [4:0]            llr
);

  logic [7:0][9:0]      relative;
  logic [7:0][1:0][9:0] total;
  logic [1:0][3:0][9:0] first_level;
  logic [1:0][3:0][9:0] first_stage;
  logic [1:0][1:0][9:0] second_level;
  logic [1:0][9:0]      best;
  logic [1:0][9:0]      best_stage;
  logic [9:0]           lambda;
  logic [7:0]           scaled;

  function automatic logic [9:0] smaller(input logic [9:0] left, input logic [9:0] right);
    logic [9:0] difference;
    difference = left - right;
    return difference[9] ? left : right;
  endfunction

  function automatic int unsigned reversed(input int unsigned state);
    return {29'd0, state[0], state[1], state[2]};
  endfunction

  // Add forward metric, branch and backward metric, and take the first
  // level of minima. The forward metrics come relative to state 0, which
  // cancels in the final difference. The branch of (p, a) sits at candidate
  // a of reversed state p, and the backward metric of state s at reversed
  // state s.
  always_comb begin
    relative[0] = 10'd0;
    for (int state = 1; state < 8; state++) begin
      relative[state] = 10'($signed(alpha[state]));
    end
    for (int state = 0; state < 8; state++) begin
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        total[state][bit_value] = relative[state]
                                  + 10'(branch[reversed(state)][bit_value])
                                  + beta[reversed(4 * bit_value + state / 2)];
      end
    end
    for (int bit_value = 0; bit_value < 2; bit_value++) begin
      for (int pair = 0; pair < 4; pair++) begin
        first_level[bit_value][pair] = smaller(total[2 * pair][bit_value],
                                               total[2 * pair + 1][bit_value]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_stage <= first_level;
    end
  end

  // take the remaining two levels
  always_comb begin
    for (int bit_value = 0; bit_value < 2; bit_value++) begin
      for (int pair = 0; pair < 2; pair++) begin
        second_level[bit_value][pair] = smaller(first_stage[bit_value][2 * pair],
                                                first_stage[bit_value][2 * pair + 1]);
      end
      best[bit_value] = smaller(second_level[bit_value][0], second_level[bit_value][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      best_stage <= best;
    end
  end

  // difference, scale and clip
  assign lambda = best_stage[0] - best_stage[1];
  assign scaled = lambda[9:2];

  always_ff @(posedge clk) begin
    if (advance) begin
      if ($signed(scaled) > 8'sd15) begin
        llr <= 5'd15;
      end else if ($signed(scaled) < -8'sd16) begin
        llr <= 5'b10000;
      end else begin
        llr <= scaled[4:0];
      end
    end
  end

endmodule
