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
  logic [3:0]  lane_hold = 4'b0000;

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
          if (busy_left[i] == 0 && queue[i].size() == 0 && !lane_hold[i]) begin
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

  // round robin reference, from the merger's lane ports
  // The choice after a burst of lane p is made among the lanes that offer a
  // first word on the edge that takes p's last word, or if there are none, on
  // the first edge after it on which any lane offers one.
  typedef struct {
    int         lane;
    int         after;
    logic [3:0] waiting;
  } choice_t;

  choice_t     expected [$];
  int          served_lane = -1;
  int          serving_lane = -1;
  logic        choosing = 1'b0;
  choice_t     choice = '{-1, -1, 4'b0000};
  logic [3:0]  offered;

  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
      served_lane = -1;
      serving_lane = -1;
      choosing = 1'b0;
      choice = '{-1, -1, 4'b0000};
    end else begin
      offered = out_valid & out_first;

      // burst ends
      for (int i = 0; i < 4; i++) begin
        if (out_valid[i] && out_ready[i] && out_last[i]) begin
          served_lane = i;
          serving_lane = -1;
          choosing = 1'b1;
        end
      end

      // next lane: first of p+1, p+2, p+3, p that waits
      if (choosing && offered != 4'b0000) begin
        choice.after = served_lane;
        choice.waiting = offered;
        for (int k = 4; k >= 1; k--) begin
          if (offered[(served_lane + k) % 4]) begin
            choice.lane = (served_lane + k) % 4;
          end
        end
        choosing = 1'b0;
      end

      // burst starts
      for (int i = 0; i < 4; i++) begin
        if (out_valid[i] && out_ready[i] && out_first[i]) begin
          expected.push_back(choice);
          choice = '{-1, -1, 4'b0000};
          serving_lane = i;
        end
      end
    end
  end

  // sink: whole bursts, per-lane order, round robin order
  logic [31:0] received [$];
  int          bursts_out = 0;
  int          words = 0;
  int          dec_stall = 0;
  logic        dec_hold = 1'b0;
  choice_t     leaving;
  int          order_errors = 0;
  int          judged [1:4];
  int          judged_case [4][16];

  function automatic string lane_list(logic [3:0] lanes);
    string text;
    text = "";
    for (int i = 0; i < 4; i++) begin
      if (lanes[i]) begin
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", i)};
      end
    end
    return text;
  endfunction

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

      // lane number in the header's low bits
      if (dec_first && expected.size() == 0) begin
        $error("burst %0d out with no burst taken from a lane", bursts_out);
        errors++;
      end else if (dec_first) begin
        leaving = expected.pop_front();
        if (leaving.lane >= 0) begin
          judged[$countones(leaving.waiting)]++;
          judged_case[leaving.after][4'({leaving.waiting, leaving.waiting} >> leaving.after)]++;
          if (dec_data[1:0] != leaving.lane[1:0]) begin
            if (order_errors == 0) begin
              $error("burst %0d out from lane %0d, but after lane %0d with lanes %s waiting lane %0d is next",
                     bursts_out, dec_data[1:0], leaving.after, lane_list(leaving.waiting), leaving.lane);
            end
            order_errors++;
            errors++;
          end
        end
      end

      received.push_back(dec_data);
      words = (words + 1) % 16;
      if (words == 0) begin
        bursts_out++;
      end
    end
    dec_ready <= ($urandom_range(0, 99) >= dec_stall) && !dec_hold;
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

  // held lanes: a lane keeps its finished burst until it is released
  int next_tag = 48;

  task automatic load_lanes();
    int free;
    free = 0;
    for (int i = 0; i < 4; i++) begin
      free += lane_state[i] == WAITING;
    end
    repeat (free) begin
      send_burst(157, 16'(next_tag), 7'(next_tag));
      next_tag++;
    end
    for (int i = 0; i < 4; i++) begin
      while (lane_state[i] != BUSY || busy_left[i] != 1) begin
        @(posedge clk);
        #0.5;
      end
    end
  endtask

  task automatic release_lanes(input logic [3:0] lanes);
    lane_hold = ~lanes;
    @(posedge clk);
    #0.5;
    lane_hold = 4'b1111;
  endtask

  task automatic wait_words(input int count);
    while (received.size() < count) begin
      @(posedge clk);
      #0.5;
    end
  endtask

  // lanes offered together to an idle merger after a burst of lane served
  task automatic offer_together(input int served, input logic [3:0] lanes);
    int target;
    target = received.size() + 16;
    release_lanes(4'(1 << served));
    wait_words(target);
    load_lanes();

    target = received.size() + 16 * $countones(lanes);
    release_lanes(lanes);
    wait_words(target);
    load_lanes();
  endtask

  // lanes offered while a burst of lane served is stalled on the decision stream
  task automatic offer_behind(input int served, input logic [3:0] lanes);
    int target;
    target = received.size() + 16 * (1 + $countones(lanes));
    dec_hold = 1'b1;
    release_lanes(4'(1 << served));
    while (serving_lane != served) begin
      @(posedge clk);
      #0.5;
    end

    release_lanes(lanes);
    while ((out_valid & lanes) != lanes) begin
      @(posedge clk);
      #0.5;
    end
    dec_hold = 1'b0;
    wait_words(target);
    load_lanes();
  endtask

  int good = 0;
  int cases = 0;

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
    for (int n = 44; n < 48; n++) begin
      send_burst(157, 16'(n), 7'(n));
    end
    wait_all_out();

    // held lanes: every lane served against every set of waiting lanes
    lane_hold = 4'b1111;
    source_stall = 0;
    busy_max = 0;
    load_lanes();
    for (int served = 0; served < 4; served++) begin
      for (int lanes = 3; lanes < 16; lanes++) begin
        if ($countones(lanes) >= 2) begin
          offer_together(served, 4'(lanes));
        end
        if ($countones(lanes) >= 2 && !lanes[served]) begin
          offer_behind(served, 4'(lanes));
        end
      end
    end
    lane_hold = 4'b0000;
    wait_all_out();

    check_all();
    if ($test$plusargs("break")) begin
      sent[0].checksum = ~sent[0].checksum;
      check_all();
    end
    // round robin coverage
    for (int served = 0; served < 4; served++) begin
      for (int pattern = 3; pattern < 16; pattern++) begin
        cases += $countones(pattern) >= 2 && judged_case[served][pattern] != 0;
      end
    end
    $display("dispatch_merge_tb: round robin judged with 1, 2, 3 and 4 lanes waiting %0d %0d %0d %0d, %0d of 44 cases",
             judged[1], judged[2], judged[3], judged[4], cases);
    if (order_errors != 0) begin
      $error("round robin order wrong on %0d bursts", order_errors);
    end
    if (judged[2] < 50 || judged[3] < 20 || judged[4] < 4 || cases != 44) begin
      $error("round robin judged too few times, at least 50, 20 and 4 with 2, 3 and 4 lanes waiting and all 44 cases");
      errors++;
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
