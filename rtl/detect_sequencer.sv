// Detection sequencer

module detect_sequencer
  import itd_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  output logic [1:0]                    group_free,
  input  logic                          fill_start,
  input  logic                          fill_done,
  input  logic                          fill_cut,
  input  logic                          fill_group,
  input  logic [19:0]                   fill_taps,
  input  logic [2:0]                    fill_spacing,
  input  logic                          fill_two_iter,

  output logic [NUM_ENGINES-1:0]        win_valid,
  input  logic [NUM_ENGINES-1:0]        win_ready,
  output window_cmd_t [NUM_ENGINES-1:0] win_cmd,
  input  logic [NUM_ENGINES-1:0]        win_done,

  output logic                          sm_pass1_start,
  output logic                          sm_pass2_start,
  output logic [2:0]                    sm_spacing,
  output logic [10:0]                   sm_next_window,
  input  logic                          sm_pass1_done,
  input  logic                          sm_pass2_done,
  input  logic [11:0]                   sm_est_count,
  output logic [10:0]                   sm_est_index,
  input  logic signed [5:0]             sm_est_value,
  input  logic signed [5:0]             sm_last_est
);

  localparam logic [10:0] LAST_WINDOW = 11'(WINDOWS - 1);

  typedef enum logic [1:0] {
    GROUP_FREE      = 2'd0,
    GROUP_FILLING   = 2'd1,
    GROUP_FULL      = 2'd2,
    GROUP_DETECTING = 2'd3
  } group_state_t;

  typedef enum logic [1:0] {
    STEP_IDLE   = 2'd0,
    STEP_FIRST  = 2'd1,
    STEP_WAIT   = 2'd2,
    STEP_SECOND = 2'd3
  } step_t;

  // register the inputs
  logic                   start_in;
  logic                   done_in;
  logic                   cut_in;
  logic                   group_in;
  logic [19:0]            taps_in;
  logic [2:0]             spacing_in;
  logic                   two_iter_in;
  logic [NUM_ENGINES-1:0] window_done_in;
  logic                   pass1_done_in;
  logic                   pass2_done_in;
  logic [11:0]            est_count_in;
  logic signed [5:0]      last_est_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_in <= 1'b0;
      done_in <= 1'b0;
      cut_in <= 1'b0;
      window_done_in <= '0;
      pass1_done_in <= 1'b0;
      pass2_done_in <= 1'b0;
      est_count_in <= '0;
    end else begin
      start_in <= fill_start;
      done_in <= fill_done;
      cut_in <= fill_cut;
      window_done_in <= win_done;
      pass1_done_in <= sm_pass1_done;
      pass2_done_in <= sm_pass2_done;
      est_count_in <= sm_est_count;
    end
  end

  always_ff @(posedge clk) begin
    group_in <= fill_group;
    taps_in <= fill_taps;
    spacing_in <= fill_spacing;
    two_iter_in <= fill_two_iter;
    last_est_in <= sm_last_est;
  end

  // hold the groups waiting for detection in fill order
  logic [1:0] full_count;
  logic       full_head;
  logic       full_next;
  logic       push_full;
  logic       begin_sector;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_count <= '0;
    end else if (push_full & ~begin_sector) begin
      full_count <= full_count + 2'd1;
    end else if (~push_full & begin_sector) begin
      full_count <= full_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push_full & ~begin_sector) begin
      if (full_count == 2'd0)
        full_head <= group_in;
      else
        full_next <= group_in;
    end else if (push_full & begin_sector) begin
      if (full_count == 2'd1)
        full_head <= group_in;
      else begin
        full_head <= full_next;
        full_next <= group_in;
      end
    end else if (begin_sector) begin
      full_head <= full_next;
    end
  end

  // track each group and keep its configuration
  group_state_t group_state [2];
  logic [19:0]  group_taps [2];
  logic [2:0]   group_spacing [2];
  logic         group_two_iter [2];
  logic [1:0]   group_finished;

  assign push_full = done_in & (group_state[group_in] == GROUP_FILLING);

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic selected;
    logic beginning;

    assign selected = (group_in == group[0]);
    assign beginning = begin_sector & (full_head == group[0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        group_state[group] <= GROUP_FREE;
        group_free[group] <= 1'b1;
      end else begin
        case (group_state[group])
          GROUP_FREE:
            if (start_in & selected) begin
              group_state[group] <= GROUP_FILLING;
              group_free[group] <= 1'b0;
            end
          GROUP_FILLING:
            if (cut_in & selected) begin
              group_state[group] <= GROUP_FREE;
              group_free[group] <= 1'b1;
            end else if (done_in & selected) begin
              group_state[group] <= GROUP_FULL;
            end
          GROUP_FULL:
            if (beginning)
              group_state[group] <= GROUP_DETECTING;
          default:
            if (group_finished[group]) begin
              group_state[group] <= GROUP_FREE;
              group_free[group] <= 1'b1;
            end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start_in & selected & (group_state[group] == GROUP_FREE)) begin
        group_taps[group] <= taps_in;
        group_spacing[group] <= spacing_in;
        group_two_iter[group] <= two_iter_in;
      end
    end
  end

  // start the oldest full group once the smoother has finished the last sector
  step_t             step;
  logic              smoother_busy;
  logic              pass1_seen;
  logic signed [5:0] carried;
  logic [1:0]        llr_count;

  logic              sector_group;
  logic [19:0]       sector_taps;
  logic              sector_two_iter;
  logic [1:0]        sector_tag;
  logic [10:0]       window;
  logic [NUM_ENGINES-1:0] engine_select;

  logic              dispatch;
  logic              iteration_end;
  logic              begin_second;
  logic              descending;

  // Wait one cycle between the decision and the start, so the start's wide
  // loads hang on a flop.
  logic starting;

  always_ff @(posedge clk) begin
    if (rst)
      starting <= 1'b0;
    else
      starting <= (step == STEP_IDLE) & (full_count != 2'd0) & ~smoother_busy & ~starting;
  end

  assign begin_sector = starting;
  assign begin_second = (step == STEP_WAIT) & pass1_seen;
  assign descending = (step == STEP_FIRST) & sector_two_iter;
  assign iteration_end = descending ? (window == '0) : (window == LAST_WINDOW);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      smoother_busy <= 1'b0;
      pass1_seen <= 1'b0;
      carried <= '0;
      llr_count <= '0;
      sm_pass1_start <= 1'b0;
      sm_pass2_start <= 1'b0;
    end else begin
      sm_pass1_start <= 1'b0;
      sm_pass2_start <= 1'b0;

      if (pass1_done_in)
        pass1_seen <= 1'b1;
      else if (begin_second)
        pass1_seen <= 1'b0;

      if (pass2_done_in) begin
        smoother_busy <= 1'b0;
        carried <= last_est_in;
      end else if (begin_sector & group_two_iter[full_head]) begin
        smoother_busy <= 1'b1;
      end

      if (begin_sector) begin
        step <= STEP_FIRST;
        llr_count <= llr_count + 2'd1;
        sm_pass1_start <= group_two_iter[full_head];
      end else if (begin_second) begin
        step <= STEP_SECOND;
        sm_pass2_start <= 1'b1;
      end else if (dispatch & iteration_end) begin
        step <= descending ? STEP_WAIT : STEP_IDLE;
      end
    end
  end

  // walk the windows of each iteration
  always_ff @(posedge clk) begin
    if (begin_sector) begin
      sector_group <= full_head;
      sector_taps <= group_taps[full_head];
      sector_two_iter <= group_two_iter[full_head];
      sector_tag <= llr_count;
      sm_spacing <= group_spacing[full_head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      engine_select <= NUM_ENGINES'(1);
      sm_next_window <= '0;
    end else if (begin_sector) begin
      window <= group_two_iter[full_head] ? LAST_WINDOW : '0;
      engine_select <= NUM_ENGINES'(1);
    end else if (begin_second) begin
      window <= '0;
      engine_select <= NUM_ENGINES'(1);
      sm_next_window <= '0;
    end else if (dispatch) begin
      window <= descending ? window - 11'd1 : window + 11'd1;
      engine_select <= {engine_select[NUM_ENGINES-2:0], engine_select[NUM_ENGINES-1]};
      if (step == STEP_SECOND)
        sm_next_window <= window + 11'd1;
    end
  end

  // fetch the estimates for the second iteration
  logic              estimates_ready;
  logic signed [5:0] estimate_prev;
  logic signed [5:0] estimate_curr;
  logic signed [5:0] estimate_next;

  detect_estimates u_detect_estimates (
    .clk(clk),
    .rst(rst),
    .start(begin_second),
    .advance(dispatch & (step == STEP_SECOND)),
    .ready(estimates_ready),
    .estimate_prev(estimate_prev),
    .estimate_curr(estimate_curr),
    .estimate_next(estimate_next),
    .est_count(est_count_in),
    .est_index(sm_est_index),
    .est_value(sm_est_value)
  );

  // track outstanding windows per engine
  // The queue takes each dispatch a cycle late, off the wide load enables. An
  // engine's next dispatch is NUM_ENGINES dispatches away, so its room is
  // never read before the late push has counted.
  logic [NUM_ENGINES-1:0] engine_room;
  logic [NUM_ENGINES-1:0] engine_open;
  logic                   dispatch_allowed;
  logic [NUM_ENGINES-1:0] load;
  logic [NUM_ENGINES-1:0] loaded;
  logic                   loaded_group;

  always_ff @(posedge clk) begin
    if (rst)
      loaded <= '0;
    else
      loaded <= load;
  end

  always_ff @(posedge clk) begin
    loaded_group <= sector_group;
  end

  detect_release #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_detect_release (
    .clk(clk),
    .rst(rst),
    .dispatch(loaded),
    .dispatch_group(loaded_group),
    .done(window_done_in),
    .load(begin_sector),
    .load_group(full_head),
    .load_two_iter(group_two_iter[full_head]),
    .engine_room(engine_room),
    .group_finished(group_finished)
  );

  // dispatch to the selected engine when its command register frees

  assign dispatch_allowed = (step == STEP_FIRST) | ((step == STEP_SECOND) & estimates_ready);
  assign engine_open = (~win_valid | win_ready) & engine_room;
  assign load = engine_select & engine_open & {NUM_ENGINES{dispatch_allowed}};
  assign dispatch = |load;

  // build the window command
  window_cmd_t command;
  logic        first;
  logic        last;

  assign first = (window == '0);
  assign last = (window == LAST_WINDOW);

  always_comb begin
    command.window = window;
    command.group = sector_group;
    command.write_llr = (step == STEP_SECOND) | ~sector_two_iter;
    command.stats = descending;
    command.llr_sector = sector_tag;
    command.first = first;
    command.last = last;
    command.taps = sector_taps;
    if (step == STEP_SECOND) begin
      command.d_prev = first ? estimate_curr : (last ? estimate_curr : estimate_prev);
      command.d_cur = last ? estimate_next : estimate_curr;
      command.d_next = estimate_next;
    end else begin
      command.d_prev = carried;
      command.d_cur = carried;
      command.d_next = carried;
    end
  end

  // check that iteration 2 waits for its estimates
  always @(posedge clk) begin
    if (!rst && dispatch && step == STEP_SECOND) begin
      a_estimates_valid: assert (est_count_in > 12'(last ? window : window + 11'd1))
        else $error("detect_sequencer: window %0d dispatched with %0d estimates valid", window, est_count_in);
    end
  end

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_command
    always_ff @(posedge clk) begin
      if (rst)
        win_valid[engine] <= 1'b0;
      else if (load[engine])
        win_valid[engine] <= 1'b1;
      else if (win_ready[engine])
        win_valid[engine] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (load[engine])
        win_cmd[engine] <= command;
    end
  end

endmodule
