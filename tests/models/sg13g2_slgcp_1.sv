module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  // The gated clock rises in the same step as CLK, ahead of every nonblocking
  // update, so that flops on either clock sample the values from before the edge.
  assign GCLK = CLK & enable;

endmodule
