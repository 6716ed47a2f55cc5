module stirc_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       req,
  output logic [1:0] req_op,
  output logic [7:0] req_addr,
  output logic [7:0] req_data,
  input  logic       ack,
  input  logic [7:0] ans_data,
  input  logic [1:0] ans_status
);

  localparam int LINE = 5;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [7:0] ANSWER_BYTE = 8'hC0;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h81;

  logic       ack_sync;
  logic       core_up;

  logic [1:0] position;
  logic       frame_served;
  logic       frame_read;
  logic [1:0] frame_op;
  logic [7:0] frame_addr;

  logic       stage_valid [LINE];
  logic [7:0] stage_data [LINE];
  logic       stage_answer [LINE];
  logic       stage_status [LINE];
  logic       stage_issued [LINE];
  logic       stage_slot [LINE];
  logic       stage_read [LINE];

  logic       pending;
  logic [7:0] late_data;
  logic [1:0] slot_valid;
  logic [1:0] slot_poison;
  logic [7:0] slot_data [2];
  logic [1:0] slot_status [2];
  logic [7:0] exit_status;
  logic       out_valid_q;
  logic [7:0] out_data_q;

  logic [1:0] in_op;
  logic [5:0] in_hop;
  logic       in_request;
  logic [7:0] entry_data;
  logic       entry_answer;
  logic       entry_status;
  logic       answered;
  logic       can_issue;
  logic       issue_entry;
  logic       issue_late;
  logic       issue;
  logic [7:0] issue_data;

  logic       leaving_slot;
  logic       leaving_ok;
  logic [1:0] leaving_code;
  logic [7:0] leaving_status;
  logic [7:0] leaving_data;

  // crossings from the core
  sync_bit u_ack_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  // Cleared at once by the core reset and released two ring cycles after it,
  // so even a short core reset is seen here.
  sync_bit u_core_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (1'b1),
    .q    (core_up)
  );

  // frame position
  assign in_op = in_data[7:6];
  assign in_hop = in_data[5:0];
  assign in_request = (in_op == OP_READ) | (in_op == OP_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (in_valid) begin
      position <= position + 2'd1;
    end else begin
      position <= 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_served <= 1'b0;
      frame_read <= 1'b0;
    end else if (in_valid && position == 2'd0) begin
      frame_served <= in_request & (in_hop == 6'd0);
      frame_read <= in_op == OP_READ;
    end
  end

  // The fields of a request and the byte 2 of a late one have no reset, so
  // that a ring reset arriving with the edge that hands an access over can't
  // give it the reset value of some of its bits. Their use is qualified by
  // registers that are reset.
  always_ff @(posedge clk) begin
    if (in_valid && position == 2'd0) begin
      frame_op <= in_op;
    end
    if (in_valid && position == 2'd1) begin
      frame_addr <= in_data;
    end
    late_data <= in_data;
  end

  // entry edits: hop count and answer code
  always_comb begin
    entry_data = in_data;
    entry_answer = 1'b0;
    entry_status = 1'b0;
    if (position == 2'd0 && in_request) begin
      if (in_hop == 6'd0) begin
        entry_data = ANSWER_BYTE;
      end else begin
        entry_data = {in_op, in_hop - 6'd1};
      end
    end
    if (position == 2'd2) begin
      entry_answer = frame_served;
    end
    if (position == 2'd3) begin
      entry_status = frame_served;
    end
  end

  // request to the core
  assign answered = pending & (ack_sync == req);
  assign can_issue = core_up & (~pending | answered);
  assign issue_entry = in_valid & entry_answer & can_issue;

  // A request that could not start as byte 2 entered gets one more cycle,
  // which the answer time still allows. It lets an access that follows the
  // end of a core reset closely be served while the release crosses over.
  assign issue_late = stage_answer[0] & ~stage_issued[0] & can_issue;
  assign issue = issue_entry | issue_late;
  assign issue_data = issue_late ? late_data : in_data;

  // The request and its answer's acknowledge are cleared with the core, not
  // with the ring node, because the core reads them while a ring reset may
  // fall. The core reset's release takes no effect here, since no request can
  // start until core_up rises two ring cycles later.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req <= 1'b0;
      pending <= 1'b0;
      req_addr <= 8'h00;
      req_data <= 8'h00;
    end else if (issue) begin
      req <= ~req;
      pending <= 1'b1;
      req_addr <= frame_addr;
      req_data <= issue_data;
    end else if (answered) begin
      pending <= 1'b0;
    end
  end

  // The operation returns to none once an access is answered or the core is
  // in reset, so that a toggle seen by the core after either reset finds no
  // operation to repeat. Read and write each differ from none in one bit.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_op <= OP_NONE;
    end else if (issue) begin
      req_op <= frame_op;
    end else if (answered || !core_up) begin
      req_op <= OP_NONE;
    end
  end

  // answer slots, one for each value of the request toggle
  // A core reset poisons every slot, so that an access answered before the
  // reset but still in the node leaves with status 0x81: the reset may have
  // undone its write.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_poison[s] <= 1'b0;
        slot_data[s] <= 8'h00;
        slot_status[s] <= 2'b00;
      end else begin
        if (issue && req == 1'(1 - s)) begin
          slot_valid[s] <= 1'b0;
          slot_poison[s] <= 1'b0;
        end else begin
          if (answered && req == 1'(s)) begin
            slot_valid[s] <= 1'b1;
            slot_data[s] <= ans_data;
            slot_status[s] <= ans_status;
          end
          if (!core_up) begin
            slot_poison[s] <= 1'b1;
          end
        end
      end
    end
  end

  // six-stage repeat: five stages here and the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE; i++) begin
        stage_valid[i] <= 1'b0;
        stage_data[i] <= 8'h00;
        stage_answer[i] <= 1'b0;
        stage_status[i] <= 1'b0;
        stage_issued[i] <= 1'b0;
        stage_slot[i] <= 1'b0;
        stage_read[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= in_valid;
      stage_data[0] <= entry_data;
      stage_answer[0] <= in_valid & entry_answer;
      stage_status[0] <= in_valid & entry_status;
      stage_issued[0] <= issue_entry;
      stage_slot[0] <= ~req;
      stage_read[0] <= frame_read;
      stage_issued[1] <= stage_issued[0] | issue_late;
      for (int i = 2; i < LINE; i++) begin
        stage_issued[i] <= stage_issued[i-1];
      end
      for (int i = 1; i < LINE; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_data[i] <= stage_data[i-1];
        stage_answer[i] <= stage_answer[i-1];
        stage_status[i] <= stage_status[i-1];
        stage_slot[i] <= stage_slot[i-1];
        stage_read[i] <= stage_read[i-1];
      end
    end
  end

  // answer taken as byte 2 leaves
  assign leaving_slot = stage_slot[LINE-1];
  // core_up itself is checked too, for a reset that begins in the last cycle
  // before byte 2 leaves
  assign leaving_ok = stage_issued[LINE-1] & slot_valid[leaving_slot] & ~slot_poison[leaving_slot] & core_up;
  assign leaving_code = slot_status[leaving_slot];
  assign leaving_status = leaving_ok ? {leaving_code[1], 5'b00000, leaving_code} : STATUS_CORE_RESET;

  always_comb begin
    leaving_data = stage_data[LINE-1];
    if (stage_answer[LINE-1] && stage_read[LINE-1]) begin
      leaving_data = leaving_ok ? slot_data[leaving_slot] : 8'h00;
    end else if (stage_status[LINE-1]) begin
      leaving_data = exit_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_status <= 8'h00;
    end else if (stage_answer[LINE-1]) begin
      exit_status <= leaving_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'h00;
    end else begin
      out_valid_q <= stage_valid[LINE-1];
      out_data_q <= leaving_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
