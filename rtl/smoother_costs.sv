// Smoother observation costs

module smoother_costs (
  input  logic               clk,
  input  logic signed [10:0] statistic,
  input  logic [7:0][5:0]    offsets,
  output logic [7:0][4:0]    costs
);

  logic [7:0][6:0]  difference_high;
  logic [4:0]       difference_low;
  logic [7:0][11:0] magnitude;

  // subtract 32 times each offset
  // The low five bits of 32 * d are zero, so only the upper bits take part.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      difference_high[j] <= {statistic[10], statistic[10:5]} - {offsets[j][5], offsets[j]};
    end
    difference_low <= statistic[4:0];
  end

  // take the magnitude
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (difference_high[j][6]) begin
        magnitude[j] = 12'd0 - {difference_high[j], difference_low};
      end else begin
        magnitude[j] = {difference_high[j], difference_low};
      end
    end
  end

  // scale by 1/16 and saturate
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (magnitude[j][11:9] != 3'd0) begin
        costs[j] <= 5'd31;
      end else begin
        costs[j] <= magnitude[j][8:4];
      end
    end
  end

endmodule
