// LLR beat port, fab_clk side

module beat_port (
  input  logic        clk,
  input  logic        rst,

  // det_clk registers, read directly
  input  logic        det_rst,
  input  logic        offer_toggle,
  input  logic [41:0] offer_beat,

  output logic        take_toggle,
  output logic        fab_open,

  output logic [39:0] llr_data,
  output logic        llr_last,
  output logic        llr_drop,
  output logic        llr_valid,
  input  logic        llr_ready
);

  logic        beat_valid;
  logic [39:0] beat_data;
  logic        beat_last;
  logic        beat_drop;
  logic        item_open;
  logic        close_pending;

  // The port goes quiet in the cycle the reset rises, so that no beat is taken
  // while the register is being cleared.
  assign llr_valid = beat_valid && !rst;
  assign llr_data = beat_data;
  assign llr_last = beat_last;
  assign llr_drop = beat_drop;

  // keep an item open from its first beat in the register until its last beat is taken
  assign fab_open = beat_valid || item_open;

  // load a close beat or the offered beat when the register frees
  logic register_free;
  logic load_close;
  logic load_offer;

  assign register_free = !beat_valid || llr_ready;
  assign load_close = register_free && close_pending;
  assign load_offer = register_free && !close_pending && offer_toggle != take_toggle && !det_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_drop <= 1'b0;
      item_open <= 1'b0;
      close_pending <= 1'b0;
      take_toggle <= 1'b0;
    end else begin
      if (load_close) begin
        beat_valid <= 1'b1;
        beat_last <= 1'b1;
        beat_drop <= 1'b1;
        item_open <= 1'b0;
        close_pending <= 1'b0;
      end else if (load_offer) begin
        beat_valid <= 1'b1;
        beat_last <= offer_beat[40];
        beat_drop <= offer_beat[41];
        item_open <= !offer_beat[40];
        take_toggle <= !take_toggle;
      end else if (llr_ready) begin
        beat_valid <= 1'b0;
      end

      // While det logic is in reset nothing is taken and the toggles are made
      // equal. A sector left open is closed by one drop beat.
      if (det_rst) begin
        take_toggle <= offer_toggle;
        if (item_open && !load_close) begin
          close_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_close) begin
      beat_data <= '0;
    end else if (load_offer) begin
      beat_data <= offer_beat[39:0];
    end
  end

  // check that an offered beat stays until it is taken
  always @(posedge clk) begin
    if (!rst) begin
      a_beat_held: assert (!$past(llr_valid && !llr_ready)
                           || (llr_valid && beat_data == $past(beat_data) && beat_last == $past(beat_last)
                               && beat_drop == $past(beat_drop)))
        else $error("beat_port: offered beat withdrawn or changed");
    end
  end

endmodule
