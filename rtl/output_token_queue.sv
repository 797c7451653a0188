// Stream token queue

module output_token_queue
  import itd_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int COUNT_BITS = 12
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        token_valid,
  input  logic [1:0]  token_kind,

  output logic        head_valid,
  output logic [1:0]  head_kind,
  input  logic        consume,

  // token memory in the LLR store
  output logic        memory_write_valid,
  input  logic        memory_write_ready,
  output logic [1:0]  memory_write_bank,
  output logic [6:0]  memory_write_row,
  output logic [35:0] memory_write_data,
  output logic        memory_read_valid,
  input  logic        memory_read_ready,
  output logic [1:0]  memory_read_bank,
  output logic [6:0]  memory_read_row,
  input  logic        memory_data_valid,
  input  logic [35:0] memory_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = '1;
  localparam int SLOTS = 6;
  localparam int RING_WORDS = TOKEN_MEMORY_ROWS * 3;
  localparam int RING_BITS = $clog2(RING_WORDS + 1);
  localparam logic [3:0] SLOT_FULL = 4'd15;
  localparam logic [5:0] SLOT_PAD = {TOKEN_SECTOR, 4'd15};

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

  // Each entry is a run of items of one kind: detected sectors, drop beats,
  // markers or cuts. The entries hold the oldest runs. Once they are full, newer
  // runs go to the token memory in words of six slots (kind and count less one)
  // and come back in order as the entries drain.
  logic [DEPTH-1:0][1:0]            entry_kind;
  logic [DEPTH-1:0][COUNT_BITS-1:0] entry_count;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          newest;
  logic [POINTER_BITS:0]            used;
  logic                             cut_marker_next;

  assign newest = write_pointer - 1'b1;

  // present the head item
  logic queue_empty;
  logic queue_full;

  assign queue_empty = (used == '0);
  assign queue_full = (used == (POINTER_BITS+1)'(DEPTH));
  assign head_valid = !queue_empty;

  always_comb begin
    if (entry_kind[read_pointer] == TOKEN_CUT) begin
      head_kind = cut_marker_next ? TOKEN_MARKER : TOKEN_DROP;
    end else begin
      head_kind = entry_kind[read_pointer];
    end
  end

  // take the head item
  // A cut is a drop beat and then its marker, and counts down after the marker.
  logic count_down;

  assign count_down = consume && !queue_empty
                   && (entry_kind[read_pointer] != TOKEN_CUT || cut_marker_next);

  // spill state: the open run, the word being packed, the word being unpacked
  logic                       spilling;
  logic [1:0]                 open_kind;
  logic [3:0]                 open_count;
  logic [SLOTS-1:0][5:0]      pack_slot;
  logic [2:0]                 pack_fill;
  logic [SLOTS-1:0][5:0]      unpack_slot;
  logic [2:0]                 unpack_left;
  logic                       read_in_flight;
  logic [RING_BITS-1:0]       ring_used;
  logic [6:0]                 ring_write_row;
  logic [1:0]                 ring_write_bank;
  logic [6:0]                 ring_read_row;
  logic [1:0]                 ring_read_bank;

  // join a token to the newest entry or start an entry, or spill it
  logic merge;
  logic merge_into_head;
  logic pop;
  logic direct_push;
  logic spill_start;

  assign merge = !spilling && token_valid_q && !queue_empty
              && entry_kind[newest] == token_kind_q && entry_count[newest] != COUNT_FULL;
  assign merge_into_head = merge && newest == read_pointer && count_down;
  assign pop = count_down && !merge_into_head && entry_count[read_pointer] == COUNT_BITS'(1);
  assign direct_push = !spilling && token_valid_q && !merge && (!queue_full || pop);
  assign spill_start = !spilling && token_valid_q && !merge && queue_full && !pop;

  // grow the open run, or close it into the packed word
  // A sector run closes one short of full, so that the pad slot never occurs as a run.
  logic open_merge;
  logic open_close;
  logic [5:0] open_slot;

  assign open_merge = spilling && token_valid_q && token_kind_q == open_kind
                   && open_count != (open_kind == TOKEN_SECTOR ? SLOT_FULL - 4'd1 : SLOT_FULL);
  assign open_close = spilling && token_valid_q && !open_merge;
  assign open_slot = {open_kind, open_count};

  // hand a full word to the memory, or a part word while the memory is empty and
  // the entries have room
  logic ring_empty;
  logic ring_full;
  logic pack_full;
  logic write_word;
  logic flush_word;
  logic read_word;
  logic unpack_empty;

  assign ring_empty = (ring_used == '0);
  assign ring_full = (ring_used == RING_BITS'(RING_WORDS));
  assign pack_full = (pack_fill == 3'(SLOTS));
  assign unpack_empty = (unpack_left == '0) && !read_in_flight;
  assign flush_word = pack_fill != '0 && !pack_full && ring_empty && unpack_empty && !queue_full;
  assign memory_write_valid = !ring_full && (pack_full || flush_word);
  assign write_word = memory_write_valid && memory_write_ready;
  assign memory_read_valid = !ring_empty && unpack_empty;
  assign read_word = memory_read_valid && memory_read_ready;
  assign memory_write_bank = ring_write_bank;
  assign memory_write_row = ring_write_row;
  assign memory_read_bank = ring_read_bank;
  assign memory_read_row = ring_read_row;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      memory_write_data[6*slot +: 6] = (3'(slot) < pack_fill) ? pack_slot[slot] : SLOT_PAD;
    end
  end

  // move unpacked runs into the entries, and the open run once nothing else waits
  logic [5:0] unpack_head;
  logic       unpack_push;
  logic       open_push;

  assign unpack_head = unpack_slot[0];
  assign unpack_push = unpack_left != '0 && unpack_head != SLOT_PAD && (!queue_full || pop);
  assign open_push = spilling && !token_valid_q && ring_empty && unpack_empty && pack_fill == '0
                  && (!queue_full || pop);

  logic                  push;
  logic [1:0]            push_kind;
  logic [COUNT_BITS-1:0] push_count;

  assign push = direct_push || unpack_push || open_push;

  always_comb begin
    if (unpack_push) begin
      push_kind = unpack_head[5:4];
      push_count = COUNT_BITS'(unpack_head[3:0]) + 1'b1;
    end else if (open_push) begin
      push_kind = open_kind;
      push_count = COUNT_BITS'(open_count) + 1'b1;
    end else begin
      push_kind = token_kind_q;
      push_count = COUNT_BITS'(1);
    end
  end

  // update the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
      cut_marker_next <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      used <= used + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

      if (consume && !queue_empty && entry_kind[read_pointer] == TOKEN_CUT) begin
        cut_marker_next <= !cut_marker_next;
      end
    end
  end

  // A merge into the head while the head is counted down leaves its count as it is.
  always_ff @(posedge clk) begin
    if (push) begin
      entry_kind[write_pointer] <= push_kind;
      entry_count[write_pointer] <= push_count;
    end
    if (merge && !merge_into_head) begin
      entry_count[newest] <= entry_count[newest] + 1'b1;
    end
    if (count_down && !merge_into_head && !pop) begin
      entry_count[read_pointer] <= entry_count[read_pointer] - 1'b1;
    end
  end

  // update the open run
  always_ff @(posedge clk) begin
    if (rst) begin
      spilling <= 1'b0;
    end else if (spill_start) begin
      spilling <= 1'b1;
    end else if (open_push) begin
      spilling <= 1'b0;
    end
  end

  // While the ring is full, the packed word's last slot is kept for the run that a
  // sector closes: a drop, marker or cut that would take it is lost, and so is any
  // token that finds the ring and the packed word full. The open run stays. At most
  // three sectors wait, so a sector always joins the open run or finds the kept slot.
  logic last_slot_kept;
  logic pack_append;

  assign last_slot_kept = ring_full && pack_fill == 3'(SLOTS - 1) && token_kind_q != TOKEN_SECTOR;
  assign pack_append = open_close && (!pack_full || write_word) && !last_slot_kept;

  always_ff @(posedge clk) begin
    if (spill_start || pack_append) begin
      open_kind <= token_kind_q;
      open_count <= '0;
    end else if (open_merge) begin
      open_count <= open_count + 1'b1;
    end
  end

  // pack closed runs

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_fill <= '0;
    end else if (write_word) begin
      pack_fill <= 3'(pack_append);
    end else if (pack_append) begin
      pack_fill <= pack_fill + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word && pack_append) begin
      pack_slot[0] <= open_slot;
    end else if (pack_append) begin
      pack_slot[pack_fill] <= open_slot;
    end
  end

  // keep the ring of memory words
  // A word counts as used until its data returns, so that a write into a full ring
  // never reaches its row while the read of the old word still waits for the bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_used <= '0;
      ring_write_row <= '0;
      ring_write_bank <= '0;
      ring_read_row <= '0;
      ring_read_bank <= '0;
    end else begin
      ring_used <= ring_used + RING_BITS'(write_word) - RING_BITS'(memory_data_valid);
      if (write_word) begin
        ring_write_bank <= (ring_write_bank == 2'd2) ? 2'd0 : ring_write_bank + 2'd1;
        if (ring_write_bank == 2'd2) begin
          ring_write_row <= ring_write_row + 7'd1;
        end
      end
      if (read_word) begin
        ring_read_bank <= (ring_read_bank == 2'd2) ? 2'd0 : ring_read_bank + 2'd1;
        if (ring_read_bank == 2'd2) begin
          ring_read_row <= ring_read_row + 7'd1;
        end
      end
    end
  end

  // unpack a returned word, one slot per entry pushed, and skip the pads
  logic unpack_step;

  assign unpack_step = unpack_left != '0 && (unpack_head == SLOT_PAD || unpack_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_in_flight <= 1'b0;
      unpack_left <= '0;
    end else begin
      if (read_word) begin
        read_in_flight <= 1'b1;
      end else if (memory_data_valid) begin
        read_in_flight <= 1'b0;
      end
      if (memory_data_valid) begin
        unpack_left <= 3'(SLOTS);
      end else if (unpack_step) begin
        unpack_left <= unpack_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (memory_data_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        unpack_slot[slot] <= memory_data[6*slot +: 6];
      end
    end else if (unpack_step) begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        unpack_slot[slot] <= unpack_slot[slot + 1];
      end
    end
  end

  // check that no sector is lost, and report a lost drop, marker or cut, which the
  // stream order allows
  logic token_kept;

  assign token_kept = merge || direct_push || spill_start || open_merge || pack_append;

  always @(posedge clk) begin
    if (!rst && token_valid_q && token_kind_q == TOKEN_SECTOR) begin
      a_sector_kept: assert (token_kept)
        else $error("output_token_queue: sector token lost, token memory full");
    end
    if (!rst && token_valid_q && token_kind_q != TOKEN_SECTOR) begin
      a_no_overflow: assert (token_kept)
        else $warning("output_token_queue: token of kind %0d lost, token memory full", token_kind_q);
    end
    if (!rst && consume) begin
      a_consume_head: assert (head_valid)
        else $error("output_token_queue: consume with the queue empty");
    end
    // The kept slot holds only if a full packed word is taken at once while the
    // ring has room: the store serves a pending token write within two cycles,
    // long before five more closes can fill the word again.
    if (!rst && pack_full && !ring_full) begin
      a_write_taken: assert (memory_write_ready)
        else $error("output_token_queue: full packed word not taken by the token memory");
    end
    if (!rst && memory_data_valid) begin
      a_read_expected: assert (read_in_flight && unpack_left == '0)
        else $error("output_token_queue: token memory word returned unasked");
    end
  end

endmodule
