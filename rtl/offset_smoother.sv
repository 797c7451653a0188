// Offset smoother

module offset_smoother #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [NUM_ENGINES-1:0]       st_valid,
  output logic [NUM_ENGINES-1:0]       st_ready,
  input  logic [NUM_ENGINES-1:0][10:0] st_window,
  input  logic [NUM_ENGINES-1:0][10:0] st_sum,
  input  logic                         pass1_start,
  input  logic                         pass2_start,
  input  logic [2:0]                   spacing,
  input  logic [10:0]                  next_window,
  output logic                         pass1_done,
  output logic                         pass2_done,
  output logic [11:0]                  est_count,
  input  logic [10:0]                  est_index,
  output logic signed [5:0]            est_value,
  output logic signed [5:0]            last_est
);

  localparam logic [10:0] SEGMENTS = 11'd1152;
  localparam logic [10:0] LAST_SEGMENT = 11'd1151;
  localparam logic [7:0]  LAST_WORD = 8'd230;
  localparam logic [11:0] RING_AHEAD = 12'd14;

  logic gated_clk;
  logic gate_enable;

  // pass state
  logic pass1_active;
  logic pass2_active;
  logic pass1_accept;
  logic pass2_accept;
  logic clear_pending;

  // statistics input
  logic                   transfer;
  logic [10:0]            offered_sum;
  logic [10:0]            offered_window;
  logic [NUM_ENGINES-1:0] engine_select;
  logic [NUM_ENGINES-1:0] next_select;
  logic [10:0]            stats_left;
  logic                   stat_full;
  logic                   stat_full_next;
  logic signed [10:0]     stat_sum;

  // segment pipeline
  logic        launch;
  logic        pass1_launch;
  logic        pass2_launch;
  logic        launch_spaced;
  logic        ring_room;
  logic [10:0] launch_segment;
  logic [4:0]  launch_slot;
  logic [6:0]  stage_valid;
  logic signed [10:0] segment_sum;
  logic [7:0][4:0]    segment_message;
  logic [4:0]         segment_slot;
  logic signed [10:0] loop_sum;
  logic [4:0]         loop_slot;
  logic [7:0][5:0]    offsets;
  logic [7:0][4:0]    costs;
  logic [7:0][4:0]    state;
  logic signed [5:0]  estimate;

  // forward-message memory
  logic [4:0][50:0] word;
  logic             word_valid;
  logic             memory_enable;
  logic             memory_write;
  logic [7:0]       word_address;
  logic             read_pending;
  logic [255:0]     read_data;
  logic [50:0]      slot_data;

  // estimate ring
  logic [15:0][5:0] ring;
  logic [11:0]      window_limit;

  // Keep a small part on the free clock: the gate enable, the ring limit and
  // the ring read port, which the sequencer reads while the rest is stopped.
  // The room flag lags a launch by a cycle, which the launch spacing covers.
  always_ff @(posedge clk) begin
    window_limit <= {1'b0, next_window} + RING_AHEAD;
    ring_room <= {1'b0, launch_segment} < window_limit;
    est_value <= ring[est_index[3:0]];
  end

  // wake the gated part on a start, a statistic or pending work
  assign transfer = |(st_valid & st_ready);

  assign gate_enable = rst
                     | pass1_start
                     | pass2_start
                     | transfer
                     | clear_pending
                     | stat_full
                     | (|stage_valid)
                     | memory_enable
                     | read_pending
                     | pass1_done
                     | pass2_done
                     | (pass2_active & ring_room & (launch_segment != SEGMENTS));

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // accept a start only between passes
  assign pass1_accept = pass1_start & !pass1_active & !pass2_active;
  assign pass2_accept = pass2_start & !pass1_start & !pass1_active & !pass2_active;

  // select the offered statistic
  always_comb begin
    offered_sum = '0;
    offered_window = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      offered_sum = offered_sum | ({11{engine_select[e]}} & st_sum[e]);
      offered_window = offered_window | ({11{engine_select[e]}} & st_window[e]);
    end
  end

  // rotate to the engine of the next window
  always_comb begin
    if (transfer) begin
      next_select = {engine_select[NUM_ENGINES-2:0], engine_select[NUM_ENGINES-1]};
    end else begin
      next_select = engine_select;
    end
    stat_full_next = transfer | (stat_full & !pass1_launch);
  end

  // take statistics in processing order
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      st_ready <= '0;
      stat_full <= 1'b0;
    end else if (pass1_accept) begin
      st_ready <= NUM_ENGINES'(1);
      stat_full <= 1'b0;
    end else begin
      st_ready <= '0;
      if (pass1_active && stats_left != 11'd0 && !stat_full_next) begin
        st_ready <= next_select;
      end
      stat_full <= stat_full_next;
    end
  end

  // hold the statistic taken
  always_ff @(posedge gated_clk) begin
    if (pass1_accept) begin
      engine_select <= NUM_ENGINES'(1);
      stats_left <= SEGMENTS;
    end else if (transfer) begin
      engine_select <= next_select;
      stats_left <= stats_left - 11'd1;
    end
    if (transfer) begin
      stat_sum <= offered_sum;
    end
  end

  // check the order of statistics and that no start meets a running pass
  always_ff @(posedge gated_clk) begin
    if (!rst && transfer) begin
      assert (offered_window == stats_left - 11'd1);
    end
    if (!rst && (pass1_start || pass2_start)) begin
      assert (!pass1_active && !pass2_active);
    end
  end

  // launch a segment at most every four cycles
  assign launch_spaced = !(|stage_valid[2:0]);
  assign pass1_launch = pass1_active & stat_full & launch_spaced;
  assign pass2_launch = pass2_active
                      & word_valid
                      & launch_spaced
                      & ring_room
                      & (launch_segment != SEGMENTS);
  assign launch = pass1_launch | pass2_launch;

  // shift the stage flags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], launch};
    end
  end

  // count segments and slots
  always_ff @(posedge gated_clk) begin
    if (pass1_accept) begin
      launch_segment <= '0;
      launch_slot <= 5'b00010;
    end else if (pass2_accept) begin
      launch_segment <= '0;
      launch_slot <= 5'b00001;
    end else if (launch) begin
      launch_segment <= launch_segment + 11'd1;
      if (pass2_active) begin
        launch_slot <= {launch_slot[3:0], launch_slot[4]};
      end else begin
        launch_slot <= {launch_slot[0], launch_slot[4:1]};
      end
    end
  end

  // select the slot of the segment
  always_comb begin
    slot_data = '0;
    for (int t = 0; t < 5; t++) begin
      slot_data = slot_data | ({51{launch_slot[t]}} & word[t]);
    end
  end

  // load the segment registers
  always_ff @(posedge gated_clk) begin
    if (launch) begin
      segment_slot <= launch_slot;
    end
    if (pass1_launch) begin
      segment_sum <= stat_sum;
    end else if (pass2_launch) begin
      segment_sum <= slot_data[50:40];
      segment_message <= slot_data[39:0];
    end
  end

  // keep the statistic and slot for the message write
  always_ff @(posedge gated_clk) begin
    if (pass1_accept) begin
      loop_sum <= '0;
    end else if (stage_valid[2]) begin
      loop_sum <= segment_sum;
      loop_slot <= segment_slot;
    end
  end

  // fill the offset table at the start of pass 1
  always_ff @(posedge gated_clk) begin
    if (pass1_accept) begin
      for (int j = 0; j < 8; j++) begin
        offsets[j] <= 6'(signed'(j - 4) * signed'({1'b0, spacing}));
      end
    end
  end

  smoother_costs u_costs (
    .clk(gated_clk),
    .statistic(segment_sum),
    .offsets(offsets),
    .costs(costs)
  );

  smoother_step u_step (
    .clk(gated_clk),
    .second_pass(pass2_active),
    .costs(costs),
    .clear(pass1_accept | pass2_accept),
    .update(stage_valid[5]),
    .state(state)
  );

  smoother_estimate u_estimate (
    .clk(gated_clk),
    .forward(state),
    .backward(segment_message),
    .offsets(offsets),
    .estimate(estimate)
  );

  // write estimates into the ring
  always_ff @(posedge gated_clk) begin
    if (pass2_active && stage_valid[4]) begin
      ring[est_count[3:0]] <= estimate;
    end
  end

  // count estimates and keep the last
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      est_count <= '0;
      last_est <= '0;
    end else if (pass1_accept || pass2_accept) begin
      est_count <= '0;
    end else if (pass2_active && stage_valid[4]) begin
      est_count <= est_count + 12'd1;
      if (est_count == {1'b0, LAST_SEGMENT}) begin
        last_est <= estimate;
      end
    end
  end

  // gather a message word or hold the word read
  // Slots 2 to 4 of word 230 take the loop registers just cleared by the start,
  // so they are written as zero.
  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 5; t++) begin
      if (read_pending) begin
        word[t] <= read_data[51 * t +: 51];
      end else if ((pass1_active && stage_valid[6] && loop_slot[t]) || (clear_pending && t >= 2)) begin
        word[t] <= {loop_sum, state};
      end
    end
  end

  // read or write one word per five segments
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_pending <= memory_enable & !memory_write;
      if (pass1_accept) begin
        memory_enable <= 1'b0;
        memory_write <= 1'b1;
      end else if (pass2_accept) begin
        memory_enable <= 1'b1;
        memory_write <= 1'b0;
      end else if (pass1_active && stage_valid[6] && loop_slot[0]) begin
        memory_enable <= 1'b1;
      end else if (pass2_launch && launch_slot[4]) begin
        memory_enable <= 1'b1;
      end else begin
        memory_enable <= 1'b0;
      end
      if (pass2_accept || (pass2_launch && launch_slot[4])) begin
        word_valid <= 1'b0;
      end else if (read_pending) begin
        word_valid <= 1'b1;
      end
    end
  end

  // step the word address after each access
  always_ff @(posedge gated_clk) begin
    if (pass1_accept) begin
      word_address <= LAST_WORD;
    end else if (pass2_accept) begin
      word_address <= '0;
    end else if (memory_enable) begin
      word_address <= memory_write ? word_address - 8'd1 : word_address + 8'd1;
    end
  end

  fakeram7_256x256 u_forward_messages (
    .clk(gated_clk),
    .ce_in(memory_enable),
    .we_in(memory_write),
    .addr_in(word_address),
    .wd_in({1'b0, word}),
    .rd_out(read_data)
  );

  // track the passes and pulse done
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pass1_active <= 1'b0;
      pass2_active <= 1'b0;
      clear_pending <= 1'b0;
      pass1_done <= 1'b0;
      pass2_done <= 1'b0;
    end else begin
      clear_pending <= pass1_accept;
      pass1_done <= 1'b0;
      pass2_done <= 1'b0;
      if (pass1_accept) begin
        pass1_active <= 1'b1;
      end else if (memory_enable && memory_write && word_address == 8'd0) begin
        pass1_active <= 1'b0;
        pass1_done <= 1'b1;
      end
      if (pass2_accept) begin
        pass2_active <= 1'b1;
      end else if (pass2_active && stage_valid[6] && est_count == {1'b0, SEGMENTS}) begin
        pass2_active <= 1'b0;
        pass2_done <= 1'b1;
      end
    end
  end

endmodule
