`timescale 1ns / 1ps

module stirc_lane_reset_tb;

  localparam int BURSTS = 16;
  localparam int BEATS = 157;
  localparam int WORDS = 16;
  localparam longint WATCHDOG_CYCLES = 300000;

  // The burst cut by every reset, and the window of reset cycles counted from
  // the handover edge after which smp_ready rises at the end of its stage A.
  // Stage B starts a few cycles after that edge at every MAC count, so the
  // window holds the prefilter's last cycles, the start of stage B and the
  // first steps of its forward pass.
  localparam int CUT_VECTOR = 5;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 19;

  // the cut burst's stage A must end within this many edges of its last beat
  localparam int HANDOVER_LIMIT = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [95:0] smp_data = '0;
  logic        smp_last = 1'b0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic [31:0] dec_data;
  logic        dec_first;
  logic        dec_last;
  logic        sts_idle;
  logic        sts_drop;
  logic [3:0]  bist_fail;
  logic [11:0] scan_out;

  real period_ns = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the reset falls after time zero so that it acts before the first edge
  initial begin
    #0.2;
    rst_n = 1'b0;
  end

  // scan mode with shift off: the lane runs functionally with its reset
  // synchronizer bypassed, so a reset between two edges still reaches every flop
  stirc_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_last      (smp_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .cfg_diag_load (8'h10),
    .sts_idle      (sts_idle),
    .sts_drop      (sts_drop),
    .bist_sel      (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_cmp      (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_mode     (1'b1),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // vectors
  logic [95:0] burst_beats [BURSTS * BEATS];
  logic [3:0]  tsc_table [128];
  logic [31:0] burst_words [BURSTS * WORDS];

  // beat queue
  logic [95:0] queue_data [$];
  logic        queue_last [$];
  logic        queue_header [$];

  // expected bursts in output order, WORDS words each
  logic [31:0] expected_words [$];
  int          expected_vectors [$];

  string  pulse_name;
  int     errors = 0;
  int     resets = 0;
  int     drops_seen = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void end_run();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors in run pulse=%s", errors, pulse_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: still running after %0d cycles", cycle);
      errors++;
      end_run();
    end
  end

  function automatic void queue_burst(int vector);
    logic [95:0] header;
    header = burst_beats[vector * BEATS];
    header[10:8] = tsc_table[header[6:0]][2:0];
    queue_data.push_back(header);
    queue_last.push_back(1'b0);
    queue_header.push_back(1'b1);
    for (int k = 1; k < BEATS; k++) begin
      queue_data.push_back(burst_beats[vector * BEATS + k]);
      queue_last.push_back(k == BEATS - 1);
      queue_header.push_back(1'b0);
    end
    for (int i = 0; i < WORDS; i++) begin
      logic [31:0] word;
      word = burst_words[vector * WORDS + i];
      if (i == 0) begin
        word[31:16] = header[31:16];
      end
      expected_words.push_back(word);
    end
    expected_vectors.push_back(vector);
  endfunction

  // sample driver
  int send_index = 0;
  int headers_taken = 0;
  int headers_cut = 0;
  bit header_edge = 0;

  always @(posedge clk) begin
    int next;
    next = send_index;
    header_edge <= 1'b0;
    if (smp_valid && smp_ready) begin
      if (queue_header[send_index]) begin
        headers_taken <= headers_taken + 1;
        header_edge <= 1'b1;
      end
      next = send_index + 1;
    end
    send_index <= next;
    if (rst_n && next < queue_data.size()) begin
      smp_valid <= 1'b1;
      smp_data <= queue_data[next];
      smp_last <= queue_last[next];
    end else begin
      smp_valid <= 1'b0;
      smp_data <= '0;
      smp_last <= 1'b0;
    end
  end

  // decision back-pressure, one cycle in four
  always @(posedge clk) begin
    dec_ready <= $urandom_range(0, 3) != 0;
  end

  // decision and status monitor
  int     word_index = 0;
  int     bursts_done = 0;
  bit     burst_ok = 1;
  bit     stalled = 0;
  logic [34:0] stalled_word;

  always @(posedge clk) begin
    if (rst_n && sts_drop === 1'b1) begin
      drops_seen++;
    end

    // The lane holds a burst from its header until its last word is taken.
    // sts_idle is registered, so it may still be high on the edge after the header.
    if (rst_n && !header_edge && headers_taken - headers_cut > bursts_done && sts_idle !== 1'b0) begin
      $display("ERROR cycle %0d: sts_idle %b while the lane holds %0d bursts", cycle, sts_idle,
               headers_taken - headers_cut - bursts_done);
      errors++;
    end

    if (rst_n && stalled && {dec_valid, dec_first, dec_last, dec_data} !== stalled_word) begin
      $display("ERROR cycle %0d: decision word changed or withdrawn while dec_ready was low", cycle);
      errors++;
    end
    stalled = rst_n && dec_valid === 1'b1 && !dec_ready;
    stalled_word = {dec_valid, dec_first, dec_last, dec_data};

    if (rst_n && dec_valid !== 1'b0 && dec_ready) begin
      if (bursts_done >= expected_vectors.size()) begin
        $display("ERROR cycle %0d: decision word 0x%08x with no burst expected", cycle, dec_data);
        errors++;
      end else begin
        logic [31:0] expected;
        expected = expected_words[bursts_done * WORDS + word_index];
        if (dec_valid !== 1'b1 || dec_data !== expected || dec_first !== (word_index == 0)
            || dec_last !== (word_index == WORDS - 1)) begin
          $display("ERROR burst %0d word %0d: got 0x%08x first %b last %b, expected 0x%08x",
                   expected_vectors[bursts_done], word_index, dec_data, dec_first, dec_last, expected);
          errors++;
          burst_ok = 0;
        end
        if (word_index == WORDS - 1) begin
          if (!burst_ok) begin
            $display("burst %0d tag 0x%04x MISMATCH", expected_vectors[bursts_done],
                     expected_words[bursts_done * WORDS][31:16]);
          end
          bursts_done++;
          burst_ok = 1;
          word_index = 0;
        end else begin
          word_index++;
        end
      end
    end
  end

  // a reset empties the lane, so the burst in it is lost
  function automatic void flush();
    while (queue_data.size() > send_index) begin
      void'(queue_data.pop_back());
      void'(queue_last.pop_back());
      void'(queue_header.pop_back());
    end
    while (expected_vectors.size() > bursts_done) begin
      void'(expected_vectors.pop_back());
    end
    while (expected_words.size() > bursts_done * WORDS) begin
      void'(expected_words.pop_back());
    end
    headers_cut = headers_taken - bursts_done;
    word_index = 0;
    burst_ok = 1;
    stalled = 0;
  endfunction

  function automatic void check_low(string when);
    if (smp_ready !== 1'b0 || sts_idle !== 1'b0 || dec_valid !== 1'b0) begin
      $display("ERROR cycle %0d %s: smp_ready %b sts_idle %b dec_valid %b, expected all low", cycle, when,
               smp_ready, sts_idle, dec_valid);
      errors++;
    end
  endfunction

  // With the synchronizer bypassed, smp_ready and sts_idle rise together on
  // the first clk edge after the release. The bursts queued during the reset
  // wait at the pins, so the header is taken in the first ready cycle.
  task automatic check_release(int offset);
    int sent;
    #0.05;
    check_low("after reset release, before the next edge");
    @(negedge clk);
    if (smp_ready !== 1'b1 || sts_idle !== 1'b1) begin
      $display("ERROR offset %0d: first clk edge after reset release gives smp_ready %b sts_idle %b, expected 1 1",
               offset, smp_ready, sts_idle);
      errors++;
    end
    if (dec_valid !== 1'b0) begin
      $display("ERROR offset %0d: dec_valid %b on the first edge after reset release", offset, dec_valid);
      errors++;
    end
    sent = send_index;
    @(posedge clk);
    #0.1;
    if (send_index != sent + 1) begin
      $display("ERROR offset %0d: the header waiting at reset release was not taken in the first ready cycle", offset);
      errors++;
    end
  endtask

  // Reset shorter than a clock cycle, called 0.1 ns after an edge and
  // released before the next one: "narrow" over the middle of the cycle,
  // "wide" from just after the edge to just before the next.
  task automatic reset_pulse(int offset, int next_check, int next_cut);
    if (pulse_name == "wide") begin
      #0.1;
    end else begin
      #(period_ns * 0.3 - 0.1);
    end
    rst_n = 1'b0;
    resets++;
    flush();
    #0.4;
    check_low("at once after reset assertion");
    if (next_check >= 0) begin
      queue_burst(next_check);
    end
    if (next_cut >= 0) begin
      queue_burst(next_cut);
    end
    if (pulse_name == "wide") begin
      #(period_ns - 0.8);
    end else begin
      #(period_ns * 0.3 - 0.5);
    end
    check_low("in reset");
    #0.1;
    rst_n = 1'b1;
    check_release(offset);
  endtask

  // the edge that takes the last beat of the queue
  task automatic wait_last_beat();
    do begin
      @(posedge clk);
    end while (!(smp_valid && smp_ready && send_index == queue_data.size() - 1));
  endtask

  // edges from the last beat to the one after which smp_ready rises again
  task automatic measure_handover(output int edges);
    edges = 0;
    wait_last_beat();
    do begin
      @(posedge clk);
      #0.1;
      edges++;
    end while (smp_ready !== 1'b1 && edges < HANDOVER_LIMIT);
  endtask

  task automatic wait_bursts(int timeout);
    int waited;
    waited = 0;
    while (bursts_done < expected_vectors.size() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (bursts_done < expected_vectors.size()) begin
      $display("ERROR timeout: %0d of %0d bursts out", bursts_done, expected_vectors.size());
      errors++;
    end
  endtask

  // stimulus
  initial begin
    int handover;
    int check_vector;

    $readmemh("tests/cases/bursts.hex", burst_beats);
    $readmemh("tests/cases/tsc_table.hex", tsc_table);
    $readmemh("tests/cases/decisions.hex", burst_words);
    if ($isunknown(burst_words[BURSTS * WORDS - 1]) || $isunknown(tsc_table[127])
        || $isunknown(burst_beats[BURSTS * BEATS - 1])) begin
      $display("BENCH FAIL: the vectors in tests/cases did not load");
      $finish;
    end
    if (!$value$plusargs("pulse=%s", pulse_name)) begin
      pulse_name = "narrow";
    end
    if (pulse_name != "narrow" && pulse_name != "wide") begin
      $display("ERROR unknown pulse %s", pulse_name);
      errors++;
      end_run();
    end
    $display("run pulse=%s, offsets %0d to %0d", pulse_name, FIRST_OFFSET, LAST_OFFSET);

    // power-up reset over several edges
    repeat (3) @(posedge clk);
    #0.1;
    check_low("in reset");
    @(negedge clk);
    rst_n = 1'b1;
    #0.05;
    check_low("after reset release, before the next edge");
    @(negedge clk);
    if (smp_ready !== 1'b1 || sts_idle !== 1'b1) begin
      $display("ERROR first clk edge after power-up reset: smp_ready %b sts_idle %b, expected 1 1",
               smp_ready, sts_idle);
      errors++;
    end

    // the cut burst alone, undisturbed, fixes where its handover falls
    queue_burst(CUT_VECTOR);
    measure_handover(handover);
    if (handover >= HANDOVER_LIMIT) begin
      $display("ERROR smp_ready not high again within %0d cycles of the last beat", HANDOVER_LIMIT);
      errors++;
      end_run();
    end
    $display("burst %0d: smp_ready high again %0d edges after its last beat", CUT_VECTOR, handover);
    wait_bursts(6000);

    // Each pass sends a burst to be checked and then the burst to be cut. The
    // reset falls in the cycle after edge `handover + offset` counted from the
    // cut burst's last beat. The checked burst has left by then, because its
    // latency is far below two stage A times.
    check_vector = 0;
    queue_burst(check_vector);
    queue_burst(CUT_VECTOR);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      int next_check;
      int next_cut;

      wait_last_beat();
      for (int edge_count = 1; edge_count <= handover + offset; edge_count++) begin
        @(posedge clk);
        #0.1;
        if (edge_count < handover && smp_ready !== 1'b0 || edge_count == handover && smp_ready !== 1'b1) begin
          $display("ERROR offset %0d: smp_ready %b %0d edges after the last beat, handover expected at %0d",
                   offset, smp_ready, edge_count, handover);
          errors++;
        end
      end
      if (bursts_done != expected_vectors.size() - 1) begin
        $display("ERROR offset %0d: checked burst %0d not out when the next burst is cut", offset, check_vector);
        errors++;
      end

      check_vector = (check_vector + 1) % BURSTS;
      next_check = check_vector;
      next_cut = offset < LAST_OFFSET ? CUT_VECTOR : -1;
      reset_pulse(offset, next_check, next_cut);
    end
    wait_bursts(6000);

    repeat (20) @(posedge clk);
    if (send_index != queue_data.size()) begin
      $display("ERROR %0d of %0d beats sent", send_index, queue_data.size());
      errors++;
    end
    if (sts_idle !== 1'b1) begin
      $display("ERROR lane not idle at the end");
      errors++;
    end
    if (drops_seen != 0) begin
      $display("ERROR %0d drops, expected none", drops_seen);
      errors++;
    end
    $display("run pulse=%s: %0d resets, %0d bursts out, %0d cycles, %0d errors", pulse_name, resets,
             bursts_done, cycle, errors);
    end_run();
  end

endmodule
