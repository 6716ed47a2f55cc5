// Property of the MAC unit's sequencer (lane_mac), bound into it for a formal
// proof: after reset, the residual registers (error_now, on error_clk) load
// only once the known sums (known_low and known_high, on known_clk) have
// loaded since that reset.
//
// Both lanes' mutant 1 takes known_low's reset away. The residual is the only
// reader of known_low, and the residual registers are its only load, so with
// this property the value that known_low holds from a reset until its first
// load reaches no register: the mutant leaves every register and output of
// the MAC unit as it was.
//
// The gates' test enable is the lane's scan_en, which is held at 0 outside
// scan shift, as sign-off holds it.

module mac_known_check (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic known_clk,
  input logic error_clk
);
  logic first;

  formal_reset_start u_reset_start (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first)
  );

  always_comb begin
    assume (!test_enable);
  end

  // the known sums have loaded since the last reset
  logic loaded;
  always @(posedge known_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= 1'b1;
    end
  end

  always @(posedge error_clk) begin
    if (rst_n && !first) begin
      assert (loaded);
    end
  end
endmodule

bind lane_mac mac_known_check u_mac_known_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .known_clk   (known_clk),
  .error_clk   (error_clk)
);
