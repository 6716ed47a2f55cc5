module stirc (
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
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  input  logic        jtag_trst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out
);

  logic             core_rst_n;
  logic             ring_clock;
  logic             ring_rst_sync_n;

  logic [3:0]       lane_smp_valid;
  logic [3:0]       lane_smp_ready;
  logic [95:0]      lane_smp_data;
  logic             lane_smp_last;
  logic [6:0]       tsc_index;
  logic [2:0]       tsc_code;
  logic             dispatch_drained;

  logic [3:0]       lane_dec_valid;
  logic [3:0]       lane_dec_ready;
  logic [3:0][31:0] lane_dec_data;
  logic [3:0]       lane_dec_first;
  logic [3:0]       lane_dec_last;
  logic             merge_idle;

  logic             table_valid;
  logic [7:0]       diag_load;
  logic [3:0]       lane_idle;
  logic [3:0]       lane_drop;
  logic [3:0]       lanes_idle;

  logic             ring_req;
  logic [1:0]       ring_req_op;
  logic [7:0]       ring_req_addr;
  logic [7:0]       ring_req_data;
  logic             core_ack;
  logic [7:0]       core_ans_data;
  logic [1:0]       core_ans_status;

  logic             bist_start;
  logic             bist_drain;
  logic             bist_sel;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic             bist_cmp;
  logic             bist_clear;
  logic [15:0]      bist_lane_fail;
  logic             bist_running;
  logic             bist_done;
  logic             bist_passed;
  logic [15:0]      bist_fail;

  // clocks and resets
  rst_sync u_rst_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  clock_mux u_ring_clk_mux (
    .clk_func(ring_clk),
    .clk_test(clk),
    .sel_test(scan_mode),
    .clk_out (ring_clock)
  );

  rst_sync u_rst_ring (
    .clk      (ring_clock),
    .rst_n    (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  // sample stream
  stirc_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_last   (smp_last),
    .table_valid(table_valid),
    .hold       (bist_drain),
    .tsc_index  (tsc_index),
    .tsc_code   (tsc_code),
    .lane_valid (lane_smp_valid),
    .lane_ready (lane_smp_ready),
    .lane_data  (lane_smp_data),
    .lane_last  (lane_smp_last),
    .drained    (dispatch_drained)
  );

  // lanes
  stirc_lane u_lane0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (lane_smp_valid[0]),
    .smp_ready    (lane_smp_ready[0]),
    .smp_data     (lane_smp_data),
    .smp_last     (lane_smp_last),
    .dec_valid    (lane_dec_valid[0]),
    .dec_ready    (lane_dec_ready[0]),
    .dec_data     (lane_dec_data[0]),
    .dec_first    (lane_dec_first[0]),
    .dec_last     (lane_dec_last[0]),
    .cfg_diag_load(diag_load),
    .sts_idle     (lane_idle[0]),
    .sts_drop     (lane_drop[0]),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_lane_fail[3:0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:0]),
    .scan_out     (scan_out[11:0])
  );

  stirc_lane u_lane1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (lane_smp_valid[1]),
    .smp_ready    (lane_smp_ready[1]),
    .smp_data     (lane_smp_data),
    .smp_last     (lane_smp_last),
    .dec_valid    (lane_dec_valid[1]),
    .dec_ready    (lane_dec_ready[1]),
    .dec_data     (lane_dec_data[1]),
    .dec_first    (lane_dec_first[1]),
    .dec_last     (lane_dec_last[1]),
    .cfg_diag_load(diag_load),
    .sts_idle     (lane_idle[1]),
    .sts_drop     (lane_drop[1]),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_lane_fail[7:4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[23:12]),
    .scan_out     (scan_out[23:12])
  );

  stirc_lane u_lane2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (lane_smp_valid[2]),
    .smp_ready    (lane_smp_ready[2]),
    .smp_data     (lane_smp_data),
    .smp_last     (lane_smp_last),
    .dec_valid    (lane_dec_valid[2]),
    .dec_ready    (lane_dec_ready[2]),
    .dec_data     (lane_dec_data[2]),
    .dec_first    (lane_dec_first[2]),
    .dec_last     (lane_dec_last[2]),
    .cfg_diag_load(diag_load),
    .sts_idle     (lane_idle[2]),
    .sts_drop     (lane_drop[2]),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_lane_fail[11:8]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[35:24]),
    .scan_out     (scan_out[35:24])
  );

  stirc_lane u_lane3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .smp_valid    (lane_smp_valid[3]),
    .smp_ready    (lane_smp_ready[3]),
    .smp_data     (lane_smp_data),
    .smp_last     (lane_smp_last),
    .dec_valid    (lane_dec_valid[3]),
    .dec_ready    (lane_dec_ready[3]),
    .dec_data     (lane_dec_data[3]),
    .dec_first    (lane_dec_first[3]),
    .dec_last     (lane_dec_last[3]),
    .cfg_diag_load(diag_load),
    .sts_idle     (lane_idle[3]),
    .sts_drop     (lane_drop[3]),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_lane_fail[15:12]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[47:36]),
    .scan_out     (scan_out[47:36])
  );

  // decision stream
  stirc_merge u_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .lane_valid(lane_dec_valid),
    .lane_ready(lane_dec_ready),
    .lane_data (lane_dec_data),
    .lane_first(lane_dec_first),
    .lane_last (lane_dec_last),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .idle      (merge_idle)
  );

  // configuration
  stirc_ring u_ring (
    .clk       (ring_clock),
    .rst_n     (ring_rst_sync_n),
    .core_rst_n(core_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .req       (ring_req),
    .req_op    (ring_req_op),
    .req_addr  (ring_req_addr),
    .req_data  (ring_req_data),
    .ack       (core_ack),
    .ans_data  (core_ans_data),
    .ans_status(core_ans_status)
  );

  stirc_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req         (ring_req),
    .req_op      (ring_req_op),
    .req_addr    (ring_req_addr),
    .req_data    (ring_req_data),
    .ack         (core_ack),
    .ans_data    (core_ans_data),
    .ans_status  (core_ans_status),
    .tsc_index   (tsc_index),
    .tsc_code    (tsc_code),
    .table_valid (table_valid),
    .diag_load   (diag_load),
    .lane_drop   (lane_drop),
    .lane_idle   (lane_idle),
    .lanes_idle  (lanes_idle),
    .bist_running(bist_running),
    .bist_done   (bist_done),
    .bist_passed (bist_passed)
  );

  // test
  stirc_bist u_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_request   (bist_start),
    .drain           (bist_drain),
    .dispatch_drained(dispatch_drained),
    .lanes_idle      (lanes_idle),
    .merge_idle      (merge_idle),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .lane_fail       (bist_lane_fail),
    .running         (bist_running),
    .done            (bist_done),
    .passed          (bist_passed),
    .fail            (bist_fail)
  );

  stirc_tap u_tap (
    .tck        (jtag_tck),
    .trst_n     (jtag_trst_n),
    .core_rst_n (core_rst_n),
    .tms        (jtag_tms),
    .tdi        (jtag_tdi),
    .tdo        (jtag_tdo),
    .tdo_en     (jtag_tdo_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_passed(bist_passed),
    .bist_fail  (bist_fail)
  );

endmodule
