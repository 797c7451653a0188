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

  // Register the command port, so that each used input bit enters exactly one
  // flop and the decode works from the register a fab_clk cycle later. The
  // port flops load at every edge, and the accepted flag is 0 at the first edge
  // in either reset because cmd_ready is then 0, so none of them needs a reset.
  logic        port_accept;
  logic [3:0]  port_opcode;
  logic [19:0] port_field;

  always_ff @(posedge clk) begin
    port_accept <= cmd_valid && cmd_ready;
  end

  always_ff @(posedge clk) begin
    port_opcode <= cmd_data[31:28];
  end

  always_ff @(posedge clk) begin
    port_field <= cmd_data[19:0];
  end

  // decode the registered command
  logic       accept;
  logic [3:0] opcode;

  assign accept = port_accept;
  assign opcode = port_opcode;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_taps <= DEFAULT_TAPS;
      cfg_spacing <= DEFAULT_SPACING;
      cfg_two_iter <= 1'b1;
    end else if (accept) begin
      if (opcode == OP_TAPS) begin
        cfg_taps <= port_field;
      end
      if (opcode == OP_SPACING) begin
        cfg_spacing <= port_field[2:0];
      end
      if (opcode == OP_ITERATIONS && port_field[1:0] == 2'd1) begin
        cfg_two_iter <= 1'b0;
      end
      if (opcode == OP_ITERATIONS && port_field[1:0] == 2'd2) begin
        cfg_two_iter <= 1'b1;
      end
    end
  end

  // find the edges at which det reset starts and ends
  logic det_onset;
  logic det_release;

  assign det_onset = det_rst_sync && !det_rst;
  assign det_release = det_rst && !det_rst_sync;

  // Keep a resync taken at the port at the edge at which det reset starts, or
  // at the edge before, and give it again when det reset ends. The port
  // register holds each of them one edge later, at the onset and at the edge
  // after it, so the onset is registered once more and the register's resync
  // joins the kept one at both. The ingest acts on a resync four det_clk edges
  // after the port takes it, so these two would otherwise be undone by the
  // reset although both come after det_rst_n falls.
  logic resync_accept;
  logic det_onset_late;
  logic resync_kept;

  assign resync_accept = accept && opcode == OP_RESYNC;

  always_ff @(posedge clk) begin
    det_onset_late <= det_onset;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_kept <= 1'b0;
    end else if (det_onset) begin
      resync_kept <= resync_accept;
    end else if (det_onset_late) begin
      resync_kept <= resync_kept || resync_accept;
    end
  end

  // The resync toggle follows det reset, not fab reset, so that a fab reset can
  // never look like a resync to the ingest. A det reset can last a single fab_clk
  // cycle, and the edge after the onset is then also the release, so the
  // register's resync is given at the release before it has joined the kept one.
  always_ff @(posedge clk) begin
    if (det_rst) begin
      resync_toggle <= det_release && (resync_kept || (det_onset_late && resync_accept));
    end else if (resync_accept) begin
      resync_toggle <= !resync_toggle;
    end
  end

endmodule
