// Behavioural offset smoother for the sample buffer testbench

module smoother_model
  import sample_bench_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [NUM_ENGINES-1:0] stats_finished,
  input  logic                   pass1_start,
  input  logic                   pass2_start,
  input  logic [2:0]             spacing,
  input  logic [10:0]            next_window,
  output logic                   pass1_done,
  output logic                   pass2_done,
  output logic [11:0]            est_count,
  input  logic [10:0]            est_index,
  output logic signed [5:0]      est_value,
  output logic signed [5:0]      last_est,

  output int                     errors
);

  localparam logic signed [5:0] POISON = -6'sd32;

  logic signed [5:0] ring [16];
  int  pass_index;
  int  pass_spacing;
  int  stats_count;
  int  first_active;
  int  first_wait;
  int  second_active;
  int  second_wait;
  int  last_next_window;
  int  ring_floor;

  always @(posedge clk) begin
    if (rst) begin
      pass_index = 0;
      stats_count = 0;
      first_active = 0;
      second_active = 0;
      first_wait = 0;
      last_next_window = 0;
      pass1_done <= 1'b0;
      pass2_done <= 1'b0;
      est_count <= '0;
      last_est <= '0;
    end else begin
      pass1_done <= 1'b0;
      pass2_done <= 1'b0;

      // count the statistics of the first iteration
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        if (stats_finished[engine])
          stats_count++;

      if (pass1_start) begin
        if (first_active || second_active) begin
          errors++;
          $display("%0t: pass1_start while a pass runs", $time);
        end
        first_active = 1;
        stats_count = 0;
        first_wait = -1;
        pass_spacing = spacing;
      end

      if (first_active && stats_count == 1152 && first_wait < 0)
        first_wait = 20;
      if (first_active && first_wait > 0) begin
        first_wait--;
        if (first_wait == 0) begin
          pass1_done <= 1'b1;
          first_active = 0;
        end
      end

      // produce estimates while the ring has room
      if (pass2_start) begin
        if (first_active || second_active) begin
          errors++;
          $display("%0t: pass2_start while a pass runs", $time);
        end
        second_active = 1;
        second_wait = 40;
        last_next_window = 0;
        est_count <= '0;
        for (int index = 0; index < 16; index++)
          ring[index] = POISON;
      end else if (second_active) begin
        if (int'(next_window) < last_next_window) begin
          errors++;
          $display("%0t: sm_next_window went back", $time);
        end
        last_next_window = next_window;
        if (second_wait > 0) begin
          second_wait--;
        end else if (est_count < 12'd1152 && int'(est_count) < int'(next_window) + 14) begin
          ring[est_count % 16] = estimate(pass_index, int'(est_count), pass_spacing);
          if (est_count == 12'd1151) begin
            pass2_done <= 1'b1;
            last_est <= estimate(pass_index, 1151, pass_spacing);
            second_active = 0;
            pass_index++;
          end
          est_count <= est_count + 12'd1;
          second_wait = 1;
        end
      end

      // answer the ring read one cycle later
      est_value <= ring[est_index % 16];
    end
  end

  initial begin
    errors = 0;
  end

endmodule
