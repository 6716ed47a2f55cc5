module lane_viterbi (
  input  logic         clk,
  input  logic         rst_n,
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

  localparam logic [7:0] LAST_STEP = 8'd147;
  localparam logic [7:0] FIRST_DATA_STEP = 8'd7;
  localparam logic [6:0] FIRST_TRACED = 7'd114;
  localparam logic [3:0] DECISION_PAGE = 4'hF;
  localparam logic [3:0] LAST_WORD = 4'd15;

  logic [1:0]   phase;
  logic [31:0]  header_word;
  logic [2:0]   delay_offset;

  logic [7:0]   issue_step;
  logic         issuing;
  logic [7:0]   reply_step;
  logic         request_valid;
  logic [2:1]   pipe_valid;
  logic [2:1]   pipe_range;
  logic         partial_valid;
  logic         branch_valid;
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

  logic [31:0]  queue [3];
  logic [1:0]   queue_count;
  logic [1:0]   in_flight;
  logic         pop;
  logic         push;
  logic [31:0]  push_data;
  logic [1:0]   push_slot;
  logic         output_issue;
  logic [3:0]   words_sent;

  // status
  assign ready = (phase == IDLE);
  assign idle = (phase == IDLE);
  assign fwd_busy = (phase == FORWARD);

  // burst parameters, copied at start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= '0;
      delay_offset <= '0;
    end else if (start && ready) begin
      header_word <= header;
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
            issue_step <= issue_step + 8'd1;
            issuing <= (issue_step != LAST_STEP);
          end
          if (branch_valid) begin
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
            issue_step <= '0;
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
      partial_valid <= 1'b0;
      branch_valid <= 1'b0;
    end else begin
      request_valid <= (phase == FORWARD && issuing) || trace_issue || output_issue;
      pipe_valid[1] <= request_valid;
      pipe_valid[2] <= pipe_valid[1];
      pipe_range[1] <= pf_ren;
      pipe_range[2] <= pipe_range[1];
      partial_valid <= pipe_valid[2] && (phase == FORWARD);
      branch_valid <= partial_valid;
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

  // branch metrics, two stages behind the prefiltered data
  assign sample = pipe_range[2] ? pf_data : 32'd0;

  lane_viterbi_branch u_branch (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (start && ready),
    .whitened (whitened),
    .sample   (sample),
    .metrics  (branch)
  );

  // add-compare-select, state s from states s/2 and s/2 + 8
  for (genvar s = 0; s < 16; s++) begin : g_state
    localparam logic [12:0] START = (s == 0) ? 13'd0 : 13'd512;

    lane_viterbi_acs #(
      .START (START)
    ) u_acs (
      .clk         (clk),
      .rst_n       (rst_n),
      .step        (branch_valid),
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
  assign write_word = reply && data_step && (decision_index[2:0] == 3'd0);
  assign trace_issue = (phase == TRACE) && issuing && !write_word;
  assign trace_done = reply && (reply_step == FIRST_DATA_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
      decision_index <= '0;
      decision_word <= '0;
    end else if (final_ready) begin
      trace_state <= {final_pick, 3'd0};
      decision_index <= FIRST_TRACED;
      decision_word <= {24'd0, final_pick, final_reliability};
    end else if (reply) begin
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

  // survivor memory requests: trellis steps, traceback reads, decision words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_men <= 1'b0;
      sv_wen <= 1'b0;
      sv_ren <= 1'b0;
      sv_addr <= '0;
      sv_din <= '0;
    end else if (branch_valid) begin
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

  // output queue of three words; a read is issued only when its word has a free slot
  assign in_flight = 2'(request_valid) + 2'(pipe_valid[1]) + 2'(pipe_valid[2]);
  assign output_issue = (phase == OUTPUT) && issuing && (3'(queue_count) + 3'(in_flight) < 3'd3);
  assign pop = dec_valid && dec_ready;
  assign push = trace_done || ((phase == OUTPUT) && pipe_valid[2]);
  assign push_data = trace_done ? header_word : sv_dout[31:0];
  assign push_slot = queue_count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      queue[2] <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (push) begin
        queue[push_slot] <= push_data;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  assign dec_valid = (queue_count != 2'd0);
  assign dec_data = queue[0];

  // header flag on word 0, last flag on word 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_sent <= '0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
    end else if (trace_done) begin
      words_sent <= '0;
      dec_first <= 1'b1;
      dec_last <= 1'b0;
    end else if (pop) begin
      words_sent <= words_sent + 4'd1;
      dec_first <= 1'b0;
      dec_last <= (words_sent == LAST_WORD - 4'd1);
    end
  end

endmodule
