// The MAC count is the product's: the 96-carrier product has one MAC a lane,
// and the 128-carrier derivative's design files define STIRC_MAC_COUNT as 2.
// The top instantiates the lane without a parameter override.
module stirc_lane #(
`ifdef STIRC_MAC_COUNT
  parameter int MAC_COUNT = `STIRC_MAC_COUNT
`else
  parameter int MAC_COUNT = 1
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [95:0] smp_data,
  input  logic        smp_last,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_first,
  output logic        dec_last,
  input  logic [7:0]  cfg_diag_load,
  output logic        sts_idle,
  output logic        sts_drop,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic         lane_rst_n;
  logic         bist_hold;
  logic         gate_test;

  logic         burst_wen;
  logic [7:0]   burst_addr;
  logic [95:0]  burst_data;
  logic [47:0]  ant0_dout;
  logic [47:0]  ant1_dout;
  logic [2:0]   tsc;
  logic [7:0]   diag_load;
  logic [2:0]   offset;
  logic [31:0]  header;
  logic         est_start;
  logic         est_done;
  logic         cov_start;
  logic         cov_done;
  logic         solve_start;
  logic         solve_done;
  logic         weights_ready;
  logic         pre_start;
  logic         pre_issued;
  logic         pre_done;
  logic         vit_start;
  logic         vit_ready;
  logic         vit_fwd_busy;
  logic         vit_idle;

  logic         est_rd_en;
  logic [7:0]   est_rd_addr;
  logic         mac_rd_en;
  logic [7:0]   mac_rd_addr;
  logic [383:0] channel;
  logic [287:0] weights;
  logic [5:0]   shift;
  logic [119:0] whitened;
  logic [4:0]   cov_index;
  logic [59:0]  cov_data;

  logic         pf_wen;
  logic [7:0]   pf_wr_addr;
  logic [31:0]  pf_din;
  logic         pf_ren;
  logic [7:0]   pf_rd_addr;
  logic [31:0]  pref_dout;

  logic         sv_men;
  logic         sv_wen;
  logic         sv_ren;
  logic [7:0]   sv_addr;
  logic [63:0]  sv_din;
  logic [63:0]  surv_dout;

  logic [3:0]   mem_bist_en;
  logic         mem_bist_men;
  logic         mem_bist_wen;
  logic         mem_bist_ren;
  logic [7:0]   mem_bist_addr;
  logic         mem_bist_data;

  logic         burst_men;
  logic         burst_ren;
  logic [7:0]   burst_mem_addr;
  logic         pref_men;
  logic [7:0]   pref_addr;

  // scan chains are stitched at layout
  assign scan_out = '0;

  // clock gates open for shift; capture keeps them functional, so that
  // patterns also reach the enables, and scan_mode alone changes nothing
  assign gate_test = scan_en;

  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n)
  );

  // no beat is taken while the memories are on their test port
  assign bist_hold = bist_sel || (|mem_bist_en);

  // stage A
  lane_control u_control (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .cfg_diag_load (cfg_diag_load),
    .hold          (bist_hold),
    .burst_wen     (burst_wen),
    .burst_addr    (burst_addr),
    .burst_data    (burst_data),
    .tsc           (tsc),
    .diag_load     (diag_load),
    .offset        (offset),
    .header        (header),
    .est_start     (est_start),
    .est_done      (est_done),
    .cov_start     (cov_start),
    .cov_done      (cov_done),
    .solve_start   (solve_start),
    .solve_done    (solve_done),
    .weights_ready (weights_ready),
    .pre_start     (pre_start),
    .pre_issued    (pre_issued),
    .pre_done      (pre_done),
    .vit_start     (vit_start),
    .vit_ready     (vit_ready),
    .vit_fwd_busy  (vit_fwd_busy),
    .vit_idle      (vit_idle),
    .sts_idle      (sts_idle),
    .sts_drop      (sts_drop)
  );

  lane_estimate u_estimate (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_enable (gate_test),
    .start    (est_start),
    .tsc      (tsc),
    .rd_en    (est_rd_en),
    .rd_addr  (est_rd_addr),
    .rd_data0 (ant0_dout),
    .rd_data1 (ant1_dout),
    .done     (est_done),
    .offset   (offset),
    .channel  (channel)
  );

  lane_mac #(
    .MAC_COUNT (MAC_COUNT)
  ) u_mac (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_enable (gate_test),
    .cov_start (cov_start),
    .pre_start (pre_start),
    .tsc       (tsc),
    .offset    (offset),
    .channel   (channel),
    .weights   (weights),
    .shift     (shift),
    .rd_en     (mac_rd_en),
    .rd_addr   (mac_rd_addr),
    .rd_data0  (ant0_dout),
    .rd_data1  (ant1_dout),
    .cov_done  (cov_done),
    .pre_issued(pre_issued),
    .pre_done  (pre_done),
    .pf_wen    (pf_wen),
    .pf_addr   (pf_wr_addr),
    .pf_data   (pf_din),
    .cov_index (cov_index),
    .cov_data  (cov_data)
  );

  lane_cholesky u_cholesky (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_enable (gate_test),
    .start     (solve_start),
    .diag_load (diag_load),
    .channel   (channel),
    .cov_index (cov_index),
    .cov_data  (cov_data),
    .done      (solve_done),
    .weights_ready (weights_ready),
    .weights   (weights),
    .shift     (shift),
    .whitened  (whitened)
  );

  // stage B
  lane_viterbi u_viterbi (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_enable (gate_test),
    .start     (vit_start),
    .ready     (vit_ready),
    .fwd_busy  (vit_fwd_busy),
    .offset    (offset),
    .whitened  (whitened),
    .header    (header),
    .pf_ren    (pf_ren),
    .pf_addr   (pf_rd_addr),
    .pf_data   (pref_dout),
    .sv_men    (sv_men),
    .sv_wen    (sv_wen),
    .sv_ren    (sv_ren),
    .sv_addr   (sv_addr),
    .sv_din    (sv_din),
    .sv_dout   (surv_dout),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .idle      (vit_idle)
  );

  // memory requests, exclusive by the sequence
  assign burst_men = burst_wen || est_rd_en || mac_rd_en;
  assign burst_ren = est_rd_en || mac_rd_en;
  assign burst_mem_addr = burst_addr | est_rd_addr | mac_rd_addr;

  // The burst memories have one port, addressed by the OR of the requests,
  // so no two requests may share a cycle; judged from the second cycle, so
  // that a random start has been reset by then.
  burst_port_exclusive: assert property (@(posedge clk) disable iff (!lane_rst_n)
    lane_rst_n |=> !(burst_wen && (est_rd_en || mac_rd_en)) && !(est_rd_en && mac_rd_en));
  assign pref_men = pf_wen || pf_ren;
  assign pref_addr = pf_wr_addr | pf_rd_addr;

  lane_sram #(
    .WIDTH (48)
  ) u_mem_ant0 (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .men       (burst_men),
    .wen       (burst_wen),
    .ren       (burst_ren),
    .addr      (burst_mem_addr),
    .din       (burst_data[47:0]),
    .bist_en   (mem_bist_en[0]),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  ({48{mem_bist_data}}),
    .dout      (ant0_dout)
  );

  lane_sram #(
    .WIDTH (48)
  ) u_mem_ant1 (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .men       (burst_men),
    .wen       (burst_wen),
    .ren       (burst_ren),
    .addr      (burst_mem_addr),
    .din       (burst_data[95:48]),
    .bist_en   (mem_bist_en[1]),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  ({48{mem_bist_data}}),
    .dout      (ant1_dout)
  );

  lane_sram #(
    .WIDTH (32)
  ) u_mem_pref (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .men       (pref_men),
    .wen       (pf_wen),
    .ren       (pf_ren),
    .addr      (pref_addr),
    .din       (pf_din),
    .bist_en   (mem_bist_en[2]),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  ({32{mem_bist_data}}),
    .dout      (pref_dout)
  );

  lane_sram #(
    .WIDTH (64)
  ) u_mem_surv (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .men       (sv_men),
    .wen       (sv_wen),
    .ren       (sv_ren),
    .addr      (sv_addr),
    .din       (sv_din),
    .bist_en   (mem_bist_en[3]),
    .bist_men  (mem_bist_men),
    .bist_wen  (mem_bist_wen),
    .bist_ren  (mem_bist_ren),
    .bist_addr (mem_bist_addr),
    .bist_din  ({64{mem_bist_data}}),
    .dout      (surv_dout)
  );

  // memory test collar
  lane_bist u_bist (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .bist_sel      (bist_sel),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .ant0_dout     (ant0_dout),
    .ant1_dout     (ant1_dout),
    .pref_dout     (pref_dout),
    .surv_dout     (surv_dout),
    .mem_bist_en   (mem_bist_en),
    .mem_bist_men  (mem_bist_men),
    .mem_bist_wen  (mem_bist_wen),
    .mem_bist_ren  (mem_bist_ren),
    .mem_bist_addr (mem_bist_addr),
    .mem_bist_data (mem_bist_data),
    .bist_fail     (bist_fail)
  );

endmodule
