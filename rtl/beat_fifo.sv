// Beat FIFO

module beat_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [41:0] push_beat,
  input  logic        pop,
  input  logic        clear,

  output logic        empty,
  output logic [41:0] head_beat,
  output logic [$clog2(DEPTH):0] used,
  output logic        holds_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][41:0]    storage;
  logic [DEPTH-1:0]          occupied;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   write_pointer;

  assign empty = (used == '0);

  // read the head and look for a last beat without indexing past the entries
  always_comb begin
    head_beat = '0;
    holds_last = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_beat = storage[entry];
      end
      if (occupied[entry] && storage[entry][40]) begin
        holds_last = 1'b1;
      end
    end
  end

  // move the pointers and counts
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      occupied <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      used <= used + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_pointer == POINTER_BITS'(entry)) begin
          occupied[entry] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(entry)) begin
          occupied[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_pointer == POINTER_BITS'(entry)) begin
        storage[entry] <= push_beat;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && !clear && push) begin
      a_no_overflow: assert (used != (POINTER_BITS+1)'(DEPTH) || pop)
        else $error("beat_fifo: push into a full FIFO");
    end
    if (!rst && !clear && pop) begin
      a_no_underflow: assert (!empty)
        else $error("beat_fifo: pop from an empty FIFO");
    end
  end

endmodule
