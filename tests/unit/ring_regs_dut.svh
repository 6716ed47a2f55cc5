// resets, ring node and registers as in the top
rst_sync u_rst_core (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_mode(1'b0),
  .rst_n_out(core_rst_n)
);

rst_sync u_rst_ring (
  .clk      (ring_clk),
  .rst_n    (ring_rst_n),
  .scan_mode(1'b0),
  .rst_n_out(ring_rst_sync_n)
);

stirc_ring u_ring (
  .clk       (ring_clk),
  .rst_n     (ring_rst_sync_n),
  .core_rst_n(core_rst_n),
  .in_valid  (in_valid),
  .in_data   (in_data),
  .out_valid (out_valid),
  .out_data  (out_data),
  .req       (req),
  .req_op    (req_op),
  .req_addr  (req_addr),
  .req_data  (req_data),
  .ack       (ack),
  .ans_data  (ans_data),
  .ans_status(ans_status)
);

stirc_regs u_regs (
  .clk         (clk),
  .rst_n       (core_rst_n),
  .req         (req),
  .req_op      (req_op),
  .req_addr    (req_addr),
  .req_data    (req_data),
  .ack         (ack),
  .ans_data    (ans_data),
  .ans_status  (ans_status),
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
