// Token memory testbench

`timescale 1ns/1ps

module token_memory_tb;
  import itd_pkg::*;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // options
  string mode;
  string fault;
  int    seed;
  int    cycles;
  bit    reader_active;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "burst";
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = (mode == "full_ring" || mode == "full_ring_idle") ? 60000 : (mode == "kept_slot") ? 20000 : 200000;
    end
    reader_active = (mode != "full_ring_idle");
  end

  // token queue
  logic       token_valid;
  logic [1:0] token_kind;
  logic       head_valid;
  logic [1:0] head_kind;
  logic       consume;
  logic       consume_enable;

  logic        memory_write_valid;
  logic        memory_write_ready;
  logic [1:0]  memory_write_bank;
  logic [6:0]  memory_write_row;
  logic [35:0] memory_write_data;
  logic        memory_read_valid;
  logic        memory_read_ready;
  logic [1:0]  memory_read_bank;
  logic [6:0]  memory_read_row;
  logic        memory_data_valid;
  logic [35:0] memory_data;

  assign consume = head_valid && consume_enable;

  output_token_queue u_queue (
    .clk(clk),
    .rst(rst),
    .token_valid(token_valid),
    .token_kind(token_kind),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .consume(consume),
    .memory_write_valid(memory_write_valid),
    .memory_write_ready(memory_write_ready),
    .memory_write_bank(memory_write_bank),
    .memory_write_row(memory_write_row),
    .memory_write_data(memory_write_data),
    .memory_read_valid(memory_read_valid),
    .memory_read_ready(memory_read_ready),
    .memory_read_bank(memory_read_bank),
    .memory_read_row(memory_read_row),
    .memory_data_valid(memory_data_valid),
    .memory_data(memory_data)
  );

  // flip one bit of the eleventh token word on its way to the store
  int          words_accepted;
  logic [35:0] store_write_data;

  always_ff @(posedge clk) begin
    if (memory_write_valid && memory_write_ready) begin
      words_accepted <= words_accepted + 1;
    end
  end

  assign store_write_data = memory_write_data ^ ((fault == "word_corrupt" && words_accepted == 10) ? 36'h1 : 36'h0);

  // LLR store
  logic        llr_read_valid;
  logic        llr_read_ready;
  logic        llr_read_abandon;
  logic [10:0] llr_read_window;
  logic [2:0]  llr_read_word;
  logic        llr_data_valid;
  logic [34:0] llr_data;

  assign llr_read_window = u_store.read_window;
  assign llr_read_word = u_store.read_word;

  llr_store #(.NUM_ENGINES(4)) u_store (
    .clk(clk),
    .rst(rst),
    .wr_valid('0),
    .wr_ready(),
    .wr_sector('0),
    .wr_window('0),
    .wr_word('0),
    .wr_data('0),
    .rd_valid(llr_read_valid),
    .rd_ready(llr_read_ready),
    .rd_window(llr_read_window),
    .rd_word(llr_read_word),
    .rd_data_valid(llr_data_valid),
    .rd_data(llr_data),
    .rd_abandon(llr_read_abandon),
    .token_write_valid(memory_write_valid),
    .token_write_ready(memory_write_ready),
    .token_write_bank(memory_write_bank),
    .token_write_row(memory_write_row),
    .token_write_data(store_write_data),
    .token_read_valid(memory_read_valid),
    .token_read_ready(memory_read_ready),
    .token_read_bank(memory_read_bank),
    .token_read_row(memory_read_row),
    .token_data_valid(memory_data_valid),
    .token_data(memory_data)
  );

  // LLR reader
  // No engine writes, so the reader abandons sectors until it reaches pass 6, where
  // every window counts as written against the engines' reset pass of 7, and then
  // requests a word every cycle.
  always_ff @(posedge clk) begin
    if (rst || !reader_active) begin
      llr_read_valid <= 1'b0;
      llr_read_abandon <= 1'b0;
    end else if (u_store.read_pass != 3'd6) begin
      llr_read_valid <= 1'b0;
      llr_read_abandon <= !llr_read_abandon && !llr_read_valid;
    end else begin
      llr_read_valid <= 1'b1;
      llr_read_abandon <= 1'b0;
    end
  end

  // reference items and counters
  int     expected_items[$];
  longint tokens_sent;
  longint words_written;
  longint tokens_held;
  longint items_taken;
  longint words_read;
  longint llr_reads;
  int     most_words;
  int     resets;
  int     item_errors;
  int     word_errors;

  // check token words against the words written, oldest first
  logic [35:0] written_words[$];

  always @(posedge clk) begin
    if (rst) begin
      written_words.delete();
    end else begin
      if (memory_write_valid && memory_write_ready) begin
        written_words.push_back(memory_write_data);
        words_written++;
      end
      if (memory_data_valid) begin
        words_read++;
        if (written_words.size() == 0) begin
          word_errors++;
          $display("ERROR word: token word %h returned with no word written", memory_data);
        end else begin
          if (memory_data != written_words[0]) begin
            word_errors++;
            if (word_errors <= 5) begin
              $display("ERROR word: token word %0d returned %h, written %h", words_read, memory_data, written_words[0]);
            end
          end
          void'(written_words.pop_front());
        end
      end
      if (written_words.size() > most_words) begin
        most_words = written_words.size();
      end
    end
  end

  // count LLR words read
  always @(posedge clk) begin
    if (!rst && llr_data_valid) begin
      llr_reads++;
    end
  end

  // check each item taken at the head
  always @(posedge clk) begin
    if (!rst && consume) begin
      if (expected_items.size() == 0) begin
        item_errors++;
        if (item_errors <= 5) begin
          $display("ERROR item: item %0d of kind %0d taken, none expected", items_taken, head_kind);
        end
      end else begin
        if (head_kind != 2'(expected_items[0])) begin
          item_errors++;
          if (item_errors <= 5) begin
            $display("ERROR item: item %0d of kind %0d taken, expected %0d", items_taken, head_kind, expected_items[0]);
          end
        end
        void'(expected_items.pop_front());
      end
      items_taken++;
    end
  end

  // send one token and expect its items
  // The drop fault leaves the 100th token off the port, so that the item check sees
  // a token lost.
  task automatic send(input logic [1:0] kind);
    token_valid = !(fault == "token_drop" && tokens_sent == 100);
    token_kind = kind;
    if (kind == TOKEN_CUT) begin
      expected_items.push_back(TOKEN_DROP);
      expected_items.push_back(TOKEN_MARKER);
    end else begin
      expected_items.push_back(kind);
    end
    tokens_sent++;
  endtask

  // reset the detector clock domain
  task automatic reset_domain(input int cycle);
    $display("det reset %0d at cycle %0d: %0d words in the ring, spilling %0b, token read in flight %0b, token write pending %0b",
             resets + 1, cycle, written_words.size(), u_queue.spilling, u_queue.read_in_flight, u_store.token_write_pending);
    rst = 1'b1;
    token_valid = 1'b0;
    consume_enable = 1'b0;
    expected_items.delete();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    resets++;
  endtask

  // stimulus
  int         run_left;
  logic [1:0] run_kind;
  int         token_gap;

  function automatic int token_percent(int cycle);
    return ((cycle / 20000) % 2 == 0) ? 50 : 10;
  endfunction

  function automatic int consume_percent(int cycle);
    return ((cycle / 20000) % 2 == 0) ? 5 : 60;
  endfunction

  // pick a run length next to a slot limit, or a short run
  function automatic int run_length();
    case ($urandom % 8)
      0: return 14;
      1: return 15;
      2: return 16;
      3: return 17;
      4: return 31 + $urandom % 4;
      default: return 1 + $urandom % 3;
    endcase
  endfunction

  function automatic logic [1:0] random_kind();
    int pick;
    pick = $urandom % 16;
    if (pick < 1) begin
      return TOKEN_SECTOR;
    end else if (pick < 5) begin
      return TOKEN_DROP;
    end else if (pick < 11) begin
      return TOKEN_MARKER;
    end
    return TOKEN_CUT;
  endfunction

  // Send only while the ring has room for the packed word, so that no token is lost
  // unless the overflow fault is asked for.
  function automatic bit ring_room(int limit);
    return fault == "overflow" || written_words.size() < limit;
  endfunction

  task automatic step_burst(input int cycle);
    if (token_gap > 0) begin
      token_gap--;
    end else if ($urandom % 100 < token_percent(cycle) && ring_room(370)) begin
      send(random_kind());
      token_gap = 1;
    end
    consume_enable = ($urandom % 100) < consume_percent(cycle);
  endtask

  task automatic step_boundary(input int cycle);
    if (run_left == 0) begin
      run_left = run_length();
      run_kind = 2'($urandom % 4);
    end
    if (token_gap > 0) begin
      token_gap--;
    end else if ($urandom % 100 < token_percent(cycle) + 30 && ring_room(370)) begin
      send(run_kind);
      run_left--;
      token_gap = $urandom % 2;
    end
    consume_enable = ($urandom % 100) < consume_percent(cycle);
  endtask

  // fill every entry to its cap with markers, then spill runs of three and cuts
  task automatic step_cap(input int cycle);
    if (ring_room(370)) begin
      if (cycle < 70000) begin
        send(TOKEN_MARKER);
      end else if (cycle < 73000) begin
        send(2'((cycle / 3) % 4));
      end else begin
        send(TOKEN_CUT);
      end
    end
    consume_enable = cycle > 76000 && $urandom % 10 != 0;
  endtask

  // Alternate drops and markers so that every token fills a slot. Nothing is taken
  // for 6,000 cycles, so the ring fills, and then it is held full. A drop or marker
  // is held back from the packed word's last slot while the ring is full, since the
  // queue keeps that slot for a sector.
  task automatic step_full_ring(input int cycle);
    if (cycle % 2 == 0) begin
      if (fault == "overflow" || !(u_queue.ring_used >= 383 && u_queue.pack_fill >= 5)) begin
        send((cycle % 4 == 0) ? TOKEN_DROP : TOKEN_MARKER);
      end else begin
        tokens_held++;
      end
    end
    consume_enable = cycle > 6000 && $urandom % 4 == 0;
  endtask

  // Fill the ring with alternating drops and markers, nothing taken, until the
  // packed word holds five slots with the ring full. Then a token of the other
  // kind would take the last slot, which is kept for a sector, so it is lost.
  // Three sectors follow, the first closing the open run into the kept slot and
  // the others joining it, and the drop and marker between them are lost, since
  // the open run is then a sector run. Every item is then taken.
  int         kept_phase;
  logic [1:0] last_kind;
  int         tokens_lost;

  task automatic send_lost(input logic [1:0] kind);
    token_valid = 1'b1;
    token_kind = kind;
    tokens_sent++;
    tokens_lost++;
  endtask

  task automatic step_kept_slot(input int cycle);
    if (cycle % 2 == 0) begin
      if (kept_phase == 0) begin
        if (u_queue.ring_used == 384 && u_queue.pack_fill == 5) begin
          kept_phase = 1;
          $display("  cycle %0d: ring full, five slots packed, open run of kind %0d", cycle, last_kind);
        end else begin
          last_kind = (cycle % 4 == 0) ? TOKEN_DROP : TOKEN_MARKER;
          send(last_kind);
        end
      end
      if (kept_phase >= 1 && kept_phase <= 6) begin
        case (kept_phase)
          1: send_lost((last_kind == TOKEN_DROP) ? TOKEN_MARKER : TOKEN_DROP);
          3: send_lost(TOKEN_DROP);
          5: send_lost(TOKEN_MARKER);
          default: send(TOKEN_SECTOR);
        endcase
        kept_phase++;
      end
    end
    consume_enable = kept_phase == 7 && $urandom % 4 == 0;
  endtask

  // count cycles with an entry at the 4,095 cap
  longint cap_cycles;

  always @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (!rst && u_queue.entry_count[entry] == '1) begin
        cap_cycles++;
        break;
      end
    end
  end

  // run the mode, then drain
  initial begin
    int cycle;
    bit in_flight;

    void'($urandom(seed));
    rst = 1'b1;
    token_valid = 1'b0;
    token_kind = TOKEN_SECTOR;
    consume_enable = 1'b0;
    run_left = 0;
    token_gap = 0;
    kept_phase = 0;
    tokens_lost = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    $display("mode %s seed %0d fault %s: %0d cycles", mode, seed, fault, cycles);

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      token_valid = 1'b0;
      consume_enable = 1'b0;

      // reset while spilling, or with a token read or write in flight
      in_flight = u_queue.read_in_flight || u_store.token_write_pending || u_store.token_in_macro;
      if ((mode == "reset_spill" && u_queue.spilling && written_words.size() > 3 && $urandom % 5000 == 0)
          || (mode == "reset_flight" && in_flight && $urandom % 300 == 0)) begin
        reset_domain(cycle);
        run_left = 0;
        token_gap = 0;

        // send in the first cycle after the reset
        send(TOKEN_MARKER);
        continue;
      end

      case (mode)
        "burst": step_burst(cycle);
        "boundary", "reset_spill", "reset_flight": step_boundary(cycle);
        "cap": step_cap(cycle);
        "full_ring", "full_ring_idle": step_full_ring(cycle);
        "kept_slot": step_kept_slot(cycle);
        default: begin
          $display("BENCH FAIL: unknown mode %s", mode);
          $finish;
        end
      endcase
      if (cycle % 50000 == 0 && cycle != 0) begin
        $display("  cycle %0d: %0d items taken, %0d words written", cycle, items_taken, words_written);
      end
    end

    // take every item left
    @(negedge clk);
    token_valid = 1'b0;
    $display("  draining %0d items", expected_items.size());
    for (cycle = 0; cycle < 400000; cycle++) begin
      if (expected_items.size() == 0 && !head_valid && !u_queue.spilling && written_words.size() == 0) begin
        break;
      end
      consume_enable = 1'b1;
      @(negedge clk);
    end
    consume_enable = 1'b0;
    repeat (8) @(negedge clk);

    report();
    $finish;
  end

  task automatic report();
    int lost;
    lost = expected_items.size() + (head_valid ? 1 : 0) + written_words.size();
    if (lost != 0) begin
      $display("ERROR item: %0d items expected and %0d words in the ring after the drain, head valid %0b",
               expected_items.size(), written_words.size(), head_valid);
    end
    if (mode == "kept_slot" && kept_phase != 7) begin
      $display("ERROR kept_slot: the ring never held 384 words with five slots packed");
      item_errors++;
    end
    if (mode == "kept_slot") begin
      $display("kept_slot: %0d tokens lost on purpose", tokens_lost);
    end
    if (mode == "cap" && cap_cycles == 0) begin
      $display("ERROR cap: no entry reached the 4,095 cap");
      item_errors++;
    end
    if (resets == 0 && (mode == "reset_spill" || mode == "reset_flight")) begin
      $display("ERROR reset: no reset was applied");
      item_errors++;
    end
    $display("%s seed %0d: %0d tokens, %0d held back, %0d items, %0d words written, %0d read, most %0d words in the ring, %0d LLR words read, %0d resets, %0d item errors, %0d word errors",
             mode, seed, tokens_sent, tokens_held, items_taken, words_written, words_read, most_words, llr_reads, resets, item_errors + lost, word_errors);
    if (item_errors + lost + word_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endtask

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
