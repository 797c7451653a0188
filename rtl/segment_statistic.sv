// Segment statistic from descending soft outputs

module segment_statistic (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [4:0]  in_llr,
  input  logic [5:0]  in_sample,
  input  logic        in_start,
  input  logic        in_stop,
  input  logic [19:0] taps,
  input  logic [10:0] window,
  input  logic        enable,
  output logic        done,
  output logic        done_enable,
  output logic [10:0] done_window,
  output logic [10:0] done_sum
);

  typedef struct packed {
    logic        start;
    logic        stop;
    logic [10:0] residual;
  } partial_t;

  logic [4:0]          symbol;
  logic [3:0][10:0]    product;
  logic [3:1]          partial_valid;
  logic [3:1]          partial_closed;
  partial_t [3:1]      partial;
  logic [3:1][10:0]    partial_next;
  logic                result_valid;
  logic                result_start;
  logic                result_stop;
  logic [10:0]         result_residual;
  logic [7:0]          shifted;
  logic [5:0]          clipped;
  logic [10:0]         total;
  logic [10:0]         accumulated;

  // clip the soft output to a soft symbol of -8..8
  always_comb begin
    if ($signed(in_llr) > 5'sd8) begin
      symbol = 5'd8;
    end else if ($signed(in_llr) < -5'sd8) begin
      symbol = 5'b11000;
    end else begin
      symbol = in_llr;
    end
    for (int tap = 0; tap < 4; tap++) begin
      product[tap] = 11'($signed(taps[5 * tap +: 5]) * $signed(symbol));
    end
  end

  // Take each symbol off the residuals of the three samples before it in
  // descending order, which are the samples it follows in time. A residual
  // whose window has seen its stop entry takes nothing more, because later
  // symbols belong to the next window.
  always_comb begin
    partial_next[1] = {{2{in_sample[5]}}, in_sample, 3'b000} - product[0];
    for (int age = 2; age <= 3; age++) begin
      partial_next[age] = partial[age - 1].residual;
      if (in_valid && !partial_closed[age - 1]) begin
        partial_next[age] = partial_next[age] - product[age - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= '0;
      result_valid <= 1'b0;
    end else if (advance) begin
      partial_valid <= {partial_valid[2:1], in_valid};
      result_valid <= partial_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      partial[1].residual <= partial_next[1];
      partial[1].start <= in_start;
      partial[1].stop <= in_stop;
      partial_closed[1] <= in_stop;
      for (int age = 2; age <= 3; age++) begin
        partial[age].residual <= partial_next[age];
        partial[age].start <= partial[age - 1].start;
        partial[age].stop <= partial[age - 1].stop;
        partial_closed[age] <= partial_closed[age - 1] || (in_valid && in_stop);
      end
      result_residual <= partial[3].residual;
      if (in_valid && !partial_closed[3]) begin
        result_residual <= partial[3].residual - product[3];
      end
      result_start <= partial[3].start;
      result_stop <= partial[3].stop;
    end
  end

  // hold the window's fields from its first residual on
  always_ff @(posedge clk) begin
    if (advance && partial_valid[3] && partial[3].start) begin
      done_window <= window;
      done_enable <= enable;
    end
  end

  // clip and accumulate
  assign shifted = result_residual[10:3];

  always_comb begin
    if ($signed(shifted) > 8'sd31) begin
      clipped = 6'd31;
    end else if ($signed(shifted) < -8'sd32) begin
      clipped = 6'b100000;
    end else begin
      clipped = shifted[5:0];
    end
    total = (result_start ? 11'd0 : accumulated) + 11'($signed(clipped));
  end

  always_ff @(posedge clk) begin
    if (advance && result_valid) begin
      accumulated <= total;
    end
  end

  assign done = result_valid && result_stop;
  assign done_sum = total;

endmodule
