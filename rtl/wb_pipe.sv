// Write-back bus pass-through

module wb_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic [263:0] wb_in,
  output logic [263:0] wb_out
);

  logic [263:0] middle;

  // north stage, behind the wb_in pins
  wb_stage #(
    .WIDTH(264)
  ) u_stage1 (
    .clk(clk),
    .rst(rst),
    .data_in(wb_in),
    .data_out(middle)
  );

  // south stage, beside the wb_out pins
  wb_stage #(
    .WIDTH(264)
  ) u_stage2 (
    .clk(clk),
    .rst(rst),
    .data_in(middle),
    .data_out(wb_out)
  );

endmodule
