// Stream token queue

module output_token_queue
  import itd_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int COUNT_BITS = 12,
  parameter int SECTOR_BITS = 2
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       token_valid,
  input  logic [1:0] token_kind,

  output logic       head_valid,
  output logic [1:0] head_kind,
  input  logic       consume
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = '1;
  localparam logic [SECTOR_BITS-1:0] SECTORS_FULL = '1;

  // register the token
  logic       token_valid_q;
  logic [1:0] token_kind_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid_q <= 1'b0;
    end else begin
      token_valid_q <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_kind_q <= token_kind;
  end

  // Each entry is a run of drop beats, markers or cuts, and the detected
  // sectors that come before the run in the stream. Sectors after the newest
  // run wait in tail_sectors, so a sector never needs an entry of its own.
  logic [DEPTH-1:0][1:0]             entry_kind;
  logic [DEPTH-1:0][COUNT_BITS-1:0]  entry_count;
  logic [DEPTH-1:0][SECTOR_BITS-1:0] entry_sectors;
  logic [SECTOR_BITS-1:0]            tail_sectors;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           newest;
  logic [POINTER_BITS:0]             used;
  logic                              cut_marker_next;

  assign newest = write_pointer - 1'b1;

  // present the next item
  logic queue_empty;
  logic head_sector;
  logic tail_sector;
  logic head_run;

  assign queue_empty = (used == '0);
  assign head_sector = !queue_empty && entry_sectors[read_pointer] != '0;
  assign tail_sector = queue_empty && tail_sectors != '0;
  assign head_run = !queue_empty && entry_sectors[read_pointer] == '0;
  assign head_valid = head_sector || tail_sector || head_run;

  always_comb begin
    if (head_sector || tail_sector) begin
      head_kind = TOKEN_SECTOR;
    end else if (entry_kind[read_pointer] == TOKEN_CUT) begin
      head_kind = cut_marker_next ? TOKEN_MARKER : TOKEN_DROP;
    end else begin
      head_kind = entry_kind[read_pointer];
    end
  end

  // take the head item
  // A cut is a drop beat and then its marker, and counts down after the marker.
  logic take_head_sector;
  logic take_tail_sector;
  logic count_down;

  assign take_head_sector = consume && head_sector;
  assign take_tail_sector = consume && tail_sector;
  assign count_down = consume && head_run
                   && (entry_kind[read_pointer] != TOKEN_CUT || cut_marker_next);

  // join a run token to the newest run, or start a run
  logic run_token;
  logic sector_token;
  logic merge;
  logic merge_into_head;
  logic pop;
  logic push;

  assign run_token = token_valid_q && token_kind_q != TOKEN_SECTOR;
  assign sector_token = token_valid_q && token_kind_q == TOKEN_SECTOR;
  assign merge = run_token && !queue_empty && tail_sectors == '0
              && entry_kind[newest] == token_kind_q && entry_count[newest] != COUNT_FULL;
  assign merge_into_head = merge && newest == read_pointer && count_down;
  assign pop = count_down && !merge_into_head && entry_count[read_pointer] == COUNT_BITS'(1);
  assign push = run_token && !merge && (used != (POINTER_BITS+1)'(DEPTH) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      tail_sectors <= '0;
      cut_marker_next <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      used <= used + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

      if (push) begin
        tail_sectors <= '0;
      end else if (sector_token && (tail_sectors != SECTORS_FULL || take_tail_sector)) begin
        tail_sectors <= tail_sectors + 1'b1 - SECTOR_BITS'(take_tail_sector);
      end else begin
        tail_sectors <= tail_sectors - SECTOR_BITS'(take_tail_sector);
      end

      if (consume && head_run && entry_kind[read_pointer] == TOKEN_CUT) begin
        cut_marker_next <= !cut_marker_next;
      end
    end
  end

  // A merge into the head while the head is counted down leaves its count as it is.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[write_pointer] <= token_kind_q;
      entry_count[write_pointer] <= COUNT_BITS'(1);
      entry_sectors[write_pointer] <= tail_sectors - SECTOR_BITS'(take_tail_sector);
    end
    if (merge && !merge_into_head) begin
      entry_count[newest] <= entry_count[newest] + 1'b1;
    end
    if (count_down && !merge_into_head && !pop) begin
      entry_count[read_pointer] <= entry_count[read_pointer] - 1'b1;
    end
    if (take_head_sector) begin
      entry_sectors[read_pointer] <= entry_sectors[read_pointer] - 1'b1;
    end
  end

  // check that no token is lost
  always @(posedge clk) begin
    if (!rst && run_token) begin
      a_no_overflow: assert (merge || push)
        else $error("output_token_queue: token of kind %0d lost, queue full", token_kind_q);
    end
    if (!rst && sector_token) begin
      a_sector_kept: assert (tail_sectors != SECTORS_FULL || take_tail_sector)
        else $error("output_token_queue: sector token lost, %0d sectors already wait", tail_sectors);
    end
    if (!rst && consume) begin
      a_consume_head: assert (head_valid)
        else $error("output_token_queue: consume with the queue empty");
    end
  end

endmodule
