// Smoother recursion step

module smoother_step (
  input  logic            clk,
  input  logic            second_pass,
  input  logic [7:0][4:0] costs,
  input  logic            clear,
  input  logic            update,
  output logic [7:0][4:0] state
);

  logic [7:0][5:0] widened_state;
  logic [7:0][5:0] state_plus_cost;
  logic [7:0][5:0] state_neighbours;
  logic [7:0][5:0] first_sum;
  logic [7:0][5:0] first_plus_cost;
  logic [7:0][5:0] first_neighbours;
  logic [7:0][5:0] second_sum;
  logic [5:0]      minimum;
  logic [7:0][5:0] excess;
  logic [7:0][4:0] normalised;

  // Take the smaller of a state and its two neighbours plus the move cost of 2.
  // The outer states see a neighbour of 63, which never wins.
  function automatic logic [7:0][5:0] neighbour_minimum(input logic [7:0][5:0] values);
    logic [9:0][5:0] padded;
    logic [7:0][5:0] result;
    logic [6:0]      left;
    logic [6:0]      centre;
    logic [6:0]      right;
    logic            left_below_centre;
    logic            right_below_centre;
    logic            left_not_above_right;
    padded = {6'd63, values, 6'd63};
    for (int j = 0; j < 8; j++) begin
      left = {1'b0, padded[j]} + 7'd2;
      centre = {1'b0, padded[j + 1]};
      right = {1'b0, padded[j + 2]} + 7'd2;
      left_below_centre = left < centre;
      right_below_centre = right < centre;
      left_not_above_right = padded[j] <= padded[j + 2];
      if (left_below_centre && left_not_above_right) begin
        result[j] = left[5:0];
      end else if (right_below_centre && !left_not_above_right) begin
        result[j] = right[5:0];
      end else begin
        result[j] = centre[5:0];
      end
    end
    return result;
  endfunction

  // Find the smallest of eight values from all pairwise comparisons, so the
  // result takes one comparator delay and a select.
  function automatic logic [5:0] minimum_of(input logic [7:0][5:0] values);
    logic [7:0] chosen;
    logic [5:0] result;
    for (int j = 0; j < 8; j++) begin
      chosen[j] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (k < j) begin
          chosen[j] = chosen[j] & (values[j] < values[k]);
        end else if (k > j) begin
          chosen[j] = chosen[j] & !(values[k] < values[j]);
        end
      end
    end
    result = 6'd0;
    for (int j = 0; j < 8; j++) begin
      result = result | ({6{chosen[j]}} & values[j]);
    end
    return result;
  endfunction

  // add costs before or after the neighbour minimum
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      widened_state[j] = {1'b0, state[j]};
      state_plus_cost[j] = {1'b0, state[j]} + {1'b0, costs[j]};
      first_plus_cost[j] = first_sum[j] + {1'b0, costs[j]};
    end
    state_neighbours = neighbour_minimum(widened_state);
    first_neighbours = neighbour_minimum(first_sum);
  end

  // Stage registers follow their inputs every cycle. Segments start at least
  // four cycles apart, which keeps each segment's values in place until used.
  always_ff @(posedge clk) begin
    if (second_pass) begin
      first_sum <= state_plus_cost;
      second_sum <= first_neighbours;
    end else begin
      first_sum <= state_neighbours;
      second_sum <= first_plus_cost;
    end
    minimum <= minimum_of(second_sum);
  end

  // normalise and saturate
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      excess[j] = second_sum[j] - minimum;
      normalised[j] = excess[j][5] ? 5'd31 : excess[j][4:0];
    end
  end

  // hold the recursion state
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= '0;
    end else if (update) begin
      state <= normalised;
    end
  end

endmodule
