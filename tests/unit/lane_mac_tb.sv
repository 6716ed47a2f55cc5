`timescale 1ns / 1ps

module lane_mac_tb #(
  parameter int MAC_COUNT = 2
);

  localparam int MAX_CASES = 128;

  logic         clk;
  logic         rst_n;
  logic         cov_start;
  logic         pre_start;
  logic [2:0]   tsc;
  logic [2:0]   offset;
  logic [383:0] channel;
  logic [287:0] weights;
  logic [5:0]   shift;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic [47:0]  rd_data0;
  logic [47:0]  rd_data1;
  logic         cov_done;
  logic         pre_issued;
  logic         pre_done;
  logic         pf_wen;
  logic [7:0]   pf_addr;
  logic [31:0]  pf_data;
  logic [4:0]   cov_index;
  logic [59:0]  cov_data;

  logic [31:0]  count [1];
  logic [95:0]  beats [MAX_CASES * 156];
  logic [687:0] inputs [MAX_CASES];
  logic [59:0]  expected_cov [MAX_CASES * 26];
  logic [31:0]  expected_stream [MAX_CASES * 156];
  logic [47:0]  memory0 [256];
  logic [47:0]  memory1 [256];
  logic [31:0]  prefiltered [256];
  int           writes [256];
  logic [47:0]  array0;
  logic [47:0]  array1;
  logic         in_cov;
  logic         in_pre;
  int           errors;
  int           worst_cov;
  int           worst_pre;
  int           cycle;
  logic         pre_running;
  int           issued_cycles;
  int           issued_at;
  int           last_read_at;
  int           judged_runs;

  lane_mac #(
    .MAC_COUNT(MAC_COUNT)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .cov_start(cov_start),
    .pre_start(pre_start),
    .tsc(tsc),
    .offset(offset),
    .channel(channel),
    .weights(weights),
    .shift(shift),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .cov_done(cov_done),
    .pre_issued(pre_issued),
    .pre_done(pre_done),
    .pf_wen(pf_wen),
    .pf_addr(pf_addr),
    .pf_data(pf_data),
    .cov_index(cov_index),
    .cov_data(cov_data)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // burst memories: array output after the read edge, wrapper capture at the next
  always_ff @(posedge clk) begin
    array0 <= rd_en ? memory0[rd_addr] : 48'($urandom) ^ {$urandom, 16'h0};
    array1 <= rd_en ? memory1[rd_addr] : 48'($urandom) ^ {$urandom, 16'h0};
    rd_data0 <= array0;
    rd_data1 <= array1;
  end

  // prefiltered memory and request checks
  always @(posedge clk) begin
    if (rst_n && pf_wen) begin
      if (!in_pre) begin
        $display("ERROR: write to the prefiltered memory outside the prefilter");
        errors++;
      end
      prefiltered[pf_addr] <= pf_data;
      writes[pf_addr] <= writes[pf_addr] + 1;
    end
    if (rst_n && !pf_wen && (pf_addr != 8'd0 || pf_data != 32'd0)) begin
      $display("ERROR: prefiltered memory request without pf_wen");
      errors++;
    end
    if (rst_n && !rd_en && rd_addr != 8'd0) begin
      $display("ERROR: rd_addr %0d without rd_en", rd_addr);
      errors++;
    end
    if (rst_n && rd_en && !in_cov && !in_pre) begin
      $display("ERROR: burst memory read while idle");
      errors++;
    end
    if (rst_n && rd_en && in_cov && (rd_addr < 8'(61 + offset) || rd_addr > 8'(83 + offset))) begin
      $display("ERROR: covariance read at %0d outside the training part", rd_addr);
      errors++;
    end
    if (rst_n && rd_en && in_pre && rd_addr > 8'd155) begin
      $display("ERROR: prefilter read at %0d outside the burst", rd_addr);
      errors++;
    end
  end

  // pre_issued is high for exactly one cycle of each prefilter run, the one
  // before its last rd_en, and never outside the run
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle = 0;
      pre_running = 1'b0;
      judged_runs = 0;
    end else begin
      cycle++;
      if (pre_start) begin
        pre_running = 1'b1;
        issued_cycles = 0;
        issued_at = -1;
        last_read_at = -1;
      end
      if (pre_issued && !pre_running) begin
        $display("ERROR: pre_issued %s", in_cov ? "during the covariance" : "outside the prefilter");
        errors++;
      end
      if (pre_running && pre_issued) begin
        issued_cycles++;
        issued_at = cycle;
      end
      if (pre_running && rd_en) begin
        last_read_at = cycle;
      end
      if (pre_running && pre_done) begin
        if (issued_cycles != 1 || issued_at + 1 != last_read_at || issued_at >= cycle) begin
          $display("ERROR: pre_issued high for %0d cycles, last at cycle %0d, last read at %0d, pre_done at %0d",
                   issued_cycles, issued_at, last_read_at, cycle);
          errors++;
        end
        pre_running = 1'b0;
        judged_runs++;
      end
    end
  end

  task automatic check_store(input int c, input string when);
    for (int e = 0; e < 26; e++) begin
      cov_index <= 5'(e);
      @(negedge clk);
      if (cov_data !== expected_cov[c * 26 + e]) begin
        $display("ERROR: case %0d %s: entry %0d is %015x, expected %015x", c, when, e, cov_data,
                 expected_cov[c * 26 + e]);
        errors++;
      end
    end
    cov_index <= 5'd31;
    @(negedge clk);
    if (cov_data !== 60'd0) begin
      $display("ERROR: index 31 reads %015x", cov_data);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    worst_cov = 0;
    worst_pre = 0;
    in_cov = 1'b0;
    in_pre = 1'b0;
    cov_start = 1'b0;
    pre_start = 1'b0;
    cov_index = '0;
    tsc = '0;
    offset = '0;
    channel = '0;
    weights = '0;
    shift = '0;
    rst_n = 1'b0;
    $readmemh("count.hex", count);
    $readmemh("beats.hex", beats);
    $readmemh("mac_inputs.hex", inputs);
    $readmemh("covariance.hex", expected_cov);
    $readmemh("stream.hex", expected_stream);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < int'(count[0]); c++) begin
      int cycles;
      for (int n = 0; n < 256; n++) begin
        memory0[n] = n < 156 ? beats[c * 156 + n][47:0] : 48'hDEAD_BEEF_0000;
        memory1[n] = n < 156 ? beats[c * 156 + n][95:48] : 48'hDEAD_BEEF_0000;
        writes[n] = 0;
      end

      // covariance
      tsc <= inputs[c][686:684];
      offset <= inputs[c][682:680];
      channel <= inputs[c][671:288];
      weights <= {288{1'b1}};
      shift <= 6'h15;
      in_cov <= 1'b1;
      cov_start <= 1'b1;
      @(negedge clk);
      cov_start <= 1'b0;
      cycles = 1;
      while (!cov_done && cycles < 1000) begin
        @(negedge clk);
        cycles++;
      end
      if (!cov_done) begin
        $display("ERROR: case %0d: no cov_done", c);
        errors++;
      end
      worst_cov = cycles > worst_cov ? cycles : worst_cov;
      in_cov <= 1'b0;
      channel <= ~channel;
      check_store(c, "after the covariance");

      // prefilter
      weights <= inputs[c][287:0];
      shift <= inputs[c][677:672];
      in_pre <= 1'b1;
      pre_start <= 1'b1;
      @(negedge clk);
      pre_start <= 1'b0;
      cycles = 1;
      while (!pre_done && cycles < 2000) begin
        @(negedge clk);
        cycles++;
      end
      if (!pre_done) begin
        $display("ERROR: case %0d: no pre_done", c);
        errors++;
      end
      if (!pf_wen || pf_addr != 8'd155) begin
        $display("ERROR: case %0d: pre_done without the last write", c);
        errors++;
      end
      worst_pre = cycles > worst_pre ? cycles : worst_pre;
      @(negedge clk);
      in_pre <= 1'b0;
      for (int n = 0; n < 256; n++) begin
        if (n < 156 && (writes[n] != 1 || prefiltered[n] !== expected_stream[c * 156 + n])) begin
          $display("ERROR: case %0d: y[%0d] is %08x (%0d writes), expected %08x", c, n, prefiltered[n], writes[n],
                 expected_stream[c * 156 + n]);
          errors++;
        end
        if (n >= 156 && writes[n] != 0) begin
          $display("ERROR: case %0d: write to address %0d", c, n);
          errors++;
        end
      end
      repeat (3) @(negedge clk);
      check_store(c, "after the prefilter");
    end

    if (judged_runs != int'(count[0])) begin
      $display("ERROR: pre_issued judged on %0d of %0d prefilter runs", judged_runs, count[0]);
      errors++;
    end
    $display("lane_mac MAC_COUNT %0d: %0d cases, worst %0d cycles covariance, %0d cycles prefilter",
             MAC_COUNT, count[0], worst_cov, worst_pre);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
