// Detector types and sizes

package itd_pkg;

  localparam int SAMPLE_BITS = 6;
  localparam int WINDOWS = 1152;
  localparam int WINDOW_SAMPLES = 32;
  localparam int BUFFER_WORDS = 6144;
  localparam int ADC_WORDS = 9216;
  localparam int BEATS = 4608;

  // token memory: the rows of each LLR bank above a sector's 1,920
  localparam int TOKEN_MEMORY_ROWS = 128;

  // one window of work for a trellis engine
  typedef struct packed {
    logic [10:0]       window;
    logic              group;
    logic              write_llr;
    logic              stats;
    logic [1:0]        llr_sector;
    logic              first;
    logic              last;
    logic [19:0]       taps;
    logic signed [5:0] d_prev;
    logic signed [5:0] d_cur;
    logic signed [5:0] d_next;
  } window_cmd_t;

  // stream-order token kinds
  localparam logic [1:0] TOKEN_SECTOR = 2'd0;
  localparam logic [1:0] TOKEN_DROP = 2'd1;
  localparam logic [1:0] TOKEN_MARKER = 2'd2;
  localparam logic [1:0] TOKEN_CUT = 2'd3;

endpackage
