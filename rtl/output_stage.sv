// LLR output stage

module output_stage (
  input  logic        det_clk,
  input  logic        det_rst,
  input  logic        det_rst_sync,
  input  logic        fab_clk,
  input  logic        fab_rst,

  input  logic        token_valid,
  input  logic [1:0]  token_kind,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [10:0] rd_window,
  output logic [2:0]  rd_word,
  input  logic        rd_data_valid,
  input  logic [34:0] rd_data,
  output logic        rd_abandon,

  output logic        token_write_valid,
  input  logic        token_write_ready,
  output logic [1:0]  token_write_bank,
  output logic [6:0]  token_write_row,
  output logic [35:0] token_write_data,
  output logic        token_read_valid,
  input  logic        token_read_ready,
  output logic [1:0]  token_read_bank,
  output logic [6:0]  token_read_row,
  input  logic        token_data_valid,
  input  logic [35:0] token_data,

  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  output logic [39:0] llr_data,
  output logic        llr_last,
  output logic        llr_drop,
  output logic        llr_valid,
  input  logic        llr_ready,

  output logic [19:0] cfg_taps,
  output logic [2:0]  cfg_spacing,
  output logic        cfg_two_iter,
  output logic        resync_toggle
);

  localparam int FIFO_DEPTH = 6;

  // keep the tokens in stream order
  logic       head_valid;
  logic [1:0] head_kind;
  logic       consume;

  output_token_queue u_token_queue (
    .clk(det_clk),
    .rst(det_rst),
    .token_valid(token_valid),
    .token_kind(token_kind),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .consume(consume),
    .memory_write_valid(token_write_valid),
    .memory_write_ready(token_write_ready),
    .memory_write_bank(token_write_bank),
    .memory_write_row(token_write_row),
    .memory_write_data(token_write_data),
    .memory_read_valid(token_read_valid),
    .memory_read_ready(token_read_ready),
    .memory_read_bank(token_read_bank),
    .memory_read_row(token_read_row),
    .memory_data_valid(token_data_valid),
    .memory_data(token_data)
  );

  // read the store and make beats
  logic        push;
  logic [41:0] push_beat;
  logic [$clog2(FIFO_DEPTH):0] fifo_used;
  logic        abandon;
  logic        sector_active;

  output_reader #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_reader (
    .clk(det_clk),
    .rst(det_rst),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .consume(consume),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_window(rd_window),
    .rd_word(rd_word),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .rd_abandon(rd_abandon),
    .push(push),
    .push_beat(push_beat),
    .fifo_used(fifo_used),
    .abandon(abandon),
    .sector_active(sector_active)
  );

  logic        fifo_empty;
  logic [41:0] fifo_head;
  logic        fifo_holds_last;
  logic        fifo_pop;
  logic        fifo_clear;

  beat_fifo #(
    .DEPTH(FIFO_DEPTH)
  ) u_beat_fifo (
    .clk(det_clk),
    .rst(det_rst),
    .push(push),
    .push_beat(push_beat),
    .pop(fifo_pop),
    .clear(fifo_clear),
    .empty(fifo_empty),
    .head_beat(fifo_head),
    .used(fifo_used),
    .holds_last(fifo_holds_last)
  );

  // hand beats from det_clk to fab_clk
  logic        offer_toggle;
  logic [41:0] offer_beat;
  logic        take_toggle;
  logic        fab_open;

  beat_handover u_handover (
    .clk(det_clk),
    .rst(det_rst),
    .fab_rst(fab_rst),
    .take_toggle(take_toggle),
    .fab_open(fab_open),
    .fifo_empty(fifo_empty),
    .fifo_head(fifo_head),
    .fifo_holds_last(fifo_holds_last),
    .fifo_pop(fifo_pop),
    .fifo_clear(fifo_clear),
    .abandon(abandon),
    .sector_active(sector_active),
    .offer_toggle(offer_toggle),
    .offer_beat(offer_beat)
  );

  beat_port u_port (
    .clk(fab_clk),
    .rst(fab_rst),
    .det_rst(det_rst),
    .offer_toggle(offer_toggle),
    .offer_beat(offer_beat),
    .take_toggle(take_toggle),
    .fab_open(fab_open),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_drop(llr_drop),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready)
  );

  // parse commands
  command_parser u_command_parser (
    .clk(fab_clk),
    .rst(fab_rst),
    .det_rst(det_rst),
    .det_rst_sync(det_rst_sync),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cfg_taps(cfg_taps),
    .cfg_spacing(cfg_spacing),
    .cfg_two_iter(cfg_two_iter),
    .resync_toggle(resync_toggle)
  );

endmodule
