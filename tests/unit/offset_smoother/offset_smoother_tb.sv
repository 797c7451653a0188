// Offset smoother unit testbench

`timescale 1ns/1ps

module offset_smoother_tb;

  parameter int NUM_ENGINES = 4;

  localparam int SEGMENTS = 1152;
  localparam int WORDS = 231;
  localparam int MAX_SECTORS = 16;
  localparam int RING_AHEAD = 14;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [NUM_ENGINES-1:0]       st_valid;
  logic [NUM_ENGINES-1:0]       st_ready;
  logic [NUM_ENGINES-1:0][10:0] st_window;
  logic [NUM_ENGINES-1:0][10:0] st_sum;
  logic                         pass1_start;
  logic                         pass2_start;
  logic [2:0]                   spacing;
  logic [10:0]                  next_window;
  logic                         pass1_done;
  logic                         pass2_done;
  logic [11:0]                  est_count;
  logic [10:0]                  est_index;
  logic signed [5:0]            est_value;
  logic signed [5:0]            last_est;

  offset_smoother #(
    .NUM_ENGINES(NUM_ENGINES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_window(st_window),
    .st_sum(st_sum),
    .pass1_start(pass1_start),
    .pass2_start(pass2_start),
    .spacing(spacing),
    .next_window(next_window),
    .pass1_done(pass1_done),
    .pass2_done(pass2_done),
    .est_count(est_count),
    .est_index(est_index),
    .est_value(est_value),
    .last_est(last_est)
  );

  always #0.5 clk = ~clk;

  // vectors from the model
  logic [31:0]  count_lines [0:0];
  logic [3:0]   spacing_lines [0:MAX_SECTORS-1];
  logic [10:0]  stats_lines [0:MAX_SECTORS*SEGMENTS-1];
  logic [255:0] message_lines [0:MAX_SECTORS*WORDS-1];
  logic [5:0]   estimate_lines [0:MAX_SECTORS*SEGMENTS-1];

  string cases_folder;
  int    sectors;
  int    errors = 0;
  int    seed = 1;
  int    fast_stats = 0;
  int    hold_test = 0;
  int    reset_test = 0;
  int    sector_base;
  int    message_base;
  longint cycle = 0;

  // checker state of the running sector
  int    words_written;
  int    pass1_done_count;
  int    pass2_done_count;
  bit    in_pass1;
  bit    in_pass2;
  bit    checked [0:SEGMENTS-1];
  int    gated_edges = 0;
  longint last_transfer;
  longint pass1_done_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // check every message word written in pass 1
  always @(posedge dut.u_forward_messages.clk) begin
    if (!rst && dut.u_forward_messages.ce_in && dut.u_forward_messages.we_in) begin
      int address;
      address = int'(dut.u_forward_messages.addr_in);
      if (!in_pass1) begin
        fail("message write outside pass 1");
      end else if (address != WORDS - 1 - words_written) begin
        fail($sformatf("message write to word %0d, expected %0d", address, WORDS - 1 - words_written));
      end else if (dut.u_forward_messages.wd_in !== message_lines[message_base + address]) begin
        fail($sformatf("message word %0d is %064x, expected %064x", address,
                       dut.u_forward_messages.wd_in, message_lines[message_base + address]));
      end
      words_written++;
    end
  end

  // count done pulses and hold the ring limit
  always @(posedge clk) begin
    if (!rst) begin
      if (|(st_valid & st_ready)) begin
        last_transfer <= cycle;
      end
      if (pass1_done) begin
        pass1_done_count++;
        pass1_done_cycle <= cycle;
      end
      if (pass2_done) begin
        pass2_done_count++;
      end
      if (in_pass2 && int'(est_count) > int'(next_window) + RING_AHEAD) begin
        fail($sformatf("est_count %0d runs past next_window %0d", est_count, next_window));
      end
    end
  end

  function automatic int random_gap();
    int choice;
    choice = $urandom_range(0, 9);
    if (fast_stats != 0 || choice < 3) begin
      return 0;
    end
    if (choice < 8) begin
      return $urandom_range(1, 6);
    end
    return $urandom_range(7, 40);
  endfunction

  // offer one engine's statistics, holding each until taken
  task automatic engine(input int e);
    for (int i = e; i < SEGMENTS; i += NUM_ENGINES) begin
      repeat (random_gap()) @(negedge clk);
      st_valid[e] = 1'b1;
      st_sum[e] = stats_lines[sector_base + i];
      st_window[e] = 11'(SEGMENTS - 1 - i);
      do begin
        @(posedge clk);
      end while (!st_ready[e]);
      @(negedge clk);
      st_valid[e] = 1'b0;
      st_sum[e] = 11'($urandom);
      st_window[e] = 11'($urandom);
    end
  endtask

  task automatic run_engines();
    for (int e = 0; e < NUM_ENGINES; e++) begin
      fork
        automatic int engine_number = e;
        engine(engine_number);
      join_none
    end
    wait fork;
  endtask

  // read one estimate through the ring port
  task automatic read_estimate(input int n);
    logic signed [5:0] expected;
    est_index = 11'(n);
    @(negedge clk);
    expected = estimate_lines[sector_base + n];
    if (est_value !== expected) begin
      fail($sformatf("est_%0d is %0d, expected %0d", n, est_value, expected));
    end
    checked[n] = 1'b1;
  endtask

  // hold next_window and see the ring stop at 14 ahead with the clock gated
  task automatic hold_window(input int cycles);
    int limit;
    int edges_before;
    limit = int'(next_window) + RING_AHEAD;
    if (limit > SEGMENTS) begin
      limit = SEGMENTS;
    end
    repeat (cycles) @(negedge clk);
    if (int'(est_count) != limit) begin
      fail($sformatf("held at next_window %0d: est_count %0d, expected %0d", next_window, est_count, limit));
    end
    edges_before = gated_edges;
    repeat (40) @(negedge clk);
    if (gated_edges != edges_before) begin
      fail($sformatf("clock not gated while the ring is full (%0d edges)", gated_edges - edges_before));
    end
    $display("  held next_window at %0d for %0d cycles: est_count stopped at %0d, clock gated",
             next_window, cycles + 40, est_count);
  endtask

  // dispatch windows of iteration 2 on the estimate handshake
  task automatic sequencer();
    for (int w = 0; w < SEGMENTS; w++) begin
      int needed;
      needed = (w + 2 < SEGMENTS) ? w + 2 : SEGMENTS;
      while (int'(est_count) < needed) begin
        @(negedge clk);
      end
      if (w > 0) begin
        read_estimate(w - 1);
      end
      read_estimate(w);
      if (w + 1 < SEGMENTS) begin
        read_estimate(w + 1);
      end
      if (hold_test != 0 && (w == 5 || w == 600 || w == 1145)) begin
        hold_window(120);
      end
      repeat ($urandom_range(0, 32 / NUM_ENGINES)) @(negedge clk);
      next_window = 11'(w + 1);
    end
  endtask

  // wait for a done pulse counted by the checker
  task automatic wait_done(input int pass, input int limit);
    int waited;
    waited = 0;
    while ((pass == 1 ? pass1_done_count : pass2_done_count) == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if ((pass == 1 ? pass1_done_count : pass2_done_count) == 0) begin
      fail($sformatf("no pass%0d_done within %0d cycles", pass, limit));
    end
  endtask

  // run pass 1 from the engines' statistics
  task automatic run_pass1(input int sector);
    longint started;
    int edges_before;
    words_written = 0;
    pass1_done_count = 0;
    in_pass1 = 1'b1;
    @(negedge clk);
    spacing = 3'(spacing_lines[sector]);
    pass1_start = 1'b1;
    @(negedge clk);
    pass1_start = 1'b0;
    spacing = 3'($urandom);
    started = cycle;
    edges_before = gated_edges;
    if (est_count != 12'd0) begin
      fail("est_count not cleared by pass1_start");
    end
    run_engines();
    wait_done(1, 200);
    @(negedge clk);
    in_pass1 = 1'b0;
    if (words_written != WORDS) begin
      fail($sformatf("pass 1 wrote %0d words, expected %0d", words_written, WORDS));
    end
    if (pass1_done_count != 1) begin
      fail($sformatf("pass1_done seen %0d cycles", pass1_done_count));
    end
    $display("  pass 1: %0d words checked, %0d cycles (%0d gated clock edges), pass1_done %0d cycles after the last statistic",
             words_written, cycle - started, gated_edges - edges_before, pass1_done_cycle - last_transfer);
  endtask

  // run pass 2 with the window sequencer
  task automatic run_pass2();
    longint started;
    int edges_before;
    longint first_round;
    pass2_done_count = 0;
    for (int n = 0; n < SEGMENTS; n++) begin
      checked[n] = 1'b0;
    end
    repeat ($urandom_range(1, 10)) @(negedge clk);
    next_window = '0;
    pass2_start = 1'b1;
    @(negedge clk);
    pass2_start = 1'b0;
    in_pass2 = 1'b1;
    if (est_count != 12'd0) begin
      fail("est_count not cleared by pass2_start");
    end
    started = cycle;
    edges_before = gated_edges;
    fork
      sequencer();
      begin
        wait (est_count >= 12'd2);
        first_round = cycle;
      end
    join
    wait_done(2, 200);
    @(negedge clk);
    in_pass2 = 1'b0;
    if (last_est !== estimate_lines[sector_base + SEGMENTS - 1]) begin
      fail($sformatf("last_est %0d, expected %0d", last_est, estimate_lines[sector_base + SEGMENTS - 1]));
    end
    if (est_count != 12'(SEGMENTS)) begin
      fail($sformatf("est_count %0d after pass 2", est_count));
    end
    for (int n = 0; n < SEGMENTS; n++) begin
      if (!checked[n]) begin
        fail($sformatf("est_%0d never read", n));
      end
    end
    repeat (5) @(negedge clk);
    if (pass2_done_count != 1) begin
      fail($sformatf("pass2_done seen %0d cycles", pass2_done_count));
    end
    $display("  pass 2: %0d estimates checked, est_1 after %0d cycles, %0d cycles (%0d gated clock edges)",
             SEGMENTS, first_round - started, cycle - started, gated_edges - edges_before);
  endtask

  // see that the clock stops between passes
  task automatic check_idle();
    int edges_before;
    repeat (10) @(negedge clk);
    edges_before = gated_edges;
    repeat (50) @(negedge clk);
    if (gated_edges != edges_before) begin
      fail($sformatf("gated clock ran while idle (%0d edges)", gated_edges - edges_before));
    end
  endtask

  // assert reset in the middle of pass 1 and check that the outputs clear
  task automatic reset_in_pass1(input int sector);
    words_written = 0;
    @(negedge clk);
    spacing = 3'(spacing_lines[sector]);
    pass1_start = 1'b1;
    @(negedge clk);
    pass1_start = 1'b0;
    in_pass1 = 1'b1;
    fork
      run_engines();
      repeat ($urandom_range(500, 3000)) @(negedge clk);
    join_any
    disable fork;
    st_valid = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    if (st_ready != '0 || pass1_done || pass2_done || est_count != 12'd0 || last_est != 6'sd0) begin
      fail("outputs not cleared by reset");
    end
    rst = 1'b0;
    in_pass1 = 1'b0;
    $display("  reset in pass 1 after %0d messages written: outputs cleared", words_written);
    words_written = 0;
    @(negedge clk);
  endtask

  // assert reset in the middle of pass 2, after a full pass 1
  task automatic reset_in_pass2(input int sector);
    run_pass1(sector);
    next_window = '0;
    pass2_start = 1'b1;
    @(negedge clk);
    pass2_start = 1'b0;
    fork
      sequencer();
      repeat ($urandom_range(100, 3000)) @(negedge clk);
    join_any
    disable fork;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    if (st_ready != '0 || pass1_done || pass2_done || est_count != 12'd0 || last_est != 6'sd0) begin
      fail("outputs not cleared by reset");
    end
    rst = 1'b0;
    $display("  reset in pass 2 at next_window %0d: outputs cleared", next_window);
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases/smoother";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fast=%d", fast_stats));
    void'($value$plusargs("hold=%d", hold_test));
    void'($value$plusargs("reset=%d", reset_test));
    void'($urandom(seed));
    $readmemh({cases_folder, "/count.hex"}, count_lines);
    $readmemh({cases_folder, "/spacing.hex"}, spacing_lines);
    $readmemh({cases_folder, "/stats.hex"}, stats_lines);
    $readmemh({cases_folder, "/messages.hex"}, message_lines);
    $readmemh({cases_folder, "/estimates.hex"}, estimate_lines);
    sectors = int'(count_lines[0]);
    if (sectors < 1 || sectors > MAX_SECTORS) begin
      $display("BENCH FAIL: %0d sectors in %s", sectors, cases_folder);
      $fatal(1);
    end
    $display("smoother bench: %0d engines, %0d sectors from %s, seed %0d", NUM_ENGINES, sectors, cases_folder, seed);

    st_valid = '0;
    st_sum = '0;
    st_window = '0;
    pass1_start = 1'b0;
    pass2_start = 1'b0;
    spacing = '0;
    next_window = 11'd1151;
    est_index = '0;
    in_pass1 = 1'b0;
    in_pass2 = 1'b0;
    rst = 1'b1;
    repeat (6) @(negedge clk);
    if ($isunknown({st_ready, pass1_done, pass2_done, est_count, last_est})) begin
      fail("control output unknown after reset");
    end
    rst = 1'b0;
    check_idle();

    for (int sector = 0; sector < sectors; sector++) begin
      sector_base = sector * SEGMENTS;
      message_base = sector * WORDS;
      $display("sector %0d: spacing %0d", sector, spacing_lines[sector]);
      if (reset_test != 0 && sector == 1) begin
        reset_in_pass1(sector);
      end
      if (reset_test != 0 && sector == 2) begin
        reset_in_pass2(sector);
      end
      run_pass1(sector);
      run_pass2();
      check_idle();
      next_window = 11'($urandom);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
