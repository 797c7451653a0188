// Stream token queue

module output_token_queue
  import itd_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 12
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       token_valid,
  input  logic [1:0] token_kind,

  output logic       head_valid,
  output logic [1:0] head_kind,
  input  logic       consume
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = '1;

  // register the token
  logic       token_valid_q;
  logic [1:0] token_kind_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid_q <= 1'b0;
    end else begin
      token_valid_q <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_kind_q <= token_kind;
  end

  // kind and run length of each entry
  logic [DEPTH-1:0][1:0]            entry_kind;
  logic [DEPTH-1:0][COUNT_BITS-1:0] entry_count;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          newest;
  logic [POINTER_BITS:0]            used;

  assign newest = write_pointer - 1'b1;
  assign head_valid = (used != '0);
  assign head_kind = entry_kind[read_pointer];

  // merge a drop or marker into the newest entry of the same kind
  logic merge;
  logic merge_into_head;
  logic count_down;
  logic pop;
  logic push;

  assign merge = token_valid_q && token_kind_q != TOKEN_SECTOR && used != '0
              && entry_kind[newest] == token_kind_q && entry_count[newest] != COUNT_FULL;
  assign count_down = consume && entry_kind[read_pointer] != TOKEN_SECTOR;
  assign merge_into_head = merge && newest == read_pointer && count_down;
  assign pop = consume && !merge_into_head
            && (entry_kind[read_pointer] == TOKEN_SECTOR || entry_count[read_pointer] == COUNT_BITS'(1));
  assign push = token_valid_q && !merge && (used != (POINTER_BITS+1)'(DEPTH) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      used <= used + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // A merge into the head while the head is counted down leaves its count as it is.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[write_pointer] <= token_kind_q;
      entry_count[write_pointer] <= COUNT_BITS'(1);
    end
    if (merge && !merge_into_head) begin
      entry_count[newest] <= entry_count[newest] + 1'b1;
    end
    if (count_down && !merge_into_head && !pop) begin
      entry_count[read_pointer] <= entry_count[read_pointer] - 1'b1;
    end
  end

  // check that no token is lost
  always @(posedge clk) begin
    if (!rst && token_valid_q) begin
      a_no_overflow: assert (merge || push)
        else $error("output_token_queue: token of kind %0d lost, queue full", token_kind_q);
    end
    if (!rst && consume) begin
      a_consume_head: assert (head_valid)
        else $error("output_token_queue: consume with the queue empty");
    end
  end

endmodule
