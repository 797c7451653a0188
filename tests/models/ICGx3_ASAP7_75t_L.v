// Clock gate cell model for the project's own simulations

module ICGx3_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // take the enable or the test enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
