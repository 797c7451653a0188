// Register enable counters

// trellis engine enables
module engine_enable_probe (
  input logic       clk,
  input logic       advance,
  input logic [4:0] alpha_write_address,
  input logic [4:0] front_address,
  input logic [4:0] step,
  input logic [4:1] llr_valid,
  input logic       llr_push,
  input logic       statistic_push,
  input logic       accept,
  input logic       queue_write,
  input logic       result_valid
);

  longint cycles;
  longint advances;
  longint slot_edges;
  longint half_edges;
  longint tail_loads;
  longint packing_loads;
  longint llr_loads;
  longint statistic_loads;
  longint accepts;
  longint accumulator_loads;
  longint metric_loads [32];
  longint sample_loads [32];
  longint queue_loads [2];

  initial begin
    cycles = 0;
    advances = 0;
    slot_edges = 0;
    half_edges = 0;
    tail_loads = 0;
    packing_loads = 0;
    llr_loads = 0;
    statistic_loads = 0;
    accepts = 0;
    accumulator_loads = 0;
    for (int entry = 0; entry < 32; entry++) begin
      metric_loads[entry] = 0;
      sample_loads[entry] = 0;
    end
    queue_loads[0] = 0;
    queue_loads[1] = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    advances <= advances + longint'(advance);
    slot_edges <= slot_edges + longint'(advance && step == 5'd31);
    half_edges <= half_edges + longint'(advance && step == 5'd16);
    tail_loads <= tail_loads + longint'(advance && llr_valid[3] && step == 5'd3);
    packing_loads <= packing_loads + longint'(advance && llr_valid[4]);
    llr_loads <= llr_loads + longint'(advance && llr_push);
    statistic_loads <= statistic_loads + longint'(advance && statistic_push);
    accepts <= accepts + longint'(accept);
    accumulator_loads <= accumulator_loads + longint'(advance && result_valid);
    if (advance) begin
      metric_loads[alpha_write_address] <= metric_loads[alpha_write_address] + 1;
      sample_loads[front_address] <= sample_loads[front_address] + 1;
    end
    if (accept) begin
      queue_loads[queue_write] <= queue_loads[queue_write] + 1;
    end
  end

  final begin
    $display("PROBE %m cycles %0d", cycles);
    $display("PROBE %m advance %0d", advances);
    $display("PROBE %m advance_step31 %0d", slot_edges);
    $display("PROBE %m advance_step16 %0d", half_edges);
    $display("PROBE %m tail %0d", tail_loads);
    $display("PROBE %m packing %0d", packing_loads);
    $display("PROBE %m llr_push %0d", llr_loads);
    $display("PROBE %m statistic_push %0d", statistic_loads);
    $display("PROBE %m accept %0d", accepts);
    $display("PROBE %m accumulated %0d", accumulator_loads);
    for (int entry = 0; entry < 32; entry++) begin
      $display("PROBE %m metric_entry%0d %0d", entry, metric_loads[entry]);
    end
    for (int entry = 0; entry < 32; entry++) begin
      $display("PROBE %m sample_entry%0d %0d", entry, sample_loads[entry]);
    end
    $display("PROBE %m queue_entry0 %0d", queue_loads[0]);
    $display("PROBE %m queue_entry1 %0d", queue_loads[1]);
  end

endmodule

// one enable and its clock
module single_enable_probe #(
  parameter string NAME = "enable"
) (
  input logic clk,
  input logic enable
);

  longint cycles;
  longint loads;

  initial begin
    cycles = 0;
    loads = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    loads <= loads + longint'(enable);
  end

  final begin
    $display("PROBE %m cycles %0d", cycles);
    $display("PROBE %m %s %0d", NAME, loads);
  end

endmodule

// attach the counters
bind trellis_engine engine_enable_probe u_engine_enable_probe (
  .clk(clk),
  .advance(advance),
  .alpha_write_address(alpha_write_address),
  .front_address(front_address),
  .step(step),
  .llr_valid(llr_valid),
  .llr_push(llr_push),
  .statistic_push(statistic_push),
  .accept(accept),
  .queue_write(queue_write),
  .result_valid(u_segment_statistic.result_valid)
);

bind word_stream single_enable_probe #(.NAME("fill_valid")) u_fill_probe (.clk(clk), .enable(fill_valid));
bind word_stream single_enable_probe #(.NAME("command_push")) u_command_probe (.clk(clk), .enable(command_push));
bind adc_fifo single_enable_probe #(.NAME("write_enable")) u_write_probe (.clk(adc_clk), .enable(write_enable));
bind ingest_framer single_enable_probe #(.NAME("hold_load")) u_hold_probe (.clk(clk), .enable(word_take && phase != 2'd2));
bind detect_sequencer single_enable_probe #(.NAME("load_any")) u_load_probe (.clk(clk), .enable(|load));
bind llr_writer_queue single_enable_probe #(.NAME("accept")) u_accept_probe (.clk(clk), .enable(accept));
bind llr_writer_queue single_enable_probe #(.NAME("a_moves")) u_a_probe (.clk(clk), .enable(a_moves));
bind llr_writer_queue single_enable_probe #(.NAME("b_moves")) u_b_probe (.clk(clk), .enable(b_moves));
bind beat_fifo single_enable_probe #(.NAME("push")) u_push_probe (.clk(clk), .enable(push));
bind beat_handover single_enable_probe #(.NAME("load_slot")) u_slot_probe (.clk(clk), .enable(load_slot));
bind output_reader single_enable_probe #(.NAME("word_arrives")) u_word_probe (.clk(clk), .enable(word_arrives));

// sample buffer read and write registers
module buffer_enable_probe (
  input logic       clk,
  input logic [5:0] read_issued,
  input logic [3:0] served,
  input logic       mapped_valid
);

  longint cycles;
  longint near_loads;
  longint read_loads;
  longint write_loads;

  initial begin
    cycles = 0;
    near_loads = 0;
    read_loads = 0;
    write_loads = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    near_loads <= near_loads + longint'($countones(read_issued));
    read_loads <= read_loads + longint'($countones(served));
    write_loads <= write_loads + longint'(mapped_valid);
  end

  final begin
    $display("PROBE %m cycles %0d", cycles);
    $display("PROBE %m near_data_slot_loads %0d", near_loads);
    $display("PROBE %m rd_data_engine_loads %0d", read_loads);
    $display("PROBE %m macro_data_loads %0d", write_loads);
  end

endmodule

bind sample_buffer buffer_enable_probe u_buffer_enable_probe (
  .clk(clk),
  .read_issued(read_issued),
  .served({|served_delay3[3], |served_delay3[2], |served_delay3[1], |served_delay3[0]}),
  .mapped_valid(mapped_valid)
);
