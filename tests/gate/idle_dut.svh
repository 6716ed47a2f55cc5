// the top with its sample, decision and ring inputs idle, as the BIST and
// scan benches run it; the bench declares clocks, resets, JTAG and scan inputs

logic smp_ready;
logic dec_valid;
logic [31:0] dec_data;
logic dec_first;
logic dec_last;
logic ring_out_valid;
logic [7:0] ring_out_data;
logic jtag_tdo;
logic jtag_tdo_en;
logic [47:0] scan_out;

stirc dut (
  .clk(clk),
  .rst_n(rst_n),
  .smp_valid(1'b0),
  .smp_ready(smp_ready),
  .smp_data(96'h0),
  .smp_last(1'b0),
  .dec_valid(dec_valid),
  .dec_ready(1'b0),
  .dec_data(dec_data),
  .dec_first(dec_first),
  .dec_last(dec_last),
  .ring_clk(ring_clk),
  .ring_rst_n(ring_rst_n),
  .ring_in_valid(1'b0),
  .ring_in_data(8'h0),
  .ring_out_valid(ring_out_valid),
  .ring_out_data(ring_out_data),
  .jtag_tck(jtag_tck),
  .jtag_tms(jtag_tms),
  .jtag_tdi(jtag_tdi),
  .jtag_tdo(jtag_tdo),
  .jtag_tdo_en(jtag_tdo_en),
  .jtag_trst_n(jtag_trst_n),
  .scan_en(scan_en),
  .scan_mode(scan_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
