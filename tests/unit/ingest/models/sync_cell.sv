// Synchronizer model with random resolution

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // A change of the input is taken at once or one cycle late, at random, as
  // a metastable first stage would resolve it; each instance draws alone.
  logic stage1;
  logic stage2;
  logic delayed;

  initial begin
    delayed = 1'b0;
  end

  always @(posedge clk) begin
    if (d !== stage1 && !delayed && $urandom_range(1) == 1) begin
      delayed <= 1'b1;
    end else begin
      delayed <= 1'b0;
      stage1 <= d;
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
