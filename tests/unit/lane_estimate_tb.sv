`timescale 1ns / 1ps

module lane_estimate_tb;

  localparam int MAX_CASES = 128;
  localparam int BUDGET = 130;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [2:0]   tsc;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic [47:0]  rd_data0;
  logic [47:0]  rd_data1;
  logic         done;
  logic [2:0]   offset;
  logic [383:0] channel;

  logic [31:0]  count [1];
  logic [95:0]  beats [MAX_CASES * 156];
  logic [387:0] expected [MAX_CASES];
  logic [687:0] inputs [MAX_CASES];
  logic [47:0]  memory0 [256];
  logic [47:0]  memory1 [256];
  logic [47:0]  array0;
  logic [47:0]  array1;
  int           errors;
  int           worst;

  lane_estimate dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .start(start),
    .tsc(tsc),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data0(rd_data0),
    .rd_data1(rd_data1),
    .done(done),
    .offset(offset),
    .channel(channel)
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

  always @(posedge clk) begin
    if (rst_n && !rd_en && rd_addr != 8'd0) begin
      $display("ERROR: rd_addr %0d without rd_en", rd_addr);
      errors++;
    end
    if (rst_n && rd_en && (rd_addr < 8'd63 || rd_addr > 8'd87)) begin
      $display("ERROR: read outside the training part at %0d", rd_addr);
      errors++;
    end
  end

  initial begin
    errors = 0;
    worst = 0;
    start = 1'b0;
    tsc = '0;
    rst_n = 1'b0;
    $readmemh("count.hex", count);
    $readmemh("beats.hex", beats);
    $readmemh("estimate.hex", expected);
    $readmemh("mac_inputs.hex", inputs);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < int'(count[0]); c++) begin
      int cycles;
      for (int n = 0; n < 256; n++) begin
        memory0[n] = n < 156 ? beats[c * 156 + n][47:0] : 48'hDEAD_BEEF_0000;
        memory1[n] = n < 156 ? beats[c * 156 + n][95:48] : 48'hDEAD_BEEF_0000;
      end
      tsc <= inputs[c][686:684];
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!done && cycles < 200) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("ERROR: case %0d: no done", c);
        errors++;
      end
      if (done && cycles > BUDGET) begin
        $display("ERROR: case %0d: done after %0d cycles, over the budget of %0d", c, cycles, BUDGET);
        errors++;
      end
      if (cycles > worst) begin
        worst = cycles;
      end
      if (offset !== expected[c][386:384] || channel !== expected[c][383:0]) begin
        $display("ERROR: case %0d: offset %0d, expected %0d; channel %s", c, offset, expected[c][386:384],
               channel === expected[c][383:0] ? "matches" : "differs");
        for (int e = 0; e < 16; e++) begin
          if (channel[e * 24 +: 24] !== expected[c][e * 24 +: 24]) begin
            $display("  tap %0d: %06x, expected %06x", e, channel[e * 24 +: 24], expected[c][e * 24 +: 24]);
          end
        end
        errors++;
      end
      // outputs hold until the next start
      repeat (5) @(negedge clk);
      if (offset !== expected[c][386:384] || channel !== expected[c][383:0] || done) begin
        $display("ERROR: case %0d: outputs not held", c);
        errors++;
      end
    end

    $display("lane_estimate: %0d cases, worst %0d cycles from start to done", count[0], worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
