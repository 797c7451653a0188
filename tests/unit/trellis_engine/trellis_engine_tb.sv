// Trellis engine unit testbench

`timescale 1ns / 1ps

module trellis_engine_tb;
  import itd_pkg::*;

  localparam int MAX_COMMANDS = 4096;
  localparam int WATCHDOG_CYCLES = 400000;

  logic               clk;
  logic               rst;
  logic               win_valid;
  logic               win_ready;
  window_cmd_t        win_cmd;
  logic               win_done;
  logic               rd_valid;
  logic               rd_group;
  logic [12:0]        rd_word;
  logic               rd_ready;
  logic               rd_data_valid;
  logic [35:0]        rd_data;
  logic               llr_wr_valid;
  logic               llr_wr_ready;
  logic [1:0]         llr_wr_sector;
  logic [10:0]        llr_wr_window;
  logic [2:0]         llr_wr_word;
  logic [34:0]        llr_wr_data;
  logic               st_valid;
  logic               st_ready;
  logic [10:0]        st_window;
  logic signed [10:0] st_sum;

  logic [15:0]        count_file [0:0];
  logic [55:0]        commands [0:MAX_COMMANDS-1];
  logic [34:0]        expected_words [0:5*MAX_COMMANDS-1];
  logic [10:0]        expected_sums [0:MAX_COMMANDS-1];

  int unsigned        command_count;
  int unsigned        grant_percent;
  int unsigned        ready_percent;
  int unsigned        gap_percent;
  int unsigned        seed;
  int unsigned        reset_cycle;
  string              folder;
  int unsigned        cycle;
  int unsigned        sent;
  int unsigned        done_count;
  int unsigned        grants;
  int unsigned        llr_command;
  int unsigned        llr_word_index;
  int unsigned        stat_command;
  int unsigned        words_checked;
  int unsigned        sums_checked;
  int unsigned        mismatches;
  int unsigned        finish_cycle [0:MAX_COMMANDS-1];

  trellis_engine dut (
    .clk(clk),
    .rst(rst),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_cmd(win_cmd),
    .win_done(win_done),
    .rd_valid(rd_valid),
    .rd_group(rd_group),
    .rd_word(rd_word),
    .rd_ready(rd_ready),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .llr_wr_valid(llr_wr_valid),
    .llr_wr_ready(llr_wr_ready),
    .llr_wr_sector(llr_wr_sector),
    .llr_wr_window(llr_wr_window),
    .llr_wr_word(llr_wr_word),
    .llr_wr_data(llr_wr_data),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_window(st_window),
    .st_sum(st_sum)
  );

  read_port_model u_read_port (
    .clk(clk),
    .rst(rst),
    .grant_percent(grant_percent),
    .rd_valid(rd_valid),
    .rd_group(rd_group),
    .rd_word(rd_word),
    .rd_ready(rd_ready),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .grants(grants)
  );

  function automatic window_cmd_t command_of(input int unsigned index);
    return window_cmd_t'(commands[index]);
  endfunction

  function automatic logic needs_words(input int unsigned index);
    return command_of(index).write_llr;
  endfunction

  function automatic logic needs_sum(input int unsigned index);
    return command_of(index).stats;
  endfunction

  // skip to the next command that writes words, or sends a sum
  function automatic int unsigned next_writer(input int unsigned index);
    while (index < command_count && !needs_words(index)) begin
      index++;
    end
    return index;
  endfunction

  function automatic int unsigned next_sender(input int unsigned index);
    while (index < command_count && !needs_sum(index)) begin
      index++;
    end
    return index;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // read vectors and options
  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/engine";
    $readmemh({folder, "/count.hex"}, count_file);
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/llr.hex"}, expected_words);
    $readmemh({folder, "/stat.hex"}, expected_sums);
    command_count = count_file[0];
    if (!$value$plusargs("grant=%d", grant_percent)) grant_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_cycle)) reset_cycle = 0;
    void'($urandom(seed));
    $display("trellis_engine_tb: %0d commands from %0s, grant %0d%%, ready %0d%%, gap %0d%%, seed %0d, reset at %0d",
             command_count, folder, grant_percent, ready_percent, gap_percent, seed, reset_cycle);
    if (command_count == 0 || command_count > MAX_COMMANDS) begin
      $display("BENCH FAIL: bad command count %0d", command_count);
      $fatal(1);
    end
  end

  // send commands in order, with random gaps
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      sent <= 0;
    end else if (!win_valid || win_ready) begin
      if (win_valid) begin
        sent <= sent + 1;
      end
      if ((win_valid ? sent + 1 : sent) < command_count && ($urandom % 100) >= gap_percent) begin
        win_valid <= 1'b1;
        win_cmd <= command_of(win_valid ? sent + 1 : sent);
      end else begin
        win_valid <= 1'b0;
      end
    end
  end

  // apply back-pressure at random
  always_ff @(posedge clk) begin
    llr_wr_ready <= ($urandom % 100) < ready_percent;
    st_ready <= ($urandom % 100) < ready_percent;
  end

  // check LLR words in command order, word 4 first
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_command <= next_writer(0);
      llr_word_index <= 4;
      stat_command <= next_sender(0);
      words_checked <= 0;
      sums_checked <= 0;
      done_count <= 0;
      mismatches <= 0;
    end else begin
      if (llr_wr_valid && llr_wr_ready) begin
        if (llr_command >= command_count) begin
          $display("BENCH FAIL: LLR word after the last command (window %0d)", llr_wr_window);
          mismatches <= mismatches + 1;
        end else begin
          if (llr_wr_window !== command_of(llr_command).window
              || llr_wr_sector !== command_of(llr_command).llr_sector
              || llr_wr_word !== 3'(llr_word_index)
              || llr_wr_data !== expected_words[5 * llr_command + llr_word_index]) begin
            $display("BENCH FAIL: command %0d window %0d word %0d sector %0d data %09h, expected window %0d word %0d sector %0d data %09h",
                     llr_command, llr_wr_window, llr_wr_word, llr_wr_sector, llr_wr_data,
                     command_of(llr_command).window, llr_word_index,
                     command_of(llr_command).llr_sector,
                     expected_words[5 * llr_command + llr_word_index]);
            mismatches <= mismatches + 1;
          end
          words_checked <= words_checked + 1;
          if (llr_word_index == 0) begin
            finish_cycle[llr_command] <= cycle;
            llr_command <= next_writer(llr_command + 1);
            llr_word_index <= 4;
          end else begin
            llr_word_index <= llr_word_index - 1;
          end
        end
      end
      if (st_valid && st_ready) begin
        if (stat_command >= command_count) begin
          $display("BENCH FAIL: statistic after the last command (window %0d)", st_window);
          mismatches <= mismatches + 1;
        end else begin
          if (st_window !== command_of(stat_command).window
              || st_sum !== expected_sums[stat_command]) begin
            $display("BENCH FAIL: command %0d statistic window %0d sum %0d, expected window %0d sum %0d",
                     stat_command, st_window, st_sum, command_of(stat_command).window,
                     $signed(expected_sums[stat_command]));
            mismatches <= mismatches + 1;
          end
          sums_checked <= sums_checked + 1;
          if (!needs_words(stat_command)) begin
            finish_cycle[stat_command] <= cycle;
          end
          stat_command <= next_sender(stat_command + 1);
        end
      end
      if (win_done) begin
        done_count <= done_count + 1;
      end
      if (mismatches > 20) begin
        $display("BENCH FAIL: too many mismatches");
        $fatal(1);
      end
    end
  end

  // check that the read port alternates between the fetch streams
  // A stream that requests is never passed over at two port loads in a row,
  // which the engine's timing alone would not show.
  logic [1:0]  passed_over;
  int unsigned turn_errors = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      passed_over <= '0;
    end else if (dut.u_window_fetch.port_load && |dut.u_window_fetch.request_valid) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (dut.u_window_fetch.request_valid[stream] && !dut.u_window_fetch.request_issue[stream]
            && passed_over[stream]) begin
          if (turn_errors < 5)
            $display("BENCH FAIL: cycle %0d, stream %0d (1 is the window stream) passed over at two port loads in a row",
                     cycle, stream);
          turn_errors <= turn_errors + 1;
        end
        passed_over[stream] <= dut.u_window_fetch.request_valid[stream]
                               && !dut.u_window_fetch.request_issue[stream];
      end
    end
  end

  // check the window split of every command that reaches the fetch
  // Each command must arrive with its first buffer word 5w + w / 3 and the
  // phase w mod 3, in the order in which the engine accepted the commands.
  int unsigned split_windows [$];
  int unsigned split_checked = 0;
  int unsigned split_errors = 0;
  int unsigned phase_count [3] = '{0, 0, 0};
  bit          window_seen [1152];

  always @(posedge clk) begin
    int unsigned window;
    if (rst) begin
      split_windows.delete();
    end else begin
      if (dut.u_window_fetch.command_push) begin
        if (split_windows.size() == 0) begin
          $display("BENCH FAIL: cycle %0d, a command reached the fetch that the engine never accepted", cycle);
          split_errors++;
        end else begin
          window = split_windows.pop_front();
          if (dut.u_window_fetch.command_base !== 13'(5 * window + window / 3)
              || dut.u_window_fetch.command_phase !== 2'(window % 3)) begin
            if (split_errors < 5)
              $display("BENCH FAIL: window %0d split into word %0d phase %0d, expected word %0d phase %0d",
                       window, dut.u_window_fetch.command_base, dut.u_window_fetch.command_phase,
                       5 * window + window / 3, window % 3);
            split_errors++;
          end
          split_checked++;
          phase_count[window % 3]++;
          if (window < 1152) window_seen[window] = 1'b1;
        end
      end
      if (win_valid && win_ready) begin
        split_windows.push_back(int'(win_cmd.window));
      end
    end
  end

  // run, report and measure
  initial begin
    int unsigned first_steady;
    int unsigned last_steady;
    int unsigned errors;
    rst = 1'b1;
    cycle = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    while ((llr_command < command_count || stat_command < command_count)
           && cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
      cycle++;

      // reset in mid-traffic, then run every command again from the first
      if (reset_cycle != 0 && cycle == reset_cycle) begin
        $display("  cycle %0d: reset with %0d commands sent, %0d words checked",
                 cycle, sent, words_checked);
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        cycle += 4;
      end
      if (cycle % 2000 == 0) begin
        $display("  cycle %0d: %0d commands sent, %0d words and %0d sums checked",
                 cycle, sent, words_checked, sums_checked);
      end
    end
    repeat (20) @(posedge clk);
    errors = mismatches + turn_errors + split_errors;

    if (cycle >= WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles (%0d words, %0d sums checked)",
               cycle, words_checked, sums_checked);
      $fatal(1);
    end
    $display("trellis_engine_tb: window split checked on %0d commands, %0d of the 1152 windows, phases 0/1/2 %0d/%0d/%0d, %0d errors",
             split_checked, window_seen.sum() with (int'(item)), phase_count[0], phase_count[1],
             phase_count[2], split_errors);
    if (window_seen.sum() with (int'(item)) != 1152) begin
      $display("BENCH FAIL: the window split did not see every window of the sector");
      errors++;
    end
    if (done_count != command_count) begin
      $display("BENCH FAIL: %0d windows done for %0d commands", done_count, command_count);
      errors++;
    end

    // cycles per window over the last 200 commands
    first_steady = command_count - 200;
    last_steady = command_count - 1;
    $display("FIGURE window_cycles %0.2f",
             real'(finish_cycle[last_steady] - finish_cycle[first_steady])
             / real'(last_steady - first_steady));
    $display("trellis_engine_tb: %0d commands, %0d LLR words, %0d sums, %0d reads, %0d cycles, %0d mismatches, %0d port turn errors",
             command_count, words_checked, sums_checked, grants, cycle, mismatches, turn_errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
