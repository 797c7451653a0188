// Output stage testbench

`timescale 1ns/1ps

module output_stage_tb;

  localparam int WINDOWS = 1152;
  localparam int BEATS = 4608;

  // item kinds of the expected stream
  localparam int SECTOR = 0;
  localparam int DROP = 1;
  localparam int MARKER = 2;

  // A cut token gives two items, the cut sector's drop beat and then the
  // resync's marker.
  localparam int CUT = 3;
  localparam int RUN_FULL = 4095;

  // token queue: 16 entries, then runs of up to 16 items (15 sectors) in six-slot
  // words of a 384-word ring
  localparam int ENTRIES = 16;
  localparam int SLOTS = 6;
  localparam int SLOT_RUN_FULL = 16;
  localparam int SLOT_SECTORS_FULL = 15;
  localparam int RING_WORDS = 384;
  localparam logic [5:0] SLOT_PAD = 6'b001111;

  // det_clk 1 ns, fab_clk 2 ns, rising together on det_clk's even edges
  logic det_clk;
  logic fab_clk;

  initial begin
    det_clk = 1'b0;
    fab_clk = 1'b0;
    forever begin
      #0.5;
      det_clk = 1'b1;
      fab_clk = !fab_clk;
      #0.5;
      det_clk = 1'b0;
    end
  end

  logic        det_rst_sync;
  logic        det_rst;
  logic        fab_rst;
  logic        token_valid;
  logic [1:0]  token_kind;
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
  logic [31:0] cmd_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [39:0] llr_data;
  logic        llr_last;
  logic        llr_drop;
  logic        llr_valid;
  logic        llr_ready;
  logic [19:0] cfg_taps;
  logic [2:0]  cfg_spacing;
  logic        cfg_two_iter;
  logic        resync_toggle;

  // the det reset that the stage gets, a fab_clk register behind the synchronizer
  det_reset_align u_det_reset_align (
    .clk(fab_clk),
    .det_rst_sync(det_rst_sync),
    .det_rst(det_rst)
  );

  output_stage dut (
    .det_clk(det_clk),
    .det_rst(det_rst),
    .det_rst_sync(det_rst_sync),
    .fab_clk(fab_clk),
    .fab_rst(fab_rst),
    .token_valid(token_valid),
    .token_kind(token_kind),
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
    .token_data(token_data),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_drop(llr_drop),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .cfg_taps(cfg_taps),
    .cfg_spacing(cfg_spacing),
    .cfg_two_iter(cfg_two_iter),
    .resync_toggle(resync_toggle)
  );

  int errors;
  string fault;
  string scenario;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  // LLR words of the store model, seven 5-bit LLRs, word 4 holds four
  function automatic logic [34:0] word_value(int pass, int window, int word);
    logic [63:0] mix;
    mix = (64'(pass + 1) * 64'h9E3779B97F4A7C15) ^ (64'(window) * 64'hC2B2AE3D27D4EB4F)
        ^ (64'(word + 1) * 64'h165667B19E3779F9);
    mix = mix ^ (mix >> 31);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 29);
    return (word == 4) ? {15'd0, mix[19:0]} : mix[34:0];
  endfunction

  function automatic logic [39:0] sector_beat(int pass, int beat);
    logic [39:0] data;
    int window;
    window = beat / 4;
    for (int lane = 0; lane < 8; lane++) begin
      int llr;
      logic [34:0] word;
      llr = 8 * (beat % 4) + lane;
      word = word_value(pass, window, llr / 7);
      data[5*lane +: 5] = word[5*(llr % 7) +: 5];
    end
    return data;
  endfunction

  // expected stream: sectors (or a slice of one), drops and markers
  typedef struct {
    int kind;
    int pass;
    int first;
    int last;
  } item_t;

  item_t items [$];
  int    beat_index;
  int    beats_taken;

  function automatic item_t make_item(int kind, int pass);
    item_t item;
    item.kind = kind;
    item.pass = pass;
    item.first = 0;
    item.last = (kind == SECTOR) ? BEATS - 1 : 0;
    return item;
  endfunction

  // ---------------------------------------------------------------- det side

  // LLR store model: reads in sector order, data exactly four cycles after the grant
  int          store_ready_percent;
  int          store_pass;
  int          store_window;
  int          store_word;
  int          sector_tokens;
  int          abandons;
  int          cuts_expected;
  longint      det_cycle;
  logic [35:0] return_line [longint];
  int          token_plan [$];
  int          token_spacing;
  int          token_wait;

  initial begin
    token_valid = 1'b0;
    token_kind = '0;
    rd_ready = 1'b0;
    rd_data_valid = 1'b0;
    rd_data = '0;
    det_cycle = 0;
    store_pass = 0;
    store_window = 0;
    store_word = 0;
    sector_tokens = 0;
    abandons = 0;
    cuts_expected = 0;
    token_wait = 0;
    forever begin
      @(posedge det_clk);
      #0.1;
      det_cycle = det_cycle + 1;

      // drive the store's ready and returning data
      rd_ready = ($urandom_range(99, 0) < store_ready_percent);
      if (return_line.exists(det_cycle)) begin
        rd_data_valid = 1'b1;
        rd_data = return_line[det_cycle][34:0];
        return_line.delete(det_cycle);
      end else begin
        rd_data_valid = 1'b0;
        rd_data = 'x;
      end

      // send the next planned token
      token_valid = 1'b0;
      if (token_wait > 0) begin
        token_wait = token_wait - 1;
      end else if (token_plan.size() != 0 && !det_rst) begin
        int kind;
        kind = token_plan.pop_front();
        token_valid = 1'b1;
        token_kind = 2'(kind);
        if (kind == SECTOR) begin
          items.push_back(make_item(SECTOR, sector_tokens));
          sector_tokens = sector_tokens + 1;
        end else if (kind == CUT) begin
          items.push_back(make_item(DROP, 0));
          items.push_back(make_item(MARKER, 0));
        end else begin
          items.push_back(make_item(kind, 0));
        end
        token_wait = token_spacing;
      end

      #0.7;

      // observe the reader
      if (det_rst) begin
        return_line.delete();
        store_pass = 0;
        store_window = 0;
        store_word = 0;
        sector_tokens = 0;
      end else begin
        if (rd_valid && rd_ready) begin
          if (rd_window != 11'(store_window) || rd_word != 3'(store_word)) begin
            fail($sformatf("read of window %0d word %0d, expected window %0d word %0d",
                           rd_window, rd_word, store_window, store_word));
          end
          return_line[det_cycle + 4] = {1'b1, word_value(store_pass, rd_window, rd_word)};
          store_word = store_word + 1;
          if (store_word == 5) begin
            store_word = 0;
            store_window = store_window + 1;
          end
          if (store_window == WINDOWS) begin
            store_window = 0;
            store_pass = store_pass + 1;
          end
        end
        if (rd_abandon) begin
          if (rd_valid) begin
            fail("rd_abandon together with rd_valid");
          end
          abandons = abandons + 1;
          store_window = 0;
          store_word = 0;
          store_pass = store_pass + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- token memory

  // Token memory model: 384 words behind the store's token ports. Each ready
  // falls for the cycle after an accepted access, as the store's does while the
  // access waits for its bank. With +memory_timing=store it falls only then, for
  // one or two cycles at random, the store's bound; otherwise the read ready also
  // falls for one to four cycles at random times. The write ready always keeps
  // the store's bound, because the queue hands over a full word only when the
  // write port is free, and the store guarantees that within two cycles.
  logic [35:0] token_words [RING_WORDS];
  logic [35:0] token_return [longint];
  longint      memory_cycle;
  int          token_memory_latency;
  int          token_memory_stall_percent;
  logic        token_memory_off;
  string       memory_timing;
  int          token_write_hold;
  int          token_read_hold;
  int          token_ring_write;
  int          token_ring_read;
  int          token_ring_used;
  int          token_ring_most;
  longint      token_words_written;
  longint      token_part_words;
  longint      token_words_read;

  function automatic int slot_runs(input logic [35:0] word);
    int runs;
    runs = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (word[6*slot +: 6] != SLOT_PAD) begin
        runs = runs + 1;
      end
    end
    return runs;
  endfunction

  // drive one ready from its hold count and the random source
  task automatic drive_ready(inout int hold, output logic ready, input bit may_stall);
    if (token_memory_off) begin
      ready = 1'b0;
    end else if (hold > 0) begin
      ready = 1'b0;
      hold = hold - 1;
    end else if (may_stall && memory_timing != "store" && $urandom_range(99, 0) < token_memory_stall_percent) begin
      ready = 1'b0;
      hold = $urandom_range(3, 0);
    end else begin
      ready = 1'b1;
    end
  endtask

  function automatic int hold_after_access(input int hold);
    if (memory_timing == "store") begin
      return $urandom_range(2, 1);
    end
    return (hold > 0) ? hold : 1;
  endfunction

  initial begin
    token_write_ready = 1'b0;
    token_read_ready = 1'b0;
    token_data_valid = 1'b0;
    token_data = '0;
    token_memory_latency = 3;
    token_memory_stall_percent = 10;
    token_memory_off = 1'b0;
    token_write_hold = 0;
    token_read_hold = 0;
    memory_timing = "random";
    void'($value$plusargs("memory_timing=%s", memory_timing));
    memory_cycle = 0;
    token_ring_write = 0;
    token_ring_read = 0;
    token_ring_used = 0;
    token_ring_most = 0;
    token_words_written = 0;
    token_part_words = 0;
    token_words_read = 0;
    forever begin
      @(posedge det_clk);
      #0.1;
      memory_cycle = memory_cycle + 1;

      // drive the readies and returning data
      drive_ready(token_write_hold, token_write_ready, 1'b0);
      drive_ready(token_read_hold, token_read_ready, 1'b1);
      if (token_return.exists(memory_cycle)) begin
        token_data_valid = 1'b1;
        token_data = token_return[memory_cycle];
        token_return.delete(memory_cycle);
      end else begin
        token_data_valid = 1'b0;
        token_data = 'x;
      end

      #0.7;

      // take the accesses, the write first, and follow the ring
      if (det_rst) begin
        token_return.delete();
        token_ring_write = 0;
        token_ring_read = 0;
        token_ring_used = 0;
      end else begin
        if (token_write_valid && token_write_ready) begin
          int word;
          int runs;
          word = 3 * int'(token_write_row) + int'(token_write_bank);
          runs = slot_runs(token_write_data);
          token_write_hold = hold_after_access(token_write_hold);
          if (token_write_bank > 2'd2 || word != token_ring_write) begin
            fail($sformatf("token word written to bank %0d row %0d, expected ring word %0d", token_write_bank,
                           token_write_row, token_ring_write));
          end
          if (token_ring_used == RING_WORDS) begin
            fail("token word written into a full ring");
          end
          if (runs == 0) begin
            fail("token word written with no run");
          end
          for (int slot = 0; slot < SLOTS; slot++) begin
            if ((slot < runs) == (token_write_data[6*slot +: 6] == SLOT_PAD)) begin
              fail($sformatf("token word %h has a pad slot before a run", token_write_data));
              break;
            end
          end
          if (runs < SLOTS && token_ring_used != 0) begin
            fail($sformatf("part token word of %0d runs written with %0d words in the ring", runs, token_ring_used));
          end
          token_words[token_ring_write] = token_write_data;
          token_ring_write = (token_ring_write + 1) % RING_WORDS;
          token_ring_used = token_ring_used + 1;
          token_words_written = token_words_written + 1;
          if (runs < SLOTS) begin
            token_part_words = token_part_words + 1;
          end
          if (token_ring_used > token_ring_most) begin
            token_ring_most = token_ring_used;
          end
        end
        if (token_read_valid && token_read_ready) begin
          int word;
          word = 3 * int'(token_read_row) + int'(token_read_bank);
          token_read_hold = hold_after_access(token_read_hold);
          if (token_read_bank > 2'd2 || word != token_ring_read || token_ring_used == 0) begin
            fail($sformatf("token word read from bank %0d row %0d, expected ring word %0d with %0d words in the ring",
                           token_read_bank, token_read_row, token_ring_read, token_ring_used));
          end
          token_return[memory_cycle + token_memory_latency] = token_words[token_ring_read];
          token_ring_read = (token_ring_read + 1) % RING_WORDS;
          token_ring_used = token_ring_used - 1;
          token_words_read = token_words_read + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- fab side

  int        ready_percent;
  int        command_percent;
  logic      command_pending;
  logic [31:0] command_next;
  logic      first_command;
  logic [19:0] model_taps;
  logic [2:0]  model_spacing;
  logic        model_two_iter;
  logic        model_toggle;
  logic        model_kept;
  logic        model_resync_before;
  logic        resync_now;
  logic        taken_valid;
  logic [31:0] taken_command;
  int          commands_accepted;
  int          commands_first_cycle;
  logic        det_rst_at_edge;
  logic        det_rst_seen;
  logic        held_valid;
  logic [41:0] held_beat;
  longint      fab_cycle;
  longint      first_beat_cycle;
  longint      last_beat_cycle;

  function automatic logic [31:0] random_command();
    logic [31:0] word;
    word = $urandom();
    case ($urandom_range(9, 0))
      0, 1: word[31:28] = 4'd1;
      2, 3: word[31:28] = 4'd2;
      4, 5: word[31:28] = 4'd3;
      6: word[31:28] = 4'd4;
      default: word[31:28] = 4'($urandom_range(15, 5));
    endcase
    if (word[31:28] == 4'd3) begin
      word[1:0] = 2'($urandom_range(3, 0));
    end
    return word;
  endfunction

  // check one beat taken at the port against the expected stream
  task automatic check_beat(input logic [39:0] data, input logic last, input logic drop);
    item_t item;
    logic [39:0] want_data;
    logic want_last;
    logic want_drop;
    if (items.size() == 0) begin
      fail($sformatf("unexpected beat data %h last %0d drop %0d", data, last, drop));
      return;
    end
    item = items[0];
    if (item.kind == SECTOR) begin
      want_data = sector_beat(item.pass, item.first + beat_index);
      want_last = (item.first + beat_index == BEATS - 1);
      want_drop = 1'b0;
    end else begin
      want_data = (item.kind == MARKER) ? 40'h1 : 40'h0;
      want_last = 1'b1;
      want_drop = 1'b1;
    end
    if (data !== want_data || last !== want_last || drop !== want_drop) begin
      fail($sformatf("beat %0d of item kind %0d pass %0d: got %h last %0d drop %0d, want %h last %0d drop %0d",
                     item.first + beat_index, item.kind, item.pass, data, last, drop, want_data, want_last, want_drop));
    end
    beats_taken = beats_taken + 1;
    if (item.kind == SECTOR && item.first + beat_index == 0) begin
      first_beat_cycle = fab_cycle;
    end
    if (item.kind == SECTOR && item.first + beat_index == BEATS - 1) begin
      last_beat_cycle = fab_cycle;
    end
    if (item.first + beat_index == item.last) begin
      void'(items.pop_front());
      beat_index = 0;
    end else begin
      beat_index = beat_index + 1;
    end
  endtask

  initial begin
    llr_ready = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    command_pending = 1'b0;
    first_command = 1'b0;
    commands_accepted = 0;
    commands_first_cycle = 0;
    beat_index = 0;
    beats_taken = 0;
    held_valid = 1'b0;
    fab_cycle = 0;
    det_rst_at_edge = 1'b1;
    det_rst_seen = 1'b1;
    model_taps = {5'd2, 5'd8, 5'd12, 5'd4};
    model_spacing = 3'd2;
    model_two_iter = 1'b1;
    model_toggle = 1'b0;
    model_kept = 1'b0;
    model_resync_before = 1'b0;
    taken_valid = 1'b0;
    taken_command = '0;
    forever begin
      @(posedge fab_clk);
      #0.25;
      fab_cycle = fab_cycle + 1;
      det_rst_at_edge = det_rst_seen;

      // drive ready and the next command
      llr_ready = ($urandom_range(99, 0) < ready_percent);
      if (!command_pending && (first_command || $urandom_range(99, 0) < command_percent)) begin
        command_pending = 1'b1;
        command_next = random_command();
      end
      cmd_valid = command_pending;
      cmd_data = command_pending ? command_next : 32'($urandom());

      #1.5;

      // the port holds an offered beat until it is taken
      if (held_valid && !fab_rst) begin
        if (!llr_valid || {llr_drop, llr_last, llr_data} !== held_beat) begin
          fail("offered beat withdrawn or changed");
        end
      end
      held_valid = llr_valid && !llr_ready;
      held_beat = {llr_drop, llr_last, llr_data};

      if (llr_valid && llr_ready) begin
        check_beat(llr_data, llr_last, llr_drop);
      end

      // cmd_ready is low in reset and in every fab cycle after an edge that saw det reset
      if (cmd_ready !== (!fab_rst && !det_rst_at_edge)) begin
        fail($sformatf("cmd_ready %0d with fab_rst %0d and det_rst at the last edge %0d",
                       cmd_ready, fab_rst, det_rst_at_edge));
      end

      // apply the command taken at the edge before, now in the port register
      if (taken_valid) begin
        case (taken_command[31:28])
          4'd1: model_taps = taken_command[19:0];
          4'd2: model_spacing = taken_command[2:0];
          4'd3: begin
            if (taken_command[1:0] == 2'd1) model_two_iter = 1'b0;
            if (taken_command[1:0] == 2'd2) model_two_iter = 1'b1;
          end
          4'd4: model_toggle = !model_toggle;
          default: ;
        endcase
      end
      taken_valid = cmd_valid && cmd_ready;
      taken_command = cmd_data;

      resync_now = cmd_valid && cmd_ready && cmd_data[31:28] == 4'd4;
      if (cmd_valid && cmd_ready) begin
        commands_accepted = commands_accepted + 1;
        if (first_command) begin
          commands_first_cycle = commands_first_cycle + 1;
        end
        command_pending = 1'b0;
        first_command = 1'b0;
      end else if (first_command && !fab_rst && !det_rst_at_edge) begin
        fail("command in the first cycle after reset not accepted");
        first_command = 1'b0;
      end
      if (fab_rst) begin
        model_taps = {5'd2, 5'd8, 5'd12, 5'd4};
        model_spacing = 3'd2;
        model_two_iter = 1'b1;
      end
      // a resync taken at the edge det reset starts or the one before comes back when it ends
      if (det_rst) begin
        model_toggle = !det_rst_sync && model_kept;
      end
      if (fab_rst) begin
        model_kept = 1'b0;
      end else if (det_rst_sync && !det_rst) begin
        model_kept = resync_now || model_resync_before;
        if (model_kept) begin
          $display("  resync kept through det reset at %0t", $time);
        end
      end
      model_resync_before = resync_now;
      det_rst_seen = det_rst_sync;
    end
  end

  // configuration registers follow the accepted commands
  always @(negedge fab_clk) begin
    if (!fab_rst && fab_cycle > 2) begin
      if (cfg_taps !== model_taps || cfg_spacing !== model_spacing || cfg_two_iter !== model_two_iter) begin
        fail($sformatf("configuration %h %0d %0d, model %h %0d %0d", cfg_taps, cfg_spacing, cfg_two_iter,
                       model_taps, model_spacing, model_two_iter));
      end
    end
    if (!det_rst && fab_cycle > 2 && resync_toggle !== model_toggle) begin
      fail($sformatf("resync toggle %0d, model %0d", resync_toggle, model_toggle));
    end
  end

  // count which way the det side met each fab reset
  int reacted_replace;
  int reacted_slot;
  int reacted_fifo;
  int reacted_reader;

  initial begin
    reacted_replace = 0;
    reacted_slot = 0;
    reacted_fifo = 0;
    reacted_reader = 0;
    forever begin
      @(negedge det_clk);
      if (!det_rst && dut.u_handover.react) begin
        if (!dut.u_handover.cut_sector) reacted_replace = reacted_replace + 1;
        else if (dut.u_handover.abandon) reacted_reader = reacted_reader + 1;
        else if (dut.u_handover.cut_from_fifo) reacted_fifo = reacted_fifo + 1;
        else reacted_slot = reacted_slot + 1;
      end
    end
  end

  // ---------------------------------------------------------------- resets

  // fab reset: the item half handed over is replaced by one beat
  task automatic fab_reset(input int cycles);
    @(posedge fab_clk);
    #0.25;
    if (items.size() != 0 && (beat_index > 0 || llr_valid)) begin
      items[0].kind = (items[0].kind == MARKER) ? MARKER : DROP;
      items[0].first = 0;
      items[0].last = 0;
      beat_index = 0;
      cuts_expected = cuts_expected + 1;
    end
    fab_rst = 1'b1;
    repeat (cycles) @(posedge fab_clk);
    #0.2;
    first_command = 1'b1;
    fab_rst = 1'b0;
    $display("  fab reset for %0d cycles ends at %0t", cycles, $time);
  endtask

  // det reset: a beat in the register still goes out, an open sector gets a close beat
  // on_fab_edge picks whether det reset rises on a det_clk edge that is also a fab_clk edge
  task automatic det_reset(input int cycles, input int plan [$], input logic on_fab_edge);
    item_t kept [$];
    do begin
      @(posedge det_clk);
    end while (fab_clk != on_fab_edge);
    #0.1;
    det_rst_sync = 1'b1;

    // the stage enters reset at the next fab_clk edge
    @(posedge det_rst);
    #0.1;
    if (items.size() != 0) begin
      item_t item;
      item = items[0];
      if (llr_valid) begin
        item.first = item.first + beat_index;
        item.last = item.first;
        kept.push_back(item);
        if (item.kind == SECTOR && item.first != BEATS - 1) begin
          kept.push_back(make_item(DROP, 0));
        end
      end else if (beat_index > 0) begin
        kept.push_back(make_item(DROP, 0));
      end
    end
    items = kept;
    beat_index = 0;
    token_plan.delete();
    repeat (cycles) @(posedge det_clk);
    #0.05;
    token_plan = plan;
    token_wait = 0;
    first_command = 1'b1;
    det_rst_sync = 1'b0;
    $display("  det reset for %0d cycles, from a det_clk edge %s a fab_clk edge, ends at %0t", cycles,
             on_fab_edge ? "on" : "between", $time);
  endtask

  task automatic wait_drained(input string phase);
    int guard;
    guard = 0;
    while ((items.size() != 0 || token_plan.size() != 0) && guard < 400000) begin
      @(posedge fab_clk);
      guard = guard + 1;
    end
    if (guard >= 400000) begin
      fail($sformatf("%s: stream not drained, %0d items left", phase, items.size()));
    end
    repeat (20) @(posedge fab_clk);
    if (!det_rst && (dut.u_token_queue.used != 0 || dut.u_token_queue.spilling || token_ring_used != 0)) begin
      fail($sformatf("%s: stream drained but the queue holds %0d entries, spill %0d, %0d ring words", phase,
                     dut.u_token_queue.used, dut.u_token_queue.spilling, token_ring_used));
    end
    $display("%s: done at %0t, %0d beats taken, %0d errors", phase, $time, beats_taken, errors);
  endtask

  // hold the port once the given beat of a sector is offered
  task automatic hold_at_beat(input int beat);
    ready_percent = 70;
    forever begin
      @(posedge fab_clk);
      #1.0;
      if (llr_valid && items.size() != 0 && items[0].kind == SECTOR && items[0].first + beat_index == beat) begin
        break;
      end
    end
    llr_ready = 1'b0;
    ready_percent = 0;
    repeat (40) @(posedge fab_clk);
  endtask

  task automatic wait_beat(input int beat);
    while (!(items.size() != 0 && items[0].kind == SECTOR && beat_index >= beat)) begin
      @(posedge fab_clk);
    end
  endtask

  // hold the port until a beat with the given flags is offered
  task automatic hold_until(input logic last, input logic drop, input logic [39:0] data);
    ready_percent = 70;
    forever begin
      @(posedge fab_clk);
      #1.0;
      if (llr_valid && llr_last == last && llr_drop == drop && (!drop || llr_data == data)) begin
        break;
      end
    end
    llr_ready = 1'b0;
    ready_percent = 0;
    repeat (3) @(posedge fab_clk);
  endtask

  // count the token merges that meet the head run while it is taken
  int head_merges;
  int head_merges_at_one;
  int cut_merges_on_drop;
  int cut_merges_on_marker;
  int cut_merges_at_one;

  initial begin
    head_merges = 0;
    head_merges_at_one = 0;
    cut_merges_on_drop = 0;
    cut_merges_on_marker = 0;
    cut_merges_at_one = 0;
    forever begin
      @(negedge det_clk);
      if (!det_rst && dut.consume && dut.u_token_queue.merge
          && dut.u_token_queue.newest == dut.u_token_queue.read_pointer) begin
        if (dut.u_token_queue.entry_kind[dut.u_token_queue.read_pointer] != 2'(CUT)) begin
          if (dut.u_token_queue.merge_into_head) begin
            head_merges = head_merges + 1;
            if (dut.u_token_queue.entry_count[dut.u_token_queue.read_pointer] == 1) begin
              head_merges_at_one = head_merges_at_one + 1;
            end
          end
        end else if (dut.head_kind == 2'(DROP)) begin
          cut_merges_on_drop = cut_merges_on_drop + 1;
        end else if (dut.head_kind == 2'(MARKER)) begin
          cut_merges_on_marker = cut_merges_on_marker + 1;
          if (dut.u_token_queue.entry_count[dut.u_token_queue.read_pointer] == 1) begin
            cut_merges_at_one = cut_merges_at_one + 1;
          end
        end
      end
    end
  end

  // count spills, returns to the entries and the entries taken
  int spill_starts;
  int spill_ends;
  int entries_most;

  initial begin
    spill_starts = 0;
    spill_ends = 0;
    entries_most = 0;
    forever begin
      @(negedge det_clk);
      if (!det_rst) begin
        if (dut.u_token_queue.spill_start) spill_starts = spill_starts + 1;
        if (dut.u_token_queue.open_push) spill_ends = spill_ends + 1;
        if (int'(dut.u_token_queue.used) > entries_most) entries_most = int'(dut.u_token_queue.used);
      end
    end
  end

  // runs of one kind, as the queue keeps them
  typedef struct {
    int kind;
    int count;
  } run_t;

  function automatic string runs_text(input run_t runs [$]);
    string text;
    text = "";
    foreach (runs[index]) begin
      text = {text, $sformatf(" %0d:%0d", runs[index].kind, runs[index].count)};
    end
    return text;
  endfunction

  // runs that a plan leaves in the queue while the reader holds its first sector
  // A token joins the newest run of its kind unless that run is full: 4,095 items
  // in the entries, 16 (15 sectors) once the 16 entries are taken.
  function automatic void plan_runs(input int plan [$], output run_t runs [$]);
    runs.delete();
    for (int index = 1; index < plan.size(); index++) begin
      int full;
      full = RUN_FULL;
      if (runs.size() > ENTRIES) begin
        full = (plan[index] == SECTOR) ? SLOT_SECTORS_FULL : SLOT_RUN_FULL;
      end
      if (runs.size() != 0 && runs[$].kind == plan[index] && runs[$].count < full) begin
        runs[$].count = runs[$].count + 1;
      end else begin
        runs.push_back('{kind: plan[index], count: 1});
      end
    end
  endfunction

  // read the runs held in the entries and then in the spill path, oldest first
  function automatic run_t slot_run(input logic [5:0] slot);
    return '{kind: int'(slot[5:4]), count: int'(slot[3:0]) + 1};
  endfunction

  function automatic void queue_runs(output run_t runs [$]);
    runs.delete();
    for (int index = 0; index < int'(dut.u_token_queue.used); index++) begin
      int entry;
      entry = (int'(dut.u_token_queue.read_pointer) + index) % ENTRIES;
      runs.push_back('{kind: int'(dut.u_token_queue.entry_kind[entry]),
                       count: int'(dut.u_token_queue.entry_count[entry])});
    end
    for (int slot = 0; slot < int'(dut.u_token_queue.unpack_left); slot++) begin
      if (dut.u_token_queue.unpack_slot[slot] != SLOT_PAD) begin
        runs.push_back(slot_run(dut.u_token_queue.unpack_slot[slot]));
      end
    end
    for (int index = 0; index < token_ring_used; index++) begin
      logic [35:0] word;
      word = token_words[(token_ring_read + index) % RING_WORDS];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (word[6*slot +: 6] != SLOT_PAD) begin
          runs.push_back(slot_run(word[6*slot +: 6]));
        end
      end
    end
    for (int slot = 0; slot < int'(dut.u_token_queue.pack_fill); slot++) begin
      runs.push_back(slot_run(dut.u_token_queue.pack_slot[slot]));
    end
    if (dut.u_token_queue.spilling) begin
      runs.push_back(slot_run({dut.u_token_queue.open_kind, dut.u_token_queue.open_count}));
    end
  endfunction

  // send a plan with the port held and compare the runs that the queue holds
  // The plan must begin with a sector, which the reader takes and then holds.
  task automatic hold_plan(input string phase, input int plan [$], input int spacing);
    run_t expected [$];
    run_t held [$];
    logic same;
    ready_percent = 0;
    token_spacing = spacing;
    token_plan = plan;
    while (token_plan.size() != 0) begin
      @(posedge det_clk);
    end
    repeat (spacing + 20) @(posedge det_clk);
    #0.5;
    plan_runs(plan, expected);
    queue_runs(held);
    $display("  %s: %0d tokens, queue holds %0d entries and %0d runs in the spill path, expected %0d runs",
             phase, plan.size(), dut.u_token_queue.used, held.size() - int'(dut.u_token_queue.used),
             expected.size());
    same = (held.size() == expected.size());
    foreach (expected[index]) begin
      if (same && (held[index].kind != expected[index].kind || held[index].count != expected[index].count)) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      fail($sformatf("%s: queue holds runs%s, expected%s", phase, runs_text(held), runs_text(expected)));
    end
    token_spacing = 40;
  endtask

  function automatic logic selected(input string name);
    return scenario == "" || scenario == name;
  endfunction

  task automatic finish_bench();
    $display("token queue: %0d spills, %0d returns to the entries, most entries %0d",
             spill_starts, spill_ends, entries_most);
    $display("token memory: %0d words written, %0d of them part words, %0d read, most words in the ring %0d",
             token_words_written, token_part_words, token_words_read, token_ring_most);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- scenario

  initial begin
    int seed;
    errors = 0;
    fault = "";
    scenario = "";
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("scenario=%s", scenario));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    det_rst_sync = 1'b1;
    fab_rst = 1'b1;
    store_ready_percent = 85;
    ready_percent = 70;
    command_percent = 20;
    token_spacing = 40;
    repeat (6) @(posedge fab_clk);
    #0.25;
    fab_rst = 1'b0;
    @(posedge det_clk);
    #0.1;
    det_rst_sync = 1'b0;
    first_command = 1'b1;

    // deliberate faults, one assertion each
    // The token memory never takes a word, so the packed word fills and waits
    // with the ring empty.
    if (fault == "token_overflow") begin
      ready_percent = 0;
      token_memory_off = 1'b1;
      token_spacing = 2;
      for (int index = 0; index < 60; index++) begin
        token_plan.push_back((index % 2 == 0) ? DROP : MARKER);
      end
      repeat (200) @(posedge fab_clk);
    end
    if (fault == "ring_overflow") begin
      ready_percent = 0;
      token_spacing = 0;
      token_plan = '{SECTOR};
      for (int index = 0; index < 2600; index++) begin
        token_plan.push_back((index % 2 == 0) ? CUT : MARKER);
      end
      repeat (1500) @(posedge fab_clk);
    end
    // With the kept slot given to a drop or marker, the two sectors that follow
    // the full ring find no slot.
    if (fault == "sector_lost") begin
      ready_percent = 0;
      token_spacing = 0;
      force dut.u_token_queue.last_slot_kept = 1'b0;
      token_plan = '{SECTOR};
      for (int index = 0; index < 2600; index++) begin
        token_plan.push_back((index % 2 == 0) ? CUT : MARKER);
      end
      token_plan.push_back(SECTOR);
      token_plan.push_back(DROP);
      token_plan.push_back(SECTOR);
      repeat (1500) @(posedge fab_clk);
    end
    if (fault == "read_unasked") begin
      repeat (10) @(posedge det_clk);
      #0.1;
      force dut.u_token_queue.memory_data_valid = 1'b1;
      repeat (2) @(posedge det_clk);
    end
    if (fault == "beat_withdrawn") begin
      token_plan = '{SECTOR};
      hold_at_beat(10);
      force dut.u_port.beat_valid = 1'b0;
      repeat (4) @(posedge fab_clk);
    end
    if (fault == "abandon_idle" || fault == "fifo_underflow" || fault == "consume_empty") begin
      repeat (10) @(posedge det_clk);
      #0.1;
      if (fault == "abandon_idle") force dut.abandon = 1'b1;
      if (fault == "fifo_underflow") force dut.fifo_pop = 1'b1;
      if (fault == "consume_empty") force dut.consume = 1'b1;
      repeat (2) @(posedge det_clk);
    end
    if (fault == "fifo_overflow") begin
      ready_percent = 0;
      token_plan = '{SECTOR};
      wait (dut.fifo_used == 3'd6);
      @(posedge det_clk);
      #0.1;
      force dut.push = 1'b1;
      repeat (2) @(posedge det_clk);
    end
    if (fault == "react_pending" || fault == "abandon_inactive") begin
      token_plan = '{SECTOR};
      wait_beat(100);
      if (fault == "react_pending") force dut.u_handover.discard = 1'b1;
      if (fault == "abandon_inactive") force dut.sector_active = 1'b0;
      fab_reset(4);
      repeat (4) @(posedge fab_clk);
    end

    // token queue scenarios, each of which runs alone with +scenario=NAME
    if (selected("cut_runs")) begin
      $display("cut runs: cuts, drops and markers merge while the port is held");
      hold_plan("cut runs", '{SECTOR, CUT, CUT, CUT, DROP, DROP, MARKER, MARKER, MARKER, CUT, CUT, DROP, MARKER,
                              CUT, CUT}, 2);
      ready_percent = 70;
      wait_drained("cut runs held");

      $display("cut runs: cuts among sectors, drops and markers with random ready");
      token_plan = '{CUT, DROP, CUT, CUT, MARKER, CUT, SECTOR, CUT, DROP, DROP, CUT, SECTOR};
      wait_drained("cut runs with random ready");

      $display("cut runs: runs longer than %0d start a new entry", RUN_FULL);
      begin
        int plan [$];
        plan = '{SECTOR};
        repeat (RUN_FULL + 3) plan.push_back(DROP);
        repeat (RUN_FULL + 2) plan.push_back(CUT);
        hold_plan("full runs", plan, 0);
      end
      ready_percent = 80;
      wait_drained("cut runs past a full count");
    end

    if (selected("sectors_between_runs")) begin
      $display("sectors between runs: sector runs among drop, marker and cut runs");
      hold_plan("sectors between runs", '{SECTOR, DROP, SECTOR, SECTOR, SECTOR, MARKER, SECTOR, MARKER, CUT, CUT,
                                          SECTOR, DROP, SECTOR, SECTOR, SECTOR}, 2);
      ready_percent = 70;
      wait_drained("sectors between runs");

      $display("sectors between runs: runs and sectors one token per cycle");
      token_spacing = 0;
      token_plan = '{DROP, SECTOR, DROP, SECTOR, SECTOR, CUT, SECTOR};
      wait_drained("sectors between runs, one token per cycle");
      token_spacing = 40;
    end

    if (selected("head_merge")) begin
      head_merges = 0;
      head_merges_at_one = 0;
      $display("head merge: drops and markers join the run that is being counted down");
      ready_percent = 100;
      token_spacing = 0;
      token_plan.delete();
      repeat (40) token_plan.push_back(DROP);
      repeat (40) token_plan.push_back(MARKER);
      wait_drained("head merge, ready high");
      ready_percent = 70;
      token_spacing = 1;
      repeat (40) token_plan.push_back(MARKER);
      repeat (40) token_plan.push_back(DROP);
      wait_drained("head merge, random ready");
      token_spacing = 40;
      $display("head merge: %0d merges into the head run, %0d of them at a count of 1",
               head_merges, head_merges_at_one);
      if (head_merges == 0 || head_merges_at_one == 0) begin
        fail("head merge: no merge into the head run at a count of 1");
      end
    end

    if (selected("cut_head_merge")) begin
      cut_merges_on_drop = 0;
      cut_merges_on_marker = 0;
      cut_merges_at_one = 0;
      $display("cut head merge: cuts join the cut run that is being sent");
      for (int spacing = 0; spacing <= 3; spacing++) begin
        ready_percent = (spacing % 2 == 0) ? 100 : 70;
        token_spacing = spacing;
        token_plan.delete();
        repeat (30) token_plan.push_back(CUT);
        token_plan.push_back(SECTOR);
        wait_drained($sformatf("cut head merge, spacing %0d", spacing));
      end
      token_spacing = 40;
      ready_percent = 70;
      $display("cut head merge: %0d merges on the drop beat, %0d on the marker, %0d of them at a count of 1",
               cut_merges_on_drop, cut_merges_on_marker, cut_merges_at_one);
      if (cut_merges_on_drop == 0 || cut_merges_on_marker == 0 || cut_merges_at_one == 0) begin
        fail("cut head merge: no merge on the drop beat, on the marker, or on the last marker of a run");
      end
    end

    if (selected("full_queue")) begin
      $display("full queue: 16 runs wait in the entries and the rest spill while the port is held, then drain under back-pressure");
      hold_plan("full queue", '{SECTOR, CUT, CUT, DROP, MARKER, MARKER, SECTOR, MARKER, CUT, DROP, DROP, DROP,
                                SECTOR, SECTOR, CUT, CUT, MARKER, DROP, SECTOR, CUT, CUT, CUT, MARKER, MARKER, CUT,
                                SECTOR, SECTOR, SECTOR, DROP, DROP, MARKER, CUT, DROP, DROP, DROP, SECTOR,
                                SECTOR}, 2);
      if (dut.u_token_queue.used != 16) begin
        fail($sformatf("full queue: %0d entries, expected 16", dut.u_token_queue.used));
      end
      repeat (2000) @(posedge fab_clk);
      ready_percent = 30;
      wait_drained("full queue under back-pressure");
      ready_percent = 70;
    end

    if (selected("cut_resets")) begin
      $display("cut resets: fab reset with the marker of a cut offered");
      token_plan = '{CUT, CUT, SECTOR};
      hold_until(1'b1, 1'b1, 40'h1);
      fab_reset(5);
      ready_percent = 70;
      wait_drained("fab reset on the marker of a cut");

      $display("cut resets: fab reset with the drop beat of a cut offered");
      token_plan = '{CUT, SECTOR};
      hold_until(1'b1, 1'b1, 40'h0);
      fab_reset(4);
      ready_percent = 70;
      wait_drained("fab reset on the drop beat of a cut");

      $display("cut resets: det reset with the drop beat of a cut offered");
      token_plan = '{CUT, CUT, SECTOR};
      hold_until(1'b1, 1'b1, 40'h0);
      det_reset(6, '{MARKER, CUT, SECTOR}, 1'b1);
      ready_percent = 70;
      wait_drained("det reset on the drop beat of a cut");
    end

    if (selected("spill_order")) begin
      int plan [$];
      $display("spill order: cuts and markers alternate while the reader waits for a sector's data");
      ready_percent = 100;
      store_ready_percent = 0;
      token_spacing = 0;
      plan = '{SECTOR};
      repeat (300) begin
        plan.push_back(CUT);
        plan.push_back(MARKER);
      end
      token_plan = plan;
      while (token_plan.size() != 0) begin
        @(posedge det_clk);
      end
      repeat (40) @(posedge det_clk);
      $display("  spill order: %0d entries, %0d words in the ring, spill %0d", dut.u_token_queue.used,
               token_ring_used, dut.u_token_queue.spilling);
      if (!dut.u_token_queue.spilling || token_ring_used == 0) begin
        fail("spill order: the tokens did not spill to the token memory");
      end
      store_ready_percent = 85;
      wait_drained("spill order, all tokens in");

      $display("spill order: the reader resumes while cuts and markers still arrive");
      store_ready_percent = 0;
      token_spacing = 1;
      token_plan = plan;
      while (token_plan.size() > 300) begin
        @(posedge det_clk);
      end
      if (!dut.u_token_queue.spilling) begin
        fail("spill order: no spill when the reader resumes");
      end
      store_ready_percent = 85;
      wait_drained("spill order, tokens during the read-back");
      token_spacing = 40;
      ready_percent = 70;
    end

    if (selected("ring_wrap")) begin
      longint written_before;
      int most_before;
      int previous;
      int bursts;
      $display("ring wrap: drop, marker and cut runs with the port held and released in bursts");
      written_before = token_words_written;
      most_before = token_ring_most;
      token_ring_most = 0;
      token_spacing = 3;
      token_plan.delete();
      previous = DROP;
      repeat (16000) begin
        int kind;
        kind = previous;
        if ($urandom_range(99, 0) < 80) begin
          kind = DROP + (previous - DROP + $urandom_range(2, 1)) % 3;
        end
        token_plan.push_back(kind);
        previous = kind;
      end
      bursts = 0;
      while (token_plan.size() != 0) begin
        ready_percent = 0;
        repeat ($urandom_range(2000, 1000)) @(posedge fab_clk);
        ready_percent = 100;
        repeat ($urandom_range(4500, 3000)) @(posedge fab_clk);
        bursts = bursts + 1;
      end
      ready_percent = 70;
      wait_drained("ring wrap");
      $display("token memory: ring wrap wrote %0d words in %0d bursts, most words in the ring %0d",
               token_words_written - written_before, bursts, token_ring_most);
      if (token_words_written - written_before < 3 * RING_WORDS) begin
        fail($sformatf("ring wrap: %0d words written, fewer than three turns of the ring",
                       token_words_written - written_before));
      end
      if (most_before > token_ring_most) begin
        token_ring_most = most_before;
      end
      token_spacing = 40;
    end

    if (selected("slot_boundary")) begin
      int plan [$];
      $display("slot boundary: spilled runs of 16 and 17 items and a run of 16 sectors");
      plan = '{SECTOR};
      for (int index = 0; index < ENTRIES; index++) begin
        plan.push_back((index % 2 == 0) ? DROP : MARKER);
      end
      repeat (16) plan.push_back(DROP);
      repeat (17) plan.push_back(MARKER);
      repeat (16) plan.push_back(SECTOR);
      repeat (16) plan.push_back(CUT);
      repeat (17) plan.push_back(DROP);
      plan.push_back(MARKER);
      repeat (17) plan.push_back(CUT);
      plan.push_back(DROP);
      hold_plan("slot boundary", plan, 1);
      ready_percent = 80;
      wait_drained("slot boundary");
      ready_percent = 70;
    end

    if (selected("spill_again")) begin
      int starts_before;
      int ends_before;
      starts_before = spill_starts;
      ends_before = spill_ends;
      $display("spill again: the queue spills, returns to its entries and spills again");
      for (int round = 0; round < 3; round++) begin
        int plan [$];
        plan = '{SECTOR};
        for (int index = 0; index < 40 + 20 * round; index++) begin
          plan.push_back(DROP + index % 3);
        end
        hold_plan($sformatf("spill again, round %0d", round), plan, 1);
        if (!dut.u_token_queue.spilling) begin
          fail($sformatf("spill again: no spill in round %0d", round));
        end
        ready_percent = 70;
        wait_drained($sformatf("spill again, round %0d", round));
      end

      // Space the tokens 16 cycles apart, longer than a run takes through the
      // token memory, so that the queue can leave spill mode between two tokens.
      $display("spill again: tokens keep arriving while the port is held and released");
      token_spacing = 15;
      token_plan.delete();
      for (int index = 0; index < 800; index++) begin
        token_plan.push_back((index % 2 == 0) ? DROP : MARKER);
      end
      while (token_plan.size() != 0) begin
        ready_percent = 0;
        repeat (300) @(posedge fab_clk);
        ready_percent = 100;
        repeat (1500) @(posedge fab_clk);
      end
      ready_percent = 70;
      wait_drained("spill again, tokens arriving");
      token_spacing = 40;
      $display("spill again: %0d spills and %0d returns to the entries", spill_starts - starts_before,
               spill_ends - ends_before);
      if (spill_starts - starts_before < 5 || spill_ends - ends_before != spill_starts - starts_before) begin
        fail("spill again: fewer than five spills, or a spill not left once drained");
      end
    end

    if (scenario != "") begin
      finish_bench();
    end

    $display("basic: sectors, drops and markers with random ready");
    token_plan = '{SECTOR, DROP, SECTOR, MARKER, DROP, DROP, SECTOR};
    wait_drained("basic");

    $display("rate: ready always high, store always ready");
    ready_percent = 100;
    store_ready_percent = 100;
    command_percent = 0;
    token_plan = '{SECTOR, SECTOR};
    wait_drained("rate");
    $display("rate: last sector took %0d fab cycles for %0d beats", last_beat_cycle - first_beat_cycle + 1, BEATS);
    if (last_beat_cycle - first_beat_cycle + 1 > BEATS + 8) begin
      fail("output slower than one beat per fab_clk cycle");
    end
    store_ready_percent = 85;
    command_percent = 20;

    $display("backpressure: tokens pile up while the port is held");
    ready_percent = 0;
    token_spacing = 300;
    token_plan = '{SECTOR, SECTOR, DROP, DROP, DROP, DROP, DROP, MARKER, MARKER, DROP, DROP, DROP, SECTOR};
    repeat (4000) @(posedge fab_clk);
    ready_percent = 60;
    token_spacing = 40;
    wait_drained("backpressure");

    $display("fab reset in mid-sector");
    token_plan = '{SECTOR, SECTOR};
    wait_beat(1500);
    fab_reset(5);
    wait_drained("fab reset in mid-sector");

    $display("fab reset with the last beat of a sector offered");
    token_plan = '{SECTOR, DROP};
    hold_until(1'b1, 1'b0, 40'h0);
    fab_reset(4);
    ready_percent = 70;
    wait_drained("fab reset on a last beat");

    $display("fab reset with a marker offered");
    token_plan = '{MARKER, SECTOR};
    hold_until(1'b1, 1'b1, 40'h1);
    fab_reset(6);
    ready_percent = 70;
    wait_drained("fab reset on a marker");

    $display("fab reset with a drop offered");
    token_plan = '{DROP, SECTOR};
    hold_until(1'b1, 1'b1, 40'h0);
    fab_reset(5);
    ready_percent = 70;
    wait_drained("fab reset on a drop");

    $display("fab reset with the sector's last beat still in the FIFO");
    token_plan = '{SECTOR, DROP, SECTOR};
    hold_at_beat(BEATS - 4);
    fab_reset(4);
    ready_percent = 70;
    wait_drained("fab reset with the last beat queued");

    $display("fab reset with the sector's last beat in the handover slot");
    token_plan = '{SECTOR, MARKER};
    hold_at_beat(BEATS - 2);
    fab_reset(5);
    ready_percent = 70;
    wait_drained("fab reset with the last beat in the slot");

    $display("fab reset with no item open");
    fab_reset(4);
    token_plan = '{SECTOR};
    wait_drained("fab reset between items");

    $display("fab reset with beat 0 of a sector offered");
    token_plan = '{SECTOR, DROP};
    hold_at_beat(0);
    fab_reset(4);
    ready_percent = 70;
    wait_drained("fab reset on beat 0");

    $display("fab reset right after a sector starts");
    token_plan = '{SECTOR, MARKER};
    wait_beat(1);
    fab_reset(4);
    wait_drained("fab reset after the first beat");

    // Read the store slowly, so that the FIFO entry of the drop beat is not yet
    // written again when the cut comes. The reader must still be abandoned.
    $display("fab reset early in a slowly read sector after a drop beat");
    begin
      int abandons_before;
      store_ready_percent = 3;
      ready_percent = 100;
      token_plan = '{DROP, SECTOR, MARKER};
      wait_beat(1);
      abandons_before = abandons;
      fab_reset(4);
      store_ready_percent = 85;
      repeat (100) @(posedge fab_clk);
      if (abandons != abandons_before + 1) begin
        fail($sformatf("sector cut at beat 1 gave %0d store reader abandons, expected 1", abandons - abandons_before));
      end
      ready_percent = 70;
      wait_drained("fab reset early in a slow sector");
    end

    // Repeat the cut after drop runs of one to six beats. Each entry of the beat
    // FIFO then in turn holds a drop beat that has already left, and a beat that
    // has left must never keep the reader from being abandoned.
    $display("fab reset early in a slowly read sector after drop runs of 1 to 6 beats");
    for (int run = 1; run <= 6; run++) begin
      int abandons_before;
      store_ready_percent = 3;
      ready_percent = 100;
      token_plan.delete();
      repeat (run) token_plan.push_back(DROP);
      token_plan.push_back(SECTOR);
      token_plan.push_back(MARKER);
      wait_beat(1);
      abandons_before = abandons;
      fab_reset(4);
      store_ready_percent = 85;
      repeat (100) @(posedge fab_clk);
      if (abandons != abandons_before + 1) begin
        fail($sformatf("sector cut at beat 1 after a drop run of %0d gave %0d store reader abandons, expected 1",
                       run, abandons - abandons_before));
      end
      ready_percent = 70;
      wait_drained($sformatf("fab reset early in a slow sector, drop run of %0d", run));
    end

    $display("det reset with a beat of a sector offered");
    token_plan = '{SECTOR, SECTOR};
    wait_beat(800);
    ready_percent = 0;
    repeat (5) @(posedge fab_clk);
    det_reset(7, '{SECTOR, DROP}, 1'b1);
    ready_percent = 70;
    wait_drained("det reset on an offered beat");

    $display("det reset with the register empty in mid-sector");
    token_plan = '{SECTOR, SECTOR};
    wait_beat(2000);
    while (llr_valid) begin
      @(posedge fab_clk);
      #1.0;
    end
    det_reset(5, '{MARKER, SECTOR}, 1'b0);
    wait_drained("det reset with the register empty");

    $display("det reset with the last beat offered");
    token_plan = '{SECTOR, SECTOR};
    hold_until(1'b1, 1'b0, 40'h0);
    det_reset(6, '{SECTOR}, 1'b0);
    ready_percent = 70;
    wait_drained("det reset on a last beat");

    $display("det reset between fab_clk edges with a beat offered");
    token_plan = '{SECTOR, MARKER};
    wait_beat(3000);
    ready_percent = 0;
    repeat (5) @(posedge fab_clk);
    det_reset(4, '{DROP, SECTOR}, 1'b0);
    ready_percent = 70;
    wait_drained("det reset between edges");

    $display("det reset on a fab_clk edge in mid-sector with random ready");
    token_plan = '{SECTOR};
    wait_beat(1234);
    det_reset(8, '{SECTOR}, 1'b1);
    wait_drained("det reset on an edge");

    $display("commands: %0d accepted, %0d in the first cycle after a reset; %0d abandons for %0d cuts",
             commands_accepted, commands_first_cycle, abandons, cuts_expected);
    $display("fab reset reactions: %0d replacements, %0d cut in the slot, %0d cut from the FIFO, %0d cut at the reader",
             reacted_replace, reacted_slot, reacted_fifo, reacted_reader);
    finish_bench();
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
