module lane_cholesky_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [17:0] value,
  output logic               done,
  output logic [15:0]        reciprocal,
  output logic [3:0]         length
);

  logic [14:0] clamped;
  logic [3:0]  clamped_length;
  logic [14:0] mantissa;
  logic [14:0] remainder;
  logic [15:0] doubled;
  logic        fits;
  logic [4:0]  count;

  // d clamped to 1..32767
  always_comb begin
    if (value < 18'sd1) begin
      clamped = 15'd1;
    end else if (value > 18'sd32767) begin
      clamped = 15'h7fff;
    end else begin
      clamped = value[14:0];
    end
  end

  always_comb begin
    clamped_length = 4'd1;
    for (int b = 1; b < 15; b++) begin
      if (clamped[b]) begin
        clamped_length = 4'(b + 1);
      end
    end
  end

  // restoring division of 2^29 by the mantissa, one quotient bit a cycle
  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, mantissa};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa <= '0;
      remainder <= '0;
      reciprocal <= '0;
      length <= '0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        count <= '0;
      end else if (start) begin
        mantissa <= clamped << (4'd15 - clamped_length);
        length <= clamped_length;
        remainder <= 15'h2000;
        count <= 5'd16;
      end else if (count != 5'd0) begin
        remainder <= fits ? 15'(doubled - {1'b0, mantissa}) : doubled[14:0];
        reciprocal <= {reciprocal[14:0], fits};
        count <= count - 5'd1;
        done <= count == 5'd1;
      end
    end
  end

endmodule
