// ADC ingest

module ingest (
  input  logic        adc_clk,
  input  logic        adc_rst,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,

  input  logic        det_clk,
  input  logic        det_rst,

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

  logic        flushing;
  logic        word_valid;
  logic [23:0] word_data;
  logic        word_take;

  adc_fifo u_adc_fifo (
    .adc_clk(adc_clk),
    .adc_rst(adc_rst),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .det_clk(det_clk),
    .det_rst(det_rst),
    .flushing(flushing),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_take(word_take)
  );

  ingest_framer u_ingest_framer (
    .clk(det_clk),
    .rst(det_rst),
    .flushing(flushing),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_take(word_take),
    .resync_toggle(resync_toggle),
    .cfg_taps(cfg_taps),
    .cfg_spacing(cfg_spacing),
    .cfg_two_iter(cfg_two_iter),
    .buf_wr_valid(buf_wr_valid),
    .buf_wr_group(buf_wr_group),
    .buf_wr_word(buf_wr_word),
    .buf_wr_data(buf_wr_data),
    .group_free(group_free),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .fill_cut(fill_cut),
    .fill_group(fill_group),
    .fill_taps(fill_taps),
    .fill_spacing(fill_spacing),
    .fill_two_iter(fill_two_iter),
    .token_valid(token_valid),
    .token_kind(token_kind)
  );

endmodule
