module lane_viterbi_distance #(
  parameter bit NEGATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [14:0] partial_re,
  input  logic signed [14:0] partial_im,
  input  logic signed [13:0] older_re,
  input  logic signed [13:0] older_im,
  output logic [8:0]         metric
);

  logic signed [14:0] error_re;
  logic signed [14:0] error_im;
  logic [14:0]        flip_re;
  logic [14:0]        flip_im;
  logic               far;
  logic [13:0]        distance;

  // received minus expected; the partial is clamped so that this cannot overflow
  assign error_re = NEGATE ? partial_re + 15'(older_re) : partial_re - 15'(older_re);
  assign error_im = NEGATE ? partial_im + 15'(older_im) : partial_im - 15'(older_im);

  // absolute values as ones' complement plus the sign bits as carries
  assign flip_re = error_re ^ {15{error_re[14]}};
  assign flip_im = error_im ^ {15{error_im[14]}};
  assign far = (|flip_re[14:12]) || (|flip_im[14:12]);
  assign distance = {2'd0, flip_re[11:0]} + {2'd0, flip_im[11:0]} + {13'd0, error_re[14]} + {13'd0, error_im[14]};

  // 4096 and above clip to 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (far || (|distance[13:12])) begin
      metric <= 9'd511;
    end else begin
      metric <= distance[11:3];
    end
  end

endmodule
