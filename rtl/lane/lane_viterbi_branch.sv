module lane_viterbi_branch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [119:0] whitened,
  input  logic [31:0]  sample,
  output logic [287:0] metrics
);

  localparam logic signed [16:0] CLAMP_HIGH = 17'sd10239;
  localparam logic signed [16:0] CLAMP_LOW = -17'sd10240;

  logic signed [11:0] tap_re [5];
  logic signed [11:0] tap_im [5];
  logic signed [11:0] c0_re;
  logic signed [11:0] c0_im;
  logic signed [11:0] c1_re;
  logic signed [11:0] c1_im;
  logic signed [13:0] older_re [4];
  logic signed [13:0] older_im [4];
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [14:0] partial_re [4];
  logic signed [14:0] partial_im [4];

  for (genvar k = 0; k < 5; k++) begin : g_tap
    assign tap_re[k] = whitened[24*k +: 12];
    assign tap_im[k] = whitened[24*k+12 +: 12];
  end

  // per burst: the two newest taps, and c2 +- c3 +- c4 (the other four sums are their negatives)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_re <= '0;
      c0_im <= '0;
      c1_re <= '0;
      c1_im <= '0;
    end else if (load) begin
      c0_re <= tap_re[0];
      c0_im <= tap_im[0];
      c1_re <= tap_re[1];
      c1_im <= tap_im[1];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_older
    localparam logic [1:0] SIGNS = m;

    logic signed [13:0] term3_re;
    logic signed [13:0] term3_im;
    logic signed [13:0] term4_re;
    logic signed [13:0] term4_im;

    assign term3_re = SIGNS[0] ? -14'(tap_re[3]) : 14'(tap_re[3]);
    assign term3_im = SIGNS[0] ? -14'(tap_im[3]) : 14'(tap_im[3]);
    assign term4_re = SIGNS[1] ? -14'(tap_re[4]) : 14'(tap_re[4]);
    assign term4_im = SIGNS[1] ? -14'(tap_im[4]) : 14'(tap_im[4]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        older_re[m] <= '0;
        older_im[m] <= '0;
      end else if (load) begin
        older_re[m] <= 14'(tap_re[2]) + term3_re + term4_re;
        older_im[m] <= 14'(tap_im[2]) + term3_im + term4_im;
      end
    end
  end

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];

  // first stage: sample minus the two newest taps, for each sign pair
  for (genvar a = 0; a < 4; a++) begin : g_partial
    localparam logic [1:0] SIGNS = a;

    logic signed [16:0] term0_re;
    logic signed [16:0] term0_im;
    logic signed [16:0] term1_re;
    logic signed [16:0] term1_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;

    assign term0_re = SIGNS[0] ? 17'(c0_re) : -17'(c0_re);
    assign term0_im = SIGNS[0] ? 17'(c0_im) : -17'(c0_im);
    assign term1_re = SIGNS[1] ? 17'(c1_re) : -17'(c1_re);
    assign term1_im = SIGNS[1] ? 17'(c1_im) : -17'(c1_im);
    assign sum_re = 17'(sample_re) + term0_re + term1_re;
    assign sum_im = 17'(sample_im) + term0_im + term1_im;

    // a clamped partial is still at least 4096 away from every c2 +- c3 +- c4, so its metric stays 511
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        partial_re[a] <= '0;
        partial_im[a] <= '0;
      end else begin
        if (sum_re > CLAMP_HIGH) begin
          partial_re[a] <= 15'(CLAMP_HIGH);
        end else if (sum_re < CLAMP_LOW) begin
          partial_re[a] <= 15'(CLAMP_LOW);
        end else begin
          partial_re[a] <= 15'(sum_re);
        end
        if (sum_im > CLAMP_HIGH) begin
          partial_im[a] <= 15'(CLAMP_HIGH);
        end else if (sum_im < CLAMP_LOW) begin
          partial_im[a] <= 15'(CLAMP_LOW);
        end else begin
          partial_im[a] <= 15'(sum_im);
        end
      end
    end
  end

  // second stage, hypothesis j = {oldest four symbols, newest}, a set bit for -1
  for (genvar j = 0; j < 32; j++) begin : g_metric
    localparam logic [4:0] HYPOTHESIS = j;
    localparam logic [1:0] OLDER = HYPOTHESIS[2] ? ~HYPOTHESIS[4:3] : HYPOTHESIS[4:3];

    lane_viterbi_distance #(
      .NEGATE (HYPOTHESIS[2])
    ) u_distance (
      .clk        (clk),
      .rst_n      (rst_n),
      .partial_re (partial_re[j % 4]),
      .partial_im (partial_im[j % 4]),
      .older_re   (older_re[OLDER]),
      .older_im   (older_im[OLDER]),
      .metric     (metrics[9*j +: 9])
    );
  end

endmodule
