// Sector framing and repacking

module ingest_framer
  import itd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        flushing,
  input  logic        word_valid,
  input  logic [23:0] word_data,
  output logic        word_take,

  input  logic        resync_toggle,
  input  logic [19:0] cfg_taps,
  input  logic [2:0]  cfg_spacing,
  input  logic        cfg_two_iter,

  output logic        buf_wr_valid,
  output logic        buf_wr_group,
  output logic [12:0] buf_wr_word,
  output logic [35:0] buf_wr_data,

  input  logic [1:0]  group_free,
  output logic        fill_start,
  output logic        fill_done,
  output logic        fill_cut,
  output logic        fill_group,
  output logic [19:0] fill_taps,
  output logic [2:0]  fill_spacing,
  output logic        fill_two_iter,

  output logic        token_valid,
  output logic [1:0]  token_kind
);

  typedef enum logic [1:0] {
    MODE_DISCARD = 2'd0,
    MODE_READY   = 2'd1,
    MODE_FILL    = 2'd2,
    MODE_DROP    = 2'd3
  } mode_t;

  localparam logic [12:0] LAST_WORD = 13'(BUFFER_WORDS - 1);

  // register the fab and buffer inputs
  logic        resync_sample;
  logic        resync_seen;
  logic [19:0] taps_sample;
  logic [2:0]  spacing_sample;
  logic        two_iter_sample;
  logic [1:0]  free_sample;

  always_ff @(posedge clk) begin
    resync_sample <= resync_toggle;
    taps_sample <= cfg_taps;
    spacing_sample <= cfg_spacing;
    two_iter_sample <= cfg_two_iter;
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_sample <= '0;
    else
      free_sample <= group_free;
  end

  // pick one event per cycle
  mode_t mode;
  logic  flush_seen;
  logic  flush_start;
  logic  resync_event;
  logic  do_flush;
  logic  do_resync;

  assign flush_start = flushing & ~flush_seen;
  assign resync_event = resync_sample ^ resync_seen;
  assign do_flush = flush_start;
  assign do_resync = resync_event & ~do_flush;
  assign word_take = word_valid & ~flushing & ~do_flush & ~do_resync;

  // count words of the sector
  logic [1:0]  phase;
  logic [12:0] buffer_word;
  logic        sector_end;
  logic        any_free;
  logic        start_group;

  assign sector_end = (phase == 2'd2) & (buffer_word == LAST_WORD);

  // see which groups are free
  // The sample buffer shows a claim or a cut in group_free three cycles after
  // the event, and a new sector can start within that time after a resync, so
  // the framer keeps its own view of the group for those cycles.
  localparam logic [1:0] FREE_LATENCY = 2'd3;

  logic [1:0]      own_free;
  logic [1:0][1:0] own_hold;
  logic [1:0]      available;
  logic            claim;
  logic            cut;

  assign available[0] = (own_hold[0] != 2'd0) ? own_free[0] : free_sample[0];
  assign available[1] = (own_hold[1] != 2'd0) ? own_free[1] : free_sample[1];
  assign any_free = |available;
  assign start_group = ~available[0];
  assign claim = word_take & (mode == MODE_READY) & any_free;
  assign cut = (do_flush | do_resync) & (mode == MODE_FILL);

  for (genvar group = 0; group < 2; group++) begin : g_own_view
    always_ff @(posedge clk) begin
      if (rst) begin
        own_hold[group] <= 2'd0;
        own_free[group] <= 1'b0;
      end else if (claim & (start_group == group[0])) begin
        own_hold[group] <= FREE_LATENCY;
        own_free[group] <= 1'b0;
      end else if (cut & (fill_group == group[0])) begin
        own_hold[group] <= FREE_LATENCY;
        own_free[group] <= 1'b1;
      end else if (own_hold[group] != 2'd0) begin
        own_hold[group] <= own_hold[group] - 2'd1;
      end
    end
  end

  // track the mode
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_DISCARD;
      flush_seen <= 1'b1;
      resync_seen <= resync_sample;
    end else begin
      if (do_flush)
        flush_seen <= 1'b1;
      else if (~flushing)
        flush_seen <= 1'b0;

      if (do_resync)
        resync_seen <= resync_sample;

      if (do_flush)
        mode <= MODE_DISCARD;
      else if (do_resync)
        mode <= MODE_READY;
      else if (word_take) begin
        case (mode)
          MODE_READY:
            mode <= any_free ? MODE_FILL : MODE_DROP;
          MODE_FILL,
          MODE_DROP:
            if (sector_end)
              mode <= MODE_READY;
          default:
            mode <= mode;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      buffer_word <= '0;
    end else if (do_resync | do_flush) begin
      phase <= 2'd0;
      buffer_word <= '0;
    end else if (word_take & (mode != MODE_DISCARD)) begin
      if (sector_end) begin
        phase <= 2'd0;
        buffer_word <= '0;
      end else begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase != 2'd0)
          buffer_word <= buffer_word + 13'd1;
      end
    end
  end

  // repack four-sample words into six-sample words
  logic [23:0] hold;
  logic [35:0] packed_word;

  always_ff @(posedge clk) begin
    if (word_take & (phase == 2'd0))
      hold <= word_data;
    else if (word_take & (phase == 2'd1))
      hold[11:0] <= word_data[23:12];
  end

  assign packed_word = (phase == 2'd1) ? {word_data[11:0], hold} : {word_data, hold[11:0]};

  // capture the configuration at the first word
  always_ff @(posedge clk) begin
    if (word_take & (mode == MODE_READY)) begin
      fill_taps <= taps_sample;
      fill_spacing <= spacing_sample;
      fill_two_iter <= two_iter_sample;
    end
  end

  // drive the buffer writes
  always_ff @(posedge clk) begin
    if (rst)
      buf_wr_valid <= 1'b0;
    else
      buf_wr_valid <= word_take & (mode == MODE_FILL) & (phase != 2'd0);
  end

  always_ff @(posedge clk) begin
    buf_wr_group <= fill_group;
    buf_wr_word <= buffer_word;
    buf_wr_data <= packed_word;
  end

  // drive the group handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_start <= 1'b0;
      fill_done <= 1'b0;
      fill_cut <= 1'b0;
      fill_group <= 1'b0;
    end else begin
      fill_start <= claim;
      fill_done <= word_take & (mode == MODE_FILL) & sector_end;
      fill_cut <= cut;
      if (claim)
        fill_group <= start_group;
    end
  end

  // send stream tokens
  // A resync that cuts a filling sector sends one cut token, which stands for
  // the sector's drop beat and the resync's marker.
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      token_kind <= TOKEN_SECTOR;
    end else begin
      token_valid <= 1'b0;
      token_kind <= TOKEN_SECTOR;
      if (do_resync) begin
        token_valid <= 1'b1;
        token_kind <= (mode == MODE_FILL) ? TOKEN_CUT : TOKEN_MARKER;
      end else if (cut) begin
        token_valid <= 1'b1;
        token_kind <= TOKEN_DROP;
      end else if (word_take & (mode == MODE_READY) & ~any_free) begin
        token_valid <= 1'b1;
        token_kind <= TOKEN_DROP;
      end else if (word_take & (mode == MODE_FILL) & sector_end) begin
        token_valid <= 1'b1;
        token_kind <= TOKEN_SECTOR;
      end
    end
  end

endmodule
