module lane_sram #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_din,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] mask;

  assign mask = '1;

  // macro by width
  generate
    if (WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (mask)
      );
    end else if (WIDTH == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (mask)
      );
    end else if (WIDTH == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (mask)
      );
    end
  endgenerate

  // read capture, straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

  // the macro forbids any access in the cycle before and after A_BIST_EN changes
  // Judged only after two cycles out of reset, because a random start can
  // leave the synchronized reset high until the first clock edge.
  bist_switch_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(bist_en) && $past(rst_n) && $past(rst_n, 2) |-> !(men || bist_men) && !$past(men || bist_men)
  );

endmodule
