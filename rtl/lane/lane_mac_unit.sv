module lane_mac_unit #(
  parameter int SLOTS = 13,
  parameter int IMAG_SLOTS = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       operand_load,
  input  logic                       product_load,
  input  logic [23:0]                a_in,
  input  logic [35:0]                b_in,
  input  logic                       cov_add,
  input  logic                       cov_first,
  input  logic                       cov_real,
  output logic signed [30:0]         product_re,
  output logic signed [30:0]         product_im,
  output logic [SLOTS*30-1:0]        store_re,
  output logic [IMAG_SLOTS*30-1:0]   store_im
);

  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic signed [28:0] chain_re [SLOTS];
  logic signed [28:0] chain_im [IMAG_SLOTS];
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic               operand_clk;
  logic               product_clk;
  logic               chain_re_clk;
  logic               chain_im_clk;

  // clock gates
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .clk_gated   (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (test_enable),
    .clk_gated   (product_clk)
  );

  clock_gate u_chain_re_gate (
    .clk         (clk),
    .enable      (cov_add),
    .test_enable (test_enable),
    .clk_gated   (chain_re_clk)
  );

  clock_gate u_chain_im_gate (
    .clk         (clk),
    .enable      (cov_add && !cov_real),
    .test_enable (test_enable),
    .clk_gated   (chain_im_clk)
  );

  // operands, loaded for the cycles whose products are taken
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
    end else begin
      a_re <= a_in[11:0];
      a_im <= a_in[23:12];
      b_re <= b_in[17:0];
      b_im <= b_in[35:18];
    end
  end

  // a times the conjugate of b
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= 31'(a_re * b_re) + 31'(a_im * b_im);
      product_im <= 31'(a_im * b_re) - 31'(a_re * b_im);
    end
  end

  // covariance entries of this unit; each addition rotates the chain by one
  // slot, so every entry is back in its own place after each position.
  // a residual product is at most 2^23 in magnitude and 22 positions sum to
  // under 2^28, so 29 bits hold every entry.
  // the first position loads the product, chosen after the adder to keep
  // the wide fan-out of cov_first off the carry path
  assign sum_re = chain_re[0] + product_re[28:0];
  assign sum_im = chain_im[0] + product_im[28:0];

  always_ff @(posedge chain_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        chain_re[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        chain_re[s] <= chain_re[s + 1];
      end
      chain_re[SLOTS - 1] <= cov_first ? product_re[28:0] : sum_re;
    end
  end

  // diagonal entries have no imaginary part and skip this chain
  always_ff @(posedge chain_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < IMAG_SLOTS; s++) begin
        chain_im[s] <= '0;
      end
    end else begin
      for (int s = 0; s < IMAG_SLOTS - 1; s++) begin
        chain_im[s] <= chain_im[s + 1];
      end
      chain_im[IMAG_SLOTS - 1] <= cov_first ? product_im[28:0] : sum_im;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      store_re[s * 30 +: 30] = 30'(chain_re[s]);
    end
    for (int s = 0; s < IMAG_SLOTS; s++) begin
      store_im[s * 30 +: 30] = 30'(chain_im[s]);
    end
  end

endmodule
