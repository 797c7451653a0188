// Windowed soft-output trellis engine

module trellis_engine
  import itd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               win_valid,
  output logic               win_ready,
  input  window_cmd_t        win_cmd,
  output logic               win_done,

  output logic               rd_valid,
  output logic               rd_group,
  output logic [12:0]        rd_word,
  input  logic               rd_ready,
  input  logic               rd_data_valid,
  input  logic [35:0]        rd_data,

  output logic               llr_wr_valid,
  input  logic               llr_wr_ready,
  output logic [1:0]         llr_wr_sector,
  output logic [10:0]        llr_wr_window,
  output logic [2:0]         llr_wr_word,
  output logic [34:0]        llr_wr_data,

  output logic               st_valid,
  input  logic               st_ready,
  output logic [10:0]        st_window,
  output logic signed [10:0] st_sum
);

  // command intake
  logic                 accept;
  logic                 intake_valid;
  logic [10:0]          intake_window;
  logic                 intake_group;
  logic                 intake_first;
  logic                 intake_last;
  logic [10:0][1:0]     suffix;
  logic [1:0]           above;
  logic [10:0]          third;
  logic                 split_valid;
  logic [10:0]          split_window;
  logic [8:0]           split_third;
  logic [1:0]           split_phase;
  logic                 split_group;
  logic                 split_first;
  logic                 split_last;
  logic [1:0]           phase;
  logic [12:0]          base;
  logic                 fetch_room;
  window_cmd_t [1:0]    queue;
  logic                 queue_write;
  logic                 queue_read;
  logic [1:0]           queue_count;
  logic                 queue_pop;
  logic                 queue_room;
  window_cmd_t          head;
  logic [7:0][7:0]      head_levels;
  logic [7:0][7:0]      next_levels;
  logic                 next_levels_valid;

  // slot sequencing
  logic [4:0]           step;
  logic                 parity;
  logic                 second_half;
  logic                 forward_valid;
  logic                 backward_valid;
  logic                 next_commit;
  logic                 commit_now;
  logic                 next_active;
  window_cmd_t          forward_command;
  window_cmd_t          backward_command;
  logic                 warm_need;
  logic                 window_need;
  logic                 advance;

  // samples
  logic                 warm_valid;
  logic [5:0]           warm_sample;
  logic                 window_valid;
  logic [5:0]           window_sample;
  logic [5:0]           copy_read;
  logic [5:0]           backward_sample;
  logic [4:0]           front_address;
  logic [4:0]           following_step;
  logic [4:0]           following_address;
  logic                 warm_done;
  logic                 window_done;

  // recursions
  logic [5:0]           warm_offset;
  logic [7:0][7:0]      warm_levels;
  logic [7:0][7:0]      forward_levels;
  logic [7:0][7:0]      backward_levels;
  logic [7:0][1:0][5:0] warm_branch;
  logic [7:0][1:0][5:0] forward_branch;
  logic [7:0][1:0][5:0] backward_branch;
  logic [7:0][9:0]      warm_metrics;
  logic [7:0][9:0]      warm_next;
  logic [7:0][9:0]      forward_metrics;
  logic [7:0][9:0]      forward_next;
  logic [7:0][9:0]      forward_start;
  logic [7:0][9:0]      backward_metrics;
  logic [7:0][9:0]      backward_next;
  logic [7:0][9:0]      backward_start;
  logic [7:1][8:0]      relative;
  logic [7:1][8:0]      alpha_read;
  logic [7:1][8:0]      alpha;
  logic [4:0]           alpha_write_address;

  // soft outputs
  logic [4:0]           llr;
  logic [4:1]           llr_valid;
  logic [4:1][5:0]      sample_delay;
  logic [10:0]          tail_window;
  logic [1:0]           tail_sector;
  logic                 tail_write_llr;
  logic                 tail_stats;
  logic [19:0]          tail_taps;
  logic [4:0]           position;
  logic                 word_start;
  logic                 word_complete;
  logic [29:0]          packing;
  logic [34:0]          packed_next;
  logic [2:0]           word_number;

  // outputs
  logic                 llr_push;
  logic                 statistic_done;
  logic                 statistic_enable;
  logic [10:0]          statistic_window;
  logic [10:0]          statistic_sum;
  logic                 statistic_push;
  logic [2:0]           warm_finished;
  logic [2:0]           window_finished;
  logic [2:0]           retired;
  logic                 retire;

  // pass each command to the fetch two cycles after it arrives
  assign accept = win_valid && win_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      intake_valid <= accept;
      split_valid <= intake_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      intake_window <= win_cmd.window;
      intake_group <= win_cmd.group;
      intake_first <= win_cmd.first;
      intake_last <= win_cmd.last;
    end
  end

  // Find the window's first buffer word 32w / 6 = 5w + w / 3 and the phase
  // w mod 3. Quotient bit k is set where twice the remainder of the bits
  // above k, plus bit k, reaches 3. Since 2 = -1 mod 3, that remainder is an
  // alternating sum of those bits, so the remainders of all bit ranges come
  // from a prefix tree of residues four levels deep, where long division
  // would chain eleven stages. A product by the reciprocal of 3 is shorter
  // still, but the equivalence proof of the final netlist could not close the
  // restructured multiplier.
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  always_comb begin
    // weigh each bit by 2^k mod 3
    for (int k = 0; k < 11; k++) begin
      suffix[k] = !intake_window[k] ? 2'd0 : (k % 2 == 0) ? 2'd1 : 2'd2;
    end

    // sum the weights of bits k to 10, in place and in ascending order, so
    // each level reads the level below
    for (int distance = 1; distance < 11; distance *= 2) begin
      for (int k = 0; k + distance < 11; k++) begin
        suffix[k] = add_mod3(suffix[k], suffix[k + distance]);
      end
    end

    // divide the sum above each bit by 2^(k + 1) mod 3, which gives the
    // remainder of those bits
    for (int k = 0; k < 11; k++) begin
      if (k == 10) begin
        above = 2'd0;
      end else if (k % 2 == 0) begin
        above = add_mod3(suffix[k + 1], suffix[k + 1]);
      end else begin
        above = suffix[k + 1];
      end
      third[k] = above == 2'd2 || (above == 2'd1 && intake_window[k]);
    end
  end

  // Keep w / 3 to 9 bits, which covers the 1152 windows of a sector.
  always_ff @(posedge clk) begin
    split_window <= intake_window;
    split_third <= third[8:0];
    split_phase <= suffix[0];
    split_group <= intake_group;
    split_first <= intake_first;
    split_last <= intake_last;
  end

  assign phase = split_phase;
  assign base = {split_window, 2'b00} + 13'(split_window) + 13'(split_third);

  window_fetch u_window_fetch (
    .clk(clk),
    .rst(rst),
    .command_push(split_valid),
    .command_base(base),
    .command_phase(phase),
    .command_group(split_group),
    .command_first(split_first),
    .command_last(split_last),
    .command_reserve(2'(accept) + 2'(intake_valid)),
    .command_room(fetch_room),
    .rd_valid(rd_valid),
    .rd_group(rd_group),
    .rd_word(rd_word),
    .rd_ready(rd_ready),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .warm_valid(warm_valid),
    .warm_sample(warm_sample),
    .warm_take(advance && warm_need),
    .window_valid(window_valid),
    .window_sample(window_sample),
    .window_take(advance && window_need),
    .warm_done(warm_done),
    .window_done(window_done)
  );

  // queue commands for the recursions
  assign head = queue[queue_read];
  assign queue_pop = advance && step == 5'd31 && next_commit;
  assign queue_room = (queue_count + 2'(accept) - 2'(queue_pop)) < 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
      win_ready <= 1'b0;
      next_levels_valid <= 1'b0;
    end else begin
      if (accept) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(accept) - 2'(queue_pop);
      win_ready <= queue_room && fetch_room;
      next_levels_valid <= queue_count != 2'd0 && !queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue[queue_write] <= win_cmd;
    end
  end

  // Precompute the head command's levels every cycle. They are valid one
  // cycle after the head settles, which the commit below waits for.
  target_levels u_target_levels (
    .taps(head.taps),
    .levels(head_levels)
  );

  always_ff @(posedge clk) begin
    next_levels <= head_levels;
  end

  // Sequence slots of 32 steps. In each slot the forward array runs the
  // current command, the backward array the one before, and the warm-up
  // array first the backward warm-up of the current command, then the
  // forward warm-up of the next.
  assign second_half = step[4];
  assign commit_now = queue_count != 2'd0 && next_levels_valid;
  assign next_active = (step == 5'd16) ? commit_now : next_commit;
  assign warm_need = second_half ? (next_active && !head.first)
                                 : (forward_valid && !forward_command.last);
  assign window_need = forward_valid;

  // hold the whole engine on a missing sample or a full output
  assign advance = !(warm_need && !warm_valid)
                   && !(window_need && !window_valid)
                   && !(llr_push && llr_wr_valid)
                   && !(statistic_push && st_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 5'd0;
      parity <= 1'b0;
      forward_valid <= 1'b0;
      backward_valid <= 1'b0;
      next_commit <= 1'b0;
    end else if (advance) begin
      step <= step + 1'b1;
      if (step == 5'd16) begin
        next_commit <= commit_now;
      end
      if (step == 5'd31) begin
        parity <= !parity;
        forward_valid <= next_commit;
        backward_valid <= forward_valid;
        next_commit <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && step == 5'd31) begin
      forward_command <= head;
      forward_levels <= next_levels;
      backward_command <= forward_command;
      backward_levels <= forward_levels;
    end
  end

  // branch metrics one step ahead of the arrays
  assign warm_offset = second_half ? head.d_prev : forward_command.d_next;
  assign warm_levels = second_half ? next_levels : forward_levels;

  branch_metrics u_warm_branch (
    .clk(clk),
    .advance(advance),
    .backward(!second_half),
    .sample(warm_sample),
    .offset(warm_offset),
    .levels(warm_levels),
    .metrics(warm_branch)
  );

  branch_metrics u_forward_branch (
    .clk(clk),
    .advance(advance),
    .backward(1'b0),
    .sample(window_sample),
    .offset(forward_command.d_cur),
    .levels(forward_levels),
    .metrics(forward_branch)
  );

  branch_metrics u_backward_branch (
    .clk(clk),
    .advance(advance),
    .backward(1'b1),
    .sample(backward_sample),
    .offset(backward_command.d_cur),
    .levels(backward_levels),
    .metrics(backward_branch)
  );

  // Run the arrays one step behind the front. Step 0 of the front is the
  // last array step of a slot and step 16 the last of its first half.
  acs_array u_warm_array (
    .clk(clk),
    .advance(advance),
    .load(step == 5'd0 || step == 5'd16),
    .load_metrics('0),
    .branch(warm_branch),
    .metrics(warm_metrics),
    .next_metrics(warm_next)
  );

  assign forward_start = forward_command.first ? '0 : warm_next;

  acs_array u_forward_array (
    .clk(clk),
    .advance(advance),
    .load(step == 5'd0),
    .load_metrics(forward_start),
    .branch(forward_branch),
    .metrics(forward_metrics),
    .next_metrics(forward_next)
  );

  always_ff @(posedge clk) begin
    if (advance && step == 5'd16) begin
      backward_start <= forward_command.last ? '0 : warm_next;
    end
  end

  acs_array u_backward_array (
    .clk(clk),
    .advance(advance),
    .load(step == 5'd0),
    .load_metrics(backward_start),
    .branch(backward_branch),
    .metrics(backward_metrics),
    .next_metrics(backward_next)
  );

  // Store forward metrics relative to state 0 and the window's samples. The
  // address direction alternates per slot, so the forward pass of a window
  // writes each entry right after the backward pass of the window before
  // has read it.
  assign front_address = parity ? ~step : step;
  assign following_step = step + 1'b1;
  assign following_address = parity ? ~following_step : following_step;

  always_comb begin
    for (int state = 1; state < 8; state++) begin
      relative[state] = 9'(forward_metrics[state] - forward_metrics[0]);
    end
  end

  window_store #(
    .WIDTH(63)
  ) u_metric_store (
    .clk(clk),
    .write_enable(advance),
    .write_address(alpha_write_address),
    .write_data(relative),
    .read_address(front_address),
    .read_data(alpha_read)
  );

  window_store #(
    .WIDTH(6)
  ) u_sample_store (
    .clk(clk),
    .write_enable(advance),
    .write_address(front_address),
    .write_data(window_sample),
    .read_address(following_address),
    .read_data(copy_read)
  );

  // Bypass both stores at the slot edge, where the entry read is the one
  // being written.
  always_ff @(posedge clk) begin
    if (advance) begin
      alpha_write_address <= front_address;
      alpha <= (step == 5'd0) ? relative : alpha_read;
      backward_sample <= (step == 5'd31) ? window_sample : copy_read;
    end
  end

  llr_unit u_llr_unit (
    .clk(clk),
    .advance(advance),
    .alpha(alpha),
    .branch(backward_branch),
    .beta(backward_metrics),
    .llr(llr)
  );

  // follow the backward pass down the soft-output pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= '0;
    end else if (advance) begin
      llr_valid <= {llr_valid[3:1], backward_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_delay <= {sample_delay[3:1], backward_sample};
    end
  end

  // Keep the window's fields from its first soft output on, because the
  // backward command moves on at the slot edge while its last outputs are
  // still in the pipeline.
  always_ff @(posedge clk) begin
    if (advance && llr_valid[3] && step == 5'd3) begin
      tail_window <= backward_command.window;
      tail_sector <= backward_command.llr_sector;
      tail_write_llr <= backward_command.write_llr;
      tail_stats <= backward_command.stats;
      tail_taps <= backward_command.taps;
    end
  end

  // Pack the descending soft outputs into store words 4 down to 0. The
  // youngest value enters at the bottom, so word 4 ends with LLR 31 in
  // bits 19:15 and its upper bits clear. The packer works four steps
  // behind the front, on window sample 3 - step.
  assign position = 5'd3 - step;

  always_comb begin
    case (position)
      5'd31, 5'd27, 5'd20, 5'd13, 5'd6: word_start = 1'b1;
      default:                          word_start = 1'b0;
    endcase
    case (position)
      5'd28:   word_number = 3'd4;
      5'd21:   word_number = 3'd3;
      5'd14:   word_number = 3'd2;
      5'd7:    word_number = 3'd1;
      default: word_number = 3'd0;
    endcase
    case (position)
      5'd28, 5'd21, 5'd14, 5'd7, 5'd0: word_complete = 1'b1;
      default:                         word_complete = 1'b0;
    endcase
    packed_next = word_start ? {30'd0, llr} : {packing[29:0], llr};
  end

  always_ff @(posedge clk) begin
    if (advance && llr_valid[4]) begin
      packing <= packed_next[29:0];
    end
  end

  assign llr_push = llr_valid[4] && word_complete && tail_write_llr;

  segment_statistic u_segment_statistic (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .in_valid(llr_valid[4]),
    .in_llr(llr),
    .in_sample(sample_delay[4]),
    .in_start(position == 5'd31),
    .in_stop(position == 5'd0),
    .taps(tail_taps),
    .window(tail_window),
    .enable(tail_stats),
    .done(statistic_done),
    .done_enable(statistic_enable),
    .done_window(statistic_window),
    .done_sum(statistic_sum)
  );

  assign statistic_push = statistic_done && statistic_enable;

  // Send words and sums from one output register each. Pushes are at
  // least four steps apart, so the engine holds only on a slow taker.
  always_ff @(posedge clk) begin
    if (rst) begin
      llr_wr_valid <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      if (advance && llr_push) begin
        llr_wr_valid <= 1'b1;
      end else if (llr_wr_ready) begin
        llr_wr_valid <= 1'b0;
      end
      if (advance && statistic_push) begin
        st_valid <= 1'b1;
      end else if (st_ready) begin
        st_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && llr_push) begin
      llr_wr_sector <= tail_sector;
      llr_wr_window <= tail_window;
      llr_wr_word <= word_number;
      llr_wr_data <= packed_next;
    end
    if (advance && statistic_push) begin
      st_window <= statistic_window;
      st_sum <= statistic_sum;
    end
  end

  // Signal a window done once both streams have been granted its last word.
  assign retire = retired != warm_finished && retired != window_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      warm_finished <= 3'd0;
      window_finished <= 3'd0;
      retired <= 3'd0;
      win_done <= 1'b0;
    end else begin
      warm_finished <= warm_finished + 3'(warm_done);
      window_finished <= window_finished + 3'(window_done);
      retired <= retired + 3'(retire);
      win_done <= retire;
    end
  end

  // check that every read stays inside the sector
  always @(posedge clk) begin
    if (!rst && rd_valid) begin
      a_read_in_sector: assert (rd_word < 13'd6144)
        else $error("trellis_engine: read of buffer word %0d outside the sector", rd_word);
    end
  end

endmodule
