module lane_viterbi_branch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         active,
  input  logic         load,
  input  logic [119:0] whitened,
  input  logic [31:0]  sample,
  input  logic         odd,
  output logic [287:0] metrics
);

  localparam logic signed [16:0] CLAMP_HIGH = 17'sd10239;
  localparam logic signed [16:0] CLAMP_LOW = -17'sd10240;

  logic signed [11:0] tap_re [5];
  logic signed [11:0] tap_im [5];
  logic signed [12:0] pair_sum_re;
  logic signed [12:0] pair_sum_im;
  logic signed [12:0] pair_difference_re;
  logic signed [12:0] pair_difference_im;
  logic signed [12:0] minus_re;
  logic signed [12:0] minus_im;
  logic signed [12:0] plus_re;
  logic signed [12:0] plus_im;
  logic signed [13:0] older_re [4];
  logic signed [13:0] older_im [4];
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [14:0] partial_re [2];
  logic signed [14:0] partial_im [2];
  logic [8:0]         current [16];
  logic [8:0]         held [16];

  logic load_clk;
  logic pipe_clk;

  // clock gates: taps once a burst, the pipeline while the forward pass runs
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .clk_gated   (load_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .clk_gated   (pipe_clk)
  );

  for (genvar k = 0; k < 5; k++) begin : g_tap
    assign tap_re[k] = whitened[24*k +: 12];
    assign tap_im[k] = whitened[24*k+12 +: 12];
  end

  // per burst: c0 + c1, c0 - c1 and c2 +- c3 +- c4 (the other sums are their negatives)
  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum_re <= '0;
      pair_sum_im <= '0;
      pair_difference_re <= '0;
      pair_difference_im <= '0;
    end else begin
      pair_sum_re <= 13'(tap_re[0]) + 13'(tap_re[1]);
      pair_sum_im <= 13'(tap_im[0]) + 13'(tap_im[1]);
      pair_difference_re <= 13'(tap_re[0]) - 13'(tap_re[1]);
      pair_difference_im <= 13'(tap_im[0]) - 13'(tap_im[1]);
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

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        older_re[m] <= '0;
        older_im[m] <= '0;
      end else begin
        older_re[m] <= 14'(tap_re[2]) + term3_re + term4_re;
        older_im[m] <= 14'(tap_im[2]) + term3_im + term4_im;
      end
    end
  end

  assign sample_re = sample[15:0];
  assign sample_im = sample[31:16];

  // each sample is read twice: first for a[m-1] = +1, then for a[m-1] = -1
  assign minus_re = odd ? pair_difference_re : pair_sum_re;
  assign minus_im = odd ? pair_difference_im : pair_sum_im;
  assign plus_re = odd ? pair_sum_re : pair_difference_re;
  assign plus_im = odd ? pair_sum_im : pair_difference_im;

  // first stage: sample minus the two newest taps, for a[m] = +1 and -1
  for (genvar a = 0; a < 2; a++) begin : g_partial
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;

    if (a == 0) begin : g_newest_plus
      assign sum_re = 17'(sample_re) - 17'(minus_re);
      assign sum_im = 17'(sample_im) - 17'(minus_im);
    end else begin : g_newest_minus
      assign sum_re = 17'(sample_re) + 17'(plus_re);
      assign sum_im = 17'(sample_im) + 17'(plus_im);
    end

    // a clamped partial is still at least 4096 away from every c2 +- c3 +- c4, so its metric stays 511
    always_ff @(posedge pipe_clk or negedge rst_n) begin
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

  // second stage, half a hypothesis set a cycle: unit u = {a[m-4], a[m-3], a[m-2], a[m]}, a set bit for -1
  for (genvar u = 0; u < 16; u++) begin : g_distance
    localparam logic [3:0] UNIT = u;
    localparam logic [1:0] OLDER = UNIT[1] ? ~UNIT[3:2] : UNIT[3:2];

    lane_viterbi_distance #(
      .NEGATE (UNIT[1])
    ) u_distance (
      .clk        (pipe_clk),
      .rst_n      (rst_n),
      .partial_re (partial_re[UNIT[0]]),
      .partial_im (partial_im[UNIT[0]]),
      .older_re   (older_re[OLDER]),
      .older_im   (older_im[OLDER]),
      .metric     (current[u])
    );
  end

  // the half for a[m-1] = +1 waits one cycle for the other
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 16; u++) begin
        held[u] <= '0;
      end
    end else begin
      for (int u = 0; u < 16; u++) begin
        held[u] <= current[u];
      end
    end
  end

  // hypothesis j = {a[m-4], a[m-3], a[m-2], a[m-1], a[m]}
  for (genvar j = 0; j < 32; j++) begin : g_metric
    localparam logic [4:0] HYPOTHESIS = j;
    localparam logic [3:0] UNIT = {HYPOTHESIS[4:2], HYPOTHESIS[0]};

    if (HYPOTHESIS[1]) begin : g_odd
      assign metrics[9*j +: 9] = current[UNIT];
    end else begin : g_even
      assign metrics[9*j +: 9] = held[UNIT];
    end
  end

endmodule
