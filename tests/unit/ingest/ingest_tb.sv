// Ingest unit testbench

`timescale 1ns/10fs

module ingest_tb;
  import itd_pkg::*;

  localparam int EXPECT_SECTOR = 0;
  localparam int EXPECT_CUT = 1;
  localparam int EXPECT_DROP = 2;
  localparam int EXPECT_MARKER = 3;
  localparam int EXPECT_RESET = 4;
  localparam int EXPECT_FLUSH_CUT = 5;

  // read the run options
  real quiet_before = 10.0;
  real quiet_after = 0.0;
  real input_delay = 0.06;
  real adc_phase = 0.37;
  int  parser_delay = 0;
  real det_recovery = 35.0;
  real adc_recovery = 15.0;

  initial begin
    if ($value$plusargs("quiet_before=%f", quiet_before)) begin end
    if ($value$plusargs("quiet_after=%f", quiet_after)) begin end
    if ($value$plusargs("input_delay=%f", input_delay)) begin end
    if ($value$plusargs("adc_phase=%f", adc_phase)) begin end
    if ($value$plusargs("parser_delay=%d", parser_delay)) begin end
    if ($value$plusargs("det_recovery=%f", det_recovery)) begin end
    if ($value$plusargs("adc_recovery=%f", adc_recovery)) begin end
  end

  // generate the clocks
  logic det_clk = 1'b0;
  logic adc_clk = 1'b0;
  int   det_cycle = 0;

  initial begin
    forever #0.5 det_clk = ~det_clk;
  end

  initial begin
    #(adc_phase);
    forever #1.14285 adc_clk = ~adc_clk;
  end

  // count det edges; even ones are fab_clk edges, edge e rises at e - 0.5 ns
  always @(posedge det_clk) begin
    det_cycle = det_cycle + 1;
  end

  task automatic next_det_edge();
    @(posedge det_clk);
    #0.01;
  endtask

  // synchronize the resets as the top does
  logic adc_rst_n = 1'b0;
  logic det_rst_n = 1'b0;
  logic adc_rst;
  logic det_rst;

  reset_sync u_adc_reset_sync (
    .clk(adc_clk),
    .rst_n_in(adc_rst_n),
    .rst(adc_rst)
  );

  reset_sync u_det_reset_sync (
    .clk(det_clk),
    .rst_n_in(det_rst_n),
    .rst(det_rst)
  );

  // drive the ports
  logic [23:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        resync_toggle = 1'b0;
  logic [19:0] cfg_taps = {5'd2, 5'd8, 5'd12, 5'd4};
  logic [2:0]  cfg_spacing = 3'd2;
  logic        cfg_two_iter = 1'b1;

  logic        buf_wr_valid;
  logic        buf_wr_group;
  logic [12:0] buf_wr_word;
  logic [35:0] buf_wr_data;
  logic [1:0]  group_free;
  logic        fill_start;
  logic        fill_done;
  logic        fill_cut;
  logic        fill_group;
  logic [19:0] fill_taps;
  logic [2:0]  fill_spacing;
  logic        fill_two_iter;
  logic        token_valid;
  logic [1:0]  token_kind;

  ingest u_dut (
    .adc_clk(adc_clk),
    .adc_rst(adc_rst),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .det_clk(det_clk),
    .det_rst(det_rst),
    .resync_toggle(resync_toggle),
    .cfg_taps(cfg_taps),
    .cfg_spacing(cfg_spacing),
    .cfg_two_iter(cfg_two_iter),
    .buf_wr_valid(buf_wr_valid),
    .buf_wr_group(buf_wr_group),
    .buf_wr_word(buf_wr_word),
    .buf_wr_data(buf_wr_data),
    .group_free(group_free),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .fill_cut(fill_cut),
    .fill_group(fill_group),
    .fill_taps(fill_taps),
    .fill_spacing(fill_spacing),
    .fill_two_iter(fill_two_iter),
    .token_valid(token_valid),
    .token_kind(token_kind)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0.1f ns: FAIL %s", $realtime, text);
  endtask

  // make the stimulus words
  function automatic logic [23:0] word_value(input int label, input int index);
    logic [31:0] mixed;
    mixed = (32'(label) * 32'd9216 + 32'(index)) * 32'h9E3779B1;
    return mixed[31:8];
  endfunction

  function automatic logic [35:0] buffer_value(input int label, input int word);
    logic [23:0] first;
    logic [23:0] second;
    int          triple;
    triple = 3 * (word / 2);
    if (word % 2 == 0) begin
      first = word_value(label, triple);
      second = word_value(label, triple + 1);
      return {second[11:0], first};
    end else begin
      first = word_value(label, triple + 1);
      second = word_value(label, triple + 2);
      return {second, first[23:12]};
    end
  endfunction

  // stand in for the sample buffer's group handshake
  int group_phase [2];
  int group_timer [2];
  int detect_cycles = 3000;
  logic [1:0] free_stage;

  always @(posedge det_clk) begin
    if (det_rst) begin
      group_phase[0] = 0;
      group_phase[1] = 0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        if (group_phase[group] == 2) begin
          group_timer[group] = group_timer[group] - 1;
          if (group_timer[group] == 0)
            group_phase[group] = 0;
        end
      end
      if (fill_start) begin
        if (group_phase[fill_group] != 0)
          fail($sformatf("fill_start claims group %0d, which is not free", fill_group));
        group_phase[fill_group] = 1;
      end
      if (fill_cut) begin
        if (group_phase[fill_group] != 1)
          fail("fill_cut for a group that is not filling");
        group_phase[fill_group] = 0;
      end
      if (fill_done) begin
        if (group_phase[fill_group] != 1)
          fail("fill_done for a group that is not filling");
        group_phase[fill_group] = 2;
        group_timer[fill_group] = detect_cycles;
      end
    end
    free_stage <= {group_phase[1] == 0, group_phase[0] == 0};
    group_free <= free_stage;
  end

  // hold the expected events in stream order
  int expect_kind [$];
  int expect_label [$];
  int fill_kind [$];
  int fill_label [$];
  logic [23:0] fill_config [$];

  task automatic expect_event(input int kind, input int label);
    if (kind != EXPECT_RESET) begin
      expect_kind.push_back(kind);
      expect_label.push_back(label);
    end
    if (kind == EXPECT_SECTOR || kind == EXPECT_CUT || kind == EXPECT_FLUSH_CUT || kind == EXPECT_RESET) begin
      fill_kind.push_back(kind);
      fill_label.push_back(label);
      fill_config.push_back({cfg_two_iter, cfg_spacing, cfg_taps});
    end
  endtask

  // see that no control output is unknown once the det reset has acted
  int det_cycles_out_of_reset = 0;

  always @(posedge det_clk) begin
    det_cycles_out_of_reset = det_rst ? 0 : det_cycles_out_of_reset + 1;
    if (det_cycles_out_of_reset > 0 && $isunknown({buf_wr_valid, fill_start, fill_done, fill_cut, fill_group,
                                                   token_valid, token_kind}))
      fail("a control output is unknown");
  end

  // check tokens against the expected stream
  int tokens_seen = 0;

  always @(posedge det_clk) begin
    if (!det_rst && token_valid) begin
      int kind;
      tokens_seen++;
      if (expect_kind.size() == 0) begin
        fail($sformatf("unexpected token of kind %0d", token_kind));
      end else begin
        kind = expect_kind.pop_front();
        void'(expect_label.pop_front());
        case (kind)
          EXPECT_SECTOR:
            if (token_kind != TOKEN_SECTOR)
              fail($sformatf("token kind %0d, expected a sector", token_kind));
          EXPECT_MARKER:
            if (token_kind != TOKEN_MARKER || fill_cut)
              fail($sformatf("token kind %0d with fill_cut %b, expected a marker", token_kind, fill_cut));
          EXPECT_CUT:
            if (token_kind != TOKEN_CUT || !fill_cut)
              fail($sformatf("token kind %0d with fill_cut %b, expected a cut by resync", token_kind, fill_cut));
          EXPECT_FLUSH_CUT:
            if (token_kind != TOKEN_DROP || !fill_cut)
              fail($sformatf("token kind %0d with fill_cut %b, expected a cut by flush", token_kind, fill_cut));
          default:
            if (token_kind != TOKEN_DROP || fill_cut)
              fail($sformatf("token kind %0d with fill_cut %b, expected a drop", token_kind, fill_cut));
        endcase
      end
    end
  end

  // check each fill word by word
  int   current_kind = -1;
  int   current_label = 0;
  logic current_group = 1'b0;
  int   next_word = 0;
  int   sectors_checked = 0;

  always @(posedge det_clk) begin
    if (det_rst) begin
      if (current_kind == EXPECT_RESET)
        current_kind = -1;
      else if (current_kind >= 0)
        fail("det reset ended a fill that was expected to finish");
    end else begin
      if (buf_wr_valid) begin
        if (current_kind < 0)
          fail("buffer write outside a fill");
        else if (buf_wr_group != current_group)
          fail("buffer write to the wrong group");
        else if (buf_wr_word != 13'(next_word))
          fail($sformatf("buffer word %0d, expected %0d", buf_wr_word, next_word));
        else if (buf_wr_data != buffer_value(current_label, next_word))
          fail($sformatf("sector %0d word %0d data %h, expected %h", current_label, next_word,
                         buf_wr_data, buffer_value(current_label, next_word)));
        next_word++;
      end
      if (fill_start) begin
        logic [23:0] config_expected;
        if (current_kind >= 0)
          fail("fill_start during a fill");
        if (fill_kind.size() == 0) begin
          fail("unexpected fill_start");
        end else begin
          current_kind = fill_kind.pop_front();
          current_label = fill_label.pop_front();
          config_expected = fill_config.pop_front();
          current_group = fill_group;
          next_word = 0;
          if ({fill_two_iter, fill_spacing, fill_taps} != config_expected)
            fail($sformatf("sector %0d captured configuration %h, expected %h", current_label,
                           {fill_two_iter, fill_spacing, fill_taps}, config_expected));
        end
      end
      if (fill_done) begin
        if (current_kind != EXPECT_SECTOR)
          fail("fill_done for a fill that was expected to be cut");
        else if (next_word != BUFFER_WORDS)
          fail($sformatf("fill_done after %0d words", next_word));
        else
          sectors_checked++;
        current_kind = -1;
      end
      if (fill_cut) begin
        if (current_kind != EXPECT_CUT && current_kind != EXPECT_FLUSH_CUT)
          fail("fill_cut for a fill that was expected to finish");
        current_kind = -1;
      end
    end
  end

  // drive one adc_clk cycle
  task automatic adc_cycle(input logic valid, input logic [23:0] data);
    @(posedge adc_clk);
    #(input_delay);
    adc_valid = valid;
    adc_data = valid ? data : 24'h0;
  endtask

  task automatic adc_idle(input int cycles);
    repeat (cycles) adc_cycle(1'b0, 24'h0);
  endtask

  // send words of a sector, with idle cycles when asked
  task automatic send_words(input int label, input int first, input int count, input int gap_percent);
    for (int index = first; index < first + count; index++) begin
      while ($urandom_range(99) < gap_percent)
        adc_cycle(1'b0, 24'h0);
      adc_cycle(1'b1, word_value(label, index));
    end
  endtask

  // toggle the resync register as the command parser does, at a fab edge
  task automatic resync_at(input int fab_edge);
    if (det_cycle > fab_edge + 2 * parser_delay)
      fail("resync planned for an edge already past");
    while (det_cycle < fab_edge + 2 * parser_delay)
      next_det_edge();
    #0.04;
    resync_toggle = ~resync_toggle;
  endtask

  function automatic real edge_time(input int cycle);
    return real'(cycle) - 0.5;
  endfunction

  // plan the next fab edge at least some time ahead
  function automatic int fab_edge_after(input real delay);
    int cycle;
    cycle = det_cycle + int'(delay) + 2;
    if (cycle % 2 == 1)
      cycle++;
    return cycle;
  endfunction

  // Cut a partial sector with a resync, at the limits of the quiet window:
  // the last old word and the first new word sit as close to the accepting
  // edge as the window allows.
  real closest_before = 100.0;
  real closest_after = 100.0;

  // Old words, when asked for, run right up to the start of the window; the
  // new sector's first word comes at its end.
  task automatic resync_between(input int old_label, input int old_first, input logic send_old,
                                input int new_label, input int new_count);
    int  accept_edge;
    real accept_time;
    real last_sampled;
    int  sent;
    accept_edge = fab_edge_after(4.0 * 2.2857 + quiet_before + input_delay);
    accept_time = edge_time(accept_edge);
    fork
      resync_at(accept_edge);
    join_none
    sent = 0;
    forever begin
      @(posedge adc_clk);
      if (send_old && $realtime + 2.2857 + input_delay <= accept_time - quiet_before) begin
        #(input_delay);
        adc_valid = 1'b1;
        adc_data = word_value(old_label, old_first + sent);
        last_sampled = $realtime - input_delay + 2.2857;
        sent++;
      end else if ($realtime + input_delay >= accept_time + quiet_after) begin
        break;
      end else begin
        #(input_delay);
        adc_valid = 1'b0;
      end
    end
    if (send_old && sent == 0)
      fail("no old word fitted before the quiet window");
    #(input_delay);
    adc_valid = 1'b1;
    adc_data = word_value(new_label, 0);
    if (send_old)
      closest_before = (accept_time - last_sampled < closest_before) ? accept_time - last_sampled : closest_before;
    closest_after = ($realtime - input_delay + 2.2857 - accept_time < closest_after)
                  ? $realtime - input_delay + 2.2857 - accept_time : closest_after;
    send_words(new_label, 1, new_count - 1, 0);
  endtask

  // change the configuration registers at a fab edge some time from now
  task automatic change_config(input int delay, input logic [19:0] taps, input logic [2:0] spacing,
                               input logic two_iter);
    repeat (delay) next_det_edge();
    if (det_cycle % 2 == 1)
      next_det_edge();
    #0.04;
    cfg_taps = taps;
    cfg_spacing = spacing;
    cfg_two_iter = two_iter;
  endtask

  // plain resync with adc_valid low around it
  task automatic resync_quiet();
    int accept_edge;
    adc_valid = 1'b0;
    accept_edge = fab_edge_after(quiet_before + 4.0);
    resync_at(accept_edge);
    adc_idle(2);
  endtask

  // Wait until a word driven now is sampled no earlier than the given time
  // after a reset input rises.
  task automatic wait_recovery(input real release_time, input real recovery);
    do
      adc_cycle(1'b0, 24'h0);
    while ($realtime - input_delay + 2.0 * 2.2857 < release_time + recovery);
  endtask

  // run the scenario
  initial begin
    real release_time;
    $display("ingest_tb: quiet window %0.2f ns before, %0.2f ns after, input delay %0.2f ns, parser delay %0d",
             quiet_before, quiet_after, input_delay, parser_delay);

    // reset both domains
    adc_idle(6);
    @(posedge det_clk);
    adc_rst_n = 1'b1;
    det_rst_n = 1'b1;
    adc_idle(20);

    // start the stream
    $display("%0.1f ns: resync and two sectors", $realtime);
    expect_event(EXPECT_MARKER, 0);
    resync_quiet();
    expect_event(EXPECT_SECTOR, 1);
    fork
      change_config(12000, {5'd1, 5'd30, 5'd7, 5'd3}, 3'd5, 1'b1);
    join_none
    send_words(1, 0, ADC_WORDS, 30);
    expect_event(EXPECT_SECTOR, 2);
    fork
      change_config(9000, {5'd1, 5'd30, 5'd7, 5'd3}, 3'd5, 1'b0);
    join_none
    send_words(2, 0, ADC_WORDS, 5);

    // keep both groups busy so one sector is dropped
    $display("%0.1f ns: dropped sector", $realtime);
    adc_idle(4000);
    detect_cycles = 30000;
    expect_event(EXPECT_SECTOR, 3);
    send_words(3, 0, ADC_WORDS, 0);
    expect_event(EXPECT_SECTOR, 4);
    send_words(4, 0, ADC_WORDS, 0);
    expect_event(EXPECT_DROP, 5);
    send_words(5, 0, 4500, 0);
    $display("%0.1f ns: resync during the dropped sector", $realtime);
    expect_event(EXPECT_MARKER, 0);
    expect_event(EXPECT_SECTOR, 6);
    resync_between(5, 4500, 1'b1, 6, ADC_WORDS);
    detect_cycles = 2000;

    // cut a sector by resync at the quiet window limits
    // One cut token stands for the cut sector's drop beat and the resync's marker.
    $display("%0.1f ns: resync cuts a sector", $realtime);
    expect_event(EXPECT_CUT, 7);
    expect_event(EXPECT_SECTOR, 8);
    send_words(7, 0, 2990, 0);
    resync_between(7, 2990, 1'b1, 8, ADC_WORDS);

    // repeat the cut at every phase of the fab and adc edges
    $display("%0.1f ns: resync at the quiet window limits, 16 phases", $realtime);
    expect_event(EXPECT_CUT, 100);
    send_words(100, 0, 30, 0);
    for (int round = 0; round < 16; round++) begin
      if (round < 15) begin
        expect_event(EXPECT_CUT, 101 + round);
        resync_between(100 + round, 30, 1'b1, 101 + round, 30);
      end else begin
        expect_event(EXPECT_SECTOR, 101 + round);
        resync_between(100 + round, 30, 1'b1, 101 + round, ADC_WORDS);
      end
      repeat (round % 8) adc_cycle(1'b0, 24'h0);
    end
    $display("ingest_tb: closest words to the accepting edge: %0.2f ns before, %0.2f ns after (sampling edges)",
             closest_before, closest_after);

    // resync between sectors
    $display("%0.1f ns: resync between sectors", $realtime);
    expect_event(EXPECT_MARKER, 0);
    expect_event(EXPECT_SECTOR, 9);
    resync_between(8, ADC_WORDS, 1'b0, 9, ADC_WORDS);

    // cut a sector by adc reset, with words through and right after the reset
    $display("%0.1f ns: adc reset in mid-sector", $realtime);
    expect_event(EXPECT_FLUSH_CUT, 10);
    send_words(10, 0, 2000, 0);
    fork
      send_words(10, 2000, 100, 0);
      begin
        repeat (3) @(posedge adc_clk);
        #0.3;
        adc_rst_n = 1'b0;
        repeat (5) @(posedge adc_clk);
        #0.3;
        adc_rst_n = 1'b1;
      end
    join
    adc_idle(30);
    expect_event(EXPECT_MARKER, 0);
    expect_event(EXPECT_SECTOR, 11);
    resync_quiet();
    adc_idle(8);
    send_words(11, 0, ADC_WORDS, 10);

    // cut a sector by det reset, with words through and right after the reset
    $display("%0.1f ns: det reset in mid-sector", $realtime);
    expect_event(EXPECT_RESET, 12);
    send_words(12, 0, 2000, 0);
    fork
      send_words(12, 2000, 100, 0);
      begin
        @(posedge det_clk);
        #0.2;
        det_rst_n = 1'b0;
        repeat (4) @(posedge det_clk);
        #0.2;
        det_rst_n = 1'b1;
      end
    join
    adc_idle(30);
    expect_event(EXPECT_MARKER, 0);
    expect_event(EXPECT_SECTOR, 13);
    resync_quiet();
    send_words(13, 0, ADC_WORDS, 0);

    // resync in the first fab cycle after det reset, the sector after the flush
    $display("%0.1f ns: resync right after det reset", $realtime);
    adc_idle(10);
    @(posedge det_clk);
    #0.2;
    det_rst_n = 1'b0;
    repeat (4) @(posedge det_clk);
    #0.2;
    det_rst_n = 1'b1;
    release_time = $realtime;
    next_det_edge();
    while (det_rst || det_cycle % 2 == 1)
      next_det_edge();
    expect_event(EXPECT_MARKER, 0);
    expect_event(EXPECT_SECTOR, 14);
    resync_at(det_cycle);
    wait_recovery(release_time, det_recovery);
    send_words(14, 0, ADC_WORDS, 0);

    // resync while the adc reset's flush runs
    $display("%0.1f ns: resync during an adc reset", $realtime);
    adc_idle(10);
    adc_rst_n = 1'b0;
    adc_idle(8);
    expect_event(EXPECT_MARKER, 0);
    expect_event(EXPECT_SECTOR, 15);
    resync_at(fab_edge_after(0.0));
    adc_idle(2);
    adc_rst_n = 1'b1;
    release_time = $realtime;
    wait_recovery(release_time, adc_recovery);
    send_words(15, 0, ADC_WORDS, 0);

    // let the last fill finish
    adc_idle(200);
    if (expect_kind.size() != 0)
      fail($sformatf("%0d expected tokens never came", expect_kind.size()));
    if (fill_kind.size() != 0 || current_kind >= 0)
      fail("an expected fill never finished");
    $display("ingest_tb: %0d sectors checked word by word, %0d tokens, %0d errors", sectors_checked,
             tokens_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("ingest_tb: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $error("ingest_tb: watchdog");
    $finish;
  end

endmodule
