// Sample buffer unit testbench

`timescale 1ns/1ps

module sample_buffer_tb #(
  parameter int NUM_ENGINES = 4
);
  import itd_pkg::*;
  import sample_bench_pkg::*;

  // generate the clock and the reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  initial begin
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  // drive the write port as the ingest does
  logic        buf_wr_valid = 1'b0;
  logic        buf_wr_group = 1'b0;
  logic [12:0] buf_wr_word = '0;
  logic [35:0] buf_wr_data = '0;
  logic [1:0]  group_free;
  logic        fill_start = 1'b0;
  logic        fill_done = 1'b0;
  logic        fill_cut = 1'b0;
  logic        fill_group = 1'b0;
  logic [19:0] fill_taps = '0;
  logic [2:0]  fill_spacing = '0;
  logic        fill_two_iter = 1'b0;

  logic [NUM_ENGINES-1:0]        rd_valid;
  logic [NUM_ENGINES-1:0]        rd_group;
  logic [NUM_ENGINES-1:0][12:0]  rd_word;
  logic [NUM_ENGINES-1:0]        rd_ready;
  logic [NUM_ENGINES-1:0]        rd_data_valid;
  logic [NUM_ENGINES-1:0][35:0]  rd_data;
  logic [NUM_ENGINES-1:0]        win_valid;
  logic [NUM_ENGINES-1:0]        win_ready;
  window_cmd_t [NUM_ENGINES-1:0] win_cmd;
  logic [NUM_ENGINES-1:0]        win_done;

  logic              sm_pass1_start;
  logic              sm_pass2_start;
  logic [2:0]        sm_spacing;
  logic [10:0]       sm_next_window;
  logic              sm_pass1_done;
  logic              sm_pass2_done;
  logic [11:0]       sm_est_count;
  logic [10:0]       sm_est_index;
  logic signed [5:0] sm_est_value;
  logic signed [5:0] sm_last_est;

  sample_buffer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dut (
    .clk(clk),
    .rst(rst),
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
    .rd_valid(rd_valid),
    .rd_group(rd_group),
    .rd_word(rd_word),
    .rd_ready(rd_ready),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_cmd(win_cmd),
    .win_done(win_done),
    .sm_pass1_start(sm_pass1_start),
    .sm_pass2_start(sm_pass2_start),
    .sm_spacing(sm_spacing),
    .sm_next_window(sm_next_window),
    .sm_pass1_done(sm_pass1_done),
    .sm_pass2_done(sm_pass2_done),
    .sm_est_count(sm_est_count),
    .sm_est_index(sm_est_index),
    .sm_est_value(sm_est_value),
    .sm_last_est(sm_last_est)
  );

  // behavioural engines and smoother
  int                            group_label [2];
  logic [NUM_ENGINES-1:0]        accepted;
  window_cmd_t [NUM_ENGINES-1:0] accepted_cmd;
  logic [NUM_ENGINES-1:0]        finished;
  window_cmd_t [NUM_ENGINES-1:0] finished_cmd;
  int                            engine_errors [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        stats_finished;
  int                            engine_grants [NUM_ENGINES];
  int                            engine_stalls [NUM_ENGINES];
  int                            smoother_errors;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    engine_model u_engine (
      .clk(clk),
      .rst(rst),
      .win_valid(win_valid[engine]),
      .win_ready(win_ready[engine]),
      .win_cmd(win_cmd[engine]),
      .win_done(win_done[engine]),
      .rd_valid(rd_valid[engine]),
      .rd_group(rd_group[engine]),
      .rd_word(rd_word[engine]),
      .rd_ready(rd_ready[engine]),
      .rd_data_valid(rd_data_valid[engine]),
      .rd_data(rd_data[engine]),
      .label_a(group_label[0]),
      .label_b(group_label[1]),
      .accepted(accepted[engine]),
      .accepted_cmd(accepted_cmd[engine]),
      .finished(finished[engine]),
      .finished_cmd(finished_cmd[engine]),
      .errors(engine_errors[engine]),
      .grants(engine_grants[engine]),
      .stall_cycles(engine_stalls[engine])
    );

    assign stats_finished[engine] = finished[engine] & finished_cmd[engine].stats;
  end

  smoother_model #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_smoother (
    .clk(clk),
    .rst(rst),
    .stats_finished(stats_finished),
    .pass1_start(sm_pass1_start),
    .pass2_start(sm_pass2_start),
    .spacing(sm_spacing),
    .next_window(sm_next_window),
    .pass1_done(sm_pass1_done),
    .pass2_done(sm_pass2_done),
    .est_count(sm_est_count),
    .est_index(sm_est_index),
    .est_value(sm_est_value),
    .last_est(sm_last_est),
    .errors(smoother_errors)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t: FAIL %s", $time, text);
  endtask

  // predict the commands of each detected sector, engine by engine
  // The queue arrays have eight entries whatever the engine count, because
  // the release of Verilator in use merges the queues of an array whose size
  // is not a power of two.
  window_cmd_t       expected [8][$];
  int                expected_label [8][$];
  logic              expected_second [8][$];
  logic signed [5:0] carried = '0;
  int                detected = 0;
  int                second_passes = 0;

  task automatic predict_sector(input int label, input logic group, input logic [19:0] taps,
                                input int spacing, input logic two_iter);
    window_cmd_t command;
    logic [1:0]  tag;
    int          engine;
    tag = 2'(detected);
    detected++;
    for (int index = 0; index < 1152; index++) begin
      command.window = 11'(two_iter ? 1151 - index : index);
      command.group = group;
      command.write_llr = ~two_iter;
      command.stats = two_iter;
      command.llr_sector = tag;
      command.first = (command.window == 0);
      command.last = (command.window == 1151);
      command.taps = taps;
      command.d_prev = carried;
      command.d_cur = carried;
      command.d_next = carried;
      engine = index % NUM_ENGINES;
      expected[engine].push_back(command);
      expected_label[engine].push_back(label);
      expected_second[engine].push_back(1'b0);
    end
    if (two_iter) begin
      for (int window = 0; window < 1152; window++) begin
        command.window = 11'(window);
        command.write_llr = 1'b1;
        command.stats = 1'b0;
        command.first = (window == 0);
        command.last = (window == 1151);
        command.d_prev = estimate(second_passes, (window == 0) ? 0 : window - 1, spacing);
        command.d_cur = estimate(second_passes, window, spacing);
        command.d_next = estimate(second_passes, (window == 1151) ? 1151 : window + 1, spacing);
        engine = window % NUM_ENGINES;
        expected[engine].push_back(command);
        expected_label[engine].push_back(label);
        expected_second[engine].push_back(1'b1);
      end
      carried = estimate(second_passes, 1151, spacing);
      second_passes++;
    end
  endtask

  // check every accepted command, and the estimates it needed
  int  commands_checked = 0;
  int  windows_done [2];
  int  windows_total [2];
  longint sector_begin [int];
  longint sector_end [int];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_check
    always @(posedge clk) begin
      if (!rst && accepted[engine]) begin
        window_cmd_t want;
        int          label;
        if (expected[engine].size() == 0) begin
          fail($sformatf("engine %0d got an unexpected command for window %0d", engine,
                         accepted_cmd[engine].window));
        end else begin
          want = expected[engine].pop_front();
          label = expected_label[engine].pop_front();
          if (accepted_cmd[engine] != want)
            fail($sformatf("engine %0d command %h, expected %h", engine, accepted_cmd[engine], want));
          if (expected_second[engine].pop_front()
              && int'(sm_est_count) <= ((want.window == 1151) ? 1151 : int'(want.window) + 1))
            fail($sformatf("window %0d started with %0d estimates", want.window, sm_est_count));
          if (!sector_begin.exists(label))
            sector_begin[label] = cycle;
          commands_checked++;
        end
      end
      if (!rst && finished[engine]) begin
        windows_done[finished_cmd[engine].group]++;
        sector_end[group_label[finished_cmd[engine].group]] = cycle;
      end
    end
  end

  // see that reads reach only detecting groups and groups free only when done
  int   filling = -1;
  logic free_before [2];

  always @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      if (!rst && rd_valid[engine] && rd_ready[engine] && filling == int'(rd_group[engine]))
        fail($sformatf("engine %0d reads group %0d while it fills", engine, rd_group[engine]));
    for (int group = 0; group < 2; group++) begin
      if (!rst && group_free[group] && !free_before[group] && windows_total[group] != 0) begin
        if (windows_done[group] != windows_total[group])
          fail($sformatf("group %0d freed after %0d of %0d windows", group, windows_done[group],
                         windows_total[group]));
        windows_total[group] = 0;
        windows_done[group] = 0;
      end
      free_before[group] = group_free[group];
    end
  end

  // see that no control output is unknown once the reset has acted
  always @(posedge clk) begin
    if (!rst && $isunknown({group_free, rd_ready, rd_data_valid, win_valid, sm_pass1_start, sm_pass2_start}))
      fail("a control output is unknown");
  end

  // see that each macro serves waiting engines in turn
  // A waiting request sees at most one grant to each other engine on its macro.
  int passed_over [NUM_ENGINES];
  int longest_wait = 0;

  always @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (rst || !rd_valid[engine] || rd_ready[engine]) begin
        passed_over[engine] = 0;
      end else begin
        for (int other = 0; other < NUM_ENGINES; other++) begin
          if (other != engine && rd_valid[other] && rd_ready[other] && rd_group[other] == rd_group[engine]
              && rd_word[other] % 3 == rd_word[engine] % 3)
            passed_over[engine]++;
        end
        longest_wait = (passed_over[engine] > longest_wait) ? passed_over[engine] : longest_wait;
        if (passed_over[engine] > NUM_ENGINES - 1)
          fail($sformatf("engine %0d passed over %0d times", engine, passed_over[engine]));
      end
    end
  end

  // write one sector into a free group, or cut it after some words
  task automatic fill_sector(input int label, input logic [19:0] taps, input int spacing,
                             input logic two_iter, input int gap_percent, input int cut_after);
    logic group;
    do
      @(posedge clk);
    while (group_free == 2'b00);
    group = group_free[0] ? 1'b0 : 1'b1;
    #0.1;
    fill_start = 1'b1;
    fill_group = group;
    fill_taps = taps;
    fill_spacing = 3'(spacing);
    fill_two_iter = two_iter;
    group_label[group] = label;
    filling = group;
    @(posedge clk);
    #0.1;
    fill_start = 1'b0;
    for (int word = 0; word < 6144; word++) begin
      while ($urandom_range(99) < gap_percent) begin
        buf_wr_valid = 1'b0;
        fill_done = 1'b0;
        @(posedge clk);
        #0.1;
      end
      buf_wr_valid = 1'b1;
      buf_wr_group = group;
      buf_wr_word = 13'(word);
      buf_wr_data = pattern(label, word);
      fill_done = (word == 6143);
      if (word == cut_after) begin
        buf_wr_valid = 1'b0;
        fill_cut = 1'b1;
        @(posedge clk);
        #0.1;
        fill_cut = 1'b0;
        filling = -1;
        $display("%0t: sector %0d cut after %0d words in group %0d", $time, label, word, group);
        return;
      end
      @(posedge clk);
      #0.1;
    end
    buf_wr_valid = 1'b0;
    fill_done = 1'b0;
    filling = -1;
    windows_total[group] = two_iter ? 2304 : 1152;
    windows_done[group] = 0;
    predict_sector(label, group, taps, spacing, two_iter);
    $display("%0t: sector %0d full in group %0d, %0d iterations", $time, label, group, two_iter ? 2 : 1);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = (win_valid == '0 && rd_valid == '0 && group_free == 2'b11) ? quiet + 1 : 0;
    end
  endtask

  task automatic report_sectors();
    foreach (sector_begin[label])
      if (sector_end.exists(label))
        $display("sample_buffer_tb: sector %0d detected in %0d cycles, from cycle %0d to %0d", label,
                 sector_end[label] - sector_begin[label], sector_begin[label], sector_end[label]);
    sector_begin.delete();
    sector_end.delete();
  endtask

  // run the scenario
  initial begin
    repeat (10) @(posedge clk);
    #0.1;
    rst = 1'b0;

    $display("%0t: sectors of two and one iterations back to back", $time);
    fill_sector(1, {5'd2, 5'd8, 5'd12, 5'd4}, 2, 1'b1, 20, -1);
    fill_sector(2, {5'd3, 5'd9, 5'd13, 5'd5}, 3, 1'b0, 0, -1);
    fill_sector(3, {5'd4, 5'd10, 5'd14, 5'd6}, 7, 1'b1, 50, -1);
    fill_sector(4, {5'd5, 5'd11, 5'd15, 5'd7}, 1, 1'b1, 0, 3000);
    fill_sector(5, {5'd6, 5'd12, 5'd16, 5'd8}, 5, 1'b1, 0, -1);
    fill_sector(6, {5'd7, 5'd13, 5'd17, 5'd9}, 4, 1'b0, 10, -1);
    wait_idle();
    report_sectors();

    $display("%0t: det reset during detection", $time);
    fill_sector(7, {5'd8, 5'd14, 5'd18, 5'd10}, 2, 1'b1, 0, -1);
    repeat (6000) @(posedge clk);
    #0.1;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      expected[engine].delete();
      expected_label[engine].delete();
      expected_second[engine].delete();
    end
    carried = '0;
    detected = 0;
    second_passes = 0;
    windows_total[0] = 0;
    windows_total[1] = 0;
    sector_begin.delete();
    sector_end.delete();
    fill_sector(8, {5'd9, 5'd15, 5'd19, 5'd11}, 6, 1'b1, 0, -1);
    fill_sector(9, {5'd10, 5'd16, 5'd20, 5'd12}, 3, 1'b0, 0, -1);
    wait_idle();
    report_sectors();

    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      errors += engine_errors[engine];
      if (expected[engine].size() != 0)
        fail($sformatf("engine %0d never got %0d expected commands", engine, expected[engine].size()));
      $display("sample_buffer_tb: engine %0d: %0d grants, %0d cycles waiting for a grant", engine,
               engine_grants[engine], engine_stalls[engine]);
    end
    errors += smoother_errors;
    $display("sample_buffer_tb: a waiting read saw at most %0d grants to others on its macro", longest_wait);
    $display("sample_buffer_tb: %0d commands checked, %0d errors", commands_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("sample_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $error("sample_buffer_tb: watchdog");
    $finish;
  end

endmodule
