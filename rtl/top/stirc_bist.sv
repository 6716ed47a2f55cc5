module stirc_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  output logic        drain,
  input  logic        dispatch_drained,
  input  logic [3:0]  lanes_idle,
  input  logic        merge_idle,
  output logic        bist_sel,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_clear,
  input  logic [15:0] lane_fail,
  output logic        running,
  output logic        done,
  output logic        passed,
  output logic [15:0] fail
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    DRAIN   = 3'd1,
    SELECT  = 3'd2,
    MARCH   = 3'd3,
    FLUSH   = 3'd4,
    RELEASE = 3'd5
  } bist_state_t;

  // wait lengths in cycles
  localparam logic [3:0] QUIET_CYCLES = 4'd4;
  localparam logic [3:0] SELECT_CYCLES = 4'd3;
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  bist_state_t state;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        start_sync;
  logic        start_prev;
  logic        start_pulse;
  logic        quiet;

  logic        step_read;
  logic        step_value;
  logic        two_steps;
  logic        downward;
  logic        element_end;

  // start from the TAP
  sync_bit u_start_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (start_request),
    .q    (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_prev <= 1'b0;
    end else begin
      start_prev <= start_sync;
    end
  end

  assign start_pulse = start_sync & ~start_prev;
  assign quiet = dispatch_drained & (&lanes_idle) & merge_idle;

  // March C-: (w0) up, (r0,w1) up, (r1,w0) up, (r0,w1) down, (r1,w0) down, (r0) up
  assign two_steps = (element != 3'd0) & (element != LAST_ELEMENT);
  assign step_read = (element != 3'd0) & ~second;
  assign step_value = step_read ? (element == 3'd2) | (element == 3'd4) : (element == 3'd1) | (element == 3'd3);
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign element_end = downward ? address == 8'd0 : address == 8'd255;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 4'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_pulse) begin
            state <= DRAIN;
            wait_count <= 4'd0;
          end
        end
        DRAIN: begin
          if (!quiet) begin
            wait_count <= 4'd0;
          end else if (wait_count == QUIET_CYCLES - 4'd1) begin
            state <= SELECT;
            wait_count <= 4'd0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        SELECT: begin
          if (wait_count == SELECT_CYCLES - 4'd1) begin
            state <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        MARCH: begin
          if (two_steps && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= downward ? address - 8'd1 : address + 8'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= FLUSH;
              wait_count <= 4'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end
        FLUSH: begin
          if (wait_count == FLUSH_CYCLES - 4'd1) begin
            state <= RELEASE;
            wait_count <= 4'd0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        RELEASE: begin
          if (wait_count == SELECT_CYCLES - 4'd1) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // commands to the lanes, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= (state == SELECT) | (state == MARCH) | (state == FLUSH);
      bist_men <= state == MARCH;
      bist_wen <= (state == MARCH) & ~step_read;
      bist_ren <= (state == MARCH) & step_read;
      bist_addr <= address;
      bist_data <= step_value;
      bist_cmp <= (state == MARCH) & step_read;
      bist_clear <= (state == SELECT) & (wait_count == 4'd0);
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      passed <= 1'b0;
      fail <= 16'h0000;
    end else begin
      if (state == IDLE && start_pulse) begin
        running <= 1'b1;
        done <= 1'b0;
        passed <= 1'b0;
        fail <= 16'h0000;
      end else if (state == MARCH || state == FLUSH) begin
        fail <= fail | lane_fail;
      end else if (state == RELEASE && wait_count == SELECT_CYCLES - 4'd1) begin
        running <= 1'b0;
        done <= 1'b1;
        passed <= ~(|fail);
      end
    end
  end

  assign drain = running;

endmodule
