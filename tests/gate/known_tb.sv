`timescale 1ns/1ps

module known_tb;

  localparam real CLK_NS = 7.518;
  localparam int IDLE_CYCLES = 2000;
  localparam int BURST_BEATS = 157;
  localparam int DRAIN_CYCLES = 4000;

  // Run-Test/Idle, then an instruction scan of four bits, back to Run-Test/Idle
  localparam bit [10:0] TMS_WALK = 11'b01100000110;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;

  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #11.7;
    forever #25.0 ring_clk = ~ring_clk;
  end

  initial begin
    #37.3;
    forever #50.0 jtag_tck = ~jtag_tck;
  end

  // every input is driven from time zero, with all three resets asserted

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [95:0] smp_data = '0;
  logic smp_last = 1'b0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [31:0] dec_data;
  logic dec_first;
  logic dec_last;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic [47:0] scan_out;

  stirc dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_last(smp_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .jtag_trst_n(jtag_trst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(48'h0),
    .scan_out(scan_out)
  );

  // each domain's control outputs are checked at every falling edge of its
  // clock, from a few edges after its reset is released

  int core_edges = -1;
  int ring_edges = -1;
  int tap_edges = -1;
  int unknowns = 0;
  int core_checked = 0;
  int words = 0;
  int firsts = 0;
  int lasts = 0;
  bit ready_seen = 1'b0;
  bit done = 1'b0;

  task automatic unknown(string name, logic value);
    unknowns = unknowns + 1;
    if (unknowns <= 20)
      $error("%s is %b at %0.1f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (rst_n && core_edges >= 0)
      core_edges = core_edges + 1;
    if (core_edges >= 4 && !done) begin
      core_checked = core_checked + 1;
      if ($isunknown(smp_ready)) unknown("smp_ready", smp_ready);
      if ($isunknown(dec_valid)) unknown("dec_valid", dec_valid);
      if ($isunknown(dec_first)) unknown("dec_first", dec_first);
      if ($isunknown(dec_last)) unknown("dec_last", dec_last);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_edges >= 0)
      ring_edges = ring_edges + 1;
    if (ring_edges >= 4 && !done && $isunknown(ring_out_valid))
      unknown("ring_out_valid", ring_out_valid);
  end

  always @(posedge jtag_tck) begin
    if (jtag_trst_n && tap_edges >= 0)
      tap_edges = tap_edges + 1;
    if (tap_edges >= 2 && !done && $isunknown(jtag_tdo_en))
      unknown("jtag_tdo_en", jtag_tdo_en);
  end

  always @(posedge clk) begin
    if (smp_ready === 1'b1)
      ready_seen = 1'b1;
    if (dec_valid === 1'b1 && dec_ready) begin
      words = words + 1;
      firsts = firsts + (dec_first === 1'b1);
      lasts = lasts + (dec_last === 1'b1);
    end
  end

  // stimulus

  logic [31:0] random_state = 32'h6A09_E667;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic ring_frame(logic [7:0] address, logic [7:0] data);
    logic [7:0] bytes [4];
    bytes = '{8'h80, address, data, 8'h00};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
  endtask

  task automatic tap_step(logic tms);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = random_word()[0];
  endtask

  initial begin
    int waited;
    repeat (10) @(posedge clk);
    #(CLK_NS * 0.4);
    rst_n = 1'b1;
    core_edges = 0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_edges = 0;
    @(posedge jtag_tck);
    #5.0;
    jtag_trst_n = 1'b1;
    tap_edges = 0;

    // idle with decisions held back, and an instruction scan on the TAP
    fork
      repeat (IDLE_CYCLES) @(posedge clk);
      begin
        repeat (3) tap_step(1'b1);
        for (int i = 10; i >= 0; i--)
          tap_step(TMS_WALK[i]);
      end
    join

    // training codes and table valid, through the ring
    for (int carrier = 0; carrier < 128; carrier++)
      ring_frame(8'(carrier), 8'(carrier % 8));
    ring_frame(8'h80, 8'h01);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (smp_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited = waited + 1;
    end

    // one burst, header then 156 beats
    dec_ready = 1'b1;
    for (int beat = 0; beat < BURST_BEATS; beat++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = beat == 0 ? 96'h0000_0000_0000_0000_1234_0005 : {random_word(), random_word(), random_word()};
      smp_last = beat == BURST_BEATS - 1;
      @(posedge clk);
      while (smp_ready !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_last = 1'b0;
    smp_data = '0;

    repeat (DRAIN_CYCLES) @(posedge clk);
    done = 1'b1;

    if (!ready_seen)
      $error("smp_ready never rose after the table was loaded");
    if (words != 16 || firsts != 1 || lasts != 1)
      $error("the burst gave %0d words, %0d first and %0d last; expected 16, 1 and 1", words, firsts, lasts);
    $display("FIGURE known_core_cycles %0d", core_checked);
    if (unknowns == 0 && ready_seen && words == 16 && firsts == 1 && lasts == 1)
      $display("KNOWN PASS: control outputs known for %0d core cycles after reset, one burst of %0d words",
               core_checked, words);
    else
      $display("KNOWN FAIL: %0d unknown samples", unknowns);
    $finish;
  end

  initial begin
    #2_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
