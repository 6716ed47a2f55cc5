`timescale 1ns / 1ps

module lane_viterbi_tb;

  localparam int MAX_BURSTS = 256;
  localparam int BEATS = 156;
  localparam int STEPS = 148;
  localparam int WORDS = 16;
  localparam int WATCHDOG = 400000;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         ready;
  logic         fwd_busy;
  logic [2:0]   offset;
  logic [119:0] whitened;
  logic [31:0]  header;
  logic         pf_ren;
  logic [7:0]   pf_addr;
  logic [31:0]  pf_data;
  logic         sv_men;
  logic         sv_wen;
  logic         sv_ren;
  logic [7:0]   sv_addr;
  logic [63:0]  sv_din;
  logic [63:0]  sv_dout;
  logic         dec_valid;
  logic         dec_ready;
  logic [31:0]  dec_data;
  logic         dec_first;
  logic         dec_last;
  logic         idle;

  lane_viterbi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable(1'b0),
    .start     (start),
    .ready     (ready),
    .fwd_busy  (fwd_busy),
    .offset    (offset),
    .whitened  (whitened),
    .header    (header),
    .pf_ren    (pf_ren),
    .pf_addr   (pf_addr),
    .pf_data   (pf_data),
    .sv_men    (sv_men),
    .sv_wen    (sv_wen),
    .sv_ren    (sv_ren),
    .sv_addr   (sv_addr),
    .sv_din    (sv_din),
    .sv_dout   (sv_dout),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .idle      (idle)
  );

  // vectors
  logic [31:0]  case_count [1];
  logic [3:0]   case_offset [MAX_BURSTS];
  logic [119:0] case_whitened [MAX_BURSTS];
  logic [31:0]  case_header [MAX_BURSTS];
  logic [31:0]  case_stream [MAX_BURSTS*BEATS];
  logic [63:0]  case_survivor [MAX_BURSTS*STEPS];
  logic [31:0]  case_word [MAX_BURSTS*WORDS];

  int    bursts;
  string folder;
  int    inject_word;
  int    inject_survivor;
  int    errors;
  longint cycle;

  // clock
  real half_period;
  initial begin
    real period_ns;
    clk = 1'b0;
    period_ns = 7.518;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // memories as behind the wrapper: macro output, then the capture register
  logic [31:0] pf_mem [256];
  logic [31:0] pf_macro;
  logic [63:0] sv_mem [256];
  logic [63:0] sv_macro;

  always @(posedge clk) begin
    if (pf_ren) begin
      pf_macro <= pf_mem[pf_addr];
    end else begin
      pf_macro <= $urandom;
    end
    pf_data <= pf_macro;
    if (sv_men && sv_wen) begin
      sv_mem[sv_addr] <= sv_din;
    end
    if (sv_men && sv_ren) begin
      sv_macro <= sv_mem[sv_addr];
    end else begin
      sv_macro <= {$urandom, $urandom};
    end
    sv_dout <= sv_macro;
  end

  // per-burst bookkeeping
  int  in_burst;
  int  out_burst;
  int  out_word;
  int  survivor_writes;
  longint start_cycle;
  longint forward_end;
  longint trace_end;
  int  forward_min = 1 << 30;
  int  forward_max;
  int  trace_min = 1 << 30;
  int  trace_max;
  int  output_max;
  int  burst_max;
  int  ready_chance;
  logic fwd_busy_last;
  logic stalled;
  logic [31:0] stalled_data;
  logic stalled_first;
  logic stalled_last;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d burst %0d: %s", cycle, in_burst, message);
    end
  endtask

  // memory request rules
  always @(posedge clk) begin
    if (rst_n) begin
      if (!pf_ren && pf_addr != 8'd0) begin
        fail("prefiltered address without a read");
      end
      if (pf_ren && (pf_addr >= BEATS || !fwd_busy)) begin
        fail($sformatf("prefiltered read of %0d outside the forward pass", pf_addr));
      end
      if (!sv_men && (sv_wen || sv_ren || sv_addr != 8'd0 || sv_din != 64'd0)) begin
        fail("survivor request lines without an enable");
      end
      if (sv_men && (sv_wen == sv_ren)) begin
        fail("survivor access neither read nor write, or both");
      end
      if (sv_men && sv_ren && sv_din != 64'd0) begin
        fail("survivor write data during a read");
      end
      if (sv_men && sv_wen && fwd_busy) begin
        if (sv_addr == 8'hFF) begin
          if (sv_din != {32'd0, case_header[in_burst]}) begin
            fail($sformatf("header word %016x, model %08x", sv_din, case_header[in_burst]));
          end
        end else if (sv_addr >= STEPS) begin
          fail($sformatf("forward write to %0d", sv_addr));
        end else begin
          logic [63:0] expected;
          expected = case_survivor[in_burst*STEPS + int'(sv_addr)];
          if (inject_survivor == in_burst && sv_addr == 8'd100) begin
            expected[5] = ~expected[5];
          end
          if (sv_din != expected) begin
            fail($sformatf("survivor word %0d: %016x, model %016x", sv_addr, sv_din, expected));
          end
          survivor_writes++;
        end
      end
      if (sv_men && sv_wen && !fwd_busy && (sv_addr < 8'hF0 || sv_addr == 8'hFF)) begin
        fail($sformatf("decision word written to %0d", sv_addr));
      end
      if (idle != ready) begin
        fail("idle and ready differ");
      end
    end
  end

  // decision stream: random back-pressure, stability, words against the model
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ready <= 1'b0;
      stalled <= 1'b0;
      out_word <= 0;
    end else begin
      if (stalled) begin
        if (!dec_valid || dec_data != stalled_data || dec_first != stalled_first || dec_last != stalled_last) begin
          fail("decision word changed while stalled");
        end
      end
      if (dec_valid && dec_first && !stalled) begin
        trace_end = cycle;
        if (int'(trace_end - forward_end) < trace_min) trace_min = int'(trace_end - forward_end);
        if (int'(trace_end - forward_end) > trace_max) trace_max = int'(trace_end - forward_end);
      end
      stalled <= dec_valid && !dec_ready;
      stalled_data <= dec_data;
      stalled_first <= dec_first;
      stalled_last <= dec_last;
      if (dec_valid && dec_ready) begin
        logic [31:0] expected;
        expected = case_word[out_burst*WORDS + out_word];
        if (inject_word == out_burst && out_word == 9) begin
          expected[13] = ~expected[13];
        end
        if (dec_data != expected) begin
          fail($sformatf("burst %0d word %0d: %08x, model %08x", out_burst, out_word, dec_data, expected));
        end
        if (dec_first != (out_word == 0) || dec_last != (out_word == WORDS - 1)) begin
          fail($sformatf("burst %0d word %0d: first %0d last %0d", out_burst, out_word, dec_first, dec_last));
        end
        if (out_word == WORDS - 1) begin
          if (int'(cycle - trace_end) + 1 > output_max && ready_chance == 100) output_max = int'(cycle - trace_end) + 1;
          if (int'(cycle - start_cycle) + 1 > burst_max && ready_chance == 100) burst_max = int'(cycle - start_cycle) + 1;
          out_word <= 0;
          out_burst <= out_burst + 1;
        end else begin
          out_word <= out_word + 1;
        end
      end
      dec_ready <= ($urandom_range(99) < ready_chance);
    end
  end

  // forward pass length
  always @(posedge clk) begin
    fwd_busy_last <= fwd_busy;
    if (rst_n && fwd_busy_last && !fwd_busy) begin
      forward_end = cycle;
      if (int'(forward_end - start_cycle) < forward_min) forward_min = int'(forward_end - start_cycle);
      if (int'(forward_end - start_cycle) > forward_max) forward_max = int'(forward_end - start_cycle);
      if (survivor_writes != STEPS) begin
        fail($sformatf("%0d survivor words written", survivor_writes));
      end
    end
  end

  task automatic load_stream(input int burst);
    for (int n = 0; n < 256; n++) begin
      if (n < BEATS) begin
        pf_mem[n] = case_stream[burst*BEATS + n];
      end else begin
        pf_mem[n] = $urandom;
      end
    end
  endtask

  task automatic scramble_stream();
    for (int n = 0; n < 256; n++) begin
      pf_mem[n] = $urandom;
    end
  endtask

  task automatic send(input int burst, input bit immediate = 1'b0);
    int gap;
    gap = (immediate || $urandom_range(3) == 0) ? 0 : $urandom_range(12);
    while (!ready) @(negedge clk);
    repeat (gap) @(negedge clk);
    load_stream(burst);
    in_burst = burst;
    survivor_writes = 0;
    start = 1'b1;
    offset = case_offset[burst][2:0];
    whitened = case_whitened[burst];
    header = case_header[burst];
    @(negedge clk);
    start_cycle = cycle;
    start = 1'b0;
    offset = 3'($urandom);
    whitened = {$urandom, $urandom, $urandom, $urandom};
    header = $urandom;
    @(negedge clk);
  endtask

  // a core reset cuts the burst in flight, which is then sent again
  task automatic reset_during(input int burst, input int delay);
    send(burst);
    repeat (delay) @(negedge clk);
    $display("reset %0d cycles after the start of burst %0d: forward %0d, words out %0d", delay, burst, fwd_busy,
             out_word);
    rst_n = 1'b0;
    @(negedge clk);
    if (dec_valid || pf_ren || sv_men || fwd_busy || !ready) begin
      fail("outputs active in reset");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    out_burst = burst;
    send(burst, 1'b1);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    inject_word = -1;
    inject_survivor = -1;
    ready_chance = 100;
    folder = ".";
    if ($value$plusargs("cases=%s", folder)) begin
    end
    if ($value$plusargs("inject_word=%d", inject_word)) begin
    end
    if ($value$plusargs("inject_survivor=%d", inject_survivor)) begin
    end
    $readmemh({folder, "/count.hex"}, case_count);
    bursts = int'(case_count[0]);
    $readmemh({folder, "/offset.hex"}, case_offset);
    $readmemh({folder, "/whitened.hex"}, case_whitened);
    $readmemh({folder, "/header.hex"}, case_header);
    $readmemh({folder, "/stream.hex"}, case_stream);
    $readmemh({folder, "/survivor.hex"}, case_survivor);
    $readmemh({folder, "/word.hex"}, case_word);
    if (bursts < 1 || bursts > MAX_BURSTS) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end

    rst_n = 1'b0;
    start = 1'b0;
    offset = '0;
    whitened = '0;
    header = '0;
    out_burst = 0;
    in_burst = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // start in the first cycle after reset
    send(0, 1'b1);
    for (int burst = 1; burst < bursts; burst++) begin
      case (burst % 5)
        0: ready_chance = 100;
        1: ready_chance = 50;
        2: ready_chance = 90;
        3: ready_chance = 15;
        default: ready_chance = 100;
      endcase
      if (burst == 30) begin
        reset_during(burst, 60);
      end else if (burst == 31) begin
        reset_during(burst, 400);
      end else if (burst == 32) begin
        reset_during(burst, 490);
      end else begin
        send(burst);
      end
      while (fwd_busy) @(negedge clk);
      scramble_stream();
    end
    while (out_burst < bursts && cycle < WATCHDOG) @(negedge clk);
    repeat (5) @(negedge clk);

    if (out_burst != bursts) begin
      fail($sformatf("watchdog: %0d of %0d bursts out", out_burst, bursts));
    end
    if (dec_valid || !idle) begin
      fail("not idle after the last burst");
    end
    $display("bursts %0d, forward %0d to %0d cycles, traceback %0d to %0d cycles", bursts, forward_min,
             forward_max, trace_min, trace_max);
    $display("output %0d cycles and start to last word %0d cycles with dec_ready high", output_max, burst_max);
    $display("FIGURE forward_cycles %0d", forward_max);
    $display("FIGURE traceback_cycles %0d", trace_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 10);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
