module lane_viterbi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  output logic         ready,
  output logic         fwd_busy,
  input  logic [2:0]   offset,
  input  logic [119:0] whitened,
  input  logic [31:0]  header,
  output logic         pf_ren,
  output logic [7:0]   pf_addr,
  input  logic [31:0]  pf_data,
  output logic         sv_men,
  output logic         sv_wen,
  output logic         sv_ren,
  output logic [7:0]   sv_addr,
  output logic [63:0]  sv_din,
  input  logic [63:0]  sv_dout,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [31:0]  dec_data,
  output logic         dec_first,
  output logic         dec_last,
  output logic         idle
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FORWARD = 2'd1;
  localparam logic [1:0] TRACE = 2'd2;
  localparam logic [1:0] OUTPUT = 2'd3;

  // the header waits in the spare survivor word 0xFF and decision words 1 to 15 in 0xF0 to 0xFE
  localparam logic [7:0] LAST_STEP = 8'd147;
  localparam logic [7:0] FIRST_DATA_STEP = 8'd7;
  localparam logic [6:0] FIRST_TRACED = 7'd114;
  localparam logic [3:0] DECISION_PAGE = 4'hF;
  localparam logic [7:0] HEADER_ADDRESS = 8'hFF;
  localparam logic [3:0] LAST_WORD = 4'd15;

  logic [1:0]   phase;
  logic [2:0]   delay_offset;

  logic [7:0]   issue_step;
  logic         issue_odd;
  logic         issuing;
  logic [7:0]   reply_step;
  logic         request_valid;
  logic [2:1]   pipe_valid;
  logic [2:1]   pipe_range;
  logic         sample_odd;
  logic         partial_step;
  logic         step;
  logic         final_ready;

  logic [8:0]   index;
  logic         in_range;
  logic [31:0]  sample;
  logic [287:0] branch;
  logic [12:0]  metric [16];
  logic [15:0]  survivors;
  logic [47:0]  reliabilities;

  logic [12:0]  final_difference;
  logic         final_pick;
  logic [2:0]   final_reliability;

  logic [3:0]   trace_state;
  logic [6:0]   decision_index;
  logic [27:0]  decision_word;
  logic         reply;
  logic         data_step;
  logic [15:0]  survivor_bits;
  logic         survivor_bit;
  logic [2:0]   survivor_reliability;
  logic [3:0]   decision;
  logic         write_word;
  logic         trace_issue;
  logic         trace_done;

  logic [31:0]  queue [2];
  logic [1:0]   queue_count;
  logic [1:0]   in_flight;
  logic         pop;
  logic         push;
  logic         push_slot;
  logic         output_issue;
  logic [3:0]   words_sent;

  // status
  assign ready = (phase == IDLE);
  assign idle = (phase == IDLE);
  assign fwd_busy = (phase == FORWARD);

  // burst offset, copied at start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_offset <= '0;
    end else if (start && ready) begin
      delay_offset <= offset;
    end
  end

  // trellis step to prefiltered address, y taken as zero outside the burst
  assign index = {1'b0, issue_step} + {6'd0, delay_offset} - 9'd3;
  assign in_range = !index[8];

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      issue_step <= '0;
      issue_odd <= 1'b0;
      issuing <= 1'b0;
      reply_step <= '0;
      final_ready <= 1'b0;
    end else begin
      final_ready <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= FORWARD;
            issue_step <= '0;
            issuing <= 1'b1;
            reply_step <= '0;
          end
        end
        FORWARD: begin
          if (issuing) begin
            issue_odd <= !issue_odd;
          end
          if (issuing && issue_odd) begin
            issue_step <= issue_step + 8'd1;
            issuing <= (issue_step != LAST_STEP);
          end
          if (step) begin
            reply_step <= reply_step + 8'd1;
            final_ready <= (reply_step == LAST_STEP);
          end
          if (final_ready) begin
            phase <= TRACE;
            issue_step <= LAST_STEP;
            issuing <= 1'b1;
            reply_step <= LAST_STEP;
          end
        end
        TRACE: begin
          if (trace_issue) begin
            issue_step <= issue_step - 8'd1;
            issuing <= (issue_step != FIRST_DATA_STEP);
          end
          if (reply) begin
            reply_step <= reply_step - 8'd1;
          end
          if (trace_done) begin
            phase <= OUTPUT;
            issue_step <= HEADER_ADDRESS;
            issuing <= 1'b1;
          end
        end
        default: begin
          if (output_issue) begin
            issue_step <= issue_step + 8'd1;
            issuing <= (issue_step[3:0] != LAST_WORD - 4'd1);
          end
          if (pop && words_sent == LAST_WORD) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // read pipeline, two cycles from request to data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      pipe_valid <= '0;
      pipe_range <= '0;
    end else begin
      request_valid <= (phase == FORWARD && issuing) || trace_issue || output_issue;
      pipe_valid[1] <= request_valid;
      pipe_valid[2] <= pipe_valid[1];
      pipe_range[1] <= pf_ren;
      pipe_range[2] <= pipe_range[1];
    end
  end

  // two reads a trellis step, the step taken two stages behind the second
  // every pass makes an even number of reads, so both odd flags start each burst at 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_odd <= 1'b0;
      partial_step <= 1'b0;
      step <= 1'b0;
    end else begin
      if (pipe_valid[2] && (phase == FORWARD)) begin
        sample_odd <= !sample_odd;
      end
      partial_step <= pipe_valid[2] && (phase == FORWARD) && sample_odd;
      step <= partial_step;
    end
  end

  // prefiltered memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_ren <= 1'b0;
      pf_addr <= '0;
    end else if (phase == FORWARD && issuing && in_range) begin
      pf_ren <= 1'b1;
      pf_addr <= index[7:0];
    end else begin
      pf_ren <= 1'b0;
      pf_addr <= '0;
    end
  end

  // branch metrics, both halves of a step ready two stages behind its second read
  assign sample = pipe_range[2] ? pf_data : 32'd0;

  lane_viterbi_branch u_branch (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .active      (phase == FORWARD),
    .load        (start && ready),
    .whitened (whitened),
    .sample   (sample),
    .odd      (sample_odd),
    .metrics  (branch)
  );

  // add-compare-select, state s from states s/2 and s/2 + 8
  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      ((start && ready) || step),
    .test_enable (test_enable),
    .clk_gated   (metric_clk)
  );

  for (genvar s = 0; s < 16; s++) begin : g_state
    localparam logic [12:0] START = (s == 0) ? 13'd0 : 13'd512;

    lane_viterbi_acs #(
      .START (START)
    ) u_acs (
      .clk         (metric_clk),
      .rst_n       (rst_n),
      .load        (start && ready),
      .metric0     (metric[s / 2]),
      .metric1     (metric[s / 2 + 8]),
      .branch0     (branch[9*s +: 9]),
      .branch1     (branch[9*(s+16) +: 9]),
      .metric      (metric[s]),
      .survivor    (survivors[s]),
      .reliability (reliabilities[3*s +: 3])
    );
  end

  // end state, the better of 0 and 8
  assign final_difference = metric[0] - metric[8];

  lane_viterbi_compare u_final (
    .difference  (final_difference),
    .pick        (final_pick),
    .reliability (final_reliability)
  );

  // traceback, one survivor word a cycle
  assign reply = (phase == TRACE) && pipe_valid[2];
  assign data_step = (reply_step <= 8'd64) || (reply_step >= 8'd91);
  assign survivor_bits = sv_dout[15:0];
  assign survivor_bit = survivor_bits[trace_state];
  assign survivor_reliability = sv_dout[16 + 3*trace_state +: 3];
  assign decision = {survivor_bit, survivor_reliability};
  // a finished decision word takes the memory for one cycle, and the next read waits
  assign write_word = reply && data_step && (decision_index[2:0] == 3'd0);
  assign trace_issue = (phase == TRACE) && issuing && !write_word;
  assign trace_done = reply && (reply_step == FIRST_DATA_STEP);

  logic trace_clk;

  clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (final_ready || reply),
    .test_enable (test_enable),
    .clk_gated   (trace_clk)
  );

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
      decision_index <= '0;
      decision_word <= '0;
    end else if (final_ready) begin
      trace_state <= {final_pick, 3'd0};
      decision_index <= FIRST_TRACED;
      decision_word <= {24'd0, final_pick, final_reliability};
    end else begin
      trace_state <= {survivor_bit, trace_state[3:1]};
      if (data_step) begin
        decision_index <= decision_index - 7'd1;
        if (write_word) begin
          decision_word <= '0;
        end else begin
          decision_word <= {decision_word[23:0], decision};
        end
      end
    end
  end

  // survivor memory requests: header, trellis steps, traceback reads, decision words.
  // With no request and none in the last cycle the registers already hold zero,
  // so their clock stops.
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (step || write_word || trace_issue || (start && ready) || output_issue || sv_men),
    .test_enable (test_enable),
    .clk_gated   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_men <= 1'b0;
      sv_wen <= 1'b0;
      sv_ren <= 1'b0;
      sv_addr <= '0;
      sv_din <= '0;
    end else if (step) begin
      sv_men <= 1'b1;
      sv_wen <= 1'b1;
      sv_ren <= 1'b0;
      sv_addr <= reply_step;
      sv_din <= {reliabilities, survivors};
    end else if (write_word) begin
      sv_men <= 1'b1;
      sv_wen <= 1'b1;
      sv_ren <= 1'b0;
      sv_addr <= {DECISION_PAGE, decision_index[6:3]};
      sv_din <= {32'd0, decision_word, decision};
    end else if (trace_issue) begin
      sv_men <= 1'b1;
      sv_wen <= 1'b0;
      sv_ren <= 1'b1;
      sv_addr <= issue_step;
      sv_din <= '0;
    end else if (start && ready) begin
      sv_men <= 1'b1;
      sv_wen <= 1'b1;
      sv_ren <= 1'b0;
      sv_addr <= HEADER_ADDRESS;
      sv_din <= {32'd0, header};
    end else if (output_issue) begin
      sv_men <= 1'b1;
      sv_wen <= 1'b0;
      sv_ren <= 1'b1;
      sv_addr <= {DECISION_PAGE, issue_step[3:0]};
      sv_din <= '0;
    end else begin
      sv_men <= 1'b0;
      sv_wen <= 1'b0;
      sv_ren <= 1'b0;
      sv_addr <= '0;
      sv_din <= '0;
    end
  end

  // output queue of two words; a read is issued only when its word will find a free slot
  assign in_flight = 2'(request_valid) + 2'(pipe_valid[1]) + 2'(pipe_valid[2]);
  assign pop = dec_valid && dec_ready;
  assign output_issue = (phase == OUTPUT) && issuing && (3'(queue_count) + 3'(in_flight) < 3'd2 + 3'(pop));
  assign push = (phase == OUTPUT) && pipe_valid[2];
  assign push_slot = ((queue_count - 2'(pop)) != 2'd0);

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop || (push && !push_slot)),
    .test_enable (test_enable),
    .clk_gated   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push && push_slot),
    .test_enable (test_enable),
    .clk_gated   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
    end else if (push && !push_slot) begin
      queue[0] <= sv_dout[31:0];
    end else begin
      queue[0] <= queue[1];
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[1] <= '0;
    end else begin
      queue[1] <= sv_dout[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  assign dec_valid = (queue_count != 2'd0);
  assign dec_data = queue[0];

  // header flag on word 0, last flag on word 15; the count wraps to 0 with the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_sent <= '0;
    end else if (pop) begin
      words_sent <= words_sent + 4'd1;
    end
  end

  assign dec_first = (words_sent == 4'd0);
  assign dec_last = (words_sent == LAST_WORD);

endmodule
