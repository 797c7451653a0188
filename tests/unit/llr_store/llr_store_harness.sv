// LLR store test harness

`timescale 1ns/1ps

module llr_store_harness #(
  parameter int NUM_ENGINES = 4,
  parameter int SECTORS = 6
) (
  input  logic clk,
  input  logic rst,
  output logic done,
  output int   errors
);

  localparam int WINDOWS = 1152;

  logic [NUM_ENGINES-1:0]       wr_valid;
  logic [NUM_ENGINES-1:0]       wr_ready;
  logic [NUM_ENGINES-1:0][1:0]  wr_sector;
  logic [NUM_ENGINES-1:0][10:0] wr_window;
  logic [NUM_ENGINES-1:0][2:0]  wr_word;
  logic [NUM_ENGINES-1:0][34:0] wr_data;
  logic        rd_valid;
  logic        rd_ready;
  logic [10:0] rd_window;
  logic [2:0]  rd_word;
  logic        rd_data_valid;
  logic [34:0] rd_data;
  logic        rd_abandon;
  logic        token_write_valid;
  logic        token_write_ready;
  logic [1:0]  token_write_bank;
  logic [6:0]  token_write_row;
  logic [35:0] token_write_data;
  logic        token_read_valid;
  logic        token_read_ready;
  logic [1:0]  token_read_bank;
  logic [6:0]  token_read_row;
  logic        token_data_valid;
  logic [35:0] token_data;

  llr_store #(
    .NUM_ENGINES(NUM_ENGINES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_sector(wr_sector),
    .wr_window(wr_window),
    .wr_word(wr_word),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_window(rd_window),
    .rd_word(rd_word),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_abandon(rd_abandon),
    .token_write_valid(token_write_valid),
    .token_write_ready(token_write_ready),
    .token_write_bank(token_write_bank),
    .token_write_row(token_write_row),
    .token_write_data(token_write_data),
    .token_read_valid(token_read_valid),
    .token_read_ready(token_read_ready),
    .token_read_bank(token_read_bank),
    .token_read_row(token_read_row),
    .token_data_valid(token_data_valid),
    .token_data(token_data)
  );

  // deliberate faults, shown once each on the N = 4 harness
  string fault;

  initial begin
    fault = "";
    if (NUM_ENGINES == 4) begin
      void'($value$plusargs("fault=%s", fault));
    end
  end

  // word contents depend on the sector, so a stale or early word never matches
  function automatic logic [34:0] word_value(int pass, int window, int word);
    logic [63:0] mix;
    mix = (64'(pass) * 64'h9E3779B97F4A7C15) ^ (64'(window) * 64'hC2B2AE3D27D4EB4F)
        ^ (64'(word + 1) * 64'h165667B19E3779F9);
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    return mix[34:0];
  endfunction

  // sector 2 has slow engines and a reader that never waits, sector 1 a long reader stall
  function automatic int window_pause(int pass);
    return (pass == 2) ? 40 : 6;
  endfunction

  function automatic int pass_gap(int pass);
    return (pass == 1) ? 1500 : 0;
  endfunction

  // dispatch windows in sector order, two outstanding per engine
  int granted [NUM_ENGINES];
  int completed [NUM_ENGINES];
  int dispatch_sequence;
  int dispatch_window;
  int dispatch_wait;
  int engines_done;

  always @(negedge clk) begin
    if (rst) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        granted[engine] = 0;
      end
      dispatch_sequence = 0;
      dispatch_window = 0;
      dispatch_wait = 0;
    end else if (dispatch_wait > 0) begin
      dispatch_wait = dispatch_wait - 1;
    end else if (dispatch_sequence < SECTORS) begin
      int engine;
      engine = dispatch_window % NUM_ENGINES;
      if (granted[engine] - completed[engine] < 2) begin
        granted[engine] = granted[engine] + 1;
        dispatch_window = dispatch_window + 1;
        if (dispatch_window == WINDOWS) begin
          dispatch_wait = pass_gap(dispatch_sequence);
          dispatch_window = 0;
          dispatch_sequence = dispatch_sequence + 1;
        end
      end
    end
  end

  // engines write words 4 down to 0 of each window
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    initial begin
      int order [$];
      wr_valid[engine] = 1'b0;
      completed[engine] = 0;
      wait (rst);
      wait (!rst);
      if (fault == "read_early") begin
        repeat (300) @(negedge clk);
      end
      @(negedge clk);
      for (int pass = 0; pass < SECTORS; pass++) begin
        order.delete();
        for (int window = engine; window < WINDOWS; window += NUM_ENGINES) begin
          order.push_back(window);
        end
        if (fault == "writer_order" && engine == 0 && pass == 0) begin
          order[0] = NUM_ENGINES;
          order[1] = 0;
        end
        foreach (order[index]) begin
          int window;
          window = order[index];
          while (completed[engine] >= granted[engine]) begin
            @(negedge clk);
          end
          repeat ($urandom_range(window_pause(pass), 0)) begin
            @(negedge clk);
          end
          for (int word = 4; word >= 0; word--) begin
            wr_valid[engine] = 1'b1;
            wr_sector[engine] = (fault == "tag_jump" && engine == 1 && pass == 1) ? 2'd2 : 2'(pass);
            wr_window[engine] = 11'(window);
            wr_word[engine] = 3'(word);
            wr_data[engine] = word_value(pass, window, word);
            while (!wr_ready[engine]) begin
              @(negedge clk);
            end
            @(negedge clk);
            wr_valid[engine] = 1'b0;
            repeat ($urandom_range(2, 0)) begin
              @(negedge clk);
            end
          end
          completed[engine] = completed[engine] + 1;
        end
      end
      engines_done = engines_done + 1;
    end
  end

  // reader: sector order, random gaps, a long stall in sector 1, cuts in sectors 3 and 4
  int reader_sequence;
  logic reader_done;

  initial begin
    rd_valid = 1'b0;
    rd_abandon = 1'b0;
    rd_window = '0;
    rd_word = '0;
    reader_done = 1'b0;
    engines_done = 0;
    wait (rst);
    wait (!rst);
    @(negedge clk);
    for (int pass = 0; pass < SECTORS; pass++) begin
      int cut_window;
      int cut_word;
      reader_sequence = pass;
      cut_window = (pass == 3) ? 517 : WINDOWS;
      cut_word = (pass == 4) ? 3 : 5;
      for (int window = 0; window < WINDOWS; window++) begin
        if (window == cut_window) begin
          break;
        end
        if (pass == 1 && window == 300) begin
          rd_valid = 1'b0;
          repeat (5000) @(negedge clk);
        end
        for (int word = 0; word < 5; word++) begin
          if (word == cut_word) begin
            break;
          end
          if (pass != 2) begin
            int gap;
            gap = ($urandom_range(3, 0) == 0) ? $urandom_range(4, 1) : 0;
            if (gap > 0) begin
              rd_valid = 1'b0;
              repeat (gap) @(negedge clk);
            end
          end
          rd_valid = 1'b1;
          rd_window = 11'(window);
          rd_word = 3'(word);
          if (fault == "reader_skip" && pass == 0 && window == 10 && word == 0) begin
            rd_window = 11'd11;
          end
          while (!rd_ready) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
        if (pass == 4 && window == 0) begin
          break;
        end
      end
      rd_valid = 1'b0;

      // cut the rest of the sector once the reads in flight are back
      if (pass == 3 || pass == 4) begin
        repeat (6) @(negedge clk);
        if (fault == "abandon_with_read") begin
          rd_valid = 1'b1;
          rd_window = 11'(cut_window);
          rd_word = 3'd0;
        end
        rd_abandon = 1'b1;
        @(negedge clk);
        rd_abandon = 1'b0;
        rd_valid = 1'b0;
      end
    end
    repeat (10) @(negedge clk);
    reader_done = 1'b1;
  end

  // fault: force the store to accept a read before window 0 is written
  initial begin
    if (NUM_ENGINES == 4) begin
      #1;
      if (fault == "read_early") begin
        wait (!rst);
        repeat (50) @(negedge clk);
        force dut.rd_ready = 1'b1;
        repeat (3) @(negedge clk);
        release dut.rd_ready;
      end
    end
  end

  // fault: open engine 0's order gate while it is held
  initial begin
    if (NUM_ENGINES == 4) begin
      #1;
      if (fault == "write_early") begin
        wait (!rst);
        wait (dut.g_writer[0].u_writer_queue.c_valid && !dut.g_writer[0].u_writer_queue.c_allowed);
        @(negedge clk);
        force dut.g_writer[0].u_writer_queue.c_allowed = 1'b1;
      end
    end
  end

  // fault: let engine 0 hand over a word while its queue is full
  initial begin
    if (NUM_ENGINES == 4) begin
      #1;
      if (fault == "queue_overrun") begin
        wait (!rst);
        wait (dut.g_writer[0].u_writer_queue.a_valid && dut.g_writer[0].u_writer_queue.b_valid
              && dut.g_writer[0].u_writer_queue.c_valid && !dut.g_writer[0].u_writer_queue.c_allowed && wr_valid[0]);
        @(negedge clk);
        force dut.g_writer[0].u_writer_queue.wr_ready = 1'b1;
      end
    end
  end

  // check every returned word and its latency
  typedef struct {
    longint due;
    int     pass;
    int     window;
    int     word;
  } expected_t;

  expected_t expected [$];
  longint cycle;
  int monitor_sequence;
  int reads;
  int bank_conflicts;
  int order_waits;
  int reader_waits;

  always @(negedge clk) begin
    if (rst) begin
      cycle = 0;
      monitor_sequence = 0;
      reads = 0;
      bank_conflicts = 0;
      order_waits = 0;
      reader_waits = 0;
      errors = 0;
      expected.delete();
    end else begin
      cycle = cycle + 1;
      if (rd_valid && rd_ready) begin
        expected_t item;
        item.due = cycle + 4;
        item.pass = monitor_sequence;
        item.window = rd_window;
        item.word = rd_word;
        expected.push_back(item);
        if (rd_window == 11'(WINDOWS - 1) && rd_word == 3'd4) begin
          monitor_sequence = monitor_sequence + 1;
        end
      end
      if (rd_abandon) begin
        monitor_sequence = monitor_sequence + 1;
      end
      if (rd_data_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR N=%0d: data with no read outstanding", NUM_ENGINES);
          errors = errors + 1;
        end else begin
          expected_t item;
          item = expected.pop_front();
          reads = reads + 1;
          if (item.due != cycle) begin
            $display("ERROR N=%0d: data at cycle %0d, due at %0d", NUM_ENGINES, cycle, item.due);
            errors = errors + 1;
          end
          if (rd_data !== word_value(item.pass, item.window, item.word)) begin
            $display("ERROR N=%0d: sector %0d window %0d word %0d read %h, wrote %h", NUM_ENGINES,
                     item.pass, item.window, item.word, rd_data, word_value(item.pass, item.window, item.word));
            errors = errors + 1;
          end
        end
      end else if (expected.size() != 0 && expected[0].due <= cycle) begin
        $display("ERROR N=%0d: no data for the read due at cycle %0d", NUM_ENGINES, expected[0].due);
        errors = errors + 1;
        void'(expected.pop_front());
      end

      // count waits and conflicts
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (dut.write_request[engine] && !dut.write_grant[engine]) begin
          bank_conflicts = bank_conflicts + 1;
        end
      end
      if (dut.g_writer[0].u_writer_queue.c_valid && !dut.g_writer[0].u_writer_queue.c_allowed) begin
        order_waits = order_waits + 1;
      end
      if (rd_valid && !rd_ready) begin
        reader_waits = reader_waits + 1;
      end
    end
  end

  // token words: a ring of 384 words in rows 1,920 to 2,047, word n in bank n mod 3
  // and row n / 3, written and read back in order while the reader and engines run
  localparam int TOKEN_WORDS = 384;

  function automatic logic [35:0] token_value(longint number);
    logic [63:0] mix;
    mix = (64'(number) + 64'(NUM_ENGINES) * 64'h1000_0000) * 64'hD6E8FEB86659FD93;
    mix = mix ^ (mix >> 32);
    mix = mix * 64'h9E3779B97F4A7C15;
    mix = mix ^ (mix >> 29);
    return mix[35:0];
  endfunction

  longint tokens_written;
  longint tokens_read;
  logic   token_writer_done;

  // write token words in ring order with random gaps, never over an unread word
  initial begin
    token_write_valid = 1'b0;
    token_write_bank = '0;
    token_write_row = '0;
    token_write_data = '0;
    tokens_written = 0;
    token_writer_done = 1'b0;
    wait (rst);
    wait (!rst);
    @(negedge clk);
    while (!reader_done) begin
      if (tokens_written - tokens_read < TOKEN_WORDS && $urandom_range(3, 0) != 0) begin
        token_write_valid = 1'b1;
        token_write_bank = 2'((tokens_written % TOKEN_WORDS) % 3);
        token_write_row = 7'((tokens_written % TOKEN_WORDS) / 3);
        token_write_data = token_value(tokens_written);
        while (!token_write_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        token_write_valid = 1'b0;
        tokens_written = tokens_written + 1;
      end else begin
        @(negedge clk);
      end
    end
    token_writer_done = 1'b1;
  end

  // read them back in order, in bursts that keep the ring between empty and full
  initial begin
    token_read_valid = 1'b0;
    token_read_bank = '0;
    token_read_row = '0;
    tokens_read = 0;
    wait (rst);
    wait (!rst);
    @(negedge clk);
    forever begin
      if (tokens_read < tokens_written && ($urandom_range(3, 0) != 0 || token_writer_done)
          && (tokens_written - tokens_read > 8 || $urandom_range(7, 0) == 0 || token_writer_done)) begin
        token_read_valid = 1'b1;
        token_read_bank = 2'((tokens_read % TOKEN_WORDS) % 3);
        token_read_row = 7'((tokens_read % TOKEN_WORDS) / 3);
        while (!token_read_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
        token_read_valid = 1'b0;
        tokens_read = tokens_read + 1;
      end else begin
        @(negedge clk);
      end
    end
  end

  // fault: withhold the token read grant, or flip a bit of the returned token word
  initial begin
    if (NUM_ENGINES == 4) begin
      #1;
      if (fault == "token_withheld") begin
        wait (!rst);
        wait (dut.token_read_pending);
        @(negedge clk);
        force dut.token_read_grant = 1'b0;
        repeat (4) @(negedge clk);
        release dut.token_read_grant;
      end
      // Flip a bit of a word that is written and not yet read, in its bank.
      if (fault == "token_corrupt") begin
        int index;
        wait (!rst);
        wait (tokens_written - tokens_read >= 4);
        index = int'((tokens_read + 1) % TOKEN_WORDS);
        case (index % 3)
          0: dut.u_bank0.mem[1920 + index / 3] = dut.u_bank0.mem[1920 + index / 3] ^ 39'h20000;
          1: dut.u_bank1.mem[1920 + index / 3] = dut.u_bank1.mem[1920 + index / 3] ^ 39'h20000;
          default: dut.u_bank2.mem[1920 + index / 3] = dut.u_bank2.mem[1920 + index / 3] ^ 39'h20000;
        endcase
      end
    end
  end

  // check every token word, its latency, and the time each access waits for its bank
  longint token_cycle;
  longint token_due [$];
  longint token_sequence [$];
  longint tokens_checked;
  longint token_read_accepts;
  int     token_write_waiting;
  int     token_read_waiting;
  int     token_wait_most;

  always @(negedge clk) begin
    if (rst) begin
      token_cycle = 0;
      token_due.delete();
      token_sequence.delete();
      tokens_checked = 0;
      token_read_accepts = 0;
      token_write_waiting = 0;
      token_read_waiting = 0;
      token_wait_most = 0;
    end else begin
      token_cycle = token_cycle + 1;
      if (token_read_valid && token_read_ready) begin
        token_sequence.push_back(token_read_accepts);
        token_read_accepts = token_read_accepts + 1;
      end
      if (dut.token_read_grant) begin
        token_due.push_back(token_cycle + 3);
      end
      if (token_data_valid) begin
        longint number;
        longint due;
        number = token_sequence.size() != 0 ? token_sequence.pop_front() : -1;
        due = token_due.size() != 0 ? token_due.pop_front() : -1;
        tokens_checked = tokens_checked + 1;
        a_token_data: assert (number >= 0 && due == token_cycle && token_data === token_value(number))
          else $error("N=%0d: token word %0d read %h at cycle %0d, wrote %h, due at cycle %0d", NUM_ENGINES,
                      number, token_data, token_cycle, token_value(number), due);
      end else if (token_due.size() != 0 && token_due[0] < token_cycle) begin
        $display("ERROR N=%0d: no token word for the read due at cycle %0d", NUM_ENGINES, token_due[0]);
        errors = errors + 1;
        void'(token_due.pop_front());
      end

      token_write_waiting = (dut.token_write_pending && !dut.token_write_grant) ? token_write_waiting + 1 : 0;
      token_read_waiting = (dut.token_read_pending && !dut.token_read_grant) ? token_read_waiting + 1 : 0;
      if (token_write_waiting > token_wait_most) token_wait_most = token_write_waiting;
      if (token_read_waiting > token_wait_most) token_wait_most = token_read_waiting;
      a_token_held: assert (token_write_waiting <= 2 && token_read_waiting <= 2)
        else $error("N=%0d: token access held %0d cycles after it was latched", NUM_ENGINES,
                    token_write_waiting > token_read_waiting ? token_write_waiting : token_read_waiting);
    end
  end

  // report
  initial begin
    done = 1'b0;
    wait (reader_done && engines_done == NUM_ENGINES && expected.size() == 0);
    wait (token_writer_done && tokens_read == tokens_written && token_sequence.size() == 0);
    $display("N=%0d: %0d sectors, %0d reads checked, %0d cycles, %0d lost bank cycles, %0d cycles engine 0 held by order, %0d cycles reader held",
             NUM_ENGINES, SECTORS, reads, cycle, bank_conflicts, order_waits, reader_waits);
    $display("N=%0d: %0d token words written, %0d read and checked, most cycles a token access waited %0d",
             NUM_ENGINES, tokens_written, tokens_checked, token_wait_most);
    if (tokens_checked != tokens_written || tokens_written < 1000) begin
      $display("ERROR N=%0d: %0d token words written, %0d checked", NUM_ENGINES, tokens_written, tokens_checked);
      errors = errors + 1;
    end
    done = 1'b1;
  end

endmodule
