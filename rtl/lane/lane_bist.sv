module lane_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  input  logic [47:0] ant0_dout,
  input  logic [47:0] ant1_dout,
  input  logic [31:0] pref_dout,
  input  logic [63:0] surv_dout,
  output logic [3:0]  mem_bist_en,
  output logic        mem_bist_men,
  output logic        mem_bist_wen,
  output logic        mem_bist_ren,
  output logic [7:0]  mem_bist_addr,
  output logic        mem_bist_data,
  output logic [3:0]  bist_fail
);

  logic       sel;
  logic       clear;
  logic       compare_read;
  logic       compare_wait;
  logic       compare_now;
  logic       expect_wait;
  logic       expect_now;
  logic [3:0] mismatch;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel <= 1'b0;
      mem_bist_men <= 1'b0;
      mem_bist_wen <= 1'b0;
      mem_bist_ren <= 1'b0;
      mem_bist_addr <= '0;
      mem_bist_data <= 1'b0;
      compare_read <= 1'b0;
      clear <= 1'b0;
    end else begin
      sel <= bist_sel;
      mem_bist_men <= bist_men;
      mem_bist_wen <= bist_wen;
      mem_bist_ren <= bist_ren;
      mem_bist_addr <= bist_addr;
      mem_bist_data <= bist_data;
      compare_read <= bist_cmp && bist_men && bist_ren;
      clear <= bist_clear;
    end
  end

  // port select, one register beside each memory
  // it moves only while the registered enable is low, so the macro sees no
  // access in the cycle before or after the switch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= '0;
    end else if (!mem_bist_men) begin
      mem_bist_en <= {4{sel}};
    end
  end

  // expected value alongside the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_wait <= 1'b0;
      compare_now <= 1'b0;
      expect_wait <= 1'b0;
      expect_now <= 1'b0;
    end else begin
      compare_wait <= compare_read;
      compare_now <= compare_wait;
      expect_wait <= mem_bist_data;
      expect_now <= expect_wait;
    end
  end

  // compare captured data
  assign mismatch[0] = ant0_dout != {48{expect_now}};
  assign mismatch[1] = ant1_dout != {48{expect_now}};
  assign mismatch[2] = pref_dout != {32{expect_now}};
  assign mismatch[3] = surv_dout != {64{expect_now}};

  // sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear) begin
      bist_fail <= '0;
    end else if (compare_now) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
