// Offset estimate fetch

module detect_estimates (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  logic              advance,
  output logic              ready,
  output logic signed [5:0] estimate_prev,
  output logic signed [5:0] estimate_curr,
  output logic signed [5:0] estimate_next,

  input  logic [11:0]       est_count,
  output logic [10:0]       est_index,
  input  logic signed [5:0] est_value
);

  localparam logic [10:0] ALL_WINDOWS = 11'd1152;

  // The window about to be dispatched needs the estimates up to index
  // needed - 1, which is at most two beyond the last window dispatched. The
  // three newest estimates stay in the shift register.
  logic [10:0] needed;
  logic [10:0] issued;
  logic [1:0]  to_issue;
  logic [1:0]  missing;
  logic        counting;
  logic        grow;
  logic        issue;
  logic        request_sent;
  logic        value_due;

  assign grow = advance & (needed != ALL_WINDOWS);
  assign issue = counting & (to_issue != 2'd0) & (est_count > {1'b0, issued});
  assign ready = (missing == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      needed <= '0;
      issued <= '0;
      to_issue <= '0;
      missing <= '0;
    end else if (start) begin
      needed <= 11'd2;
      issued <= '0;
      to_issue <= 2'd2;
      missing <= 2'd2;
    end else begin
      if (grow)
        needed <= needed + 11'd1;
      if (issue)
        issued <= issued + 11'd1;
      to_issue <= to_issue + 2'(grow) - 2'(issue);
      missing <= missing + 2'(grow) - 2'(value_due);
    end
  end

  // The count still shows the last pass when a new one starts, so fetches
  // wait until the smoother has cleared it.
  always_ff @(posedge clk) begin
    if (rst | start)
      counting <= 1'b0;
    else if (est_count == '0)
      counting <= 1'b1;
  end

  // read the ring, the value comes back one cycle after the index
  always_ff @(posedge clk) begin
    if (issue)
      est_index <= issued;
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      request_sent <= 1'b0;
      value_due <= 1'b0;
    end else begin
      request_sent <= issue;
      value_due <= request_sent;
    end
  end

  // shift in each arriving estimate
  always_ff @(posedge clk) begin
    if (value_due) begin
      estimate_prev <= estimate_curr;
      estimate_curr <= estimate_next;
      estimate_next <= est_value;
    end
  end

endmodule
