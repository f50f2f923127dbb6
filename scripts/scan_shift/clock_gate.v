// Clock gate model

module scan_shift_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
