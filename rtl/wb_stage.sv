// Write-back bus register stage

module wb_stage #(
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The bus must read zero during fab reset, so the data flops take the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
