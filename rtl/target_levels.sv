// Expected channel levels

module target_levels (
  input  logic [19:0]           taps,
  output logic [7:0][7:0]       levels
);

  logic signed [4:0] tap0;
  logic signed [4:0] tap1;
  logic signed [4:0] tap2;
  logic signed [4:0] tap3;
  logic signed [6:0] sum01;
  logic signed [6:0] difference01;
  logic signed [6:0] sum23;
  logic signed [6:0] difference23;
  logic signed [6:0] head;
  logic signed [6:0] tail;

  assign tap0 = taps[4:0];
  assign tap1 = taps[9:5];
  assign tap2 = taps[14:10];
  assign tap3 = taps[19:15];

  // combine tap pairs
  assign sum01 = 7'(tap0) + 7'(tap1);
  assign difference01 = 7'(tap0) - 7'(tap1);
  assign sum23 = 7'(tap2) + 7'(tap3);
  assign difference23 = 7'(tap2) - 7'(tap3);

  // Level of input bit 1 from state p, whose bits 2..0 give the three older bits.
  // The level of input bit 0 from state p is the negated level of state 7 - p.
  always_comb begin
    for (int state = 0; state < 8; state++) begin
      head = state[2] ? sum01 : difference01;
      case (state[1:0])
        2'd3:    tail = sum23;
        2'd2:    tail = difference23;
        2'd1:    tail = -difference23;
        default: tail = -sum23;
      endcase
      levels[state] = 8'(head) + 8'(tail);
    end
  end

endmodule
