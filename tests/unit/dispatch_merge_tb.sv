`timescale 1ns / 1ps

module dispatch_merge_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             smp_valid = 1'b0;
  logic             smp_ready;
  logic [95:0]      smp_data = '0;
  logic             smp_last = 1'b0;
  logic             table_valid = 1'b0;
  logic             hold = 1'b0;
  logic [6:0]       tsc_index;
  logic [2:0]       tsc_code;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [95:0]      lane_data;
  logic             lane_last;
  logic             drained;

  logic [3:0]       out_valid;
  logic [3:0]       out_ready;
  logic [3:0][31:0] out_data;
  logic [3:0]       out_first;
  logic [3:0]       out_last;
  logic             dec_valid;
  logic             dec_ready = 1'b1;
  logic [31:0]      dec_data;
  logic             dec_first;
  logic             dec_last;
  logic             merge_idle;

  int               errors = 0;

  always #3.759 clk = ~clk;

  assign tsc_code = 3'(tsc_index * 3 + 1);

  stirc_dispatch u_dispatch (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_last   (smp_last),
    .table_valid(table_valid),
    .hold       (hold),
    .tsc_index  (tsc_index),
    .tsc_code   (tsc_code),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data),
    .lane_last  (lane_last),
    .drained    (drained)
  );

  stirc_merge u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_valid(out_valid),
    .lane_ready(out_ready),
    .lane_data (out_data),
    .lane_first(out_first),
    .lane_last (out_last),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .idle      (merge_idle)
  );

  // lane models: take a burst, check its framing, stay busy for a while,
  // then queue 16 words (header with the lane number, then a checksum)
  typedef enum {WAITING, RECEIVING, BUSY} lane_state_t;

  lane_state_t lane_state [4];
  int          beats [4];
  int          busy_left [4];
  logic [31:0] checksum [4];
  logic [31:0] header [4];
  logic [31:0] queue [4][$];
  int          drops = 0;
  int          accepted_headers = 0;
  int          lane_bursts [4];
  logic [3:0]  lane_ready_q;
  int          busy_max = 1700;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lane_ready[i] = lane_ready_q[i];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        lane_state[i] = WAITING;
        queue[i].delete();
        lane_ready_q[i] <= 1'b0;
        out_valid[i] <= 1'b0;
        out_data[i] <= 32'h0;
        out_first[i] <= 1'b0;
        out_last[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (out_valid[i] && out_ready[i]) begin
          void'(queue[i].pop_front());
        end
        if (lane_valid[i] && lane_ready_q[i]) begin
          if (lane_state[i] == WAITING) begin
            lane_state[i] = RECEIVING;
            beats[i] = 1;
            header[i] = lane_data[31:0];
            checksum[i] = 32'h0;
            if (lane_data[10:8] !== 3'(lane_data[6:0] * 3 + 1)) begin
              $error("lane %0d: header code %0d for carrier %0d", i, lane_data[10:8], lane_data[6:0]);
              errors++;
            end
          end else begin
            beats[i]++;
            checksum[i] = checksum[i] * 3 + lane_data[31:0] + lane_data[95:64];
          end
          if (lane_last) begin
            if (beats[i] == 157) begin
              lane_state[i] = BUSY;
              busy_left[i] = 200 + $urandom_range(0, busy_max);
              lane_bursts[i]++;
            end else begin
              lane_state[i] = WAITING;
              drops++;
            end
          end
        end
        if (lane_state[i] == BUSY) begin
          busy_left[i]--;
          if (busy_left[i] == 0 && queue[i].size() == 0) begin
            queue[i].push_back({header[i][31:8], 6'd0, 2'(i)});
            for (int k = 1; k < 16; k++) begin
              queue[i].push_back(checksum[i] + k);
            end
            lane_state[i] = WAITING;
          end else if (busy_left[i] == 0) begin
            busy_left[i] = 1;
          end
        end
        lane_ready_q[i] <= lane_state[i] != BUSY;

        // The queue head goes out through registers, so that the merger and
        // the round-robin check sample it as it was before this edge.
        out_valid[i] <= queue[i].size() != 0;
        out_data[i] <= (queue[i].size() != 0) ? queue[i][0] : 32'h0;
        out_first[i] <= (queue[i].size() % 16) == 0 && queue[i].size() != 0;
        out_last[i] <= (queue[i].size() % 16) == 1;
      end
    end
  end

  // source: bursts with a tag and a checksum of their own, some malformed
  typedef struct {
    logic [31:0] header;
    logic [31:0] checksum;
  } burst_t;

  burst_t sent [$];
  int     source_stall = 10;

  // The source drives its port half a nanosecond after an edge and is called
  // there, because a beat put up on the edge itself can be taken by the
  // dispatcher a cycle before this task counts it.
  task automatic send_burst(input int length, input logic [15:0] tag, input logic [6:0] carrier);
    logic [31:0] sum;
    logic [95:0] beat;
    sum = 32'h0;
    for (int k = 0; k < length; k++) begin
      if (k == 0) begin
        beat = {$urandom, $urandom, tag, 5'd0, 3'($urandom), 1'b0, carrier};
      end else begin
        beat = {$urandom, $urandom, $urandom};
        sum = sum * 3 + beat[31:0] + beat[95:64];
      end
      smp_data = beat;
      smp_last = k == length - 1;
      smp_valid = 1'b1;
      while ($urandom_range(0, 99) < source_stall) begin
        smp_valid = 1'b0;
        @(posedge clk);
        #0.5;
        smp_valid = 1'b1;
      end
      @(posedge clk);
      while (!smp_ready) begin
        @(posedge clk);
      end
      #0.5;
      smp_valid = 1'b0;
    end
    if (length == 157) begin
      sent.push_back('{{tag, 5'd0, 3'(carrier * 3 + 1), 1'b0, carrier}, sum});
    end
  endtask

  // sink: whole bursts, per-lane order, round robin
  logic [31:0] received [$];
  int          bursts_out = 0;
  int          words = 0;
  int          current_lane = -1;
  int          previous_lane = -1;
  logic [3:0]  waiting_at_end;
  int          dec_stall = 0;

  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      if (dec_first != (words == 0)) begin
        $error("dec_first at word %0d", words);
        errors++;
      end
      if (dec_last != (words == 15)) begin
        $error("dec_last at word %0d", words);
        errors++;
      end
      received.push_back(dec_data);
      words = (words + 1) % 16;
      if (words == 0) begin
        bursts_out++;
      end
    end
    dec_ready <= $urandom_range(0, 99) >= dec_stall;
  end

  // round robin, seen where the merger takes words from the lanes
  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst_n && out_valid[i] && out_ready[i] && out_first[i]) begin
        current_lane = i;
        if (previous_lane >= 0) begin
          for (int k = 1; k < 4; k++) begin
            if (2'(previous_lane + k) == 2'(current_lane)) begin
              break;
            end
            if (waiting_at_end[2'(previous_lane + k)]) begin
              $error("lane %0d served while lane %0d waited", current_lane, 2'(previous_lane + k));
              errors++;
            end
          end
        end
      end
      if (rst_n && out_valid[i] && out_ready[i] && out_last[i]) begin
        previous_lane = i;
        waiting_at_end = out_valid & out_first;
        waiting_at_end[i] = 1'b0;
      end
    end
  end

  // every burst out, checked off the edge
  task automatic wait_all_out();
    while (sent.size() * 16 != received.size()) begin
      @(posedge clk);
      #0.5;
    end
  endtask

  // bursts by tag: the sink checks header fields and checksum
  task automatic check_all();
    int matched;
    matched = 0;
    if (received.size() != 16 * sent.size()) begin
      $error("%0d words out for %0d bursts", received.size(), sent.size());
      errors++;
    end
    for (int b = 0; b < received.size() / 16; b++) begin
      for (int s = 0; s < sent.size(); s++) begin
        if (sent[s].header[31:8] == received[16 * b][31:8]) begin
          if (received[16 * b + 15] !== sent[s].checksum + 15) begin
            $error("burst %h: wrong data", sent[s].header);
            errors++;
          end
          matched++;
          break;
        end
      end
    end
    if (matched != sent.size()) begin
      $error("%0d of %0d bursts matched", matched, sent.size());
      errors++;
    end
  endtask

  int good = 0;

  initial begin
    #40;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.5;

    // no table, no ready
    smp_valid = 1'b1;
    repeat (20) @(posedge clk);
    if (smp_ready) begin
      $error("smp_ready without the table");
      errors++;
    end
    #0.5;
    smp_valid = 1'b0;
    table_valid = 1'b1;

    // back to back, full rate, malformed bursts among them
    source_stall = 0;
    for (int n = 0; n < 14; n++) begin
      case (n)
        3: send_burst(20, 16'(n), 7'(n * 9));
        6: send_burst(170, 16'(n), 7'(n * 9));
        9: send_burst(1, 16'(n), 7'(n * 9));
        10: send_burst(156, 16'(n), 7'(n * 9));
        default: send_burst(157, 16'(n), 7'(n * 9));
      endcase
    end
    wait_all_out();
    if (drops != 4) begin
      $error("%0d drops, expected 4", drops);
      errors++;
    end

    // random stalls on both sides
    source_stall = 15;
    dec_stall = 60;
    busy_max = 400;
    for (int n = 14; n < 40; n++) begin
      send_burst(157, 16'(n), 7'(n * 5));
    end
    wait_all_out();
    dec_stall = 0;

    // table cleared: the burst in progress finishes, the next waits
    fork
      send_burst(157, 16'd40, 7'd3);
      begin
        repeat (50) @(posedge clk);
        #0.5;
        table_valid = 1'b0;
      end
    join
    smp_valid = 1'b1;
    repeat (30) @(posedge clk);
    if (smp_ready) begin
      $error("smp_ready after the table was cleared");
      errors++;
    end
    #0.5;
    smp_valid = 1'b0;
    table_valid = 1'b1;

    // hold at a burst boundary, then drained
    fork
      send_burst(157, 16'd41, 7'd4);
      begin
        repeat (80) @(posedge clk);
        #0.5;
        hold = 1'b1;
      end
    join
    repeat (5) @(posedge clk);
    if (!drained || smp_ready) begin
      $error("not drained under hold");
      errors++;
    end
    #0.5;
    while (!merge_idle || sent.size() * 16 != received.size()) begin
      @(posedge clk);
      #0.5;
    end
    hold = 1'b0;
    send_burst(157, 16'd42, 7'd5);
    wait_all_out();

    check_all();

    // reset in mid-burst: ready and valid drop at once, framing restarts
    fork
      begin
        send_burst(100, 16'd43, 7'd6);
      end
      begin
        repeat (60) @(posedge clk);
        #1;
        rst_n = 1'b0;
        #1;
        if (smp_ready || dec_valid || |lane_valid) begin
          $error("outputs valid in reset");
          errors++;
        end
        #20;
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    #0.5;
    smp_valid = 1'b0;
    repeat (10) @(posedge clk);
    #0.5;
    received.delete();
    sent.delete();
    words = 0;
    previous_lane = -1;
    for (int n = 44; n < 48; n++) begin
      send_burst(157, 16'(n), 7'(n));
    end
    wait_all_out();

    check_all();
    if ($test$plusargs("break")) begin
      sent[0].checksum = ~sent[0].checksum;
      check_all();
    end
    if (errors == 0) begin
      $display("dispatch_merge_tb: bursts by lane %0d %0d %0d %0d, %0d dropped", lane_bursts[0],
               lane_bursts[1], lane_bursts[2], lane_bursts[3], drops);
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
