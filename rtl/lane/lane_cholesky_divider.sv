module lane_cholesky_divider (
  input  logic               start,
  input  logic signed [17:0] value,
  input  logic [3:0]         count,
  input  logic [14:0]        mantissa,
  input  logic [14:0]        remainder,
  output logic [3:0]         count_next,
  output logic [14:0]        mantissa_next,
  output logic [14:0]        remainder_next,
  output logic               first_bit,
  output logic [2:0]         bits,
  output logic [3:0]         length
);

  logic [14:0] clamped;
  logic [14:0] normalized;
  logic [14:0] partial [4];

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
    length = 4'd1;
    for (int b = 1; b < 15; b++) begin
      if (clamped[b]) begin
        length = 4'(b + 1);
      end
    end
  end

  assign normalized = clamped << (4'd15 - length);

  // restoring division of 2^29 by the mantissa: the first quotient bit is set only for a
  // mantissa of 2^14 and is taken at the start, the other fifteen come three a cycle
  assign first_bit = normalized == 15'h4000;

  always_comb begin
    partial[0] = remainder;
    for (int step = 0; step < 3; step++) begin
      if ({partial[step], 1'b0} >= {1'b0, mantissa}) begin
        bits[2 - step] = 1'b1;
        partial[step + 1] = 15'({partial[step], 1'b0} - {1'b0, mantissa});
      end else begin
        bits[2 - step] = 1'b0;
        partial[step + 1] = 15'({partial[step], 1'b0});
      end
    end
  end

  always_comb begin
    count_next = count;
    mantissa_next = mantissa;
    remainder_next = remainder;
    if (start) begin
      count_next = 4'd5;
      mantissa_next = normalized;
      remainder_next = first_bit ? 15'd0 : 15'h4000;
    end else if (count != 4'd0) begin
      count_next = count - 4'd1;
      remainder_next = partial[3];
    end
  end

endmodule
