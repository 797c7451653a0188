// Eight-state add-compare-select array

module acs_array (
  input  logic                  clk,
  input  logic                  advance,
  input  logic                  load,
  input  logic [7:0][9:0]       load_metrics,
  input  logic [7:0][1:0][5:0]  branch,
  output logic [7:0][9:0]       metrics,
  output logic [7:0][9:0]       next_metrics
);

  logic [7:0][9:0] via0;
  logic [7:0][9:0] via1;
  logic [7:0][9:0] difference;

  // Compare modulo 1024. The spread of the candidates stays below 512, so the
  // sign of the wrapped difference decides.
  always_comb begin
    for (int target = 0; target < 8; target++) begin
      via0[target] = metrics[2 * (target % 4)] + 10'(branch[target][0]);
      via1[target] = metrics[2 * (target % 4) + 1] + 10'(branch[target][1]);
      difference[target] = via0[target] - via1[target];
      next_metrics[target] = difference[target][9] ? via0[target] : via1[target];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      metrics <= load ? load_metrics : next_metrics;
    end
  end

endmodule
