// LLR store writer queue

module llr_writer_queue (
  input  logic        clk,
  input  logic        rst,

  // engine port
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [1:0]  wr_sector,
  input  logic [10:0] wr_window,
  input  logic [2:0]  wr_word,
  input  logic [34:0] wr_data,

  // reader progress for the order rule
  input  logic [2:0]  read_pass,
  input  logic [10:0] read_window,

  // candidate for the bank arbiter
  output logic        request,
  output logic [1:0]  request_bank,
  output logic [10:0] request_address,
  output logic [34:0] request_data,
  output logic [2:0]  request_pass,
  output logic [10:0] request_window,
  output logic        request_completes,
  input  logic        grant
);

  // slot A holds the word as it came from the engine
  logic        a_valid;
  logic [1:0]  a_sector;
  logic [10:0] a_window;
  logic [2:0]  a_word;
  logic [34:0] a_data;

  // slot B holds the pass number and the global word number
  logic        b_valid;
  logic [2:0]  b_pass;
  logic [10:0] b_window;
  logic        b_completes;
  logic [12:0] b_global;
  logic [34:0] b_data;

  // slot C holds bank and address and waits for the arbiter
  logic        c_valid;
  logic        c_allowed;
  logic [2:0]  c_pass;
  logic [10:0] c_window;
  logic        c_completes;
  logic [1:0]  c_bank;
  logic [10:0] c_address;
  logic [34:0] c_data;

  // The previous pass's copy of a window must be read before it is overwritten.
  // A writer can be up to two passes ahead of the reader (the pass behind the
  // reader is complete and it waits to start the next) and up to two behind
  // (after two abandoned sectors), so pass numbers need three bits.
  function automatic logic may_write(input logic [2:0] pass, input logic [10:0] window,
                                     input logic [2:0] reader_pass, input logic [10:0] reader_window);
    logic [2:0] ahead;
    ahead = pass - reader_pass;
    may_write = !(ahead == 3'd2 || (ahead == 3'd1 && window >= reader_window));
  endfunction

  // add two residues modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] x, input logic [1:0] y);
    logic [2:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    add_mod3 = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // divide the global word number by three in radix 4
  // Because 4 is 1 modulo 3, the remainder entering each digit is the sum of the
  // digits above it modulo 3, so the remainders come from a prefix tree instead of
  // a chain of thirteen subtractions.
  function automatic logic [12:0] split_global(input logic [12:0] global_word);
    logic [1:0] digit   [0:6];
    logic [1:0] residue [0:6];
    logic [1:0] level   [0:6];
    logic [1:0] carry   [0:6];
    logic [3:0] partial;
    logic [11:0] quotient;
    for (int j = 0; j < 6; j++) begin
      digit[j] = global_word[2*j +: 2];
    end
    digit[6] = {1'b0, global_word[12]};
    for (int j = 0; j < 7; j++) begin
      residue[j] = (digit[j] == 2'd3) ? 2'd0 : digit[j];
    end
    for (int span = 1; span < 7; span = span * 2) begin
      for (int j = 0; j < 7; j++) begin
        level[j] = (j + span < 7) ? add_mod3(residue[j], residue[j + span]) : residue[j];
      end
      for (int j = 0; j < 7; j++) begin
        residue[j] = level[j];
      end
    end
    for (int j = 0; j < 7; j++) begin
      carry[j] = residue[j];
    end
    for (int j = 0; j < 6; j++) begin
      partial = {carry[j + 1], digit[j]};
      quotient[2*j +: 2] = 2'(partial / 4'd3);
    end
    split_global = {carry[0], quotient[10:0]};
  endfunction

  // move the slots forward
  logic c_free;
  logic b_free;
  logic b_moves;
  logic a_moves;
  logic accept;
  logic a_valid_next;
  logic b_valid_next;
  logic c_valid_next;
  logic [12:0] b_split;

  assign c_free = !c_valid || grant;
  assign b_moves = b_valid && c_free;
  assign b_free = !b_valid || c_free;
  assign a_moves = a_valid && b_free;
  assign accept = wr_valid && wr_ready;
  assign a_valid_next = accept || (a_valid && !b_free);
  assign b_valid_next = a_moves || (b_valid && !c_free);
  assign c_valid_next = b_moves || (c_valid && !grant);
  assign b_split = split_global(b_global);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      c_allowed <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
      b_valid <= b_valid_next;
      c_valid <= c_valid_next;
      wr_ready <= !(a_valid_next && b_valid_next && c_valid_next);

      // Recompute the order rule every cycle. It can only turn from blocked to
      // allowed as the reader advances, so the registered value is always safe.
      if (b_moves) begin
        c_allowed <= may_write(b_pass, b_window, read_pass, read_window);
      end else begin
        c_allowed <= may_write(c_pass, c_window, read_pass, read_window);
      end
    end
  end

  // capture the engine word
  always_ff @(posedge clk) begin
    if (accept) begin
      a_sector <= wr_sector;
      a_window <= wr_window;
      a_word <= wr_word;
      a_data <= wr_data;
    end
  end

  // start the next pass at each new sector tag
  logic [1:0] last_sector;
  logic [2:0] last_pass;
  logic [2:0] a_pass;

  assign a_pass = (a_sector == last_sector) ? last_pass : last_pass + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_sector <= 2'd3;
      last_pass <= 3'd7;
    end else if (a_moves) begin
      last_sector <= a_sector;
      last_pass <= a_pass;
    end
  end

  // form the global word number
  always_ff @(posedge clk) begin
    if (a_moves) begin
      b_pass <= a_pass;
      b_window <= a_window;
      b_completes <= (a_word == 3'd0);
      b_global <= {a_window, 2'b00} + {2'b00, a_window} + {10'd0, a_word};
      b_data <= a_data;
    end
  end

  // split it into bank and address
  always_ff @(posedge clk) begin
    if (b_moves) begin
      c_pass <= b_pass;
      c_window <= b_window;
      c_completes <= b_completes;
      c_bank <= b_split[12:11];
      c_address <= b_split[10:0];
      c_data <= b_data;
    end
  end

  assign request = c_valid && c_allowed;
  assign request_bank = c_bank;
  assign request_address = c_address;
  assign request_data = c_data;
  assign request_pass = c_pass;
  assign request_window = c_window;
  assign request_completes = c_completes;

  // check that slot A is free for each word
  always @(posedge clk) begin
    if (!rst && accept) begin
      a_accept_free: assert (!a_valid || b_free)
        else $error("llr_writer_queue: word taken with slot A held");
    end
    if (!rst && a_moves) begin
      a_sector_step: assert (a_sector == last_sector || a_sector == last_sector + 2'd1)
        else $error("llr_writer_queue: sector tag jumped from %0d to %0d", last_sector, a_sector);
    end
  end

endmodule
