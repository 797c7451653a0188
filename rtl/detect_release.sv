// Window completion and group release

module detect_release #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [NUM_ENGINES-1:0] dispatch,
  input  logic                   dispatch_group,
  input  logic [NUM_ENGINES-1:0] done,

  input  logic                   load,
  input  logic                   load_group,
  input  logic                   load_two_iter,

  output logic [NUM_ENGINES-1:0] engine_room,
  output logic [1:0]             group_finished
);

  localparam int DEPTH = 8;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [11:0] ONE_PASS = 12'd1152;
  localparam logic [11:0] TWO_PASSES = 12'd2304;

  // Engines finish their windows in order, so a small queue per engine of the
  // group of each outstanding window tells which group a done pulse belongs to.
  logic [NUM_ENGINES-1:0][DEPTH-1:0]      outstanding;
  logic [NUM_ENGINES-1:0][COUNT_BITS-1:0] count;
  logic [NUM_ENGINES-1:0]                 head;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    logic [DEPTH-1:0]      shifted;
    logic [INDEX_BITS-1:0] position;

    assign head[engine] = outstanding[engine][0];
    assign engine_room[engine] = (count[engine] != COUNT_BITS'(DEPTH));
    assign shifted = done[engine] ? (outstanding[engine] >> 1) : outstanding[engine];
    assign position = done[engine] ? INDEX_BITS'(count[engine] - COUNT_BITS'(1)) : INDEX_BITS'(count[engine]);

    // queue the group at dispatch, drop the head at done
    always_ff @(posedge clk) begin
      outstanding[engine] <= shifted;
      if (dispatch[engine])
        outstanding[engine][position] <= dispatch_group;
    end

    always_ff @(posedge clk) begin
      if (rst)
        count[engine] <= '0;
      else if (dispatch[engine] & ~done[engine])
        count[engine] <= count[engine] + COUNT_BITS'(1);
      else if (~dispatch[engine] & done[engine])
        count[engine] <= count[engine] - COUNT_BITS'(1);
    end
  end

  // count the windows each group still waits for, a cycle after the pulses
  logic [1:0][11:0] remaining;
  logic [1:0][2:0]  finished_now;
  logic [1:0][2:0]  finished;

  always_comb begin
    finished_now = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (done[engine] & ~head[engine])
        finished_now[0] = finished_now[0] + 3'd1;
      if (done[engine] & head[engine])
        finished_now[1] = finished_now[1] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      finished <= '0;
    else
      finished <= finished_now;
  end

  for (genvar group = 0; group < 2; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (rst)
        remaining[group] <= '0;
      else if (load & (load_group == group[0]))
        remaining[group] <= load_two_iter ? TWO_PASSES : ONE_PASS;
      else
        remaining[group] <= remaining[group] - 12'(finished[group]);
    end

    assign group_finished[group] = (remaining[group] == '0);
  end

endmodule
