module lane_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [95:0] smp_data,
  input  logic        smp_last,
  input  logic [7:0]  cfg_diag_load,
  input  logic        hold,
  output logic        burst_wen,
  output logic [7:0]  burst_addr,
  output logic [95:0] burst_data,
  output logic [2:0]  tsc,
  output logic [7:0]  diag_load,
  input  logic [2:0]  offset,
  output logic [31:0] header,
  output logic        est_start,
  input  logic        est_done,
  output logic        cov_start,
  input  logic        cov_done,
  output logic        solve_start,
  input  logic        solve_done,
  output logic        pre_start,
  input  logic        pre_done,
  output logic        vit_start,
  input  logic        vit_ready,
  input  logic        vit_fwd_busy,
  input  logic        vit_idle,
  output logic        sts_idle,
  output logic        sts_drop
);

  localparam logic [7:0] LAST_SAMPLE = 8'd155;

  typedef enum logic [3:0] {
    WAIT_HEADER,
    RECEIVE,
    DISCARD,
    LAUNCH_ESTIMATE,
    ESTIMATE,
    COVARIANCE,
    SOLVE,
    WAIT_STAGE_B,
    PREFILTER,
    WAIT_VITERBI
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       beat;
  logic [7:0] sample_count;
  logic [6:0] carrier;
  logic [15:0] tag;
  logic       launched;

  assign beat = smp_valid && smp_ready;

  // sequence
  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (beat && !smp_last) begin
          state_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (beat && smp_last && sample_count == LAST_SAMPLE) begin
          state_next = LAUNCH_ESTIMATE;
        end else if (beat && smp_last) begin
          state_next = WAIT_HEADER;
        end else if (beat && sample_count == LAST_SAMPLE) begin
          state_next = DISCARD;
        end
      end
      DISCARD: begin
        if (beat && smp_last) begin
          state_next = WAIT_HEADER;
        end
      end
      LAUNCH_ESTIMATE: begin
        state_next = ESTIMATE;
      end
      ESTIMATE: begin
        if (est_done) begin
          state_next = COVARIANCE;
        end
      end
      COVARIANCE: begin
        if (cov_done) begin
          state_next = SOLVE;
        end
      end
      SOLVE: begin
        if (solve_done && !vit_fwd_busy) begin
          state_next = PREFILTER;
        end else if (solve_done) begin
          state_next = WAIT_STAGE_B;
        end
      end
      WAIT_STAGE_B: begin
        if (!vit_fwd_busy) begin
          state_next = PREFILTER;
        end
      end
      PREFILTER: begin
        if (pre_done && vit_ready) begin
          state_next = WAIT_HEADER;
        end else if (pre_done) begin
          state_next = WAIT_VITERBI;
        end
      end
      WAIT_VITERBI: begin
        if (vit_ready) begin
          state_next = WAIT_HEADER;
        end
      end
      default: begin
        state_next = WAIT_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
    end else begin
      state <= state_next;
    end
  end

  // stream ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= !hold && (state_next == WAIT_HEADER || state_next == RECEIVE || state_next == DISCARD);
    end
  end

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
      tsc <= '0;
      tag <= '0;
      diag_load <= '0;
    end else if (state == WAIT_HEADER && beat) begin
      carrier <= smp_data[6:0];
      tsc <= smp_data[10:8];
      tag <= smp_data[31:16];
      diag_load <= cfg_diag_load;
    end
  end

  assign header = {tag, 1'b0, offset, 1'b0, tsc, 1'b0, carrier};

  // sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (state == WAIT_HEADER) begin
      sample_count <= '0;
    end else if (state == RECEIVE && beat) begin
      sample_count <= sample_count + 8'd1;
    end
  end

  // burst memory write, one cycle behind the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_wen <= 1'b0;
      burst_addr <= '0;
    end else if (state == RECEIVE && beat) begin
      burst_wen <= 1'b1;
      burst_addr <= sample_count;
    end else begin
      burst_wen <= 1'b0;
      burst_addr <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_data <= '0;
    end else if (state == RECEIVE && beat) begin
      burst_data <= smp_data;
    end
  end

  // unit starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_start <= 1'b0;
      cov_start <= 1'b0;
      solve_start <= 1'b0;
      pre_start <= 1'b0;
      vit_start <= 1'b0;
    end else begin
      est_start <= state == LAUNCH_ESTIMATE;
      cov_start <= state == ESTIMATE && est_done;
      solve_start <= state == COVARIANCE && cov_done;
      pre_start <= (state == SOLVE || state == WAIT_STAGE_B) && state_next == PREFILTER;
      vit_start <= (state == PREFILTER || state == WAIT_VITERBI) && state_next == WAIT_HEADER;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
      sts_idle <= 1'b0;
      sts_drop <= 1'b0;
    end else begin
      launched <= vit_start;
      sts_idle <= state == WAIT_HEADER && vit_idle && !vit_start && !launched;
      sts_drop <= beat && smp_last && (state == WAIT_HEADER || state == DISCARD || (state == RECEIVE && sample_count != LAST_SAMPLE));
    end
  end

endmodule
