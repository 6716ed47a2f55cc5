`timescale 1ns / 1ps

module tap_tb;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        bist_start;
  logic        bist_done = 1'b0;
  logic        bist_passed = 1'b0;
  logic [15:0] bist_fail = 16'h0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n;
  logic        start_sync;
  logic        start_prev = 1'b0;
  int          starts = 0;
  int          errors = 0;

  always #50 tck = ~tck;
  always #3.759 clk = ~clk;

  rst_sync u_rst_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  stirc_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .core_rst_n (core_rst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_passed(bist_passed),
    .bist_fail  (bist_fail)
  );

  // core side of the start crossing
  sync_bit u_start_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bist_start),
    .q    (start_sync)
  );

  always @(posedge clk) begin
    start_prev <= start_sync;
    if (start_sync && !start_prev) begin
      starts++;
    end
  end

  `include "tap_tasks.svh"

  logic [3:0]  captured;
  logic [31:0] data;
  logic        bit_out;
  logic        enable;
  int          starts_before;

  initial begin
    #230;
    rst_n = 1'b1;

    // release TRST between edges and walk to Shift-IR from the first edge
    @(negedge tck);
    #10;
    trst_n = 1'b1;
    tms = 1'b0;
    @(negedge tck);
    #1;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, 1'(4'b1111 >> i), bit_out, enable);
      captured[i] = bit_out;
      if (!enable) begin
        $error("Shift-IR not reached after TRST release");
        errors++;
      end
    end
    step(1'b1);
    step(1'b0);
    expect_value("captured IR", 32'(captured), 32'h1);
    expect_value("IR after first sequence", 32'(u_tap.ir), 32'hF);

    // IDCODE after a reset through TMS
    for (int i = 0; i < 5; i++) begin
      step(1'b1);
    end
    step(1'b0);
    expect_value("IR in Test-Logic-Reset", 32'(u_tap.ir), 32'h1);
    shift_dr(32, 32'h0, data);
    if ($test$plusargs("break")) begin
      data[4] = ~data[4];
    end
    expect_value("IDCODE", data, 32'h15C1C001);

    // BYPASS, and an unused code that acts as BYPASS
    load_ir(4'b1111, captured);
    expect_value("captured IR", 32'(captured), 32'h1);
    shift_dr(9, 32'h0B5, data);
    expect_value("BYPASS", data, 32'h16A);
    load_ir(4'b0101, captured);
    shift_dr(6, 32'h2D, data);
    expect_value("code 0101", data, 32'h1A);

    // BIST status reads zero until done
    bist_passed = 1'b1;
    bist_fail = 16'hA5C3;
    load_ir(4'b1001, captured);
    shift_dr(18, 32'h0, data);
    expect_value("status before done", data, 32'h0);
    bist_done = 1'b1;
    shift_dr(18, 32'h0, data);
    expect_value("status after done", data, 32'h3A5C3);

    // a second run, which fails: done falls at its start
    bist_done = 1'b0;
    shift_dr(18, 32'h0, data);
    expect_value("status during the second run", data, 32'h0);
    bist_passed = 1'b0;
    bist_done = 1'b1;
    shift_dr(18, 32'h0, data);
    expect_value("status, failed run", data, 32'h2A5C3);

    // BIST start: a 1 starts once, a 0 does not
    load_ir(4'b1000, captured);
    starts_before = starts;
    shift_dr(1, 32'h1, data);
    repeat (4) step(1'b0);
    expect_value("starts after a 1", 32'(starts - starts_before), 32'd1);
    shift_dr(1, 32'h0, data);
    repeat (4) step(1'b0);
    expect_value("starts after a 0", 32'(starts - starts_before), 32'd1);
    shift_dr(1, 32'h1, data);
    shift_dr(1, 32'h1, data);
    repeat (4) step(1'b0);
    expect_value("starts after two", 32'(starts - starts_before), 32'd3);

    // Update-DR through Pause-DR and Exit2-DR
    step(1'b1);
    step(1'b0);
    step(1'b0);
    clock(1'b1, 1'b1, bit_out, enable);
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    repeat (4) step(1'b0);
    expect_value("starts through Pause-DR", 32'(starts - starts_before), 32'd4);

    // TAP reset in mid-shift starts nothing and loads IDCODE
    step(1'b1);
    step(1'b0);
    step(1'b0);
    step(1'b0);
    trst_n = 1'b0;
    #20;
    if (tdo_en !== 1'b0) begin
      $error("tdo_en high in TAP reset");
      errors++;
    end
    repeat (3) @(negedge tck);
    #1;
    tms = 1'b1;
    trst_n = 1'b1;
    step(1'b1);
    step(1'b0);
    expect_value("starts after TAP reset", 32'(starts - starts_before), 32'd4);
    expect_value("IR after TAP reset", 32'(u_tap.ir), 32'h1);
    shift_dr(32, 32'h0, data);
    expect_value("IDCODE after TAP reset", data, 32'h15C1C001);

    if (errors == 0) begin
      $display("tap_tb: %0d starts seen", starts);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
