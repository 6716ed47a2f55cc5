`timescale 1ns / 1ps

module lane_cholesky_tb;

  localparam int MAX_CASES = 1024;
  localparam int CYCLE_BUDGET = 450;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [7:0]   diag_load;
  logic [383:0] channel;
  logic [4:0]   cov_index;
  logic [59:0]  cov_data;
  logic         done;
  logic         weights_ready;
  logic [287:0] weights;
  logic [5:0]   shift;
  logic [119:0] whitened;

  logic [1951:0] inputs [MAX_CASES];
  logic [529:0]  expected [MAX_CASES];
  logic [59:0]   store [26];

  string directory;
  int    case_count;
  int    failures;
  int    cycles;
  int    worst_cycles;
  int    file;

  // output monitor
  int           current;
  logic         took_start;
  logic         solving;
  logic [287:0] standing;
  logic [420:0] settled;

  lane_cholesky dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_enable(1'b0),
    .start    (start),
    .diag_load(diag_load),
    .channel  (channel),
    .cov_index(cov_index),
    .cov_data (cov_data),
    .done     (done),
    .weights_ready(weights_ready),
    .weights  (weights),
    .shift    (shift),
    .whitened (whitened)
  );

  initial begin
    clk = 1'b0;
    forever #3.759 clk = ~clk;
  end

  // covariance store with its registered read
  always_ff @(posedge clk) begin
    cov_data <= cov_index < 5'd26 ? store[cov_index] : 60'hx;
  end

  task automatic check_outputs(input int index, input string moment);
    logic [529:0] want;
    want = expected[index];
    if (weights !== want[287:0] || shift !== want[293:288] || whitened !== want[415:296]) begin
      failures++;
      if (failures <= 10) begin
        $display("case %0d %s: mismatch", index, moment);
        for (int i = 0; i < 8; i++) begin
          if (weights[i * 36 +: 36] !== want[i * 36 +: 36]) begin
            $display("  w[%0d] got %h want %h", i, weights[i * 36 +: 36], want[i * 36 +: 36]);
          end
        end
        if (shift !== want[293:288]) begin
          $display("  shift got %0d want %0d", $signed(shift), $signed(want[293:288]));
        end
        for (int k = 0; k < 5; k++) begin
          if (whitened[k * 24 +: 24] !== want[296 + k * 24 +: 24]) begin
            $display("  c[%0d] got %h want %h", k, whitened[k * 24 +: 24], want[296 + k * 24 +: 24]);
          end
        end
      end
    end
  endtask

  function automatic logic [420:0] outputs();
    return {cov_index, done, weights_ready, weights, shift, whitened};
  endfunction

  task automatic fail(input string text);
    failures++;
    if (failures <= 10) begin
      $display("case %0d at %0t: %s", current, $realtime, text);
    end
  endtask

  // weights_ready falls with the edge that takes start and rises once every
  // weight is final, and the weights then stand until the next start. At its
  // rise the whitened register still holds reciprocals 0 to 3 and the state of
  // the last division, because the scale is written later.
  initial begin
    current = -1;
    solving = 1'b0;
    standing = '0;
    forever begin
      @(posedge clk);
      took_start = start;
      #1;
      if (rst_n) begin
        if (took_start) begin
          solving = 1'b1;
          if (weights_ready !== 1'b0) begin
            fail("weights_ready high after start");
          end
        end else if (solving && weights_ready === 1'b1) begin
          solving = 1'b0;
          standing = weights;
          if (weights !== expected[current][287:0]) begin
            fail("weights_ready rose before the weights were final");
          end
          if (whitened[113:0] !== expected[current][529:416]) begin
            fail($sformatf("reciprocals and divider %h at the drain, expected %h", whitened[113:0], expected[current][529:416]));
          end
        end else if (!solving) begin
          if (weights_ready !== 1'b1) begin
            fail("weights_ready fell without a start");
          end
          if (weights !== standing) begin
            fail("weights changed while weights_ready was high");
          end
        end
        if (solving && done) begin
          fail("done before weights_ready");
        end
      end

      // every output is a flop on the rising edge, so it holds through the low phase
      settled = outputs();
      @(negedge clk);
      #1;
      if (rst_n && outputs() !== settled) begin
        for (int i = 0; i < 8; i++) begin
          if (weights[i * 36 +: 36] !== settled[126 + i * 36 +: 36]) begin
            fail($sformatf("w[%0d] changed in the low phase", i));
          end
        end
        if (weights === settled[413:126]) begin
          fail("an output changed in the low phase");
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    file = $fopen({directory, "/solve_count.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no vectors in %s", directory);
      $finish;
    end
    void'($fscanf(file, "%d", case_count));
    $fclose(file);
    $readmemh({directory, "/solve_inputs.hex"}, inputs);
    $readmemh({directory, "/solve_expected.hex"}, expected);

    failures = 0;
    worst_cycles = 0;
    rst_n = 1'b0;
    start = 1'b0;
    diag_load = '0;
    channel = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int index = 0; index < case_count; index++) begin
      for (int e = 0; e < 26; e++) begin
        store[e] = inputs[index][392 + e * 60 +: 60];
      end
      channel = inputs[index][391:8];
      diag_load = inputs[index][7:0];
      @(negedge clk);
      current = index;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < 4 * CYCLE_BUDGET) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("case %0d: no done after %0d cycles", index, cycles);
        failures++;
      end
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      check_outputs(index, "at done");
      // outputs hold while the inputs change
      channel = ~channel;
      diag_load = ~diag_load;
      for (int e = 0; e < 26; e++) begin
        store[e] = ~store[e];
      end
      repeat (5) begin
        @(negedge clk);
        if (done) begin
          $display("case %0d: done repeated", index);
          failures++;
        end
      end
      check_outputs(index, "held");
    end

    $display("cases %0d, worst start-to-done %0d cycles (budget %0d)", case_count, worst_cycles, CYCLE_BUDGET);
    if (worst_cycles > CYCLE_BUDGET) begin
      $display("over the cycle budget");
      failures++;
    end
    if (failures == 0 && case_count > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
