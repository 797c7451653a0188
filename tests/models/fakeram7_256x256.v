// Single-port SRAM model with word-replacing writes

module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire        we_in,
  input  wire [255:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [255:0] mem [0:255];

  // read data is registered; with the enable low it is unknown, as in the kit's view
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
