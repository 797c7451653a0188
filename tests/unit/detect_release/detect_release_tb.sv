// Window release unit testbench

`timescale 1ns / 1ps

module detect_release_tb;

  parameter int ENGINES = 3;

  localparam int DEPTH = 8;
  localparam int SECTORS = 8;
  localparam int ONE_PASS = 1152;
  localparam int WATCHDOG_CYCLES = 400000;

  logic               clk;
  logic               rst;
  logic [ENGINES-1:0] dispatch;
  logic               dispatch_group;
  logic [ENGINES-1:0] done;
  logic               load;
  logic               load_group;
  logic               load_two_iter;
  logic [ENGINES-1:0] engine_room;
  logic [1:0]         group_finished;

  detect_release #(
    .NUM_ENGINES(ENGINES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .dispatch(dispatch),
    .dispatch_group(dispatch_group),
    .done(done),
    .load(load),
    .load_group(load_group),
    .load_two_iter(load_two_iter),
    .engine_room(engine_room),
    .group_finished(group_finished)
  );

  // reference state, updated at each edge from the inputs it samples
  int   count [ENGINES];
  logic owners [ENGINES][DEPTH];
  int   oldest [ENGINES];
  int   remaining [2];
  int   finished [2];
  int   full_cycles [ENGINES];

  // stimulus state
  int          sector;
  int          sector_group;
  int          to_dispatch;
  int          select;
  int          done_percent;
  int          dispatch_percent;
  int          reset_at;
  int unsigned seed;
  int          cycle;
  int          errors;

  task automatic report(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_reference();
    for (int engine = 0; engine < ENGINES; engine++) begin
      count[engine] = 0;
      oldest[engine] = 0;
    end
    for (int group = 0; group < 2; group++) begin
      remaining[group] = 0;
      finished[group] = 0;
    end
  endtask

  // follow one edge: the registered finish counts lag the done pulses by a cycle
  task automatic step_reference();
    int finished_now [2];
    logic owner;
    finished_now[0] = 0;
    finished_now[1] = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (done[engine]) begin
        if (count[engine] == 0) begin
          report($sformatf("done on engine %0d with nothing outstanding", engine));
        end else begin
          owner = owners[engine][oldest[engine]];
          finished_now[owner] = finished_now[owner] + 1;
          oldest[engine] = (oldest[engine] + 1) % DEPTH;
          count[engine]--;
        end
      end
      if (dispatch[engine]) begin
        owners[engine][(oldest[engine] + count[engine]) % DEPTH] = dispatch_group;
        count[engine]++;
      end
    end
    for (int group = 0; group < 2; group++) begin
      if (load && load_group == group[0])
        remaining[group] = load_two_iter ? 2 * ONE_PASS : ONE_PASS;
      else
        remaining[group] = remaining[group] - finished[group];
      finished[group] = finished_now[group];
    end
  endtask

  // compare the outputs with the reference
  task automatic check_outputs();
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_room[engine] !== (count[engine] != DEPTH))
        report($sformatf("engine %0d has %0d windows outstanding, engine_room is %b",
                         engine, count[engine], engine_room[engine]));
      if (count[engine] == DEPTH)
        full_cycles[engine]++;
    end
    for (int group = 0; group < 2; group++) begin
      if (group_finished[group] !== (remaining[group] == 0))
        report($sformatf("group %0d has %0d windows left, group_finished is %b",
                         group, remaining[group], group_finished[group]));
    end
  endtask

  // start a sector when its group is free, then dispatch round the engines
  task automatic drive_inputs();
    logic [31:0] draw;
    dispatch = '0;
    done = '0;
    load = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      draw = $urandom;
      if (count[engine] > 0 && int'(draw % 100) < done_percent)
        done[engine] = 1'b1;
    end
    if (to_dispatch == 0 && sector < SECTORS && remaining[sector[0]] == 0 && finished[sector[0]] == 0) begin
      sector_group = sector[0];
      load = 1'b1;
      load_group = sector_group[0];
      load_two_iter = sector % 3 != 1;
      to_dispatch = load_two_iter ? 2 * ONE_PASS : ONE_PASS;
      select = 0;

      // stall the engines hard in every third sector, so the outstanding limit is met
      done_percent = (sector % 3 == 0) ? 4 : ((sector % 3 == 1) ? 40 : 90);
      $display("  cycle %0d: sector %0d in group %0d, %0d windows, done %0d%%",
               cycle, sector, sector_group, to_dispatch, done_percent);
      sector++;
    end else if (to_dispatch > 0 && count[select] != DEPTH && int'($urandom % 100) < dispatch_percent) begin
      dispatch[select] = 1'b1;
      dispatch_group = sector_group[0];
      to_dispatch--;
      select = (select + 1) % ENGINES;
    end
  endtask

  // clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  initial begin
    int outstanding;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dispatch=%d", dispatch_percent)) dispatch_percent = 90;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    void'($urandom(seed));
    $display("detect_release_tb: %0d engines, seed %0d, dispatch %0d%%, reset at %0d",
             ENGINES, seed, dispatch_percent, reset_at);
    errors = 0;
    cycle = 0;
    sector = 0;
    to_dispatch = 0;
    done_percent = 50;
    for (int engine = 0; engine < ENGINES; engine++)
      full_cycles[engine] = 0;
    clear_reference();
    dispatch = '0;
    done = '0;
    load = 1'b0;
    load_group = 1'b0;
    load_two_iter = 1'b0;
    dispatch_group = 1'b0;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    #0.3;
    check_outputs();

    // run the sectors and drain
    forever begin
      #0.1;
      drive_inputs();
      @(posedge clk);
      cycle++;
      step_reference();
      #0.3;
      check_outputs();

      // reset in mid-traffic and start over from the next sector
      if (reset_at != 0 && cycle == reset_at) begin
        $display("  cycle %0d: reset with %0d windows left to dispatch", cycle, to_dispatch);
        #0.1;
        dispatch = '0;
        done = '0;
        load = 1'b0;
        rst = 1'b1;
        repeat (2) @(posedge clk);
        cycle += 2;
        #0.1;
        rst = 1'b0;
        clear_reference();
        to_dispatch = 0;
        #0.2;
        check_outputs();
      end

      outstanding = 0;
      for (int engine = 0; engine < ENGINES; engine++)
        outstanding += count[engine];
      if (sector == SECTORS && to_dispatch == 0 && outstanding == 0 &&
          remaining[0] == 0 && remaining[1] == 0 && finished[0] == 0 && finished[1] == 0)
        break;
      if (cycle == WATCHDOG_CYCLES) begin
        report("watchdog");
        break;
      end
      if (errors > 40)
        break;
    end

    // the limit of eight must have been reached on every engine
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("detect_release_tb: engine %0d held %0d windows for %0d cycles", engine, DEPTH, full_cycles[engine]);
      if (full_cycles[engine] == 0)
        report($sformatf("engine %0d never reached %0d outstanding windows", engine, DEPTH));
    end
    $display("detect_release_tb: %0d sectors, %0d cycles, %0d errors", sector, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
