`timescale 1ns / 1ps

module bist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_request = 1'b0;
  logic        drain;
  logic        dispatch_drained = 1'b0;
  logic [3:0]  lanes_idle = 4'b0000;
  logic        merge_idle = 1'b0;
  logic        bist_sel;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_clear;
  logic [15:0] lane_fail;
  logic        running;
  logic        done;
  logic        passed;
  logic [15:0] fail;

  always #3.759 clk = ~clk;

  stirc_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_request   (start_request),
    .drain           (drain),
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
    .lane_fail       (lane_fail),
    .running         (running),
    .done            (done),
    .passed          (passed),
    .fail            (fail)
  );

  // collar and memory model: a memory holds one bit a word, as every bit of
  // a word gets the same background
  logic       memory [16][256];
  logic [15:0] stuck_mask = 16'h0000;
  logic [7:0] stuck_addr = 8'd0;
  logic       stuck_value = 1'b0;
  logic [15:0] flags = 16'h0000;
  logic       pin_men;
  logic       pin_wen;
  logic       pin_ren;
  logic [7:0] pin_addr;
  logic       pin_data;
  logic       pin_cmp;
  logic       pin_clear;
  logic [15:0] read_word [3];
  logic       read_cmp [3];
  logic       read_expect [3];
  int         errors = 0;

  assign lane_fail = flags;

  always @(posedge clk) begin
    pin_men <= bist_men;
    pin_wen <= bist_wen;
    pin_ren <= bist_ren;
    pin_addr <= bist_addr;
    pin_data <= bist_data;
    pin_cmp <= bist_cmp;
    pin_clear <= bist_clear;
    for (int m = 0; m < 16; m++) begin
      read_word[0][m] <= 1'bx;
      if (pin_men && pin_ren) begin
        read_word[0][m] <= (stuck_mask[m] && pin_addr == stuck_addr) ? stuck_value : memory[m][pin_addr];
      end
      if (pin_men && pin_wen) begin
        memory[m][pin_addr] <= pin_data;
      end
    end
    read_cmp[0] <= pin_men & pin_ren & pin_cmp;
    read_expect[0] <= pin_data;
    for (int k = 1; k < 3; k++) begin
      read_word[k] <= read_word[k-1];
      read_cmp[k] <= read_cmp[k-1];
      read_expect[k] <= read_expect[k-1];
    end
    if (pin_clear) begin
      flags <= 16'h0000;
    end else if (read_cmp[1]) begin
      for (int m = 0; m < 16; m++) begin
        if (read_word[1][m] !== read_expect[1]) begin
          flags[m] <= 1'b1;
        end
      end
    end
  end

  // rules at the lane pins
  int men_low = 100;
  int since_sel_change = 100;
  logic sel_prev = 1'b0;

  // a core reset drops the select at once, as it does the collars
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_low = 100;
      since_sel_change = 100;
    end else if (bist_sel !== sel_prev) begin
      if (men_low < 2) begin
        $error("bist_sel changed %0d cycles after bist_men", men_low);
        errors++;
      end
      since_sel_change = 0;
    end else begin
      since_sel_change++;
    end
    if (rst_n && bist_men) begin
      if (since_sel_change < 2) begin
        $error("bist_men %0d cycles after bist_sel changed", since_sel_change);
        errors++;
      end
      if (!bist_sel) begin
        $error("bist_men without bist_sel");
        errors++;
      end
      men_low = 0;
    end else if (rst_n) begin
      men_low++;
    end
    if (bist_men && (bist_wen == bist_ren)) begin
      $error("command neither or both read and write");
      errors++;
    end
    if (bist_cmp && !bist_ren) begin
      $error("compare without read");
      errors++;
    end
    if (bist_sel && !drain) begin
      $error("memories selected without drain");
      errors++;
    end
    sel_prev = bist_sel;
  end

  // expected March C- command list
  typedef struct packed {
    logic       write;
    logic       value;
    logic [7:0] address;
  } command_t;

  command_t expected [$];
  command_t seen [$];

  always @(posedge clk) begin
    if (bist_men) begin
      seen.push_back('{bist_wen, bist_data, bist_addr});
    end
  end

  task automatic build_expected();
    expected.delete();
    for (int a = 0; a < 256; a++) expected.push_back('{1'b1, 1'b0, 8'(a)});
    for (int a = 0; a < 256; a++) begin
      expected.push_back('{1'b0, 1'b0, 8'(a)});
      expected.push_back('{1'b1, 1'b1, 8'(a)});
    end
    for (int a = 0; a < 256; a++) begin
      expected.push_back('{1'b0, 1'b1, 8'(a)});
      expected.push_back('{1'b1, 1'b0, 8'(a)});
    end
    for (int a = 255; a >= 0; a--) begin
      expected.push_back('{1'b0, 1'b0, 8'(a)});
      expected.push_back('{1'b1, 1'b1, 8'(a)});
    end
    for (int a = 255; a >= 0; a--) begin
      expected.push_back('{1'b0, 1'b1, 8'(a)});
      expected.push_back('{1'b1, 1'b0, 8'(a)});
    end
    for (int a = 0; a < 256; a++) expected.push_back('{1'b0, 1'b0, 8'(a)});
  endtask

  task automatic pulse_start();
    start_request = 1'b1;
    #100;
    start_request = 1'b0;
  endtask

  int sel_rise;
  int done_rise;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // one run from the start request to done, with the core drained
  task automatic run(input logic [15:0] mask, input logic stuck, output int run_cycles);
    stuck_mask = mask;
    stuck_value = stuck;
    seen.delete();
    pulse_start();
    while (!bist_sel) @(posedge clk);
    sel_rise = cycle;
    while (!done) @(posedge clk);
    done_rise = cycle;
    run_cycles = done_rise - sel_rise;
    if (seen.size() != expected.size()) begin
      $error("%0d commands, expected %0d", seen.size(), expected.size());
      errors++;
    end else begin
      for (int i = 0; i < seen.size(); i++) begin
        if (seen[i] !== expected[i]) begin
          $error("command %0d: %p, expected %p", i, seen[i], expected[i]);
          errors++;
          break;
        end
      end
    end
  endtask

  int run_cycles;

  initial begin
    build_expected();
    for (int m = 0; m < 16; m++) begin
      for (int a = 0; a < 256; a++) begin
        memory[m][a] = 1'($urandom);
      end
    end
    #40;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // the run waits for the drain
    fork
      pulse_start();
    join_none
    repeat (40) @(posedge clk);
    if (!drain || !running || done) begin
      $error("drain %b running %b done %b after start", drain, running, done);
      errors++;
    end
    dispatch_drained = 1'b1;
    repeat (20) @(posedge clk);
    lanes_idle = 4'b1111;
    merge_idle = 1'b0;
    repeat (20) @(posedge clk);
    if (bist_sel) begin
      $error("memories selected before the merger was idle");
      errors++;
    end
    merge_idle = 1'b1;
    lanes_idle = 4'b1101;
    @(posedge clk);
    lanes_idle = 4'b1111;
    while (!done) @(posedge clk);
    if (!passed || fail != 16'h0000 || running || drain) begin
      $error("clean run: passed %b fail %h running %b", passed, fail, running);
      errors++;
    end

    // timed clean run
    run(16'h0000, 1'b0, run_cycles);
    if (!passed || fail != 16'h0000) begin
      $error("clean run failed: %h", fail);
      errors++;
    end
    $display("FIGURE bist_run_cycles %0d", run_cycles);

    // stuck bits in two memories of different lanes
    stuck_addr = 8'd77;
    run(16'h0410, 1'b1, run_cycles);
    if (passed || fail != 16'h0410) begin
      $error("stuck-at-1 run: passed %b fail %h", passed, fail);
      errors++;
    end
    stuck_addr = 8'd255;
    run(16'h8000, 1'b0, run_cycles);
    if (passed || fail != 16'h8000) begin
      $error("stuck-at-0 run: passed %b fail %h", passed, fail);
      errors++;
    end
    run($test$plusargs("break") ? 16'h0000 : 16'h0001, 1'b1, run_cycles);
    if (passed || fail != 16'h0001) begin
      $error("stuck-at-1 lane 0 run: passed %b fail %h", passed, fail);
      errors++;
    end

    // a start during a run is ignored
    stuck_mask = 16'h0000;
    seen.delete();
    pulse_start();
    repeat (500) @(posedge clk);
    pulse_start();
    while (!done) @(posedge clk);
    repeat (300) @(posedge clk);
    if (running || seen.size() != expected.size() || !passed) begin
      $error("second start: running %b, %0d commands", running, seen.size());
      errors++;
    end

    // core reset in mid-run clears the status and the commands
    pulse_start();
    repeat (800) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (running || done || passed || drain || bist_sel || bist_men) begin
      $error("status or commands not cleared by reset");
      errors++;
    end
    #40;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (running || done || bist_sel) begin
      $error("BIST active after reset");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
