// Window store in flops

module window_store #(
  parameter int WIDTH = 63
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [31:0][WIDTH-1:0] entries;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      entries[write_address] <= write_data;
    end
  end

  assign read_data = entries[read_address];

endmodule
