// Command parser and configuration registers

module command_parser (
  input  logic        clk,
  input  logic        rst,

  // det_clk reset: the fab_clk register that applies it, and its next value
  input  logic        det_rst,
  input  logic        det_rst_sync,

  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  output logic [19:0] cfg_taps,
  output logic [2:0]  cfg_spacing,
  output logic        cfg_two_iter,
  output logic        resync_toggle
);

  // opcodes
  localparam logic [3:0] OP_TAPS = 4'd1;
  localparam logic [3:0] OP_SPACING = 4'd2;
  localparam logic [3:0] OP_ITERATIONS = 4'd3;
  localparam logic [3:0] OP_RESYNC = 4'd4;

  // reset values
  localparam logic [19:0] DEFAULT_TAPS = {5'd2, 5'd8, 5'd12, 5'd4};
  localparam logic [2:0]  DEFAULT_SPACING = 3'd2;

  // Give the port its own copy of the det reset register, so that cmd_ready does
  // not wait behind the det reset tree. Both sample det_rst_sync at the same
  // edge, so the port is closed at every edge at which the det_clk logic is in
  // reset, from the det_clk edge after det_rst rises.
  logic det_ready;

  always_ff @(posedge clk) begin
    det_ready <= !det_rst_sync;
  end

  assign cmd_ready = det_ready && !rst;

  always @(posedge clk) begin
    if (!rst) begin
      a_ready_copy: assert (det_ready == !det_rst)
        else $error("command_parser: port copy of the det reset register differs from it");
    end
  end

  // decode the accepted command
  logic       accept;
  logic [3:0] opcode;

  assign accept = cmd_valid && cmd_ready;
  assign opcode = cmd_data[31:28];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_taps <= DEFAULT_TAPS;
      cfg_spacing <= DEFAULT_SPACING;
      cfg_two_iter <= 1'b1;
    end else if (accept) begin
      if (opcode == OP_TAPS) begin
        cfg_taps <= cmd_data[19:0];
      end
      if (opcode == OP_SPACING) begin
        cfg_spacing <= cmd_data[2:0];
      end
      if (opcode == OP_ITERATIONS && cmd_data[1:0] == 2'd1) begin
        cfg_two_iter <= 1'b0;
      end
      if (opcode == OP_ITERATIONS && cmd_data[1:0] == 2'd2) begin
        cfg_two_iter <= 1'b1;
      end
    end
  end

  // find the edges at which det reset starts and ends
  logic det_onset;
  logic det_release;

  assign det_onset = det_rst_sync && !det_rst;
  assign det_release = det_rst && !det_rst_sync;

  // Keep a resync taken at the edge at which det reset starts, or at the edge
  // before, and give it again when det reset ends. The ingest acts on a resync
  // two det_clk edges after it is taken, so these two would otherwise be
  // undone by the reset although both come after det_rst_n falls.
  logic resync_accept;
  logic resync_before;
  logic resync_kept;

  assign resync_accept = accept && opcode == OP_RESYNC;

  always_ff @(posedge clk) begin
    resync_before <= resync_accept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_kept <= 1'b0;
    end else if (det_onset) begin
      resync_kept <= resync_accept || resync_before;
    end
  end

  // The resync toggle follows det reset, not fab reset, so that a fab reset can
  // never look like a resync to the ingest.
  always_ff @(posedge clk) begin
    if (det_rst) begin
      resync_toggle <= det_release && resync_kept;
    end else if (resync_accept) begin
      resync_toggle <= !resync_toggle;
    end
  end

endmodule
