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
  input  logic        weights_ready,
  output logic        pre_start,
  input  logic        pre_issued,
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
    PREFILTER
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       beat;
  logic [7:0] sample_count;
  logic [6:0] carrier;
  logic [15:0] tag;
  logic       launched;
  logic       stage_b_pending;
  logic       pre_finished;
  logic [6:0] out_carrier;
  logic [2:0] out_tsc;
  logic [15:0] out_tag;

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
      // the previous burst's stage B must have taken its offset first
      LAUNCH_ESTIMATE: begin
        if (!stage_b_pending) begin
          state_next = ESTIMATE;
        end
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
      // the prefilter starts once the weights are final, while the solver
      // still forms the whitened channel and its scale
      SOLVE: begin
        if (weights_ready && !vit_fwd_busy) begin
          state_next = PREFILTER;
        end else if (weights_ready) begin
          state_next = WAIT_STAGE_B;
        end
      end
      WAIT_STAGE_B: begin
        if (!vit_fwd_busy) begin
          state_next = PREFILTER;
        end
      end
      // the next burst is taken once the prefilter has issued its last
      // burst-memory read; stage B's start waits for the prefilter's end
      PREFILTER: begin
        if (pre_issued) begin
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

  // stage B's header, held from the prefilter's start, because the next
  // burst's header beat may come before stage B starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_carrier <= '0;
      out_tsc <= '0;
      out_tag <= '0;
    end else if (pre_start) begin
      out_carrier <= carrier;
      out_tsc <= tsc;
      out_tag <= tag;
    end
  end

  assign header = {out_tag, 1'b0, offset, 1'b0, out_tsc, 1'b0, out_carrier};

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

  // unit starts: each unit starts in the cycle its predecessor is done
  assign est_start = state == LAUNCH_ESTIMATE && !stage_b_pending;
  assign cov_start = state == ESTIMATE && est_done;
  assign solve_start = state == COVARIANCE && cov_done;
  assign pre_start = (state == SOLVE || state == WAIT_STAGE_B) && state_next == PREFILTER;

  // stage B starts when the prefilter is done and the Viterbi unit is ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_b_pending <= 1'b0;
      pre_finished <= 1'b0;
      vit_start <= 1'b0;
    end else begin
      vit_start <= 1'b0;
      if (pre_start) begin
        stage_b_pending <= 1'b1;
        pre_finished <= 1'b0;
      end else if (stage_b_pending && (pre_done || pre_finished) && vit_ready) begin
        stage_b_pending <= 1'b0;
        pre_finished <= 1'b0;
        vit_start <= 1'b1;
      end else if (pre_done) begin
        pre_finished <= 1'b1;
      end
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
      sts_idle <= state == WAIT_HEADER && !stage_b_pending && vit_idle && !vit_start && !launched;
      sts_drop <= beat && smp_last && (state == WAIT_HEADER || state == DISCARD || (state == RECEIVE && sample_count != LAST_SAMPLE));
    end
  end

endmodule
