// Beat handover, det_clk side

module beat_handover (
  input  logic        clk,
  input  logic        rst,

  // fab_clk registers, read directly
  input  logic        fab_rst,
  input  logic        take_toggle,
  input  logic        fab_open,

  // beat FIFO
  input  logic        fifo_empty,
  input  logic [41:0] fifo_head,
  input  logic        fifo_holds_last,
  output logic        fifo_pop,
  output logic        fifo_clear,

  // store reader
  output logic        abandon,
  input  logic        sector_active,

  // offered beat, held until the fab side takes it
  output logic        offer_toggle,
  output logic [41:0] offer_beat
);

  // beat bits
  localparam int DROP = 41;
  localparam int LAST = 40;

  logic        offered;
  logic        slot_full;
  logic [41:0] slot_beat;
  logic        front_pending;
  logic        front_marker;
  logic        handed_valid;
  logic        handed_last;
  logic        handed_marker;
  logic        fab_rst_q;
  logic        discard;

  // offer a replacement beat ahead of the slot
  assign offer_beat = front_pending ? {2'b11, 39'd0, front_marker} : slot_beat;

  // see what the fab side took
  logic taken;
  logic front_after;
  logic slot_after;
  logic handed_valid_now;
  logic handed_last_now;
  logic handed_marker_now;

  assign taken = offered && offer_toggle == take_toggle;
  assign front_after = front_pending && !taken;
  assign slot_after = slot_full && !(taken && !front_pending);
  assign handed_valid_now = taken || handed_valid;
  assign handed_last_now = taken ? offer_beat[LAST] : handed_last;
  assign handed_marker_now = taken ? (offer_beat[DROP] && offer_beat[0]) : handed_marker;

  // react once to a fab reset that caught a stream item half handed over
  logic react;
  logic cut_sector;
  logic slot_holds_last;
  logic cut_from_fifo;

  assign react = fab_rst && !fab_rst_q && fab_open && handed_valid_now;
  assign cut_sector = react && !handed_last_now;
  assign slot_holds_last = slot_after && slot_beat[LAST];
  assign cut_from_fifo = cut_sector && !slot_holds_last && fifo_holds_last;
  assign abandon = cut_sector && !slot_holds_last && !fifo_holds_last;
  assign fifo_clear = abandon;

  // refill the slot, or drop the cut sector's beats from the FIFO
  logic discard_pop;
  logic load_slot;
  logic slot_next;
  logic front_next;
  logic offer_next;

  assign discard_pop = discard && !fifo_empty;
  assign load_slot = !slot_after && !fifo_empty && !discard && !react;
  assign fifo_pop = load_slot || discard_pop;
  assign slot_next = !cut_sector && (slot_after || load_slot);
  assign front_next = react || front_after;
  assign offer_next = !fab_rst && (!offered || taken) && (front_next || slot_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= 1'b0;
      offer_toggle <= 1'b0;
      slot_full <= 1'b0;
      front_pending <= 1'b0;
      front_marker <= 1'b0;
      handed_valid <= 1'b0;
      handed_last <= 1'b0;
      handed_marker <= 1'b0;
      fab_rst_q <= 1'b0;
      discard <= 1'b0;
    end else begin
      fab_rst_q <= fab_rst;
      slot_full <= slot_next;
      front_pending <= front_next;

      // Withdraw the offer while the fab side is in reset and follow its toggle,
      // so that the beat still in the slot is offered again afterwards.
      if (offer_next) begin
        offer_toggle <= !offer_toggle;
        offered <= 1'b1;
      end else if (fab_rst) begin
        offer_toggle <= take_toggle;
        offered <= 1'b0;
      end else if (taken) begin
        offered <= 1'b0;
      end

      if (taken) begin
        handed_valid <= 1'b1;
        handed_last <= offer_beat[LAST];
        handed_marker <= offer_beat[DROP] && offer_beat[0];
      end

      // replace a cut sector by a drop beat, and a lost drop or marker by its own kind
      if (react) begin
        front_marker <= handed_last_now && handed_marker_now;
      end

      if (cut_from_fifo) begin
        discard <= 1'b1;
      end else if (discard_pop && fifo_head[LAST]) begin
        discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_slot) begin
      slot_beat <= fifo_head;
    end
  end

  always @(posedge clk) begin
    if (!rst && react) begin
      a_react_clean: assert (!front_after && !discard)
        else $error("beat_handover: fab reset reaction while a previous one is pending");
    end
    if (!rst && abandon) begin
      a_abandon_active: assert (sector_active)
        else $error("beat_handover: sector cut with no sector being read");
    end
  end

endmodule
