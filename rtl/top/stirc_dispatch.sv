module stirc_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [95:0]      smp_data,
  input  logic             smp_last,
  input  logic             table_valid,
  input  logic             hold,
  output logic [6:0]       tsc_index,
  input  logic [2:0]       tsc_code,
  output logic [3:0]       lane_valid,
  input  logic [3:0]       lane_ready,
  output logic [95:0]      lane_data,
  output logic             lane_last,
  output logic             drained
);

  // A lane stays masked for this many cycles after the last beat of its
  // burst is taken at the port. It covers the two pipeline stages and up to
  // two cycles of delay before the lane's ready falls.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic        ready_q;
  logic        expect_header;
  logic [3:0]  current_lane;
  logic [3:0]  lane_ready_q;
  logic [3:0]  engaged;
  logic [2:0]  settle_count [4];

  logic        stage1_valid;
  logic        stage1_header;
  logic        stage1_last;
  logic [3:0]  stage1_lane;
  logic [95:0] stage1_data;

  logic [3:0]  stage2_valid;
  logic        stage2_last;
  logic [95:0] stage2_data;

  logic        take;
  logic        take_header;
  logic        take_last;
  logic [3:0]  available;
  logic [3:0]  choice;
  logic [3:0]  burst_lane;
  logic [3:0]  available_next;
  logic        expect_header_next;

  // port transfer
  assign take = smp_valid & ready_q;
  assign take_header = take & expect_header;
  assign take_last = take & smp_last;

  // lowest free lane
  assign available = lane_ready_q & ~engaged;

  always_comb begin
    choice = 4'b0000;
    if (available[0]) begin
      choice = 4'b0001;
    end else if (available[1]) begin
      choice = 4'b0010;
    end else if (available[2]) begin
      choice = 4'b0100;
    end else if (available[3]) begin
      choice = 4'b1000;
    end
  end

  assign burst_lane = expect_header ? choice : current_lane;

  // A lane that is free now stays free until it is given a header, so the
  // ready decided one cycle ahead always finds a lane when the header comes.
  assign available_next = available & ~(take_header ? choice : 4'b0000);
  assign expect_header_next = take ? smp_last : expect_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (expect_header_next) begin
      ready_q <= table_valid & ~hold & (|available_next);
    end else begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      current_lane <= 4'b0000;
    end else begin
      expect_header <= expect_header_next;
      if (take_header) begin
        current_lane <= choice;
      end
    end
  end

  // lane occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ready_q <= 4'b0000;
    end else begin
      lane_ready_q <= lane_ready;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engaged[i] <= 1'b0;
        settle_count[i] <= 3'd0;
      end else begin
        if (take_header && choice[i]) begin
          engaged[i] <= 1'b1;
        end else if (settle_count[i] == 3'd1) begin
          engaged[i] <= 1'b0;
        end
        if (take_last && burst_lane[i]) begin
          settle_count[i] <= SETTLE_CYCLES;
        end else if (settle_count[i] != 3'd0) begin
          settle_count[i] <= settle_count[i] - 3'd1;
        end
      end
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_header <= 1'b0;
      stage1_last <= 1'b0;
      stage1_lane <= 4'b0000;
    end else begin
      stage1_valid <= take;
      if (take) begin
        stage1_header <= expect_header;
        stage1_last <= smp_last;
        stage1_lane <= burst_lane;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_data <= '0;
    end else if (take) begin
      stage1_data <= smp_data;
    end
  end

  // training code into the header, then the broadcast register
  assign tsc_index = stage1_data[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 4'b0000;
      stage2_last <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid ? stage1_lane : 4'b0000;
      if (stage1_valid) begin
        stage2_last <= stage1_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_data <= '0;
    end else if (stage1_valid) begin
      stage2_data[95:11] <= stage1_data[95:11];
      stage2_data[10:8] <= stage1_header ? tsc_code : stage1_data[10:8];
      stage2_data[7:0] <= stage1_data[7:0];
    end
  end

  assign smp_ready = ready_q;
  assign lane_valid = stage2_valid;
  assign lane_data = stage2_data;
  assign lane_last = stage2_last;
  assign drained = expect_header & ~ready_q & ~stage1_valid & ~(|stage2_valid);

  // a beat offered to a lane that is not ready would be lost
  for (genvar i = 0; i < 4; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) lane_valid[i] |-> lane_ready[i]);
  end

endmodule
