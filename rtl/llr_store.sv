// LLR store

module llr_store
  import itd_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic [NUM_ENGINES-1:0]       wr_valid,
  output logic [NUM_ENGINES-1:0]       wr_ready,
  input  logic [NUM_ENGINES-1:0][1:0]  wr_sector,
  input  logic [NUM_ENGINES-1:0][10:0] wr_window,
  input  logic [NUM_ENGINES-1:0][2:0]  wr_word,
  input  logic [NUM_ENGINES-1:0][34:0] wr_data,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [10:0] rd_window,
  input  logic [2:0]  rd_word,
  output logic        rd_data_valid,
  output logic [34:0] rd_data,
  input  logic        rd_abandon,

  input  logic        token_write_valid,
  output logic        token_write_ready,
  input  logic [1:0]  token_write_bank,
  input  logic [6:0]  token_write_row,
  input  logic [35:0] token_write_data,
  input  logic        token_read_valid,
  output logic        token_read_ready,
  input  logic [1:0]  token_read_bank,
  input  logic [6:0]  token_read_row,
  output logic        token_data_valid,
  output logic [35:0] token_data
);

  localparam int OWNER_BITS = $clog2(NUM_ENGINES);
  localparam logic [10:0] LAST_WINDOW = 11'(WINDOWS - 1);

  // A window counts as written once its owner has completed it in the reader's
  // pass, or has completed any window of the following pass.
  function automatic logic is_written(input logic [2:0] owner_pass, input logic [10:0] owner_window,
                                      input logic [2:0] reader_pass, input logic [10:0] window);
    is_written = (owner_pass == reader_pass && owner_window >= window)
              || (owner_pass == reader_pass + 3'd1);
  endfunction

  // queue each engine's words
  logic [NUM_ENGINES-1:0]       write_request;
  logic [NUM_ENGINES-1:0][1:0]  write_bank;
  logic [NUM_ENGINES-1:0][10:0] write_address;
  logic [NUM_ENGINES-1:0][34:0] write_data;
  logic [NUM_ENGINES-1:0][2:0]  write_pass;
  logic [NUM_ENGINES-1:0][10:0] write_window;
  logic [NUM_ENGINES-1:0]       write_completes;
  logic [NUM_ENGINES-1:0]       write_grant;

  // Reader position, advanced at every accepted request. Bank and address come
  // from this position because the reader keeps to sector order, and rd_window
  // and rd_word are only checked against it.
  logic [2:0]            read_pass;
  logic [10:0]           read_window;
  logic [10:0]           read_window_next;
  logic [2:0]            read_word;
  logic [OWNER_BITS-1:0] read_owner;
  logic [OWNER_BITS-1:0] read_owner_next;
  logic [1:0]            read_bank;
  logic [10:0]           read_address;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_writer
    llr_writer_queue u_writer_queue (
      .clk(clk),
      .rst(rst),
      .wr_valid(wr_valid[engine]),
      .wr_ready(wr_ready[engine]),
      .wr_sector(wr_sector[engine]),
      .wr_window(wr_window[engine]),
      .wr_word(wr_word[engine]),
      .wr_data(wr_data[engine]),
      .read_pass(read_pass),
      .read_window(read_window),
      .request(write_request[engine]),
      .request_bank(write_bank[engine]),
      .request_address(write_address[engine]),
      .request_data(write_data[engine]),
      .request_pass(write_pass[engine]),
      .request_window(write_window[engine]),
      .request_completes(write_completes[engine]),
      .grant(write_grant[engine])
    );
  end

  // record each engine's last completed window
  logic [NUM_ENGINES-1:0][2:0]  done_pass;
  logic [NUM_ENGINES-1:0][10:0] done_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        done_pass[engine] <= 3'd7;
        done_window[engine] <= '0;
      end
    end else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (write_grant[engine] && write_completes[engine]) begin
          done_pass[engine] <= write_pass[engine];
          done_window[engine] <= write_window[engine];
        end
      end
    end
  end

  // look up the current and the next window of the reader
  logic [2:0]  current_pass;
  logic [10:0] current_window;
  logic [2:0]  next_pass;
  logic [10:0] next_window;
  logic        written_current;
  logic        written_next;

  always_comb begin
    current_pass = '0;
    current_window = '0;
    next_pass = '0;
    next_window = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (read_owner == OWNER_BITS'(engine)) begin
        current_pass = done_pass[engine];
        current_window = done_window[engine];
      end
      if (read_owner_next == OWNER_BITS'(engine)) begin
        next_pass = done_pass[engine];
        next_window = done_window[engine];
      end
    end
  end

  assign written_current = is_written(current_pass, current_window, read_pass, read_window);
  assign written_next = is_written(next_pass, next_window, read_pass, read_window_next);

  // advance the reader
  logic read_accept;
  logic read_window_done;
  logic read_sector_done;

  assign read_accept = rd_valid && rd_ready;
  assign read_window_done = read_accept && read_word == 3'd4;
  assign read_sector_done = read_window_done && read_window == LAST_WINDOW;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pass <= '0;
      read_window <= '0;
      read_window_next <= 11'd1;
      read_word <= '0;
      read_owner <= '0;
      read_owner_next <= OWNER_BITS'(1);
      read_bank <= '0;
      read_address <= '0;
      rd_ready <= 1'b0;
    end else begin
      if (rd_abandon || read_sector_done) begin
        read_pass <= read_pass + 3'd1;
        read_window <= '0;
        read_window_next <= 11'd1;
        read_word <= '0;
        read_owner <= '0;
        read_owner_next <= OWNER_BITS'(1);
        read_bank <= '0;
        read_address <= '0;
      end else if (read_accept) begin
        if (read_word == 3'd4) begin
          read_word <= '0;
          read_window <= read_window_next;
          read_window_next <= read_window_next + 11'd1;
          read_owner <= read_owner_next;
          read_owner_next <= (read_owner_next == OWNER_BITS'(NUM_ENGINES - 1)) ? '0 : read_owner_next + 1'b1;
        end else begin
          read_word <= read_word + 3'd1;
        end
        if (read_bank == 2'd2) begin
          read_bank <= '0;
          read_address <= read_address + 11'd1;
        end else begin
          read_bank <= read_bank + 2'd1;
        end
      end

      // Offer the next request only when its window is known to be written. After
      // the last word of a sector the ready drops for one cycle while the new
      // sector's first window is looked up.
      if (rd_abandon || read_sector_done) begin
        rd_ready <= 1'b0;
      end else if (read_window_done) begin
        rd_ready <= written_next;
      end else begin
        rd_ready <= written_current;
      end
    end
  end

  // hold the accepted read for one cycle
  logic        read_request;
  logic [1:0]  read_request_bank;
  logic [10:0] read_request_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request <= 1'b0;
    end else begin
      read_request <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_request_bank <= read_bank;
      read_request_address <= read_address;
    end
  end

  // hold each token memory access until its bank is free
  logic        token_write_pending;
  logic [1:0]  token_write_pending_bank;
  logic [6:0]  token_write_pending_row;
  logic [35:0] token_write_pending_data;
  logic        token_read_pending;
  logic [1:0]  token_read_pending_bank;
  logic [6:0]  token_read_pending_row;
  logic        token_write_grant;
  logic        token_read_grant;
  logic [2:0]  bank_token_write;
  logic [2:0]  bank_token_read;

  assign token_write_ready = !token_write_pending;
  assign token_read_ready = !token_read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_write_pending <= 1'b0;
      token_read_pending <= 1'b0;
    end else begin
      if (token_write_valid && token_write_ready) begin
        token_write_pending <= 1'b1;
      end else if (token_write_grant) begin
        token_write_pending <= 1'b0;
      end
      if (token_read_valid && token_read_ready) begin
        token_read_pending <= 1'b1;
      end else if (token_read_grant) begin
        token_read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_write_valid && token_write_ready) begin
      token_write_pending_bank <= token_write_bank;
      token_write_pending_row <= token_write_row;
      token_write_pending_data <= token_write_data;
    end
    if (token_read_valid && token_read_ready) begin
      token_read_pending_bank <= token_read_bank;
      token_read_pending_row <= token_read_row;
    end
  end

  // arbitrate the banks
  logic [2:0]                  bank_read;
  logic [2:0][NUM_ENGINES-1:0] bank_write;

  llr_bank_arbiter #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_bank_arbiter (
    .read_request(read_request),
    .read_bank(read_request_bank),
    .token_write_request(token_write_pending),
    .token_write_bank(token_write_pending_bank),
    .token_read_request(token_read_pending),
    .token_read_bank(token_read_pending_bank),
    .token_write_grant(token_write_grant),
    .token_read_grant(token_read_grant),
    .bank_token_write(bank_token_write),
    .bank_token_read(bank_token_read),
    .write_request(write_request),
    .write_bank(write_bank),
    .write_grant(write_grant),
    .bank_read(bank_read),
    .bank_write(bank_write)
  );

  // select address and data for each bank
  // Token words lie in the rows above a sector's LLRs, 1,920 to 2,047.
  logic [2:0][10:0] bank_address_next;
  logic [2:0][35:0] bank_data_next;
  logic [2:0]       bank_writes;
  logic [2:0]       bank_accesses;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_address_next[bank] = bank_read[bank] ? read_request_address : '0;
      bank_data_next[bank] = '0;
      bank_writes[bank] = |bank_write[bank];
      if (bank_token_write[bank]) begin
        bank_address_next[bank] = {4'b1111, token_write_pending_row};
        bank_data_next[bank] = token_write_pending_data;
        bank_writes[bank] = 1'b1;
      end
      if (bank_token_read[bank]) begin
        bank_address_next[bank] = {4'b1111, token_read_pending_row};
      end
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (bank_write[bank][engine]) begin
          bank_address_next[bank] = bank_address_next[bank] | write_address[engine];
          bank_data_next[bank] = bank_data_next[bank] | 36'(write_data[engine]);
        end
      end
      bank_accesses[bank] = bank_read[bank] || bank_token_read[bank] || bank_writes[bank];
    end
  end

  // register the macro inputs next to the macros
  logic [2:0]       bank_enable;
  logic [2:0]       bank_write_enable;
  logic [2:0][10:0] bank_address;
  logic [2:0][38:0] bank_write_data;
  logic [2:0][38:0] bank_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= '0;
      bank_write_enable <= '0;
    end else begin
      bank_enable <= bank_accesses;
      bank_write_enable <= bank_writes;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (bank_accesses[bank]) begin
        bank_address[bank] <= bank_address_next[bank];
      end
      if (bank_writes[bank]) begin
        bank_write_data[bank] <= {3'b000, bank_data_next[bank]};
      end
    end
  end

  fakeram7_2048x39 u_bank0 (
    .clk(clk),
    .ce_in(bank_enable[0]),
    .we_in(bank_write_enable[0]),
    .addr_in(bank_address[0]),
    .wd_in(bank_write_data[0]),
    .rd_out(bank_read_data[0])
  );

  fakeram7_2048x39 u_bank1 (
    .clk(clk),
    .ce_in(bank_enable[1]),
    .we_in(bank_write_enable[1]),
    .addr_in(bank_address[1]),
    .wd_in(bank_write_data[1]),
    .rd_out(bank_read_data[1])
  );

  fakeram7_2048x39 u_bank2 (
    .clk(clk),
    .ce_in(bank_enable[2]),
    .we_in(bank_write_enable[2]),
    .addr_in(bank_address[2]),
    .wd_in(bank_write_data[2]),
    .rd_out(bank_read_data[2])
  );

  // follow each read to its data
  logic       read_issued;
  logic [1:0] read_issued_bank;
  logic       read_in_macro;
  logic [1:0] read_in_macro_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_in_macro <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_in_macro <= read_issued;
      rd_data_valid <= read_in_macro;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_bank <= read_request_bank;
    read_in_macro_bank <= read_issued_bank;
    if (read_in_macro) begin
      case (read_in_macro_bank)
        2'd0: rd_data <= bank_read_data[0][34:0];
        2'd1: rd_data <= bank_read_data[1][34:0];
        default: rd_data <= bank_read_data[2][34:0];
      endcase
    end
  end

  // follow each token read to its data
  logic       token_issued;
  logic [1:0] token_issued_bank;
  logic       token_in_macro;
  logic [1:0] token_in_macro_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_issued <= 1'b0;
      token_in_macro <= 1'b0;
      token_data_valid <= 1'b0;
    end else begin
      token_issued <= token_read_grant;
      token_in_macro <= token_issued;
      token_data_valid <= token_in_macro;
    end
  end

  always_ff @(posedge clk) begin
    token_issued_bank <= token_read_pending_bank;
    token_in_macro_bank <= token_issued_bank;
    if (token_in_macro) begin
      case (token_in_macro_bank)
        2'd0: token_data <= bank_read_data[0][35:0];
        2'd1: token_data <= bank_read_data[1][35:0];
        default: token_data <= bank_read_data[2][35:0];
      endcase
    end
  end

  // check the order rules at every accepted read and every bank write
  always @(posedge clk) begin
    if (!rst && read_accept) begin
      a_reader_order: assert (rd_window == read_window && rd_word == read_word)
        else $error("llr_store: read of window %0d word %0d, expected window %0d word %0d",
                    rd_window, rd_word, read_window, read_word);
      a_read_after_write: assert (is_written(done_pass[32'(rd_window) % NUM_ENGINES], done_window[32'(rd_window) % NUM_ENGINES],
                                             read_pass, rd_window))
        else $error("llr_store: window %0d of pass %0d read before it was written", rd_window, read_pass);
    end
    if (!rst && rd_abandon) begin
      a_abandon_alone: assert (!rd_valid)
        else $error("llr_store: rd_abandon together with rd_valid");
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (!rst && write_grant[engine]) begin
        a_write_after_read: assert (write_pass[engine] == read_pass
                                    || write_pass[engine] == read_pass - 3'd1
                                    || write_pass[engine] == read_pass - 3'd2
                                    || (write_pass[engine] == read_pass + 3'd1 && write_window[engine] < read_window))
          else $error("llr_store: engine %0d wrote window %0d of pass %0d before the reader passed it",
                      engine, write_window[engine], write_pass[engine]);
      end
      if (!rst && write_grant[engine] && write_completes[engine]) begin
        a_writer_order: assert (32'(write_window[engine]) % NUM_ENGINES == engine
                                && (done_pass[engine] == write_pass[engine]
                                    ? 32'(write_window[engine]) == 32'(done_window[engine]) + NUM_ENGINES
                                    : write_pass[engine] == done_pass[engine] + 3'd1
                                      && 32'(write_window[engine]) == engine))
          else $error("llr_store: engine %0d completed window %0d of pass %0d out of order",
                      engine, write_window[engine], write_pass[engine]);
      end
    end
  end

endmodule
