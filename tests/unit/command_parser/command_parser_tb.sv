// Command parser unit testbench

`timescale 1ns/1ps

module command_parser_tb;

  // opcodes and reset values
  localparam logic [3:0]  OP_TAPS = 4'd1;
  localparam logic [3:0]  OP_SPACING = 4'd2;
  localparam logic [3:0]  OP_ITERATIONS = 4'd3;
  localparam logic [3:0]  OP_RESYNC = 4'd4;
  localparam logic [19:0] RESET_TAPS = {5'd2, 5'd8, 5'd12, 5'd4};
  localparam logic [2:0]  RESET_SPACING = 3'd2;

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

  logic        fab_rst;
  logic        det_rst_sync;
  logic        det_rst;
  logic [31:0] cmd_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [19:0] cfg_taps;
  logic [2:0]  cfg_spacing;
  logic        cfg_two_iter;
  logic        resync_toggle;

  det_reset_align u_det_reset_align (
    .clk(fab_clk),
    .det_rst_sync(det_rst_sync),
    .det_rst(det_rst)
  );

  command_parser dut (
    .clk(fab_clk),
    .rst(fab_rst),
    .det_rst(det_rst),
    .det_rst_sync(det_rst_sync),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cfg_taps(cfg_taps),
    .cfg_spacing(cfg_spacing),
    .cfg_two_iter(cfg_two_iter),
    .resync_toggle(resync_toggle)
  );

  int errors;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  // ---------------------------------------------------------------- model

  // Step the model at each fab_clk edge on the inputs as they were before it.
  // A taken command acts one edge later, and cmd_ready follows release 2.0.
  longint      edge_count;
  logic        model_det_rst;
  logic        model_det_ready;
  logic [19:0] model_taps;
  logic [2:0]  model_spacing;
  logic        model_two_iter;
  logic        model_toggle;
  logic        model_kept;
  logic        taken_before;
  logic [31:0] command_before;
  logic        resync_before;
  logic        taken_now;
  logic        resync_now;
  int          commands_taken;
  int          resyncs_taken;
  int          resyncs_kept;
  int          kept_given;

  initial begin
    edge_count = 0;
    model_det_rst = 1'b1;
    model_det_ready = 1'b0;
    model_taps = RESET_TAPS;
    model_spacing = RESET_SPACING;
    model_two_iter = 1'b1;
    model_toggle = 1'b0;
    model_kept = 1'b0;
    taken_before = 1'b0;
    command_before = '0;
    resync_before = 1'b0;
    commands_taken = 0;
    resyncs_taken = 0;
    resyncs_kept = 0;
    kept_given = 0;
  end

  always @(posedge fab_clk) begin
    edge_count = edge_count + 1;
    taken_now = cmd_valid && model_det_ready && !fab_rst;
    resync_now = taken_now && cmd_data[31:28] == OP_RESYNC;
    if (taken_now) begin
      commands_taken = commands_taken + 1;
    end
    if (resync_now) begin
      resyncs_taken = resyncs_taken + 1;
    end

    // apply the command taken at the edge before
    if (fab_rst) begin
      model_taps = RESET_TAPS;
      model_spacing = RESET_SPACING;
      model_two_iter = 1'b1;
    end else if (taken_before) begin
      case (command_before[31:28])
        OP_TAPS: model_taps = command_before[19:0];
        OP_SPACING: model_spacing = command_before[2:0];
        OP_ITERATIONS: begin
          if (command_before[1:0] == 2'd1) model_two_iter = 1'b0;
          if (command_before[1:0] == 2'd2) model_two_iter = 1'b1;
        end
        default: ;
      endcase
    end

    // hold the toggle at 0 in det reset and give the kept resync at the release
    if (model_det_rst) begin
      model_toggle = !det_rst_sync && model_kept;
      if (!det_rst_sync && model_kept) begin
        kept_given = kept_given + 1;
      end
    end else if (taken_before && command_before[31:28] == OP_RESYNC) begin
      model_toggle = !model_toggle;
    end

    // keep a resync taken at the onset edge or at the edge before
    if (fab_rst) begin
      model_kept = 1'b0;
    end else if (det_rst_sync && !model_det_rst) begin
      model_kept = resync_now || resync_before;
      if (model_kept) begin
        resyncs_kept = resyncs_kept + 1;
      end
    end

    model_det_rst = det_rst_sync;
    model_det_ready = !det_rst_sync;
    taken_before = taken_now;
    command_before = cmd_data;
    resync_before = resync_now;
  end

  // compare the outputs half a cycle after every edge
  always @(negedge fab_clk) begin
    if (edge_count >= 2) begin
      if (cmd_ready !== (!fab_rst && model_det_ready)) begin
        fail($sformatf("cmd_ready %b with fab_rst %b and det_rst_sync %b at the last edge",
                       cmd_ready, fab_rst, !model_det_ready));
      end
      if (cfg_taps !== model_taps || cfg_spacing !== model_spacing || cfg_two_iter !== model_two_iter) begin
        fail($sformatf("configuration %h %0d %b, model %h %0d %b", cfg_taps, cfg_spacing, cfg_two_iter,
                       model_taps, model_spacing, model_two_iter));
      end
      if (resync_toggle !== model_toggle) begin
        fail($sformatf("resync toggle %b, model %b", resync_toggle, model_toggle));
      end
    end
  end

  // ---------------------------------------------------------------- stimulus

  // Idle cycles carry command-like data with opcodes 1 to 4, so that a command
  // taken without cmd_valid shows in the configuration.
  function automatic logic [31:0] idle_data();
    logic [31:0] word;
    word = $urandom();
    word[31:28] = 4'($urandom_range(4, 1));
    return word;
  endfunction

  function automatic logic [31:0] random_command();
    logic [31:0] word;
    word = $urandom();
    case ($urandom_range(9, 0))
      0, 1: word[31:28] = OP_TAPS;
      2, 3: word[31:28] = OP_SPACING;
      4, 5: word[31:28] = OP_ITERATIONS;
      6: word[31:28] = OP_RESYNC;
      default: word[31:28] = 4'($urandom_range(15, 0));
    endcase
    return word;
  endfunction

  function automatic logic [31:0] resync_command();
    logic [31:0] word;
    word = $urandom();
    word[31:28] = OP_RESYNC;
    return word;
  endfunction

  // drive the port for the next edge and return after it
  task automatic drive(input logic valid, input logic [31:0] command);
    cmd_valid = valid;
    cmd_data = valid ? command : idle_data();
    @(posedge fab_clk);
    #0.25;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, '0);
  endtask

  function automatic logic [23:0] configuration();
    return {cfg_taps, cfg_spacing, cfg_two_iter};
  endfunction

  // Offer a command alone, and sample the configuration after the edge that
  // takes it and after the next one.
  task automatic send_and_sample(input logic [31:0] command, output logic [23:0] at_take,
                                 output logic [23:0] after);
    drive(1'b1, command);
    cmd_valid = 1'b0;
    cmd_data = idle_data();
    #0.5;
    at_take = configuration();
    @(posedge fab_clk);
    #0.25;
    after = configuration();
  endtask

  task automatic check_sent(input string name, input logic [31:0] command, input logic [23:0] want);
    logic [23:0] previous;
    logic [23:0] at_take;
    logic [23:0] after;
    previous = configuration();
    send_and_sample(command, at_take, after);
    if (at_take !== previous) begin
      fail($sformatf("%s %h: configuration %h after the edge that takes it, want %h still", name, command,
                     at_take, previous));
    end
    if (after !== want) begin
      fail($sformatf("%s %h: configuration %h one edge later, want %h", name, command, after, want));
    end
  endtask

  // Start det reset so that det_rst_sync is first seen high at fab_clk edge
  // onset after now and stays high for hold edges, and offer a resync at every
  // edge set in resync_edges. A fab reset can be put at edges fab_first to
  // fab_first + 3. The toggle is checked in det reset, after the release and
  // one edge after a resync taken at the first edge after the release.
  task automatic det_reset_case(input string name, input int onset, input logic between, input int hold,
                                input logic [8:0] resync_edges, input int fab_first);
    logic want_kept;
    logic want_next;
    logic toggle_in_reset;
    logic toggle_at_release;
    logic toggle_next;
    int   release_edge;
    release_edge = onset + hold;
    want_kept = resync_edges[onset - 1] || resync_edges[onset];
    if (fab_first != 0 && fab_first <= release_edge - 1 && fab_first + 3 >= onset) begin
      want_kept = 1'b0;
    end
    want_next = want_kept ^ (release_edge + 1 <= 8 && resync_edges[release_edge + 1]
                             && !(fab_first != 0 && fab_first + 3 >= release_edge + 1));
    fork
      begin
        repeat (onset - 1) @(posedge fab_clk);
        #(between ? 1.1 : 0.1);
        det_rst_sync = 1'b1;
        repeat (hold) @(posedge fab_clk);
        #(between ? 1.1 : 0.1);
        det_rst_sync = 1'b0;
      end
      begin
        for (int edge_index = 1; edge_index <= 8; edge_index++) begin
          drive(resync_edges[edge_index], resync_command());
        end
      end
      begin
        repeat (release_edge - 1) @(posedge fab_clk);
        #0.25;
        toggle_in_reset = resync_toggle;
        @(posedge fab_clk);
        #0.25;
        toggle_at_release = resync_toggle;
        repeat (2) @(posedge fab_clk);
        #0.25;
        toggle_next = resync_toggle;
      end
      begin
        if (fab_first != 0) begin
          repeat (fab_first - 1) @(posedge fab_clk);
          #0.25;
          fab_rst = 1'b1;
          repeat (4) @(posedge fab_clk);
          #0.25;
          fab_rst = 1'b0;
        end
      end
    join
    if (hold >= 2 && toggle_in_reset !== 1'b0) begin
      fail($sformatf("%s: toggle %b in det reset", name, toggle_in_reset));
    end
    if (toggle_at_release !== want_kept) begin
      fail($sformatf("%s: toggle %b after the release, want %b", name, toggle_at_release, want_kept));
    end
    if (toggle_next !== want_next) begin
      fail($sformatf("%s: toggle %b two edges after the release, want %b", name, toggle_next, want_next));
    end
    idle(4);
  endtask

  // ---------------------------------------------------------------- scenarios

  initial begin
    int seed;
    string scenario;
    errors = 0;
    scenario = "main";
    void'($value$plusargs("scenario=%s", scenario));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    fab_rst = 1'b1;
    det_rst_sync = 1'b1;
    cmd_valid = 1'b1;
    cmd_data = {OP_TAPS, 28'h5555555};
    repeat (5) @(posedge fab_clk);
    #0.25;
    if (scenario != "main" && scenario != "short_det_reset") begin
      fail($sformatf("unknown scenario %s", scenario));
    end

    if (scenario == "short_det_reset") begin
      $display("short det reset: det_rst_sync high at one fab_clk edge");
      fab_rst = 1'b0;
      @(posedge fab_clk);
      #0.1;
      det_rst_sync = 1'b0;
      idle(6);
      det_reset_case("short det reset, resync at the edge before the onset", 3, 1'b0, 1, 9'b0000_0100, 0);
      det_reset_case("short det reset, resync at the onset", 3, 1'b1, 1, 9'b0000_1000, 0);
      det_reset_case("short det reset, resync at both kept edges", 3, 1'b0, 1, 9'b0000_1100, 0);
    end

    if (scenario == "main") begin
      $display("reset: a command offered through both resets, fab reset released first");
      fab_rst = 1'b0;
      repeat (3) drive(1'b1, {OP_SPACING, 28'h0000007});
      det_rst_sync = 1'b0;
      drive(1'b1, {OP_SPACING, 28'h0000007});
      if (configuration() !== {RESET_TAPS, RESET_SPACING, 1'b1} || cmd_ready !== 1'b1) begin
        fail($sformatf("after the release: configuration %h, cmd_ready %b", configuration(), cmd_ready));
      end
      drive(1'b1, {OP_SPACING, 28'h0000007});
      if (cfg_spacing !== RESET_SPACING) begin
        fail("command applied at the edge that takes it");
      end
      drive(1'b0, '0);
      if (cfg_spacing !== 3'd7) begin
        fail("command at the first edge after the release not applied one edge later");
      end
      idle(4);

      $display("taps: walking one and walking zero through bits 19:0");
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        logic [19:0] value;
        value = 20'd1 << bit_index;
        check_sent("taps", {OP_TAPS, 8'h00, value}, {value, cfg_spacing, cfg_two_iter});
        check_sent("taps", {OP_TAPS, 8'h00, ~value}, {~value, cfg_spacing, cfg_two_iter});
      end

      $display("spacing: every value, other field bits set and clear");
      for (int value = 0; value < 16; value++) begin
        logic [19:0] field;
        field = (value < 8) ? 20'(value) : {17'h1ffff, 3'(value)};
        check_sent("spacing", {OP_SPACING, 8'h00, field}, {cfg_taps, 3'(value), cfg_two_iter});
        check_sent("spacing", {OP_SPACING, 8'h00, ~field}, {cfg_taps, ~3'(value), cfg_two_iter});
      end

      $display("iterations: every count field from one and from two iterations");
      for (int count = 0; count < 4; count++) begin
        for (int from = 1; from <= 2; from++) begin
          logic want;
          check_sent("iterations", {OP_ITERATIONS, 8'h00, 18'h3ffff, 2'(from)}, {cfg_taps, cfg_spacing, from == 2});
          want = (count == 1) ? 1'b0 : (count == 2) ? 1'b1 : (from == 2);
          check_sent("iterations", {OP_ITERATIONS, 8'h00, 18'(count * 18'h12345), 2'(count)},
                     {cfg_taps, cfg_spacing, want});
        end
      end

      $display("opcodes: every opcode with a full field changes only its own register");
      for (int opcode = 0; opcode < 16; opcode++) begin
        logic [19:0] field;
        logic [23:0] want;
        logic        toggle_before;
        field = (cfg_taps == 20'hfffff) ? 20'h00000 : 20'hfffff;
        field[1:0] = cfg_two_iter ? 2'd1 : 2'd2;
        field[2] = !cfg_spacing[2];
        want = configuration();
        if (opcode == 1) want[23:4] = field;
        if (opcode == 2) want[3:1] = field[2:0];
        if (opcode == 3) want[0] = (field[1:0] == 2'd2);
        toggle_before = resync_toggle;
        check_sent($sformatf("opcode %0d", opcode), {4'(opcode), 8'h00, field}, want);
        if (resync_toggle !== (toggle_before ^ (opcode == 4))) begin
          fail($sformatf("opcode %0d: resync toggle %b, was %b", opcode, resync_toggle, toggle_before));
        end
      end

      $display("unused bits: each of bits 27:20 with every opcode");
      for (int bit_index = 20; bit_index < 28; bit_index++) begin
        for (int opcode = 0; opcode < 16; opcode++) begin
          logic [31:0] command;
          logic [23:0] want;
          command = {4'(opcode), 28'($urandom())};
          command[27:20] = 8'd1 << (bit_index - 20);
          if (command[19:0] == cfg_taps) begin
            command[19:0] = ~command[19:0];
          end
          want = configuration();
          if (opcode == 1) want[23:4] = command[19:0];
          if (opcode == 2) want[3:1] = command[2:0];
          if (opcode == 3 && command[1:0] == 2'd1) want[0] = 1'b0;
          if (opcode == 3 && command[1:0] == 2'd2) want[0] = 1'b1;
          check_sent($sformatf("bit %0d set, opcode %0d", bit_index, opcode), command, want);
          command[27:20] = ~command[27:20];
          check_sent($sformatf("bit %0d clear, opcode %0d", bit_index, opcode), command, want);
        end
      end

      $display("back to back: a command at every edge");
      for (int index = 0; index < 400; index++) begin
        drive(1'b1, random_command());
      end
      for (int index = 0; index < 20; index++) begin
        drive(1'b1, resync_command());
      end
      idle(4);

      $display("cmd_valid low: command data with opcodes 1 to 4 for 200 cycles");
      begin
        logic [23:0] previous;
        logic        toggle_before;
        previous = configuration();
        toggle_before = resync_toggle;
        idle(200);
        if (configuration() !== previous || resync_toggle !== toggle_before) begin
          fail("configuration or toggle changed with cmd_valid low");
        end
      end

      $display("fab reset: a command at the last edge before it and commands offered through it");
      check_sent("taps", {OP_TAPS, 8'h00, 20'h12345}, {20'h12345, cfg_spacing, cfg_two_iter});
      check_sent("spacing", {OP_SPACING, 8'h00, 20'h00005}, {cfg_taps, 3'd5, cfg_two_iter});
      check_sent("iterations", {OP_ITERATIONS, 8'h00, 20'h00001}, {cfg_taps, cfg_spacing, 1'b0});
      for (int opcode = 1; opcode <= 4; opcode++) begin
        logic toggle_before;
        toggle_before = resync_toggle;
        cmd_valid = 1'b1;
        cmd_data = (opcode == 3) ? {OP_ITERATIONS, 28'h0000002} : {4'(opcode), 28'h00abcde};
        @(posedge fab_clk);
        #0.25;
        fab_rst = 1'b1;
        cmd_data = {OP_TAPS, 28'h0054321};
        repeat (4) @(posedge fab_clk);
        #0.25;
        if (configuration() !== {RESET_TAPS, RESET_SPACING, 1'b1}) begin
          fail($sformatf("opcode %0d at the last edge before fab reset: configuration %h", opcode,
                         configuration()));
        end
        if (resync_toggle !== (toggle_before ^ (opcode == 4))) begin
          fail($sformatf("opcode %0d at the last edge before fab reset: toggle %b, was %b", opcode,
                         resync_toggle, toggle_before));
        end
        fab_rst = 1'b0;
        cmd_data = {OP_SPACING, 28'h0000006};
        @(posedge fab_clk);
        #0.25;
        cmd_valid = 1'b0;
        @(posedge fab_clk);
        #0.25;
        if (cfg_spacing !== 3'd6) begin
          fail("command at the first edge after fab reset not applied one edge later");
        end
        idle(3);
        check_sent("taps", {OP_TAPS, 8'h00, 20'h12345}, {20'h12345, cfg_spacing, cfg_two_iter});
        check_sent("spacing", {OP_SPACING, 8'h00, 20'h00005}, {cfg_taps, 3'd5, cfg_two_iter});
        check_sent("iterations", {OP_ITERATIONS, 8'h00, 20'h00001}, {cfg_taps, cfg_spacing, 1'b0});
      end

      $display("det reset: commands offered through it, configuration kept");
      begin
        logic [23:0] previous;
        previous = configuration();
        cmd_valid = 1'b1;
        cmd_data = {OP_TAPS, 28'h00fffff};
        @(posedge fab_clk);
        #0.1;
        det_rst_sync = 1'b1;
        @(posedge fab_clk);
        #0.15;
        cmd_data = {OP_RESYNC, 28'h0};
        repeat (6) @(posedge fab_clk);
        #0.1;
        det_rst_sync = 1'b0;
        @(posedge fab_clk);
        #0.15;
        cmd_data = {OP_SPACING, 28'h0000003};
        cmd_valid = 1'b1;
        if (configuration() !== {20'hfffff, previous[3:0]}) begin
          fail($sformatf("det reset: configuration %h, want the taps of the edge before it only",
                         configuration()));
        end
        @(posedge fab_clk);
        #0.25;
        cmd_valid = 1'b0;
        idle(2);
        if (cfg_spacing !== 3'd3) begin
          fail("command at the first edge after det reset not applied");
        end
      end

      $display("det reset: one resync at each edge from two before to two after the onset");
      for (int late = 0; late < 2; late++) begin
        for (int between = 0; between < 2; between++) begin
          for (int offset = -2; offset <= 2; offset++) begin
            string rise;
            rise = "on";
            if (between) begin
              rise = "between";
            end
            det_reset_case($sformatf("onset at edge %0d, rise %s a fab_clk edge, resync at edge %0d",
                                     3 + late, rise, 3 + offset),
                           3 + late, 1'(between), 4, 9'(1 << (3 + offset)), 0);
          end
        end
      end

      $display("det reset: resyncs at both kept edges give one toggle");
      for (int late = 0; late < 2; late++) begin
        det_reset_case("resyncs at both kept edges", 3 + late, 1'b0, 3, 9'b11 << (2 + late), 0);
        det_reset_case("resyncs at every edge", 3 + late, 1'b1, 3, 9'b1111_1110, 0);
      end

      $display("det reset: a kept resync, then one at the first edge after the release");
      for (int hold = 2; hold <= 4; hold++) begin
        det_reset_case($sformatf("kept resync, det reset at %0d edges", hold), 3, 1'b0, hold,
                       9'b1 << (4 + hold) | 9'b0000_1000, 0);
        det_reset_case($sformatf("no kept resync, det reset at %0d edges", hold), 3, 1'b1, hold,
                       9'b1 << (4 + hold), 0);
      end

      $display("det reset: a kept resync is not carried into the next det reset");
      det_reset_case("kept resync", 3, 1'b0, 5, 9'b0000_1100, 0);
      det_reset_case("next det reset with no resync", 3, 1'b1, 5, 9'b0000_0000, 0);
      det_reset_case("resync at the edge before the onset", 3, 1'b0, 2, 9'b0000_0100, 0);
      det_reset_case("resync at the onset", 3, 1'b0, 2, 9'b0000_1000, 0);

      $display("det reset: fab reset in det reset undoes the kept resync");
      for (int fab_first = 4; fab_first <= 6; fab_first++) begin
        det_reset_case($sformatf("resync at the onset, fab reset from edge %0d", fab_first), 3, 1'b0, 6,
                       9'b0000_1000, fab_first);
        det_reset_case($sformatf("resync before the onset, fab reset from edge %0d", fab_first), 3, 1'b1, 6,
                       9'b0000_0100, fab_first);
      end

      $display("random: commands, fab resets and det resets for 40000 edges");
      begin
        int fab_left;
        int det_left;
        int det_gap;
        fab_left = 0;
        det_left = 0;
        det_gap = 10;
        for (int index = 0; index < 40000; index++) begin
          if (fab_left > 0) begin
            fab_left = fab_left - 1;
            fab_rst = (fab_left != 0);
          end else if ($urandom_range(299, 0) == 0) begin
            fab_left = $urandom_range(8, 4);
            fab_rst = 1'b1;
          end
          drive($urandom_range(99, 0) < 60, random_command());
          if (det_left > 0) begin
            det_left = det_left - 1;
            if (det_left == 0) begin
              #(($urandom_range(1, 0) == 1) ? 0.85 : 0.0);
              det_rst_sync = 1'b0;
              det_gap = 3;
            end
          end else if (det_gap > 0) begin
            det_gap = det_gap - 1;
          end else if ($urandom_range(59, 0) == 0) begin
            det_left = $urandom_range(8, 2);
            #(($urandom_range(1, 0) == 1) ? 0.85 : 0.0);
            det_rst_sync = 1'b1;
          end
        end
        fab_rst = 1'b0;
        idle(12);
        det_rst_sync = 1'b0;
        idle(4);
      end
    end

    $display("commands: %0d taken, %0d resyncs, %0d kept through det reset, %0d given at a release",
             commands_taken, resyncs_taken, resyncs_kept, kept_given);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
