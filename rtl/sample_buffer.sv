// Sample buffer

module sample_buffer
  import itd_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                buf_wr_valid,
  input  logic                                buf_wr_group,
  input  logic [12:0]                         buf_wr_word,
  input  logic [35:0]                         buf_wr_data,
  output logic [1:0]                          group_free,
  input  logic                                fill_start,
  input  logic                                fill_done,
  input  logic                                fill_cut,
  input  logic                                fill_group,
  input  logic [19:0]                         fill_taps,
  input  logic [2:0]                          fill_spacing,
  input  logic                                fill_two_iter,

  input  logic [NUM_ENGINES-1:0]              rd_valid,
  input  logic [NUM_ENGINES-1:0]              rd_group,
  input  logic [NUM_ENGINES-1:0][12:0]        rd_word,
  output logic [NUM_ENGINES-1:0]              rd_ready,
  output logic [NUM_ENGINES-1:0]              rd_data_valid,
  output logic [NUM_ENGINES-1:0][35:0]        rd_data,

  output logic [NUM_ENGINES-1:0]              win_valid,
  input  logic [NUM_ENGINES-1:0]              win_ready,
  output window_cmd_t [NUM_ENGINES-1:0]       win_cmd,
  input  logic [NUM_ENGINES-1:0]              win_done,

  output logic                                sm_pass1_start,
  output logic                                sm_pass2_start,
  output logic [2:0]                          sm_spacing,
  output logic [10:0]                         sm_next_window,
  input  logic                                sm_pass1_done,
  input  logic                                sm_pass2_done,
  input  logic [11:0]                         sm_est_count,
  output logic [10:0]                         sm_est_index,
  input  logic signed [5:0]                   sm_est_value,
  input  logic signed [5:0]                   sm_last_est
);

  // register the write port
  logic        write_valid;
  logic        write_group;
  logic [12:0] write_word;
  logic [35:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= buf_wr_valid;
  end

  always_ff @(posedge clk) begin
    write_group <= buf_wr_group;
    write_word <= buf_wr_word;
    write_data <= buf_wr_data;
  end

  // map the write word in two steps
  logic [2:0]  write_macro_next;
  logic [2:0]  write_upper_next;
  logic [2:0]  write_middle_next;
  logic        mapped_valid;
  logic        mapped_group;
  logic [12:0] mapped_word;
  logic [35:0] mapped_data;
  logic [2:0]  write_macro;
  logic [2:0]  write_upper;
  logic [2:0]  write_middle;
  logic [10:0] write_address;

  sample_word_residue u_write_residue (
    .word(write_word),
    .macro(write_macro_next),
    .upper(write_upper_next),
    .middle(write_middle_next)
  );

  always_ff @(posedge clk) begin
    if (rst)
      mapped_valid <= 1'b0;
    else
      mapped_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    mapped_group <= write_group;
    mapped_word <= write_word;
    mapped_data <= write_data;
    write_macro <= write_macro_next;
    write_upper <= write_upper_next;
    write_middle <= write_middle_next;
  end

  sample_word_address u_write_address (
    .word(mapped_word),
    .upper(write_upper),
    .middle(write_middle),
    .address(write_address)
  );

  // register each engine request with the residues of its word
  // A request is granted from this copy, taken at the previous edge, so the
  // grant logic starts at a flop. The engine holds the request until granted,
  // which keeps the copy current, and a request just granted is not copied.
  logic [NUM_ENGINES-1:0]        request_valid;
  logic [NUM_ENGINES-1:0]        request_group;
  logic [NUM_ENGINES-1:0][12:0]  request_word;
  logic [NUM_ENGINES-1:0][2:0]   request_macro;
  logic [NUM_ENGINES-1:0][2:0]   request_upper;
  logic [NUM_ENGINES-1:0][2:0]   request_middle;
  logic [NUM_ENGINES-1:0][10:0]  request_address;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_request
    logic [2:0] macro;
    logic [2:0] upper;
    logic [2:0] middle;

    sample_word_residue u_read_residue (
      .word(rd_word[engine]),
      .macro(macro),
      .upper(upper),
      .middle(middle)
    );

    always_ff @(posedge clk) begin
      if (rst)
        request_valid[engine] <= 1'b0;
      else
        request_valid[engine] <= rd_valid[engine] & ~rd_ready[engine];
    end

    always_ff @(posedge clk) begin
      request_group[engine] <= rd_group[engine];
      request_word[engine] <= rd_word[engine];
      request_macro[engine] <= macro;
      request_upper[engine] <= upper;
      request_middle[engine] <= middle;
    end

    // finish the address beside the arbiter
    sample_word_address u_read_address (
      .word(request_word[engine]),
      .upper(request_upper[engine]),
      .middle(request_middle[engine]),
      .address(request_address[engine])
    );
  end

  // arbitrate each macro among the engines
  logic [1:0][2:0][NUM_ENGINES-1:0] grant;

  for (genvar group = 0; group < 2; group++) begin : g_group_arbiter
    for (genvar macro = 0; macro < 3; macro++) begin : g_macro_arbiter
      logic [NUM_ENGINES-1:0] request;

      for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
        assign request[engine] = request_valid[engine]
                               & (request_group[engine] == group[0])
                               & request_macro[engine][macro];
      end

      sample_arbiter #(
        .NUM_ENGINES(NUM_ENGINES)
      ) u_sample_arbiter (
        .clk(clk),
        .rst(rst),
        .request(request),
        .grant(grant[group][macro])
      );
    end
  end

  // grant the engines
  logic [NUM_ENGINES-1:0][5:0] served;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_ready
    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      assign served[engine][slot] = grant[slot / 3][slot % 3][engine];
    end

    assign rd_ready[engine] = |served[engine];
  end

  // load the macro input registers
  // Writes go to the filling group and reads to detecting groups, so the two
  // never select the same macro. A write would win regardless.
  logic [1:0][2:0]       macro_enable;
  logic [1:0][2:0]       macro_write;
  logic [1:0][2:0][10:0] macro_address;
  logic [1:0][35:0]      macro_data;

  for (genvar group = 0; group < 2; group++) begin : g_group_port
    logic group_write;

    assign group_write = mapped_valid & (mapped_group == group[0]);

    always_ff @(posedge clk) begin
      if (group_write)
        macro_data[group] <= mapped_data;
    end

    for (genvar macro = 0; macro < 3; macro++) begin : g_macro_port
      logic                   write_here;
      logic                   read_here;
      logic [10:0]            read_address;

      assign write_here = group_write & write_macro[macro];
      assign read_here = |grant[group][macro];

      // select the winner address
      always_comb begin
        read_address = '0;
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
          if (grant[group][macro][engine])
            read_address = read_address | request_address[engine];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          macro_enable[group][macro] <= 1'b0;
          macro_write[group][macro] <= 1'b0;
        end else begin
          macro_enable[group][macro] <= write_here | read_here;
          macro_write[group][macro] <= write_here;
        end
      end

      always_ff @(posedge clk) begin
        if (write_here)
          macro_address[group][macro] <= write_address;
        else if (read_here)
          macro_address[group][macro] <= read_address;
      end
    end
  end

  // instantiate the sample macros
  logic [1:0][2:0][38:0] macro_read;

  fakeram7_2048x39 u_group_a0 (
    .clk(clk),
    .ce_in(macro_enable[0][0]),
    .we_in(macro_write[0][0]),
    .addr_in(macro_address[0][0]),
    .wd_in({3'b000, macro_data[0]}),
    .rd_out(macro_read[0][0])
  );

  fakeram7_2048x39 u_group_a1 (
    .clk(clk),
    .ce_in(macro_enable[0][1]),
    .we_in(macro_write[0][1]),
    .addr_in(macro_address[0][1]),
    .wd_in({3'b000, macro_data[0]}),
    .rd_out(macro_read[0][1])
  );

  fakeram7_2048x39 u_group_a2 (
    .clk(clk),
    .ce_in(macro_enable[0][2]),
    .we_in(macro_write[0][2]),
    .addr_in(macro_address[0][2]),
    .wd_in({3'b000, macro_data[0]}),
    .rd_out(macro_read[0][2])
  );

  fakeram7_2048x39 u_group_b0 (
    .clk(clk),
    .ce_in(macro_enable[1][0]),
    .we_in(macro_write[1][0]),
    .addr_in(macro_address[1][0]),
    .wd_in({3'b000, macro_data[1]}),
    .rd_out(macro_read[1][0])
  );

  fakeram7_2048x39 u_group_b1 (
    .clk(clk),
    .ce_in(macro_enable[1][1]),
    .we_in(macro_write[1][1]),
    .addr_in(macro_address[1][1]),
    .wd_in({3'b000, macro_data[1]}),
    .rd_out(macro_read[1][1])
  );

  fakeram7_2048x39 u_group_b2 (
    .clk(clk),
    .ce_in(macro_enable[1][2]),
    .we_in(macro_write[1][2]),
    .addr_in(macro_address[1][2]),
    .wd_in({3'b000, macro_data[1]}),
    .rd_out(macro_read[1][2])
  );

  // capture read data at the macro's data pins
  // The pins sit at the far end of the macro, so the data takes one register
  // there and a second one beside the engines.
  logic [5:0]       read_issued;
  logic [5:0][35:0] near_data;

  for (genvar slot = 0; slot < 6; slot++) begin : g_near
    always_ff @(posedge clk) begin
      if (rst)
        read_issued[slot] <= 1'b0;
      else
        read_issued[slot] <= macro_enable[slot / 3][slot % 3] & ~macro_write[slot / 3][slot % 3];
    end

    always_ff @(posedge clk) begin
      if (read_issued[slot])
        near_data[slot] <= macro_read[slot / 3][slot % 3][35:0];
    end
  end

  // return the data to each engine four cycles after its grant
  logic [NUM_ENGINES-1:0][5:0] served_delay1;
  logic [NUM_ENGINES-1:0][5:0] served_delay2;
  logic [NUM_ENGINES-1:0][5:0] served_delay3;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_return
    logic [35:0] selected;

    always_ff @(posedge clk) begin
      if (rst) begin
        served_delay1[engine] <= '0;
        served_delay2[engine] <= '0;
        served_delay3[engine] <= '0;
        rd_data_valid[engine] <= 1'b0;
      end else begin
        served_delay1[engine] <= served[engine];
        served_delay2[engine] <= served_delay1[engine];
        served_delay3[engine] <= served_delay2[engine];
        rd_data_valid[engine] <= |served_delay3[engine];
      end
    end

    always_comb begin
      selected = '0;
      for (int slot = 0; slot < 6; slot++) begin
        if (served_delay3[engine][slot])
          selected = selected | near_data[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (|served_delay3[engine])
        rd_data[engine] <= selected;
    end
  end

  // sequence the detection
  detect_sequencer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_detect_sequencer (
    .clk(clk),
    .rst(rst),
    .group_free(group_free),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .fill_cut(fill_cut),
    .fill_group(fill_group),
    .fill_taps(fill_taps),
    .fill_spacing(fill_spacing),
    .fill_two_iter(fill_two_iter),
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

endmodule
