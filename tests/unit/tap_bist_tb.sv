`timescale 1ns / 1ps

module tap_bist_tb;

  localparam realtime TCK_PERIOD = 100.0;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [31:0] GOOD_RUN = 32'h30000;
  localparam int POLLS = 20;

  logic        tck;
  logic        tck_free = 1'b0;
  logic        tck_enable = 1'b1;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n;
  logic        tap_core_rst_n;
  logic        bist_core_rst_n;

  logic        bist_start;
  logic        drain;
  logic        bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_clear;
  logic [15:0] lane_fail = 16'h0000;
  logic        running;
  logic        done;
  logic        passed;
  logic [15:0] fail;

  int          errors = 0;

  // TCK is stopped and restarted only while tck_free is low, so that it
  // keeps its phase and never gives a short pulse.
  always #(TCK_PERIOD / 2) tck_free = ~tck_free;
  assign tck = tck_free & tck_enable;

  always #3.759 clk = ~clk;

  rst_sync u_rst_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  // The core reset reaches the TAP and the BIST controller as in the top. A
  // delay on one branch stands for a skew of the reset tree, so that either
  // side can be cleared first.
  realtime     tap_reset_delay = 0.0;
  realtime     bist_reset_delay = 0.0;

  always @(core_rst_n) begin
    fork
      automatic logic level = core_rst_n;
      begin
        #(tap_reset_delay);
        tap_core_rst_n = level;
      end
      begin
        #(bist_reset_delay);
        bist_core_rst_n = level;
      end
    join_none
  end

  stirc_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .core_rst_n (tap_core_rst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .bist_start (bist_start),
    .bist_done  (done),
    .bist_passed(passed),
    .bist_fail  (fail)
  );

  stirc_bist u_bist (
    .clk             (clk),
    .rst_n           (bist_core_rst_n),
    .start_request   (bist_start),
    .drain           (drain),
    .dispatch_drained(1'b1),
    .lanes_idle      (4'b1111),
    .merge_idle      (1'b1),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_clear      (bist_clear),
    .lane_fail       (lane_fail),
    .running         (running),
    .done            (done),
    .passed          (passed),
    .fail            (fail)
  );

  // idle lanes: sticky flags, set by each compare on a faulty memory
  logic [15:0] faulty = 16'h0000;

  always @(posedge clk or negedge bist_core_rst_n) begin
    if (!bist_core_rst_n) begin
      lane_fail <= 16'h0000;
    end else if (bist_clear) begin
      lane_fail <= 16'h0000;
    end else if (bist_cmp) begin
      lane_fail <= lane_fail | faulty;
    end
  end

  logic [3:0]  captured;

  `include "tap_tasks.svh"

  task automatic start_run();
    logic [31:0] unused;
    load_ir(BIST_START, captured);
    shift_dr(1, 32'h1, unused);
  endtask

  // BIST_STATUS read until done, at most POLLS times
  task automatic wait_done(input string what, output logic [31:0] status);
    load_ir(BIST_STATUS, captured);
    for (int i = 0; i < POLLS; i++) begin
      shift_dr(18, 32'h0, status);
      if (status[17]) begin
        break;
      end
    end
    if (!status[17]) begin
      $error("%s: BIST not done after %0d status reads", what, POLLS);
      errors++;
    end
  endtask

  // A BIST_STATUS read from Run-Test/Idle, with the core reset pin falling the
  // given time before the edge that captures. The instruction is already
  // BIST_STATUS.
  task automatic read_with_reset(input string what, input realtime before_capture, output logic [31:0] status);
    realtime fall;
    fork
      begin
        #(2.5 * TCK_PERIOD - 1.0 - before_capture);
        rst_n = 1'b0;
        fall = $realtime;
      end
    join_none
    shift_dr(18, 32'h0, status);
    if (rst_n !== 1'b0 || capture_edge - fall < before_capture - 0.01 || capture_edge - fall > before_capture + 0.01) begin
      $error("%s: core reset fell %0.2f ns before the capture, not %0.2f ns", what, capture_edge - fall, before_capture);
      errors++;
    end
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    repeat (2) step(1'b0);
  endtask

  // TRST released 10 ns after a falling TCK edge, then to Run-Test/Idle
  task automatic release_tap();
    #10;
    trst_n = 1'b1;
    @(negedge tck);
    #1;
    step(1'b1);
    step(1'b0);
  endtask

  function automatic logic [31:0] run_status(input logic [15:0] flags);
    return {14'd0, 1'b1, flags == 16'h0000, flags};
  endfunction

  // Two runs from both resets. For the second, TCK stops at 0 in
  // Run-Test/Idle the given number of periods after the edge that leaves
  // Update-DR, and runs again the given time after that edge.
  task automatic stopped_tck_run(input logic [15:0] first_faulty, input logic [15:0] second_faulty,
                                 input int late_periods, input realtime restart);
    string       what;
    realtime     started;
    logic [31:0] status;
    what = $sformatf("fail %h then %h, TCK stopped %0d periods after the start until %0.0f ns after it",
                     first_faulty, second_faulty, late_periods, restart);

    // both resets released with TMS high
    tms = 1'b1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    @(negedge tck);
    rst_n = 1'b1;
    release_tap();

    // first run
    faulty = first_faulty;
    start_run();
    wait_done({what, ", first run"}, status);
    expect_value({what, ", first run"}, status, run_status(first_faulty));

    // second run without TCK
    faulty = second_faulty;
    start_run();
    started = last_rise;
    repeat (late_periods) step(1'b0);
    tck_enable = 1'b0;
    #(started + restart - $realtime);
    expect_value({what, ", controller status"}, {14'd0, done, passed, fail}, run_status(second_faulty));
    @(negedge tck_free);
    #1;
    tck_enable = 1'b1;

    load_ir(BIST_STATUS, captured);
    shift_dr(18, 32'h0, status);
    expect_value({what, ", second run"}, status, run_status(second_faulty));
    faulty = 16'h0000;
  endtask

  logic [31:0] status;
  logic [31:0] full;
  logic        bit_out;
  logic        enable;
  string       name;
  realtime     ahead [9] = '{0.67 * TCK_PERIOD, 0.5, 3.0, 20.0, 45.0, 99.0, 101.0, 150.0, 199.0};
  realtime     near [8] = '{-1.0, 0.3, 1.0, 1.9, 2.5, 4.0, 99.5, 101.5};
  realtime     trst_after [5] = '{0.5, 1.0, 2.0, 4.0, 6.0};

  initial begin
    #230;
    rst_n = 1'b1;

    // TAP reset released with TMS high, then a run on good memories
    @(negedge tck);
    release_tap();
    start_run();
    wait_done("first run", status);
    expect_value("first run", status, GOOD_RUN);

    // core reset in the two TCK periods before the capture: not done
    foreach (ahead[i]) begin
      name = $sformatf("core reset %0.2f ns before the capture", ahead[i]);
      read_with_reset(name, ahead[i], status);
      expect_value(name, status, 32'h0);
      shift_dr(18, 32'h0, status);
      expect_value({name, ", read in reset"}, status, 32'h0);
      release_core();
      shift_dr(18, 32'h0, status);
      expect_value({name, ", read after the release"}, status, 32'h0);

      // a new run after the core reset
      start_run();
      wait_done({name, ", next run"}, status);
      expect_value({name, ", next run"}, status, GOOD_RUN);
    end

    // Failing memories, with the reset tree skewed either way by 2 ns. A read
    // gives either the whole status from before the reset or zero.
    faulty = 16'h8421;
    full = 32'h28421;
    for (int skew = 0; skew < 3; skew++) begin
      tap_reset_delay = (skew == 1) ? 2.0 : 0.0;
      bist_reset_delay = (skew == 2) ? 2.0 : 0.0;
      foreach (near[i]) begin
        name = $sformatf("failing run, core reset %0.1f ns before the capture, TAP %0.1f ns and BIST %0.1f ns late",
                         near[i], tap_reset_delay, bist_reset_delay);
        start_run();
        wait_done(name, status);
        expect_value({name, ", before the reset"}, status, full);
        read_with_reset(name, near[i], status);
        if (status !== full && status !== 32'h0) begin
          $error("%s: status %h mixes the run's %h with the reset", name, status, full);
          errors++;
        end
        shift_dr(18, 32'h0, status);
        expect_value({name, ", read in reset"}, status, 32'h0);
        release_core();
      end
    end
    tap_reset_delay = 0.0;
    bist_reset_delay = 0.0;
    faulty = 16'h0000;

    // A TAP reset just after the Update-DR that starts a run does not stop it.
    // Each case starts from a cleared status, so that only this run can set done.
    foreach (trst_after[i]) begin
      name = $sformatf("TAP reset %0.1f ns after Update-DR", trst_after[i]);
      rst_n = 1'b0;
      step(1'b0);
      release_core();
      load_ir(BIST_STATUS, captured);
      shift_dr(18, 32'h0, status);
      expect_value({name, ", status before the run"}, status, 32'h0);
      load_ir(BIST_START, captured);
      step(1'b1);
      step(1'b0);
      step(1'b0);
      clock(1'b1, 1'b1, bit_out, enable);
      step(1'b1);
      tms = 1'b0;
      @(posedge tck);
      #(trst_after[i]);
      trst_n = 1'b0;
      repeat (3) @(negedge tck);
      #1;
      tms = 1'b1;
      trst_n = 1'b1;
      step(1'b1);
      step(1'b0);
      wait_done(name, status);
      expect_value(name, status, GOOD_RUN);
    end

    // A start in the first TCK cycle after a core reset: the pin rises 30 ns
    // before the edge that leaves Update-DR.
    rst_n = 1'b0;
    step(1'b0);
    load_ir(BIST_START, captured);
    fork
      begin
        #(5.5 * TCK_PERIOD - 1.0 - 30.0);
        rst_n = 1'b1;
      end
    join_none
    shift_dr(1, 32'h1, status);
    wait_done("start right after a core reset", status);
    expect_value("start right after a core reset", status, GOOD_RUN);

    // TCK stopped through a whole run
    for (int late = 0; late < 3; late++) begin
      stopped_tck_run(16'h0000, 16'h8421, late, 40000.0);
      stopped_tck_run(16'h1248, 16'h0000, late, 40000.0);
    end
    stopped_tck_run(16'h0000, 16'h8421, 0, 150000.0);

    if (errors == 0) begin
      $display("tap_bist_tb: %0d core resets at a status capture", $size(ahead) + 3 * $size(near));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
