// Sample buffer read port stand-in

module read_port_model #(
  parameter int LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  int unsigned grant_percent,
  input  logic        rd_valid,
  input  logic        rd_group,
  input  logic [12:0] rd_word,
  output logic        rd_ready,
  output logic        rd_data_valid,
  output logic [35:0] rd_data,
  output int unsigned grants
);

  logic [35:0] words [0:12287];
  logic [LATENCY-1:0]       pending_valid;
  logic [LATENCY-1:0][35:0] pending_data;

  // read the two sample groups
  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/engine";
    $readmemh({folder, "/buffer.hex"}, words);
  end

  // grant at random, from a register as the arbiter does
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= ($urandom % 100) < grant_percent;
    end
  end

  // return each granted word exactly LATENCY cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      grants <= 0;
    end else begin
      pending_valid <= {pending_valid[LATENCY-2:0], rd_valid && rd_ready};
      pending_data <= {pending_data[LATENCY-2:0], words[(rd_group ? 14'd6144 : 14'd0) + 14'(rd_word)]};
      if (rd_valid && rd_ready) begin
        grants <= grants + 1;
        if (rd_word > 13'd6143) begin
          $error("read of buffer word %0d outside the sector", rd_word);
        end
      end
    end
  end

  assign rd_data_valid = pending_valid[LATENCY-1];
  assign rd_data = pending_data[LATENCY-1];

endmodule
