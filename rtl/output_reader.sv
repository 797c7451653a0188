// LLR store reader and beat packing

module output_reader
  import itd_pkg::*;
#(
  parameter int FIFO_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  // token queue head
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  output logic        consume,

  // LLR store read port
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [10:0] rd_window,
  output logic [2:0]  rd_word,
  input  logic        rd_data_valid,
  input  logic [34:0] rd_data,
  output logic        rd_abandon,

  // beats into the FIFO
  output logic        push,
  output logic [41:0] push_beat,
  input  logic [$clog2(FIFO_DEPTH):0] fifo_used,

  // cut of the sector being sent
  input  logic        abandon,
  output logic        sector_active
);

  localparam int USED_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam logic [10:0] LAST_WINDOW = 11'(WINDOWS - 1);

  // register the returning words
  logic        data_valid_q;
  logic [34:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= rd_data;
  end

  // sector state
  logic        active;
  logic        abandoning;
  logic        reads_done;
  logic [USED_BITS-1:0] in_flight;
  logic [USED_BITS-1:0] beats_in_flight;
  logic [10:0] return_window;
  logic [2:0]  return_word;
  logic [34:0] previous_word;

  assign sector_active = active;

  // start a sector or send one drop or marker beat
  logic start_sector;
  logic send_single;
  logic read_accept;
  logic final_read;
  logic word_arrives;
  logic beat_arrives;
  logic last_arrives;
  logic [USED_BITS:0] occupancy;
  logic               next_word_zero;

  assign start_sector = !active && head_valid && head_kind == TOKEN_SECTOR;
  assign send_single = !active && head_valid && head_kind != TOKEN_SECTOR
                    && fifo_used != USED_BITS'(FIFO_DEPTH);
  assign consume = start_sector || send_single;

  assign read_accept = rd_valid && rd_ready;
  assign final_read = read_accept && rd_window == LAST_WINDOW && rd_word == 3'd4;
  assign word_arrives = data_valid_q && active && !abandoning;
  assign beat_arrives = word_arrives && return_word != 3'd0;
  assign last_arrives = beat_arrives && return_window == LAST_WINDOW && return_word == 3'd4;

  // Count FIFO entries and beats in flight against the FIFO depth. Word 0 of a
  // window makes no beat of its own, so its read needs no room.
  assign occupancy = (USED_BITS+1)'(fifo_used) + (USED_BITS+1)'(beats_in_flight)
                   + (USED_BITS+1)'(read_accept && rd_word != 3'd0);
  assign next_word_zero = read_accept ? (rd_word == 3'd4) : (rd_word == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      abandoning <= 1'b0;
      reads_done <= 1'b0;
      in_flight <= '0;
      beats_in_flight <= '0;
      rd_valid <= 1'b0;
      rd_window <= '0;
      rd_word <= '0;
      rd_abandon <= 1'b0;
      return_window <= '0;
      return_word <= '0;
    end else begin
      in_flight <= in_flight + USED_BITS'(read_accept) - USED_BITS'(data_valid_q);
      if (abandoning && in_flight == '0) begin
        beats_in_flight <= '0;
      end else begin
        beats_in_flight <= beats_in_flight + USED_BITS'(read_accept && rd_word != 3'd0) - USED_BITS'(beat_arrives);
      end
      rd_abandon <= 1'b0;

      // step through the sector's words
      if (start_sector) begin
        rd_window <= '0;
        rd_word <= '0;
      end else if (read_accept) begin
        if (rd_word == 3'd4) begin
          rd_word <= '0;
          rd_window <= rd_window + 11'd1;
        end else begin
          rd_word <= rd_word + 3'd1;
        end
      end

      if (start_sector) begin
        return_window <= '0;
        return_word <= '0;
      end else if (word_arrives) begin
        if (return_word == 3'd4) begin
          return_word <= '0;
          return_window <= return_window + 11'd1;
        end else begin
          return_word <= return_word + 3'd1;
        end
      end

      if (start_sector) begin
        reads_done <= 1'b0;
      end else if (final_read) begin
        reads_done <= 1'b1;
      end

      // Cutting the sector waits for the reads in flight, so that the store's
      // reader position and the last returned word belong to the same sector.
      if (start_sector) begin
        active <= 1'b1;
      end else if (abandon) begin
        abandoning <= 1'b1;
      end else if (abandoning && in_flight == '0) begin
        abandoning <= 1'b0;
        active <= 1'b0;
        rd_abandon <= !reads_done;
      end else if (last_arrives) begin
        active <= 1'b0;
      end

      // request the next word while the FIFO has room for it
      if (start_sector) begin
        rd_valid <= 1'b1;
      end else begin
        rd_valid <= active && !abandon && !abandoning && !reads_done && !final_read
                 && (next_word_zero || occupancy < (USED_BITS+1)'(FIFO_DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_arrives) begin
      previous_word <= data_q;
    end
  end

  // pack seven-LLR words into eight-LLR beats
  logic [54:0] word_pair;
  logic [39:0] packed_beat;

  assign word_pair = {data_q[19:0], previous_word};

  always_comb begin
    case (return_word)
      3'd1: packed_beat = word_pair[39:0];
      3'd2: packed_beat = word_pair[44:5];
      3'd3: packed_beat = word_pair[49:10];
      default: packed_beat = word_pair[54:15];
    endcase
  end

  assign push = beat_arrives || send_single;
  assign push_beat = send_single ? {2'b11, 39'd0, head_kind == TOKEN_MARKER}
                                 : {1'b0, last_arrives, packed_beat};

  always @(posedge clk) begin
    if (!rst && abandon) begin
      a_abandon_in_sector: assert (active && !abandoning)
        else $error("output_reader: abandon outside a sector");
    end
  end

endmodule
