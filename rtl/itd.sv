// Iterative offset-estimating detector

module itd
  import itd_pkg::*;
#(
  // Set the engine count of a grade by ITD_ENGINES, because its testbench may not
  // override parameters.
`ifdef ITD_ENGINES
  parameter int NUM_ENGINES = `ITD_ENGINES
`else
  parameter int NUM_ENGINES = 4
`endif
) (
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic [23:0]  adc_data,
  input  logic         adc_valid,

  input  logic         det_clk,
  input  logic         det_rst_n,

  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic [31:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  output logic [39:0]  llr_data,
  output logic         llr_last,
  output logic         llr_drop,
  output logic         llr_valid,
  input  logic         llr_ready,

  input  logic [263:0] wb_in,
  output logic [263:0] wb_out,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clock roots
  logic adc_clk_root;
  logic det_clk_root;
  logic fab_clk_root;

  clock_mux u_adc_clock_mux (
    .clk0(adc_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(adc_clk_root)
  );

  clock_mux u_det_clock_mux (
    .clk0(det_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(det_clk_root)
  );

  clock_mux u_fab_clock_mux (
    .clk0(fab_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(fab_clk_root)
  );

  // domain resets
  logic adc_rst;
  logic det_rst_sync;
  logic det_rst;
  logic fab_rst;

  reset_sync u_adc_reset_sync (
    .clk(adc_clk_root),
    .rst_n_in(adc_rst_n),
    .rst(adc_rst)
  );

  reset_sync u_det_reset_sync (
    .clk(det_clk_root),
    .rst_n_in(det_rst_n),
    .rst(det_rst_sync)
  );

  det_reset_align u_det_reset_align (
    .clk(fab_clk_root),
    .det_rst_sync(det_rst_sync),
    .det_rst(det_rst)
  );

  reset_sync u_fab_reset_sync (
    .clk(fab_clk_root),
    .rst_n_in(fab_rst_n),
    .rst(fab_rst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // configuration and resync from the command parser
  logic [19:0] cfg_taps;
  logic [2:0]  cfg_spacing;
  logic        cfg_two_iter;
  logic        resync_toggle;

  // ingest to sample buffer
  logic        buf_wr_valid;
  logic        buf_wr_group;
  logic [12:0] buf_wr_word;
  logic [35:0] buf_wr_data;
  logic [1:0]  group_free;
  logic        fill_start;
  logic        fill_done;
  logic        fill_cut;
  logic        fill_group;
  logic [19:0] fill_taps;
  logic [2:0]  fill_spacing;
  logic        fill_two_iter;

  // stream-order tokens
  logic        token_valid;
  logic [1:0]  token_kind;

  // engine sample reads
  logic [NUM_ENGINES-1:0]       rd_valid;
  logic [NUM_ENGINES-1:0]       rd_group;
  logic [NUM_ENGINES-1:0][12:0] rd_word;
  logic [NUM_ENGINES-1:0]       rd_ready;
  logic [NUM_ENGINES-1:0]       rd_data_valid;
  logic [NUM_ENGINES-1:0][35:0] rd_data;

  // window commands
  logic [NUM_ENGINES-1:0]        win_valid;
  logic [NUM_ENGINES-1:0]        win_ready;
  window_cmd_t [NUM_ENGINES-1:0] win_cmd;
  logic [NUM_ENGINES-1:0]        win_done;

  // LLR writes
  logic [NUM_ENGINES-1:0]       llr_wr_valid;
  logic [NUM_ENGINES-1:0]       llr_wr_ready;
  logic [NUM_ENGINES-1:0][1:0]  llr_wr_sector;
  logic [NUM_ENGINES-1:0][10:0] llr_wr_window;
  logic [NUM_ENGINES-1:0][2:0]  llr_wr_word;
  logic [NUM_ENGINES-1:0][34:0] llr_wr_data;

  // segment statistics
  logic [NUM_ENGINES-1:0]       st_valid;
  logic [NUM_ENGINES-1:0]       st_ready;
  logic [NUM_ENGINES-1:0][10:0] st_window;
  logic [NUM_ENGINES-1:0][10:0] st_sum;

  // smoother control
  logic              sm_pass1_start;
  logic              sm_pass2_start;
  logic [2:0]        sm_spacing;
  logic [10:0]       sm_next_window;
  logic              sm_pass1_done;
  logic              sm_pass2_done;
  logic [11:0]       sm_est_count;
  logic [10:0]       sm_est_index;
  logic signed [5:0] sm_est_value;
  logic signed [5:0] sm_last_est;

  // LLR store reader
  logic        store_rd_valid;
  logic        store_rd_ready;
  logic [10:0] store_rd_window;
  logic [2:0]  store_rd_word;
  logic        store_rd_data_valid;
  logic [34:0] store_rd_data;
  logic        store_rd_abandon;

  // token memory
  logic        token_write_valid;
  logic        token_write_ready;
  logic [1:0]  token_write_bank;
  logic [6:0]  token_write_row;
  logic [35:0] token_write_data;
  logic        token_read_valid;
  logic        token_read_ready;
  logic [1:0]  token_read_bank;
  logic [6:0]  token_read_row;
  logic        token_data_valid;
  logic [35:0] token_data;

  ingest u_ingest (
    .adc_clk(adc_clk_root),
    .adc_rst(adc_rst),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .det_clk(det_clk_root),
    .det_rst(det_rst),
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

  sample_buffer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_sample_buffer (
    .clk(det_clk_root),
    .rst(det_rst),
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
    .rd_valid(rd_valid),
    .rd_group(rd_group),
    .rd_word(rd_word),
    .rd_ready(rd_ready),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_cmd(win_cmd),
    .win_done(win_done),
    .sm_pass1_start(sm_pass1_start),
    .sm_pass2_start(sm_pass2_start),
    .sm_spacing(sm_spacing),
    .sm_next_window(sm_next_window),
    .sm_pass1_done(sm_pass1_done),
    .sm_pass2_done(sm_pass2_done),
    .sm_est_count(sm_est_count),
    .sm_est_index(sm_est_index),
    .sm_est_value(sm_est_value),
    .sm_last_est(sm_last_est)
  );

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    trellis_engine u_trellis_engine (
      .clk(det_clk_root),
      .rst(det_rst),
      .win_valid(win_valid[engine]),
      .win_ready(win_ready[engine]),
      .win_cmd(win_cmd[engine]),
      .win_done(win_done[engine]),
      .rd_valid(rd_valid[engine]),
      .rd_group(rd_group[engine]),
      .rd_word(rd_word[engine]),
      .rd_ready(rd_ready[engine]),
      .rd_data_valid(rd_data_valid[engine]),
      .rd_data(rd_data[engine]),
      .llr_wr_valid(llr_wr_valid[engine]),
      .llr_wr_ready(llr_wr_ready[engine]),
      .llr_wr_sector(llr_wr_sector[engine]),
      .llr_wr_window(llr_wr_window[engine]),
      .llr_wr_word(llr_wr_word[engine]),
      .llr_wr_data(llr_wr_data[engine]),
      .st_valid(st_valid[engine]),
      .st_ready(st_ready[engine]),
      .st_window(st_window[engine]),
      .st_sum(st_sum[engine])
    );
  end

  offset_smoother #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_offset_smoother (
    .clk(det_clk_root),
    .rst(det_rst),
    .scan_en(scan_en),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_window(st_window),
    .st_sum(st_sum),
    .pass1_start(sm_pass1_start),
    .pass2_start(sm_pass2_start),
    .spacing(sm_spacing),
    .next_window(sm_next_window),
    .pass1_done(sm_pass1_done),
    .pass2_done(sm_pass2_done),
    .est_count(sm_est_count),
    .est_index(sm_est_index),
    .est_value(sm_est_value),
    .last_est(sm_last_est)
  );

  llr_store #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_llr_store (
    .clk(det_clk_root),
    .rst(det_rst),
    .wr_valid(llr_wr_valid),
    .wr_ready(llr_wr_ready),
    .wr_sector(llr_wr_sector),
    .wr_window(llr_wr_window),
    .wr_word(llr_wr_word),
    .wr_data(llr_wr_data),
    .rd_valid(store_rd_valid),
    .rd_ready(store_rd_ready),
    .rd_window(store_rd_window),
    .rd_word(store_rd_word),
    .rd_data_valid(store_rd_data_valid),
    .rd_data(store_rd_data),
    .rd_abandon(store_rd_abandon),
    .token_write_valid(token_write_valid),
    .token_write_ready(token_write_ready),
    .token_write_bank(token_write_bank),
    .token_write_row(token_write_row),
    .token_write_data(token_write_data),
    .token_read_valid(token_read_valid),
    .token_read_ready(token_read_ready),
    .token_read_bank(token_read_bank),
    .token_read_row(token_read_row),
    .token_data_valid(token_data_valid),
    .token_data(token_data)
  );

  output_stage u_output_stage (
    .det_clk(det_clk_root),
    .det_rst(det_rst),
    .det_rst_sync(det_rst_sync),
    .fab_clk(fab_clk_root),
    .fab_rst(fab_rst),
    .token_valid(token_valid),
    .token_kind(token_kind),
    .rd_valid(store_rd_valid),
    .rd_ready(store_rd_ready),
    .rd_window(store_rd_window),
    .rd_word(store_rd_word),
    .rd_data_valid(store_rd_data_valid),
    .rd_data(store_rd_data),
    .rd_abandon(store_rd_abandon),
    .token_write_valid(token_write_valid),
    .token_write_ready(token_write_ready),
    .token_write_bank(token_write_bank),
    .token_write_row(token_write_row),
    .token_write_data(token_write_data),
    .token_read_valid(token_read_valid),
    .token_read_ready(token_read_ready),
    .token_read_bank(token_read_bank),
    .token_read_row(token_read_row),
    .token_data_valid(token_data_valid),
    .token_data(token_data),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_drop(llr_drop),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .cfg_taps(cfg_taps),
    .cfg_spacing(cfg_spacing),
    .cfg_two_iter(cfg_two_iter),
    .resync_toggle(resync_toggle)
  );

  wb_pipe u_wb_pipe (
    .clk(fab_clk_root),
    .rst(fab_rst),
    .wb_in(wb_in),
    .wb_out(wb_out)
  );

endmodule
