// Detector top-level testbench

`timescale 1ns / 1ps

module itd_tb;

  // plan operations
  localparam logic [7:0] ADC_END = 8'h00;
  localparam logic [7:0] ADC_SEND = 8'h01;
  localparam logic [7:0] ADC_JUNK = 8'h02;
  localparam logic [7:0] ADC_IDLE_NS = 8'h03;
  localparam logic [7:0] ADC_HOLD = 8'h04;
  localparam logic [7:0] ADC_WAIT_RELEASE = 8'h05;
  localparam logic [7:0] ADC_IDLE_CYCLES = 8'h06;

  localparam logic [7:0] CONTROL_END = 8'h00;
  localparam logic [7:0] CONTROL_WAIT_NS = 8'h10;
  localparam logic [7:0] CONTROL_WAIT_ADC = 8'h11;
  localparam logic [7:0] CONTROL_WAIT_BEATS = 8'h12;
  localparam logic [7:0] CONTROL_WAIT_STREAM = 8'h13;
  localparam logic [7:0] CONTROL_COMMAND = 8'h20;
  localparam logic [7:0] CONTROL_RESYNC = 8'h21;
  localparam logic [7:0] CONTROL_RESET = 8'h30;
  localparam logic [7:0] CONTROL_RESET_PAIR = 8'h31;
  localparam logic [7:0] CONTROL_READY = 8'h40;

  localparam logic [7:0] EXPECT_END = 8'h00;
  localparam logic [7:0] EXPECT_SECTOR = 8'h01;
  localparam logic [7:0] EXPECT_DROP = 8'h02;
  localparam logic [7:0] EXPECT_MARKER = 8'h03;
  localparam logic [7:0] EXPECT_WINDOW = 8'h0C;
  localparam logic [7:0] EXPECT_FIGURES = 8'h0D;
  localparam logic [7:0] EXPECT_ADC_PERIOD = 8'h0E;
  localparam logic [7:0] EXPECT_WATCHDOG = 8'h0F;

  localparam int MAY_DROP = 1;
  localparam int CUT = 2;
  localparam int FIGURE = 4;
  localparam int MARKER_CLOSE = 8;
  localparam int PROBE = 16;
  localparam int WINDOW = 32;

  // figures that a run prints
  localparam int FIGURES_LINE_RATE = 1;
  localparam int FIGURES_DETECTOR = 2;
  localparam int FIGURES_RECOVERY = 4;

  localparam int HOLD_TIGHT_BEFORE = 1;
  localparam int HOLD_TIGHT_AFTER = 2;

  localparam int ADC_DOMAIN = 0;
  localparam int DET_DOMAIN = 1;
  localparam int FAB_DOMAIN = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;

  // sizes
  localparam int ADC_WORDS = 9216;
  localparam int BEATS = 4608;
  localparam int SECTOR_FILES = 16;
  localparam int EXPECTED_FILES = 32;
  localparam int PLAN_STEPS = 256;
  localparam int FIGURE_SECTORS = 16;
  localparam int PROBES = 64;
  localparam int WINDOW_CASES = 32;
  localparam logic [41:0] DROP_BEAT = {2'b11, 40'h0};
  localparam logic [41:0] MARKER_BEAT = {2'b11, 40'h1};

  // resync quiet limits at the ADC port, which plusargs can change
  localparam real QUIET_BEFORE_NS = 20.0;
  localparam real QUIET_AFTER_NS = 10.0;
  localparam real TIGHT_NS = 0.3;

  // A sector is whole in its sample group once its last word has been written.
  // The framer takes a word by 7.84 ns after the adc_clk edge that samples it,
  // and the buffer write follows within three det_clk cycles.
  localparam real WHOLE_NS = 20.0;

  // the first ADC word after det reset that the interface specification
  // guarantees is taken
  localparam real DET_WORD_LIMIT_NS = 35.0;

  // Port reaction to a reset, in fab_clk edges after the raw reset changes.
  // These allow for the two synchronizer flops and one register stage, and
  // det reset also for the crossing into fab_clk. cmd_ready stays low up to
  // the second edge after the later release and must be high from the fourth,
  // one edge late if a synchronizer resolves late.
  localparam int FAB_CLOSE_EDGES = 3;
  localparam int DET_CLOSE_EDGES = 4;

  // With plain synchronizers cmd_ready must be 0 from the third fab_clk edge
  // after det_rst_n falls, the edges counted from 1.
  localparam int DET_READY_LOW_EDGE = 3;
  localparam int READY_EDGES = 2;
  localparam int OPEN_EDGES = 3;

  localparam int COMMAND_TIMEOUT_EDGES = 2000;
  localparam int POWER_ON_CYCLES = 20;
  localparam real DRAIN_NS = 2000.0;
  localparam int ERROR_LIMIT = 40;
  localparam int PRINT_LIMIT = 12;

  // ports
  logic         adc_clk;
  logic         adc_rst_n;
  logic [23:0]  adc_data;
  logic         adc_valid;
  logic         det_clk;
  logic         det_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [31:0]  cmd_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [39:0]  llr_data;
  logic         llr_last;
  logic         llr_drop;
  logic         llr_valid;
  logic         llr_ready;
  logic [263:0] wb_in;
  logic [263:0] wb_out;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  itd dut (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .det_clk(det_clk),
    .det_rst_n(det_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_drop(llr_drop),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .wb_in(wb_in),
    .wb_out(wb_out),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string       test_name;
  string       case_folder;
  real         period_ns;
  real         adc_period_ns;
  real         adc_start_ns;
  real         drive_ns;
  real         watchdog_us;
  int          figure_mode;
  logic        plans_loaded = 1'b0;
  real         quiet_before_ns;
  real         quiet_after_ns;
  logic        started = 1'b0;
  logic        adc_done = 1'b0;
  logic        control_done = 1'b0;
  logic        stream_done = 1'b0;
  int          errors = 0;

  // plans and data
  logic [63:0] adc_plan [PLAN_STEPS];
  logic [63:0] control_plan [PLAN_STEPS];
  logic [63:0] expect_plan [PLAN_STEPS];
  logic [23:0] sector_words [SECTOR_FILES * (ADC_WORDS + 1)];
  logic [39:0] expected_beats [EXPECTED_FILES * (BEATS + 1)];
  logic        sector_loaded [SECTOR_FILES];
  logic        expected_loaded [EXPECTED_FILES];

  // ADC side
  int          adc_step;
  int          adc_count;
  int          adc_phase;
  real         adc_mark_ns;
  logic        adc_last_was_sector;
  int          adc_last_sector;
  int          adc_next_word;
  logic        adc_holding;
  logic        hold_tight_after;
  int          hold_target;
  real         idle_since_ns;
  real         quiet_start_ns;
  logic [31:0] adc_random;
  real         figure_word_ns [FIGURE_SECTORS];
  int          adc_figures;
  int          words_sent;
  real         probe_ns [PROBES];
  int          probes_sent;

  // control side
  int          control_step;
  logic        command_pending;
  logic [31:0] command_word;
  real         command_accept_ns;
  int          commands_accepted;
  int          resync_count;
  real         resync_accept_ns;
  real         release_ns [3];
  real         det_fall_ns;
  real         det_rise_ns;
  real         command_recovery_ns;
  int          release_count [3];
  int          ready_mode;
  int          ready_percent;
  int          ready_high_cycles;
  int          ready_low_cycles;
  int          ready_count;
  logic [31:0] ready_random;
  logic [31:0] bus_random;

  // stream checker
  int          expect_step;
  int          beat_index;
  int          beats_taken;
  int          sectors_matched;
  int          sectors_dropped;
  int          sectors_cut;
  int          drops_matched;
  int          markers_matched;
  int          beat_errors;
  int          figure_index;
  real         figure_sum;
  int          figure_count;
  int          figure_drops;
  logic        probe_taken [PROBES];
  int          probes_judged;

  // configuration window cases
  real         window_new_ns;
  real         window_old_ns;
  real         window_word_ns [WINDOW_CASES];
  real         window_command_ns [WINDOW_CASES];
  int          window_words;
  int          window_commands;
  int          window_judged;
  logic        window_old_match;
  logic        window_new_match;
  real         window_latest_new_ns;
  real         window_earliest_old_ns;
  real         command_offer_ns;

  // port monitor
  logic        armed;
  logic        fab_sync1;
  logic        fab_sync2;
  int          fab_low_edges;
  int          fab_high_edges;
  int          det_low_edges;
  int          det_high_edges;
  logic        previous_offered;
  logic        det_command_watch;
  logic        previous_cmd_ready;
  logic [41:0] previous_beat;
  logic [263:0] wb_stage1;
  logic [263:0] wb_stage2;
  int          wb_clear_edges;
  int          wb_checks;

  // helpers
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic real fab_edge_from(input real time_ns);
    real first;
    int  count;
    first = period_ns / 2.0;
    if (time_ns <= first)
      return first;
    count = int'($ceil((time_ns - first) / (2.0 * period_ns) - 1.0e-6));
    return first + 2.0 * period_ns * count;
  endfunction

  function automatic real adc_edge_from(input real time_ns);
    int count;
    if (time_ns <= adc_start_ns)
      return adc_start_ns;
    count = int'($ceil((time_ns - adc_start_ns) / adc_period_ns - 1.0e-6));
    return adc_start_ns + adc_period_ns * count;
  endfunction

  // number a fab_clk edge from a reset input change, 1 for the first edge after
  // it and -1 for the last edge before it
  function automatic int edge_number(input real edge_ns, input real change_ns);
    if (edge_ns > change_ns)
      return int'($ceil((edge_ns - change_ns) / (2.0 * period_ns) - 1.0e-6));
    return -(int'($floor((change_ns - edge_ns) / (2.0 * period_ns) + 1.0e-6)) + 1);
  endfunction

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= PRINT_LIMIT)
      $display("[%10.3f us] ERROR %s", now_us(), message);
    if (errors == ERROR_LIMIT)
      finish_run("too many errors");
  endtask

  task automatic finish_run(input string reason);
    $display("[%10.3f us] %s: %0d ADC words sent, %0d beats taken, %0d sectors matched, %0d dropped, %0d cut, %0d drop beats, %0d markers, %0d commands, %0d wb_out checks",
             now_us(), reason, words_sent, beats_taken, sectors_matched, sectors_dropped, sectors_cut,
             drops_matched, markers_matched, commands_accepted, wb_checks);
    report_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic string llr_list(input logic [39:0] data);
    string text;
    text = "";
    for (int i = 0; i < 8; i++)
      text = {text, $sformatf(" %0d", $signed(data[5 * i +: 5]))};
    return text;
  endfunction

  // periods between detected sectors
  // Every interval runs from the llr_last of one detected sector to that of the
  // next, so the first sector's latency is left out and a dropped sector stays
  // inside the interval that spans it. An interval is the detector's own when
  // the later sector was whole in its sample group before the one ahead left.
  int  sustained_sectors = 0;
  real sustained_first_ns = 0.0;
  real sustained_previous_ns = 0.0;
  real busy_sum = 0.0;
  int  busy_count = 0;

  task automatic note_detected_sector(input real last_ns, input real word_ns);
    real interval;
    real ahead;
    if (sustained_sectors > 0) begin
      interval = (last_ns - sustained_previous_ns) / period_ns;
      ahead = (sustained_previous_ns - word_ns - WHOLE_NS) / period_ns;
      if (ahead > 0.0) begin
        busy_sum = busy_sum + interval;
        busy_count = busy_count + 1;
        $display("[%10.3f us] %.0f det_clk cycles since the llr_last before, sector whole %.0f cycles before that",
                 now_us(), interval, ahead);
      end else
        $display("[%10.3f us] %.0f det_clk cycles since the llr_last before, sector not yet whole then",
                 now_us(), interval);
    end else
      sustained_first_ns = last_ns;
    sustained_previous_ns = last_ns;
    sustained_sectors = sustained_sectors + 1;
  endtask

  task automatic report_figures();
    int cycles;
    int latency;
    int sustained;

    // drops, period and latency at line rate
    if ((figure_mode & FIGURES_LINE_RATE) != 0) begin
      $display("%0d of the %0d sectors offered back to back ended in a drop beat", figure_drops, figure_index);
      if (figure_count < 3 || sustained_sectors < 3)
        report_error($sformatf("only %0d sectors detected at line rate, 3 needed", figure_count));
      else begin
        latency = int'(figure_sum / figure_count);
        sustained = int'((sustained_previous_ns - sustained_first_ns) / period_ns / (sustained_sectors - 1));
        $display("sector latency, last ADC word to llr_last, mean over %0d sectors: %0d", figure_count, latency);
        $display("period at line rate, llr_last to llr_last, mean over the %0d detected sectors after the first: %0d",
                 sustained_sectors - 1, sustained);
        if (errors == 0) begin
          $display("FIGURE dropped_sectors %0d", figure_drops);
          $display("FIGURE line_rate_sector_cycles %0d", sustained);
          $display("FIGURE latency_cycles %0d", latency);
        end
      end
    end

    // the detector's own period
    if ((figure_mode & FIGURES_DETECTOR) != 0) begin
      $display("%0d of the %0d sectors offered ended in a drop beat", figure_drops, figure_index);
      if (busy_count < 3)
        report_error($sformatf("only %0d intervals with the next sector already whole, 3 needed", busy_count));
      else begin
        cycles = int'(busy_sum / busy_count);
        $display("detector period, mean over %0d intervals with the next sector already whole: %0d", busy_count, cycles);
        if (errors == 0)
          $display("FIGURE sector_cycles %0d", cycles);
      end
    end

    if ((figure_mode & FIGURES_RECOVERY) != 0)
      report_recovery();

    // window edges seen
    if (window_judged > 0)
      $display("configuration window: %0d cases, new configuration with the command up to %.3f ns after the first word, old from %.3f ns",
               window_judged, window_latest_new_ns, window_earliest_old_ns);
    if (window_judged != window_words || window_judged != window_commands)
      report_error($sformatf("%0d window sectors judged, %0d first words and %0d commands noted",
                             window_judged, window_words, window_commands));
  endtask

  // recovery after det reset
  // Each probe is one ADC word after its own det reset. A probe that is taken
  // opens a sector, which the next resync cuts with a drop beat. The flush ends
  // at a varying phase of adc_clk, so the figure is the earliest taken probe
  // that is later than every discarded one.
  task automatic report_recovery();
    real latest_discarded;
    real first_taken;
    int  taken;
    latest_discarded = -1.0;
    first_taken = -1.0;
    taken = 0;
    if (probes_sent == 0 || probes_judged != probes_sent)
      report_error($sformatf("%0d probe words sent, %0d judged", probes_sent, probes_judged));
    for (int i = 0; i < probes_judged; i++) begin
      $display("probe %0d, sampled %.3f ns after det_rst_n rose: %s", i, probe_ns[i],
               probe_taken[i] ? "taken" : "discarded");
      if (probe_taken[i])
        taken = taken + 1;
      else if (probe_ns[i] > latest_discarded)
        latest_discarded = probe_ns[i];
      if (!probe_taken[i] && probe_ns[i] >= DET_WORD_LIMIT_NS)
        report_error($sformatf("a word sampled %.3f ns after det_rst_n rose was discarded", probe_ns[i]));
    end
    for (int i = 0; i < probes_judged; i++)
      if (probe_taken[i] && probe_ns[i] > latest_discarded && (first_taken < 0.0 || probe_ns[i] < first_taken))
        first_taken = probe_ns[i];
    if (latest_discarded < 0.0)
      report_error("no probe word was discarded, so the recovery is not bounded");
    else if (first_taken < 0.0)
      report_error("no probe word later than the latest discarded one was taken");
    else
      $display("ADC words after det reset: %0d of %0d probes taken, the latest discarded sampled %.3f ns after det_rst_n rose, the next taken %.3f ns after it",
               taken, probes_judged, latest_discarded, first_taken);
    if (command_recovery_ns <= 0.0)
      report_error("no command was on offer from the release of det reset until it was taken");
    else
      $display("first command after det reset taken at the fab_clk edge %.3f ns after det_rst_n rose", command_recovery_ns);
    if (errors == 0) begin
      $display("FIGURE det_recovery_word_ps %0d", int'(first_taken * 1000.0));
      $display("FIGURE det_recovery_command_ps %0d", int'(command_recovery_ns * 1000.0));
    end
  endtask

  // load plans and data
  task automatic load_plans();
    logic [63:0] raw [PLAN_STEPS];
    int          count;
    for (int i = 0; i < PLAN_STEPS; i++) begin
      adc_plan[i] = '0;
      control_plan[i] = '0;
      expect_plan[i] = '0;
      raw[i] = '0;
    end
    $readmemh({case_folder, "/adc.hex"}, adc_plan);
    $readmemh({case_folder, "/control.hex"}, control_plan);
    $readmemh({case_folder, "/expect.hex"}, raw);

    // take the run's settings out of the expected stream
    watchdog_us = 0.0;
    figure_mode = 0;
    count = 0;
    for (int i = 0; i < PLAN_STEPS; i++) begin
      if (raw[i][63:56] == EXPECT_WATCHDOG)
        watchdog_us = raw[i][31:0];
      else if (raw[i][63:56] == EXPECT_FIGURES)
        figure_mode = raw[i][31:0];
      else if (raw[i][63:56] == EXPECT_ADC_PERIOD)
        adc_period_ns = real'(raw[i][31:0]) / 1000.0 * period_ns;
      else if (raw[i][63:56] == EXPECT_WINDOW) begin
        window_new_ns = real'(raw[i][55:32]) / 1000.0 * period_ns;
        window_old_ns = real'(raw[i][31:0]) / 1000.0 * period_ns;
      end
      else begin
        expect_plan[count] = raw[i];
        count = count + 1;
      end
    end
    if (watchdog_us == 0.0)
      report_error($sformatf("%s/expect.hex has no watchdog step", case_folder));
  endtask

  task automatic load_data();
    int    number;
    int    base;
    string path;
    for (int i = 0; i < SECTOR_FILES; i++)
      sector_loaded[i] = 1'b0;
    for (int i = 0; i < EXPECTED_FILES; i++)
      expected_loaded[i] = 1'b0;

    // load the ADC words of every sector sent
    for (int i = 0; i < PLAN_STEPS; i++) begin
      if (adc_plan[i][63:56] == ADC_SEND) begin
        number = adc_plan[i][39:32];
        if (number >= SECTOR_FILES)
          report_error($sformatf("sector number %0d out of range", number));
        else if (!sector_loaded[number]) begin
          base = number * (ADC_WORDS + 1);
          sector_words[base + ADC_WORDS] = '0;
          path = $sformatf("tests/cases/sectors/sector_%0d.hex", number);
          $readmemh(path, sector_words, base, base + ADC_WORDS);
          if (sector_words[base + ADC_WORDS] != 24'(ADC_WORDS))
            report_error($sformatf("%s is incomplete", path));
          sector_loaded[number] = 1'b1;
        end
      end
    end

    // load the expected beats of every sector in the stream, and for a window
    // case also those under the new configuration
    for (int i = 0; i < PLAN_STEPS; i++) begin
      for (int file = 0; file < 2; file++) begin
        if (expect_plan[i][63:56] == EXPECT_SECTOR && (file == 0 || (expect_plan[i][31:0] & WINDOW) != 0)) begin
          number = file == 0 ? expect_plan[i][39:32] : expect_plan[i][47:40];
          if (number >= EXPECTED_FILES)
            report_error($sformatf("expected file number %0d out of range", number));
          else if (!expected_loaded[number]) begin
            base = number * (BEATS + 1);
            expected_beats[base + BEATS] = '0;
            path = $sformatf("tests/cases/expected/llr_%0d.hex", number);
            $readmemh(path, expected_beats, base, base + BEATS);
            if (expected_beats[base + BEATS] != 40'(BEATS))
              report_error($sformatf("%s is incomplete", path));
            expected_loaded[number] = 1'b1;
          end
        end
      end
    end
  endtask

  // clocks, started once the run has set their periods
  initial begin
    det_clk = 1'b0;
    fab_clk = 1'b0;
    adc_clk = 1'b0;
    scan_clk = 1'b0;
    wait (plans_loaded);
    fork
      // raise fab_clk on every second rising edge of det_clk
      forever begin
        #(period_ns / 2.0);
        det_clk = 1'b1;
        fab_clk = ~fab_clk;
        #(period_ns / 2.0);
        det_clk = 1'b0;
      end

      // time adc_clk edges from the start, so that rounding does not add up
      begin
        longint count;
        count = 0;
        forever begin
          #(adc_start_ns + adc_period_ns * count - $realtime);
          adc_clk = 1'b1;
          #(adc_start_ns + adc_period_ns * (count + 0.5) - $realtime);
          adc_clk = 1'b0;
          count = count + 1;
        end
      end
    join_none
  end

  // power-on reset and run start
  initial begin
    det_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    adc_data = '0;
    adc_valid = 1'b0;
    cmd_data = '0;
    cmd_valid = 1'b0;
    llr_ready = 1'b0;
    wb_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    started = 1'b0;
    adc_done = 1'b0;
    control_done = 1'b0;
    stream_done = 1'b0;
    errors = 0;
    adc_step = 0;
    adc_count = 0;
    adc_phase = 0;
    adc_mark_ns = 0.0;
    adc_last_was_sector = 1'b0;
    adc_last_sector = 0;
    adc_next_word = 0;
    adc_holding = 1'b0;
    hold_tight_after = 1'b0;
    hold_target = 0;
    idle_since_ns = 0.0;
    quiet_start_ns = 0.0;
    adc_random = 32'h1234_5678;
    adc_figures = 0;
    words_sent = 0;
    probes_sent = 0;
    probes_judged = 0;
    figure_drops = 0;
    det_rise_ns = 0.0;
    command_recovery_ns = 0.0;
    window_new_ns = 0.0;
    window_old_ns = 0.0;
    window_words = 0;
    window_commands = 0;
    window_judged = 0;
    window_old_match = 1'b1;
    window_new_match = 1'b1;
    window_latest_new_ns = -1.0e9;
    window_earliest_old_ns = 1.0e9;
    command_offer_ns = 0.0;
    for (int i = 0; i < WINDOW_CASES; i++) begin
      window_word_ns[i] = 0.0;
      window_command_ns[i] = 0.0;
    end
    for (int i = 0; i < PROBES; i++) begin
      probe_ns[i] = 0.0;
      probe_taken[i] = 1'b0;
    end
    for (int i = 0; i < FIGURE_SECTORS; i++)
      figure_word_ns[i] = 0.0;
    control_step = 0;
    command_pending = 1'b0;
    command_word = '0;
    command_accept_ns = 0.0;
    commands_accepted = 0;
    resync_count = 0;
    resync_accept_ns = 0.0;
    det_fall_ns = 0.0;
    for (int i = 0; i < 3; i++) begin
      release_ns[i] = 0.0;
      release_count[i] = 0;
    end
    ready_mode = READY_LOW;
    ready_percent = 0;
    ready_high_cycles = 0;
    ready_low_cycles = 0;
    ready_count = 0;
    ready_random = 32'h0000_0001;
    bus_random = 32'h9E37_79B9;
    expect_step = 0;
    beat_index = 0;
    beats_taken = 0;
    sectors_matched = 0;
    sectors_dropped = 0;
    sectors_cut = 0;
    drops_matched = 0;
    markers_matched = 0;
    beat_errors = 0;
    figure_index = 0;
    figure_sum = 0.0;
    figure_count = 0;
    armed = 1'b0;
    fab_sync1 = 1'b0;
    fab_sync2 = 1'b0;
    fab_low_edges = 0;
    fab_high_edges = 0;
    det_low_edges = 0;
    det_high_edges = 0;
    previous_offered = 1'b0;
    det_command_watch = 1'b0;
    previous_cmd_ready = 1'b0;
    previous_beat = '0;
    wb_stage1 = '0;
    wb_stage2 = '0;
    wb_clear_edges = 0;
    wb_checks = 0;

    // select the run and set the clock periods
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    adc_period_ns = 2.2857 * period_ns;
    adc_start_ns = 0.37 * period_ns;
    drive_ns = 0.1 * period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      errors = 1;
      finish_run("no run");
    end
    case_folder = {"tests/cases/", test_name};
    quiet_before_ns = QUIET_BEFORE_NS;
    quiet_after_ns = QUIET_AFTER_NS;
    void'($value$plusargs("quiet_before_ns=%f", quiet_before_ns));
    void'($value$plusargs("quiet_after_ns=%f", quiet_after_ns));
    load_plans();
    $display("[%10.3f us] run %s, det_clk %.3f ns, fab_clk %.3f ns, adc_clk %.4f ns, resync quiet %.1f ns before and %.1f ns after",
             now_us(), test_name, period_ns, 2.0 * period_ns, adc_period_ns, quiet_before_ns, quiet_after_ns);
    load_data();
    plans_loaded = 1'b1;
    stream_done = expect_plan[0][63:56] == EXPECT_END;

    // hold every reset, then release them together after a fab_clk edge
    repeat (POWER_ON_CYCLES) @(posedge fab_clk);
    #(0.3 * period_ns);
    det_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    $display("[%10.3f us] power-on resets released", now_us());
    started = 1'b1;

    // wait for the end of the stream and of both plans
    wait (adc_done && control_done && stream_done);
    #(DRAIN_NS);
    if (llr_valid !== 1'b0)
      report_error("a beat is offered after the expected stream ended");
    finish_run("end of run");
  end

  // watchdog
  initial begin
    wait (started);
    #(watchdog_us * 1000.0 - $realtime);
    report_error($sformatf("watchdog after %.0f us: ADC step %0d (word %0d), control step %0d, expected step %0d at beat %0d, %0d beats taken",
                           watchdog_us, adc_step, adc_count, control_step, expect_step, beat_index, beats_taken));
    finish_run("watchdog");
  end

  // ADC driver, one word per adc_clk cycle
  task automatic adc_drive_word(input logic [23:0] value);
    adc_valid = 1'b1;
    adc_data = value;
    idle_since_ns = -1.0;
    words_sent = words_sent + 1;
  endtask

  task automatic adc_drive_idle();
    adc_random = next_random(adc_random);
    adc_valid = 1'b0;
    adc_data = adc_random[23:0];
    if (idle_since_ns < 0.0)
      idle_since_ns = $realtime;
  endtask

  function automatic logic [23:0] adc_junk_word();
    adc_random = next_random(adc_random);
    return adc_random[23:0];
  endfunction

  task automatic adc_advance();
    adc_step = adc_step + 1;
    adc_count = 0;
    adc_phase = 0;
  endtask

  // quiet time left over before and after a resync edge
  function automatic real slack_before(input real stop_ns);
    return fab_edge_from(stop_ns + quiet_before_ns) - stop_ns - quiet_before_ns;
  endfunction

  function automatic real slack_after(input real accept_ns);
    return adc_edge_from(accept_ns + quiet_after_ns - drive_ns) + drive_ns - accept_ns - quiet_after_ns;
  endfunction

  task automatic adc_cycle();
    logic        busy;
    logic [63:0] step;
    int          number;
    int          first;
    int          count;
    real         edge_ns;
    edge_ns = $realtime - drive_ns;
    busy = 1'b1;
    while (busy) begin
      step = adc_plan[adc_step];
      case (step[63:56])
        ADC_SEND: begin
          number = step[39:32];
          first = step[31:16];
          count = step[15:0];
          adc_drive_word(sector_words[number * (ADC_WORDS + 1) + first + adc_count]);
          adc_last_was_sector = 1'b1;
          adc_last_sector = number;
          adc_next_word = first + adc_count + 1;
          if (adc_count == 0)
            $display("[%10.3f us] ADC sends sector_%0d.hex words %0d to %0d", now_us(), number, first, first + count - 1);

          // time the first word of a window case at the adc_clk edge that samples it
          if (adc_count == 0 && step[54]) begin
            if (window_words < WINDOW_CASES)
              window_word_ns[window_words] = edge_ns + adc_period_ns;
            $display("[%10.3f us] window case %0d: first word sampled at %.3f ns", now_us(), window_words,
                     edge_ns + adc_period_ns);
            window_words = window_words + 1;
          end
          adc_count = adc_count + 1;
          if (adc_count == count) begin
            if (step[55] && adc_figures < FIGURE_SECTORS) begin
              figure_word_ns[adc_figures] = edge_ns + adc_period_ns;
              adc_figures = adc_figures + 1;
            end
            adc_advance();
          end
          busy = 1'b0;
        end

        ADC_JUNK: begin
          adc_drive_word(adc_junk_word());
          adc_last_was_sector = 1'b0;

          // time a probe word from the release of det reset
          if (step[55]) begin
            if (probes_sent < PROBES)
              probe_ns[probes_sent] = edge_ns + adc_period_ns - det_rise_ns;
            $display("[%10.3f us] probe word %0d, sampled %.3f ns after det_rst_n rose", now_us(), probes_sent,
                     edge_ns + adc_period_ns - det_rise_ns);
            probes_sent = probes_sent + 1;
          end
          adc_count = adc_count + 1;
          if (adc_count == step[31:0])
            adc_advance();
          busy = 1'b0;
        end

        ADC_IDLE_NS: begin
          if (adc_phase == 0) begin
            adc_phase = 1;
            adc_mark_ns = $realtime;
          end
          if ($realtime - adc_mark_ns < real'(step[31:0]))
            busy = 1'b0;
          else
            adc_advance();
          if (!busy)
            adc_drive_idle();
        end

        ADC_HOLD: begin
          if (adc_phase == 0) begin
            // run on with the last source until the stop lands at the limit
            if (step[39:32] == HOLD_TIGHT_BEFORE && slack_before($realtime) >= TIGHT_NS && adc_count < 16) begin
              if (adc_last_was_sector) begin
                if (adc_next_word >= ADC_WORDS)
                  report_error("hold alignment would complete a sector");
                adc_drive_word(sector_words[adc_last_sector * (ADC_WORDS + 1) + adc_next_word]);
                adc_next_word = adc_next_word + 1;
              end else
                adc_drive_word(adc_junk_word());
              adc_count = adc_count + 1;
            end else begin
              adc_drive_idle();
              quiet_start_ns = idle_since_ns;
              hold_tight_after = step[39:32] == HOLD_TIGHT_AFTER;
              hold_target = resync_count + int'(step[47:40]);
              adc_holding = 1'b1;
              adc_phase = 1;
            end
            busy = 1'b0;
          end else if (resync_count >= hold_target &&
                       $realtime >= resync_accept_ns + quiet_after_ns + real'(step[31:0]) / 1000.0 - 1.0e-3) begin
            $display("[%10.3f us] ADC resumes %.3f ns after the resync edge", now_us(), $realtime - resync_accept_ns);
            adc_holding = 1'b0;
            adc_advance();
          end else begin
            adc_drive_idle();
            busy = 1'b0;
          end
        end

        ADC_IDLE_CYCLES: begin
          if (adc_count == step[31:0])
            adc_advance();
          else begin
            adc_count = adc_count + 1;
            adc_drive_idle();
            busy = 1'b0;
          end
        end

        ADC_WAIT_RELEASE: begin
          number = step[39:32];
          if (adc_phase == 0) begin
            adc_phase = 1;
            adc_count = release_count[number];
          end
          if (release_count[number] > adc_count && release_ns[number] > edge_ns &&
              release_ns[number] <= edge_ns + adc_period_ns) begin
            adc_advance();
          end else begin
            if (release_count[number] > adc_count && release_ns[number] <= edge_ns)
              report_error("ADC missed the first cycle after a reset release");
            adc_drive_idle();
            busy = 1'b0;
          end
        end

        default: begin
          adc_drive_idle();
          adc_done = 1'b1;
          busy = 1'b0;
        end
      endcase
    end
  endtask

  initial begin
    wait (started);
    forever begin
      @(posedge adc_clk);
      #(drive_ns);
      adc_cycle();
    end
  end

  // fab_clk inputs, driven just after each edge
  initial begin
    wait (started);
    forever begin
      @(posedge fab_clk);
      #(drive_ns);
      case (ready_mode)
        READY_HIGH: llr_ready = 1'b1;
        READY_RANDOM: begin
          ready_random = next_random(ready_random);
          llr_ready = (ready_random % 100) < ready_percent;
        end
        READY_BURST: begin
          llr_ready = ready_count >= ready_low_cycles;
          ready_count = ready_count + 1;
          if (ready_count == ready_low_cycles + ready_high_cycles)
            ready_count = 0;
        end
        default: llr_ready = 1'b0;
      endcase
      for (int i = 0; i < 9; i++) begin
        bus_random = next_random(bus_random);
        if (i == 8)
          wb_in[263:256] = bus_random[7:0];
        else
          wb_in[32 * i +: 32] = bus_random;
      end
      cmd_valid = command_pending;
      if (command_pending)
        cmd_data = command_word;
      else begin
        bus_random = next_random(bus_random);
        cmd_data = bus_random;
      end
    end
  end

  // control plan: commands, resyncs, resets and llr_ready
  task automatic offer_command(input logic [31:0] value);
    int edges;
    command_word = value;
    command_pending = 1'b1;
    command_offer_ns = $realtime;
    edges = 0;
    while (command_pending) begin
      @(posedge fab_clk);
      edges = edges + 1;
      if (edges == COMMAND_TIMEOUT_EDGES) begin
        report_error($sformatf("command %08h not taken in %0d fab_clk cycles", value, edges));
        command_pending = 1'b0;
      end
    end
  endtask

  task automatic resync_at_limit(input real extra_ns);
    real accept_ns;
    while (!adc_holding || resync_count >= hold_target)
      @(posedge fab_clk);
    accept_ns = fab_edge_from(quiet_start_ns + quiet_before_ns + extra_ns);
    if (accept_ns < $realtime + 2.0 * period_ns)
      accept_ns = $realtime + 2.0 * period_ns;

    // pick a later edge that puts the quiet time after it at the limit
    if (hold_tight_after)
      while (slack_after(accept_ns) >= TIGHT_NS)
        accept_ns = accept_ns + 2.0 * period_ns;
    while ($realtime < accept_ns - 2.0 * period_ns - 1.0e-3)
      @(posedge fab_clk);
    offer_command(32'h4000_0000);
    if (command_accept_ns - quiet_start_ns < quiet_before_ns)
      report_error("resync sent with too short a quiet time");
    $display("[%10.3f us] resync taken, adc_valid low %.3f ns before it", now_us(), command_accept_ns - quiet_start_ns);
    resync_accept_ns = command_accept_ns;
    resync_count = resync_count + 1;
  endtask

  function automatic real domain_period(input int domain);
    case (domain)
      ADC_DOMAIN: return adc_period_ns;
      DET_DOMAIN: return period_ns;
      default: return 2.0 * period_ns;
    endcase
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      ADC_DOMAIN: return "adc";
      DET_DOMAIN: return "det";
      default: return "fab";
    endcase
  endfunction

  task automatic set_reset(input int domain, input logic level);
    case (domain)
      ADC_DOMAIN: adc_rst_n = level;
      DET_DOMAIN: det_rst_n = level;
      default: fab_rst_n = level;
    endcase
    if (domain == DET_DOMAIN && !level)
      det_fall_ns = $realtime;
    if (domain == DET_DOMAIN && level)
      det_rise_ns = $realtime;
    $display("[%10.3f us] %s reset %s", now_us(), domain_name(domain), level ? "released" : "asserted");
  endtask

  // move a release off the adc_clk edges, so the first ADC cycle after it is clear
  function automatic real clear_release(input real release_at);
    real moved;
    moved = release_at;
    while (adc_edge_from(moved - 0.05) - moved < 0.05)
      moved = moved + 2.0 * period_ns;
    return moved;
  endfunction

  // Pulse one reset, starting a tenth of det_clk periods after this fab_clk edge
  // (3 when 0). In the background the plan goes on while the reset is held.
  task automatic pulse_reset(input int domain, input int cycles, input int phase_tenths,
                             input logic background);
    real assert_offset;
    real release_at;
    assert_offset = (phase_tenths == 0 ? 3 : phase_tenths) * period_ns / 10.0;

    // change the raw reset away from every clock edge
    release_at = clear_release(fab_edge_from($realtime + assert_offset + cycles * domain_period(domain))
                               + 0.3 * period_ns);
    release_ns[domain] = release_at;
    release_count[domain] = release_count[domain] + 1;

    // In the background the plan goes on at this edge, so that a command that
    // follows is on offer before the reset input falls.
    if (background) begin
      fork
        begin
          automatic int held = domain;
          automatic real fall_at = $realtime + assert_offset;
          #(fall_at - $realtime);
          set_reset(held, 1'b0);
          #(release_at - $realtime);
          set_reset(held, 1'b1);
        end
      join_none
    end else begin
      #(assert_offset);
      set_reset(domain, 1'b0);

      // release after an edge, so that a command set now meets the first edge after it
      while ($realtime < release_at - 0.3 * period_ns - 1.0e-3)
        @(posedge fab_clk);
      fork
        begin
          automatic int held = domain;
          #(0.3 * period_ns);
          set_reset(held, 1'b1);
        end
      join_none
      report_first_access(release_at);
    end
  endtask

  // Pulse det and fab reset, the second one gap fab_clk cycles after the first
  // (together at 0), each held at least hold fab_clk cycles. The one named
  // first_out is released first, the other release_gap fab_clk cycles later.
  // In the background the plan goes on at this edge.
  task automatic pulse_two_resets(input int first, input int second, input int gap,
                                  input int hold, input int first_out, input int release_gap,
                                  input logic background);
    real first_ns;
    real second_ns;
    real out_ns;
    real last_ns;
    int  last_out;
    first_ns = $realtime + 0.3 * period_ns;
    second_ns = first_ns + gap * 2.0 * period_ns;
    last_out = (first_out == first) ? second : first;
    out_ns = second_ns + hold * 2.0 * period_ns;
    last_ns = clear_release(out_ns + release_gap * 2.0 * period_ns);
    if (release_gap == 0)
      out_ns = last_ns;
    release_ns[first_out] = out_ns;
    release_ns[last_out] = last_ns;
    release_count[first_out] = release_count[first_out] + 1;
    release_count[last_out] = release_count[last_out] + 1;
    $display("[%10.3f us] %s reset, then %s reset %0d fab_clk cycles later; %s released first, %s %0d cycles after",
             now_us(), domain_name(first), domain_name(second), gap, domain_name(first_out),
             domain_name(last_out), release_gap);

    // assert and release at the planned times
    fork
      begin
        automatic int domain_a = first;
        automatic int domain_b = second;
        automatic real at_b = second_ns;
        #(first_ns - $realtime);
        set_reset(domain_a, 1'b0);
        #(at_b - $realtime);
        set_reset(domain_b, 1'b0);
      end
      begin
        automatic int domain_a = first_out;
        automatic int domain_b = last_out;
        automatic real at_a = out_ns;
        automatic real at_b = last_ns;
        #(at_a - $realtime);
        set_reset(domain_a, 1'b1);
        #(at_b - $realtime);
        set_reset(domain_b, 1'b1);
      end
    join_none

    // come back on the fab_clk edge before the last release
    if (!background) begin
      @(posedge fab_clk);
      while ($realtime < last_ns - 0.3 * period_ns - 1.0e-3)
        @(posedge fab_clk);
      report_first_access(last_ns);
    end
  endtask

  // report the ADC word and the command on the first edges after a release
  task automatic report_first_access(input real release_at);
    logic command_next;
    command_next = control_plan[control_step + 1][63:56] == CONTROL_COMMAND;
    fork
      begin
        #(release_at - $realtime);
        @(posedge adc_clk);
        $display("[%10.3f us] first adc_clk edge after the release: adc_valid %0d", now_us(), adc_valid);
      end
      begin
        #(release_at - $realtime);
        @(posedge fab_clk);
        $display("[%10.3f us] first fab_clk edge after the release: cmd_valid %0d", now_us(), cmd_valid);
        if (command_next && cmd_valid !== 1'b1)
          report_error("the command after the reset missed the first fab_clk edge");
      end
    join_none
  endtask

  initial begin
    logic [63:0] step;
    wait (started);
    @(posedge fab_clk);
    forever begin
      step = control_plan[control_step];
      case (step[63:56])
        CONTROL_WAIT_NS: begin
          #(real'(step[31:0]));
          @(posedge fab_clk);
        end
        CONTROL_WAIT_ADC: begin
          while (adc_step < int'(step[55:32]) ||
                 (adc_step == int'(step[55:32]) && adc_count < int'(step[31:0])))
            @(posedge fab_clk);
        end
        CONTROL_WAIT_BEATS: begin
          // bit 32 counts the beats of the sector now being sent instead
          if (step[32]) begin
            while (expect_plan[expect_step][63:56] != EXPECT_SECTOR || beat_index < int'(step[31:0]))
              @(posedge fab_clk);
          end else begin
            while (beats_taken < int'(step[31:0]))
              @(posedge fab_clk);
          end
        end
        CONTROL_WAIT_STREAM: begin
          while (expect_step < int'(step[31:0]))
            @(posedge fab_clk);
        end
        CONTROL_COMMAND: begin
          offer_command(step[31:0]);
          $display("[%10.3f us] command %08h taken", now_us(), step[31:0]);

          // bit 32 marks the configuration command of a window case
          if (step[32]) begin
            if (window_commands < WINDOW_CASES)
              window_command_ns[window_commands] = command_accept_ns;
            $display("[%10.3f us] window case %0d: command taken at the fab_clk edge at %.3f ns", now_us(),
                     window_commands, command_accept_ns);
            window_commands = window_commands + 1;
          end
        end
        CONTROL_RESYNC: resync_at_limit(real'(step[31:0]) / 1000.0);
        CONTROL_RESET: pulse_reset(int'(step[39:32]), int'(step[31:0]), int'(step[47:40]), step[48]);
        CONTROL_RESET_PAIR: pulse_two_resets(int'(step[35:32]), int'(step[39:36]), int'(step[7:0]),
                                             int'(step[15:8]), int'(step[43:40]), int'(step[23:16]),
                                             step[44]);
        CONTROL_READY: begin
          ready_mode = step[39:32];
          ready_percent = step[7:0];
          ready_random = {8'h5A, step[31:8]};
          ready_high_cycles = step[31:16];
          ready_low_cycles = step[15:0];
          ready_count = 0;
          case (ready_mode)
            READY_HIGH: $display("[%10.3f us] llr_ready high", now_us());
            READY_RANDOM: $display("[%10.3f us] llr_ready random, %0d%% high", now_us(), ready_percent);
            READY_BURST: $display("[%10.3f us] llr_ready low for %0d and high for %0d fab_clk cycles in turn", now_us(), ready_low_cycles, ready_high_cycles);
            default: $display("[%10.3f us] llr_ready low", now_us());
          endcase
        end
        default: begin
          control_done = 1'b1;
          break;
        end
      endcase
      control_step = control_step + 1;
    end
  end

  // Judge a sector whose configuration command came near its first word. It must
  // carry the new configuration when the command was taken less than
  // window_new_ns after the first word was sampled, the old one from
  // window_old_ns on, and either whole configuration in between.
  task automatic check_window_beat(input logic [41:0] beat, input int old_number, input int new_number);
    logic [41:0] old_beat;
    logic [41:0] new_beat;
    real         offset;
    string       outcome;
    string       rule;
    int          index;
    old_beat = {1'b0, beat_index == BEATS - 1, expected_beats[old_number * (BEATS + 1) + beat_index]};
    new_beat = {1'b0, beat_index == BEATS - 1, expected_beats[new_number * (BEATS + 1) + beat_index]};
    if (beat !== old_beat)
      window_old_match = 1'b0;
    if (beat !== new_beat)
      window_new_match = 1'b0;
    if (!window_old_match && !window_new_match && beat_errors == 0) begin
      beat_errors = 1;
      report_error($sformatf("stream step %0d, beat %0d: matches neither llr_%0d.hex nor llr_%0d.hex, drop %0d last %0d LLRs%s",
                             expect_step, beat_index, old_number, new_number, beat[41], beat[40], llr_list(beat[39:0])));
    end
    beat_index = beat_index + 1;
    if (beat_index < BEATS)
      return;

    // compare the outcome with the window
    index = window_judged;
    window_judged = window_judged + 1;
    if (index >= window_words || index >= window_commands) begin
      report_error($sformatf("window case %0d has no first word or no command", index));
      expect_advance();
      return;
    end
    offset = window_command_ns[index] - window_word_ns[index];
    outcome = window_new_match ? "new" : window_old_match ? "old" : "neither";
    if (offset < window_new_ns)
      rule = "new";
    else if (offset >= window_old_ns)
      rule = "old";
    else
      rule = "either";
    $display("[%10.3f us] window case %0d: command taken %.3f ns after the first word was sampled, %s configuration (llr_%0d.hex old, llr_%0d.hex new), %s required",
             now_us(), index, offset, outcome, old_number, new_number, rule);
    if (outcome == "neither" || (rule != "either" && outcome != rule))
      report_error($sformatf("window case %0d: %s configuration with the command %.3f ns after the first word, %s required",
                             index, outcome, offset, rule));
    else
      sectors_matched = sectors_matched + 1;
    if (outcome == "new" && offset > window_latest_new_ns)
      window_latest_new_ns = offset;
    if (outcome == "old" && offset < window_earliest_old_ns)
      window_earliest_old_ns = offset;
    expect_advance();
  endtask

  // expected stream
  task automatic expect_advance();
    expect_step = expect_step + 1;
    beat_index = 0;
    beat_errors = 0;
    window_old_match = 1'b1;
    window_new_match = 1'b1;
    if (expect_plan[expect_step][63:56] == EXPECT_END)
      stream_done = 1'b1;
  endtask

  task automatic check_beat(input logic [41:0] beat, input real edge_ns);
    logic [63:0] step;
    logic [41:0] expected;
    int          number;
    int          flags;
    step = expect_plan[expect_step];
    number = step[39:32];
    flags = step[31:0];
    case (step[63:56])
      EXPECT_SECTOR: begin
        if ((flags & WINDOW) != 0)
          check_window_beat(beat, number, step[47:40]);
        else if (beat == DROP_BEAT && (flags & MAY_DROP) != 0 && beat_index == 0) begin
          $display("[%10.3f us] stream step %0d: drop beat in place of llr_%0d.hex, allowed here", now_us(), expect_step, number);
          sectors_dropped = sectors_dropped + 1;
          if ((flags & FIGURE) != 0) begin
            figure_index = figure_index + 1;
            figure_drops = figure_drops + 1;
          end
          expect_advance();
        end else if (beat == DROP_BEAT && (flags & CUT) != 0) begin
          $display("[%10.3f us] stream step %0d: llr_%0d.hex closed by a drop beat after %0d beats", now_us(), expect_step, number, beat_index);
          sectors_cut = sectors_cut + 1;
          expect_advance();
        end else if (beat == MARKER_BEAT && (flags & MARKER_CLOSE) != 0 &&
                     expect_plan[expect_step + 1][63:56] == EXPECT_MARKER) begin
          // the marker closes the cut sector and is also the next step's beat
          $display("[%10.3f us] stream step %0d: llr_%0d.hex closed by the next marker after %0d beats", now_us(), expect_step, number, beat_index);
          sectors_cut = sectors_cut + 1;
          expect_advance();
          check_beat(beat, edge_ns);
        end else begin
          expected = {1'b0, beat_index == BEATS - 1, expected_beats[number * (BEATS + 1) + beat_index]};
          if (beat !== expected) begin
            beat_errors = beat_errors + 1;
            if (beat_errors <= 4)
              report_error($sformatf("stream step %0d, llr_%0d.hex beat %0d (edge at %.1f ns): expected drop %0d last %0d LLRs%s, got drop %0d last %0d LLRs%s",
                                     expect_step, number, beat_index, edge_ns, expected[41], expected[40],
                                     llr_list(expected[39:0]), beat[41], beat[40], llr_list(beat[39:0])));
            else
              errors = errors + 1;
          end
          beat_index = beat_index + 1;
          if (beat_index == BEATS) begin
            if ((flags & CUT) != 0)
              report_error($sformatf("stream step %0d: llr_%0d.hex was sent whole, but a reset should have cut it", expect_step, number));
            else if (beat_errors == 0) begin
              sectors_matched = sectors_matched + 1;
              $display("[%10.3f us] stream step %0d: llr_%0d.hex matched, %0d beats", now_us(), expect_step, number, BEATS);
            end else
              $display("[%10.3f us] stream step %0d: llr_%0d.hex has %0d wrong beats", now_us(), expect_step, number, beat_errors);
            if ((flags & FIGURE) != 0) begin
              if (figure_index < adc_figures) begin
                figure_sum = figure_sum + (edge_ns - figure_word_ns[figure_index]) / period_ns;
                figure_count = figure_count + 1;
                $display("[%10.3f us] %.0f det_clk cycles from the last ADC word", now_us(),
                         (edge_ns - figure_word_ns[figure_index]) / period_ns);
                note_detected_sector(edge_ns, figure_word_ns[figure_index]);
              end
              figure_index = figure_index + 1;
            end
            expect_advance();
          end
        end
      end

      EXPECT_DROP: begin
        // a probe word that was taken gives a drop beat, one that was discarded nothing
        if ((flags & PROBE) != 0) begin
          if (probes_judged < PROBES)
            probe_taken[probes_judged] = beat === DROP_BEAT;
          probes_judged = probes_judged + 1;
        end
        if ((flags & PROBE) != 0 && beat === MARKER_BEAT && expect_plan[expect_step + 1][63:56] == EXPECT_MARKER) begin
          $display("[%10.3f us] stream step %0d: no drop beat, probe word %0d was discarded", now_us(), expect_step,
                   probes_judged - 1);
          expect_advance();
          check_beat(beat, edge_ns);
        end else begin
          if (beat !== DROP_BEAT)
            report_error($sformatf("stream step %0d (edge at %.1f ns): expected a drop beat, got drop %0d last %0d data %010h",
                                   expect_step, edge_ns, beat[41], beat[40], beat[39:0]));
          else begin
            drops_matched = drops_matched + 1;
            $display("[%10.3f us] stream step %0d: drop beat", now_us(), expect_step);
          end
          expect_advance();
        end
      end

      EXPECT_MARKER: begin
        if (beat !== MARKER_BEAT)
          report_error($sformatf("stream step %0d (edge at %.1f ns): expected a marker beat, got drop %0d last %0d data %010h",
                                 expect_step, edge_ns, beat[41], beat[40], beat[39:0]));
        else begin
          markers_matched = markers_matched + 1;
          $display("[%10.3f us] stream step %0d: marker beat", now_us(), expect_step);
        end
        expect_advance();
      end

      default:
        report_error($sformatf("beat after the end of the expected stream (edge at %.1f ns): drop %0d last %0d data %010h",
                               edge_ns, beat[41], beat[40], beat[39:0]));
    endcase
  endtask

  // port monitor, just before each fab_clk edge
  task automatic monitor_edge();
    real         edge_ns;
    logic        reset_seen;
    logic [41:0] beat;
    edge_ns = $realtime + 0.2 * period_ns;
    reset_seen = fab_sync2;
    beat = {llr_drop, llr_last, llr_data};

    // judge the ports only once both resets have acted
    if (!armed && fab_low_edges >= FAB_CLOSE_EDGES && det_low_edges >= DET_CLOSE_EDGES)
      armed = 1'b1;

    if (armed) begin
      // check the closed ports during resets
      if (fab_low_edges >= FAB_CLOSE_EDGES && {llr_valid, llr_last, llr_drop} !== 3'b000)
        report_error("llr_valid, llr_last or llr_drop is not low during fab reset");
      if ((fab_low_edges >= FAB_CLOSE_EDGES || det_low_edges >= DET_CLOSE_EDGES) && cmd_ready !== 1'b0)
        report_error("cmd_ready is not low during a reset");
      if (det_low_edges + 1 >= DET_READY_LOW_EDGE && cmd_ready !== 1'b0)
        report_error($sformatf("cmd_ready is high at fab_clk edge %0d after det_rst_n fell", det_low_edges + 1));
      if (fab_high_edges >= OPEN_EDGES && det_high_edges >= OPEN_EDGES && cmd_ready !== 1'b1)
        report_error("cmd_ready is not high outside resets");
      if (((fab_rst_n && fab_high_edges < READY_EDGES) || (det_rst_n && det_high_edges < READY_EDGES))
          && cmd_ready !== 1'b0)
        report_error("cmd_ready is high before the third fab_clk edge after a reset release");
      if ($isunknown({llr_valid, llr_last, llr_drop, cmd_ready}) || (llr_valid && $isunknown(beat)))
        report_error("unknown bits on cmd_ready or the LLR port");

      // Check that an offered beat stays until taken. Fab reset may withdraw it
      // from the first edge at which the synchronized reset is in effect.
      if (previous_offered && !reset_seen && (llr_valid !== 1'b1 || beat !== previous_beat))
        report_error($sformatf("offered beat changed before it was taken: was drop %0d last %0d data %010h, now valid %0d drop %0d last %0d data %010h",
                               previous_beat[41], previous_beat[40], previous_beat[39:0], llr_valid, beat[41], beat[40], beat[39:0]));

      // check the beat taken at this edge
      if (llr_valid === 1'b1 && llr_ready) begin
        beats_taken = beats_taken + 1;
        check_beat(beat, edge_ns);
      end

      // report when cmd_ready comes back after a reset
      if (cmd_ready === 1'b1 && previous_cmd_ready !== 1'b1)
        $display("[%10.3f us] cmd_ready high, %0d fab_clk edges after the last reset release", now_us(),
                 fab_high_edges < det_high_edges ? fab_high_edges : det_high_edges);

      // time a command on offer from the release of det reset alone
      if (det_rst_n && det_high_edges == 0)
        det_command_watch = cmd_valid && fab_rst_n && fab_high_edges >= OPEN_EDGES;
      else if (!cmd_valid)
        det_command_watch = 1'b0;

      // note a command taken at this edge
      if (cmd_valid && cmd_ready === 1'b1) begin
        if (!det_rst_n)
          $display("[%10.3f us] command %08h taken at fab_clk edge %0d after det_rst_n fell, %.1f ns after it",
                   now_us(), cmd_data, det_low_edges + 1, edge_ns - det_fall_ns);
        if (det_rst_n && det_rise_ns > 0.0 && command_offer_ns < det_rise_ns + 6.0 * period_ns)
          $display("[%10.3f us] command %08h offered from fab_clk edge %0d of the det_rst_n release and taken at edge %0d",
                   now_us(), cmd_data, edge_number(fab_edge_from(command_offer_ns + drive_ns), det_rise_ns),
                   edge_number(edge_ns, det_rise_ns));
        if (det_command_watch) begin
          $display("[%10.3f us] command %08h on offer since det_rst_n rose taken at fab_clk edge %0d after it, %.3f ns after it",
                   now_us(), cmd_data, det_high_edges + 1, edge_ns - det_rise_ns);
          if (edge_ns - det_rise_ns > command_recovery_ns)
            command_recovery_ns = edge_ns - det_rise_ns;
          det_command_watch = 1'b0;
        end
        command_pending = 1'b0;
        command_accept_ns = edge_ns;
        commands_accepted = commands_accepted + 1;
      end
    end
    previous_offered = armed && llr_valid === 1'b1 && !llr_ready;
    previous_cmd_ready = cmd_ready;
    previous_beat = beat;

    // compare wb_out with two stages cleared by the synchronized fab reset
    if (wb_clear_edges >= 2) begin
      wb_checks = wb_checks + 1;
      if (wb_out !== wb_stage2)
        report_error($sformatf("wb_out is %066h, expected %066h", wb_out, wb_stage2));
    end
    wb_stage2 = reset_seen ? '0 : wb_stage1;
    wb_stage1 = reset_seen ? '0 : wb_in;
    if (reset_seen && wb_clear_edges < 2)
      wb_clear_edges = wb_clear_edges + 1;
    fab_sync2 = fab_sync1;
    fab_sync1 = !fab_rst_n;

    // count edges since each raw reset changed
    if (fab_rst_n) begin
      fab_low_edges = 0;
      fab_high_edges = fab_high_edges + 1;
    end else begin
      fab_low_edges = fab_low_edges + 1;
      fab_high_edges = 0;
    end
    if (det_rst_n) begin
      det_low_edges = 0;
      det_high_edges = det_high_edges + 1;
    end else begin
      det_low_edges = det_low_edges + 1;
      det_high_edges = 0;
    end
  endtask

  initial begin
    @(posedge fab_clk);
    forever begin
      #(1.8 * period_ns);
      monitor_edge();
      @(posedge fab_clk);
    end
  end

endmodule
