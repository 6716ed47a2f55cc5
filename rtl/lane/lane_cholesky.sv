module lane_cholesky (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   diag_load,
  input  logic [383:0] channel,
  output logic [4:0]   cov_index,
  input  logic [59:0]  cov_data,
  output logic         done,
  output logic [287:0] weights,
  output logic [5:0]   shift,
  output logic [119:0] whitened
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DECOMPOSE,
    PHASE_FORWARD,
    PHASE_BACKWARD,
    PHASE_PEAK,
    PHASE_SCALE,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_LOWER,
    OP_DIAG,
    OP_ROW,
    OP_INIT,
    OP_FORWARD,
    OP_QUOTIENT,
    OP_BACK,
    OP_PEAK,
    OP_SCALE
  } op_t;

  typedef struct packed {
    op_t        op;
    logic       first;
    logic       last;
    logic [2:0] dest;
    logic [2:0] sel;
  } tag_t;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_NORM,
    LOAD_ELEMENTS
  } load_t;

  typedef struct packed {
    logic       valid;
    logic       norm;
    logic       diag;
    logic       imag;
    logic       conj;
    logic       column_last;
    logic [2:0] column;
  } load_tag_t;

  typedef enum logic [2:0] {
    A_NONE,
    A_COLUMN,
    A_WEIGHT
  } a_source_t;

  typedef enum logic [2:0] {
    B_NONE,
    B_LOWER_CONJ,
    B_COLUMN,
    B_COLUMN_CONJ,
    B_RECIPROCAL,
    B_CHANNEL_CONJ
  } b_source_t;

  function automatic logic [17:0] saturate18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'h1ffff;
    end else if (value < -40'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7fff;
    end else if (value < -40'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [47:0] value);
    if (value > 48'sd2047) begin
      return 12'h7ff;
    end else if (value < -48'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic [5:0] bit_length(input logic [33:0] value);
    logic [5:0] result;
    result = 6'd0;
    for (int b = 0; b < 34; b++) begin
      if (value[b]) begin
        result = 6'(b + 1);
      end
    end
    return result;
  endfunction

  // channel entry b*4+k of the stacked column (i, k): h[k] on top, h[k-1] below
  function automatic logic [3:0] stacked_entry(input logic [2:0] branch, input logic [2:0] tap);
    if (branch < 3'd4) begin
      return 4'({branch[1:0], tap[1:0]});
    end else begin
      return 4'({branch[1:0], 2'(tap - 3'd1)});
    end
  endfunction

  // covariance entry of the element (row, column) and whether it is the conjugate of R1
  function automatic logic [5:0] element_entry(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] index;
    logic       conj;
    conj = 1'b0;
    if (row < 3'd4) begin
      index = 5'(row * (row + 1) / 2 + column);
    end else if (column >= 3'd4) begin
      index = 5'((row - 4) * (row - 3) / 2 + (column - 4));
    end else begin
      index = 5'(10 + 4 * column + (row - 4));
      conj = 1'b1;
    end
    return {conj, index};
  endfunction

  phase_t      phase;
  logic [2:0]  column;
  logic [2:0]  step;
  logic [2:0]  slot;
  logic        lower_issued;
  logic [2:0]  row;
  logic [2:0]  term;
  logic        quotient_pending;
  logic [2:0]  tap;
  logic [2:0]  branch;

  load_t       load_state;
  logic [1:0]  load_count;
  logic [2:0]  load_column;
  logic [2:0]  load_row;
  logic        load_imag;
  load_tag_t   load_tag1;
  load_tag_t   load_tag2;
  load_tag_t   load_tag3;
  logic signed [30:0] capture;
  logic [4:0]  norm;
  logic [3:0]  loaded_columns;
  logic        diag_free;

  logic [35:0] weight [8];
  logic [7:0][35:0] column_head;
  logic [7:0][2:0]  head_row;
  logic [15:0] reciprocal [8];
  logic [3:0]  recip_length [8];
  logic [3:0]  divided;

  tag_t        tag1;
  tag_t        tag2;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [16:0] b_re;
  logic signed [16:0] b_im;
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic        sum_ready;
  logic        sum_scale;
  logic [2:0]  sum_tap;
  logic        peak_done;
  logic [5:0]  peak_bits;
  logic [11:0] coeff_re [5];
  logic [11:0] coeff_im [5];

  logic        diag_final;
  logic        divide_start;
  logic        divide_done;
  logic [15:0] divide_reciprocal;
  logic [3:0]  divide_length;

  // ports
  for (genvar i = 0; i < 8; i++) begin : g_weights
    assign weights[i * 36 +: 36] = weight[i];
  end

  for (genvar k = 0; k < 5; k++) begin : g_whitened
    assign whitened[k * 24 +: 24] = {coeff_im[k], coeff_re[k]};
  end

  // element loader
  logic        load_issue;
  load_tag_t   load_issue_tag;
  logic [5:0]  load_entry;
  logic        load_diag;

  assign load_diag = load_row == load_column;
  assign load_entry = element_entry(load_row, load_column);

  always_comb begin
    load_issue = 1'b0;
    load_issue_tag = '0;
    if (load_state == LOAD_NORM) begin
      load_issue = 1'b1;
      load_issue_tag.valid = 1'b1;
      load_issue_tag.norm = 1'b1;
    end else if (load_state == LOAD_ELEMENTS) begin
      load_issue = !load_diag || diag_free;
      load_issue_tag.valid = load_issue;
      load_issue_tag.diag = load_diag;
      load_issue_tag.imag = load_imag;
      load_issue_tag.conj = load_entry[5];
      load_issue_tag.column = load_column;
      load_issue_tag.column_last = load_diag ? load_column != 3'd0 : load_imag && load_row == 3'd7 && load_column == 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_count <= '0;
      load_column <= '0;
      load_row <= '0;
      load_imag <= 1'b0;
      cov_index <= '0;
      load_tag1 <= '0;
      load_tag2 <= '0;
      load_tag3 <= '0;
      capture <= '0;
    end else begin
      load_tag1 <= start ? '0 : load_issue_tag;
      load_tag2 <= start ? '0 : load_tag1;
      load_tag3 <= start ? '0 : load_tag2;

      // cov_data ends the store's read mux, so it is captured with no arithmetic
      if (load_tag2.imag) begin
        capture <= 31'(signed'(cov_data[59:30]));
      end else begin
        capture <= 31'(signed'(cov_data[29:0]));
      end

      if (start) begin
        load_state <= LOAD_NORM;
        load_count <= '0;
        load_column <= '0;
        load_row <= '0;
        load_imag <= 1'b0;
      end else if (load_state == LOAD_NORM) begin
        cov_index <= 5'(load_count * (load_count + 3) / 2);
        load_count <= load_count + 2'd1;
        if (load_count == 2'd3) begin
          load_state <= LOAD_ELEMENTS;
        end
      end else if (load_issue) begin
        cov_index <= load_entry[4:0];
        if (!load_diag && !load_imag) begin
          load_imag <= 1'b1;
        end else begin
          load_imag <= 1'b0;
          // column 0 takes its diagonal first, the others last
          if (load_diag && load_column == 3'd7) begin
            load_state <= LOAD_IDLE;
          end else if (load_diag && load_column == 3'd0) begin
            load_row <= 3'd1;
          end else if (load_diag) begin
            load_column <= load_column + 3'd1;
            load_row <= load_column == 3'd6 ? 3'd7 : load_column + 3'd2;
          end else if (load_row != 3'd7) begin
            load_row <= load_row + 3'd1;
          end else if (load_column == 3'd0) begin
            load_column <= 3'd1;
            load_row <= 3'd2;
          end else begin
            load_row <= load_column;
          end
        end
      end
    end
  end

  // element scaling
  logic [4:0]         capture_bits;
  logic [4:0]         norm_candidate;
  logic signed [30:0] element_shifted;
  logic [30:0]        element_lost;
  logic               element_sticky;
  logic signed [31:0] element_addend;
  logic signed [31:0] element_sum;
  logic [17:0]        element_value;

  always_comb begin
    capture_bits = 5'd0;
    for (int b = 0; b < 30; b++) begin
      if (capture[b]) begin
        capture_bits = 5'(b + 1);
      end
    end
  end

  assign norm_candidate = capture_bits > 5'd14 ? capture_bits - 5'd14 : 5'd0;
  assign element_shifted = capture >>> norm;
  assign element_lost = 31'(capture) & ~(31'h7fffffff << norm);
  assign element_sticky = element_lost != 31'd0;

  // the conjugate is negated after the shift: floor(-x / 2^n) = ~floor(x / 2^n) + (no bits lost)
  always_comb begin
    if (load_tag3.diag) begin
      element_addend = {24'd0, diag_load};
    end else if (load_tag3.conj && load_tag3.imag) begin
      element_addend = {31'd0, !element_sticky};
    end else begin
      element_addend = 32'd0;
    end
  end

  assign element_sum = (load_tag3.conj && load_tag3.imag ? ~32'(element_shifted) : 32'(element_shifted)) + element_addend;
  assign element_value = 18'(signed'(saturate16(40'(element_sum))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm <= '0;
      loaded_columns <= '0;
    end else if (start) begin
      norm <= '0;
      loaded_columns <= '0;
    end else begin
      // a negative diagonal never comes from the store, so it is left out of the maximum
      if (load_tag3.valid && load_tag3.norm && !capture[30] && norm_candidate > norm) begin
        norm <= norm_candidate;
      end
      if (load_tag3.valid && load_tag3.column_last) begin
        loaded_columns <= loaded_columns + 4'd1;
      end
    end
  end

  // issue
  tag_t        issue;
  logic        stall;
  a_source_t   a_source;
  logic [2:0]  a_index;
  b_source_t   b_source;
  logic [2:0]  b_index;
  logic [3:0]  b_entry;
  logic [6:0]  use_rotate;
  logic [6:0]  use_lower;
  logic [2:0]  slot_count;
  logic [2:0]  lower_column;
  logic [2:0]  op_column;
  logic [7:0]  weight_pending;

  phase_t      phase_next;
  logic [2:0]  column_next;
  logic [2:0]  step_next;
  logic [2:0]  slot_next;
  logic        lower_issued_next;
  logic [2:0]  row_next;
  logic [2:0]  term_next;
  logic        quotient_pending_next;
  logic [2:0]  tap_next;
  logic [2:0]  branch_next;

  function automatic logic writes_weight(input op_t op);
    return op == OP_LOWER || op == OP_DIAG || op == OP_INIT || op == OP_FORWARD || op == OP_QUOTIENT || op == OP_BACK;
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_pending
    assign weight_pending[i] = (writes_weight(tag1.op) && tag1.dest == 3'(i)) || (writes_weight(tag2.op) && tag2.dest == 3'(i));
  end

  // a step holds its diagonal update and one update a row, padded to two slots
  assign slot_count = (step == 3'd0 || column == 3'd7) ? 3'd2 : 3'(4'd8 - {1'b0, column});
  assign lower_column = step;
  assign op_column = step - 3'd1;

  always_comb begin
    issue = '0;
    stall = 1'b0;
    a_source = A_NONE;
    a_index = '0;
    b_source = B_NONE;
    b_index = '0;
    b_entry = '0;
    use_rotate = '0;
    use_lower = '0;
    phase_next = phase;
    column_next = column;
    step_next = step;
    slot_next = slot;
    lower_issued_next = lower_issued;
    row_next = row;
    term_next = term;
    quotient_pending_next = quotient_pending;
    tap_next = tap;
    branch_next = branch;

    case (phase)
      PHASE_DECOMPOSE: begin
        if (column == 3'd0) begin
          if (loaded_columns != 4'd0) begin
            column_next = 3'd1;
            step_next = 3'd0;
            slot_next = 3'd0;
            lower_issued_next = 1'b0;
          end
        end else if (slot == slot_count - 3'd2 && step < column && !lower_issued) begin
          // L of the next step, three slots ahead of its diagonal update
          if (head_row[lower_column] == column && divided > {1'b0, lower_column} && (step != 3'd0 || loaded_columns > {1'b0, column})) begin
            issue.op = OP_LOWER;
            issue.sel = lower_column;
            a_source = A_COLUMN;
            a_index = lower_column;
            b_source = B_RECIPROCAL;
            b_index = lower_column;
            lower_issued_next = 1'b1;
          end else begin
            stall = 1'b1;
          end
        end else begin
          if (step != 3'd0 && slot == 3'd0) begin
            issue.op = OP_DIAG;
            issue.dest = 3'd1;
            issue.last = step == column;
            a_source = A_COLUMN;
            a_index = op_column;
            b_source = B_LOWER_CONJ;
            use_rotate[op_column] = 1'b1;
            use_lower[op_column] = 1'b1;
          end else if (step != 3'd0 && {1'b0, column} + {1'b0, slot} <= 4'd7) begin
            issue.op = OP_ROW;
            issue.dest = column;
            a_source = A_COLUMN;
            a_index = op_column;
            b_source = B_LOWER_CONJ;
            use_rotate[op_column] = 1'b1;
          end
          if (slot == slot_count - 3'd1) begin
            slot_next = 3'd0;
            lower_issued_next = 1'b0;
            if (step == column) begin
              step_next = 3'd0;
              if (column == 3'd7) begin
                phase_next = PHASE_FORWARD;
                row_next = 3'd0;
                term_next = 3'd0;
              end else begin
                column_next = column + 3'd1;
              end
            end else begin
              step_next = step + 3'd1;
            end
          end else begin
            slot_next = slot + 3'd1;
          end
        end
      end

      PHASE_FORWARD: begin
        if (row == 3'd0) begin
          // z[0] = g[0] once the divider holds the last diagonal
          if (diag_free) begin
            issue.op = OP_INIT;
            issue.first = 1'b1;
            issue.last = 1'b1;
            row_next = 3'd1;
            term_next = 3'd0;
          end else begin
            stall = 1'b1;
          end
        end else if (weight_pending[term] || head_row[term] != row) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_FORWARD;
          issue.dest = row;
          issue.first = term == 3'd0;
          issue.last = term == row - 3'd1;
          a_source = A_WEIGHT;
          a_index = term;
          b_source = B_COLUMN;
          b_index = term;
          use_rotate[term] = 1'b1;
          if (term == row - 3'd1) begin
            term_next = 3'd0;
            if (row == 3'd7) begin
              phase_next = PHASE_BACKWARD;
              quotient_pending_next = 1'b1;
            end else begin
              row_next = row + 3'd1;
            end
          end else begin
            term_next = term + 3'd1;
          end
        end
      end

      PHASE_BACKWARD: begin
        if (quotient_pending) begin
          if (divided <= {1'b0, row} || weight_pending[row]) begin
            stall = 1'b1;
          end else begin
            issue.op = OP_QUOTIENT;
            issue.dest = row;
            issue.sel = row;
            issue.first = 1'b1;
            issue.last = row == 3'd7;
            a_source = A_WEIGHT;
            a_index = row;
            b_source = B_RECIPROCAL;
            b_index = row;
            quotient_pending_next = 1'b0;
            term_next = row + 3'd1;
            if (row == 3'd7) begin
              row_next = 3'd6;
              quotient_pending_next = 1'b1;
            end
          end
        end else if (weight_pending[term] || head_row[row] != term) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_BACK;
          issue.dest = row;
          issue.last = term == 3'd7;
          a_source = A_WEIGHT;
          a_index = term;
          b_source = B_COLUMN_CONJ;
          b_index = row;
          use_rotate[row] = 1'b1;
          if (term == 3'd7) begin
            if (row == 3'd0) begin
              phase_next = PHASE_PEAK;
              tap_next = 3'd0;
              branch_next = 3'd0;
            end else begin
              row_next = row - 3'd1;
              quotient_pending_next = 1'b1;
            end
          end else begin
            term_next = term + 3'd1;
          end
        end
      end

      PHASE_PEAK, PHASE_SCALE: begin
        if (weight_pending[branch]) begin
          stall = 1'b1;
        end else begin
          issue.op = phase == PHASE_PEAK ? OP_PEAK : OP_SCALE;
          issue.sel = tap;
          issue.first = branch == (tap == 3'd4 ? 3'd4 : 3'd0);
          issue.last = branch == (tap == 3'd0 ? 3'd3 : 3'd7);
          a_source = A_WEIGHT;
          a_index = branch;
          b_source = B_CHANNEL_CONJ;
          b_entry = stacked_entry(branch, tap);
          if (issue.last) begin
            if (tap == 3'd4) begin
              phase_next = phase == PHASE_PEAK ? PHASE_SCALE : PHASE_FINISH;
              tap_next = 3'd0;
              branch_next = 3'd0;
            end else begin
              tap_next = tap + 3'd1;
              branch_next = tap == 3'd3 ? 3'd4 : 3'd0;
            end
          end else begin
            branch_next = branch + 3'd1;
          end
        end
      end

      PHASE_FINISH: begin
        if (sum_ready && sum_scale && sum_tap == 3'd4) begin
          phase_next = PHASE_IDLE;
        end
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      column <= '0;
      step <= '0;
      slot <= '0;
      lower_issued <= 1'b0;
      row <= '0;
      term <= '0;
      quotient_pending <= 1'b0;
      tap <= '0;
      branch <= '0;
    end else if (start) begin
      phase <= PHASE_DECOMPOSE;
      column <= '0;
      step <= '0;
      slot <= '0;
      lower_issued <= 1'b0;
    end else if (!stall) begin
      phase <= phase_next;
      column <= column_next;
      step <= step_next;
      slot <= slot_next;
      lower_issued <= lower_issued_next;
      row <= row_next;
      term <= term_next;
      quotient_pending <= quotient_pending_next;
      tap <= tap_next;
      branch <= branch_next;
    end
  end

  // operands
  logic [35:0] a_selected;
  logic [35:0] b_column;
  logic [23:0] b_channel;

  assign b_column = column_head[b_index];
  assign b_channel = channel[b_entry * 24 +: 24];

  always_comb begin
    case (a_source)
      A_COLUMN: a_selected = column_head[a_index];
      A_WEIGHT: a_selected = weight[a_index];
      default:  a_selected = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
    end else begin
      tag1 <= start ? '0 : issue;
      a_re <= a_selected[17:0];
      a_im <= a_selected[35:18];
      case (b_source)
        B_LOWER_CONJ: begin
          b_re <= 17'(signed'(weight[0][17:0]));
          b_im <= -17'(signed'(weight[0][35:18]));
        end
        B_COLUMN: begin
          b_re <= 17'(signed'(b_column[17:0]));
          b_im <= 17'(signed'(b_column[35:18]));
        end
        B_COLUMN_CONJ: begin
          b_re <= 17'(signed'(b_column[17:0]));
          b_im <= -17'(signed'(b_column[35:18]));
        end
        B_RECIPROCAL: begin
          b_re <= signed'({1'b0, reciprocal[b_index]});
          b_im <= '0;
        end
        B_CHANNEL_CONJ: begin
          b_re <= 17'(signed'(b_channel[11:0]));
          b_im <= -17'(signed'(b_channel[23:12]));
        end
        default: begin
          b_re <= '0;
          b_im <= '0;
        end
      endcase
    end
  end

  // complex multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2 <= '0;
      product_re <= '0;
      product_im <= '0;
    end else begin
      tag2 <= start ? '0 : tag1;
      product_re <= a_re * b_re - a_im * b_im;
      product_im <= a_re * b_im + a_im * b_re;
    end
  end

  // accumulate
  logic [3:0]         scale_length;
  logic signed [35:0] scaled_re;
  logic signed [35:0] scaled_im;
  logic [35:0]        base;
  logic [2:0]         base_stacked;
  logic [23:0]        base_channel;
  logic signed [22:0] difference_re;
  logic signed [22:0] difference_im;
  logic [35:0]        update;
  logic               weight_write;
  logic [35:0]        weight_value;
  logic [6:0]         row_rotate;

  assign scale_length = recip_length[tag2.sel];
  assign scaled_re = product_re >>> scale_length;
  assign scaled_im = product_im >>> scale_length;
  assign base_channel = channel[stacked_entry(tag2.dest, 3'd1) * 24 +: 24];

  always_comb begin
    case (tag2.op)
      OP_DIAG: base = weight[1];
      OP_ROW: base = column_head[tag2.dest];
      OP_INIT: base = {18'(signed'(base_channel[23:12])), 18'(signed'(base_channel[11:0]))};
      OP_FORWARD: base = tag2.first ? {18'(signed'(base_channel[23:12])), 18'(signed'(base_channel[11:0]))} : weight[tag2.dest];
      default: base = weight[tag2.dest];
    endcase
  end

  // the initial row value takes no product
  assign difference_re = 23'(signed'(base[17:0])) - (tag2.op == OP_INIT ? 23'sd0 : 23'(signed'(product_re[35:14])));
  assign difference_im = 23'(signed'(base[35:18])) - (tag2.op == OP_INIT ? 23'sd0 : 23'(signed'(product_im[35:14])));
  assign update = {saturate18(40'(difference_im)), saturate18(40'(difference_re))};

  always_comb begin
    weight_write = 1'b0;
    weight_value = update;
    row_rotate = '0;
    diag_final = 1'b0;
    case (tag2.op)
      OP_LOWER: begin
        weight_write = 1'b1;
        weight_value = {18'(signed'(saturate16(40'(scaled_im)))), 18'(signed'(saturate16(40'(scaled_re))))};
      end
      OP_QUOTIENT: begin
        weight_write = 1'b1;
        weight_value = {saturate18(40'(scaled_im)), saturate18(40'(scaled_re))};
      end
      OP_DIAG: begin
        weight_write = 1'b1;
        weight_value = {weight[1][35:18], update[17:0]};
        diag_final = tag2.last;
      end
      OP_INIT, OP_FORWARD, OP_BACK: begin
        weight_write = 1'b1;
      end
      OP_ROW: begin
        row_rotate[tag2.dest] = 1'b1;
      end
      default: begin
      end
    endcase
    if (load_tag3.valid && load_tag3.diag && load_tag3.column == 3'd0) begin
      diag_final = 1'b1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_weight
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[i] <= '0;
      end else if (weight_write && tag2.dest == 3'(i)) begin
        weight[i] <= weight_value;
      end else if (i == 1 && load_tag3.valid && load_tag3.diag) begin
        weight[i] <= {18'd0, element_value};
      end
    end
  end

  // column store: column c holds rows c+1..7 of M, later of L, and turns through its head
  assign column_head[7] = '0;
  assign head_row[7] = '0;

  logic [6:0] idle_rotate;
  logic [6:0] row_busy;

  for (genvar c = 0; c < 7; c++) begin : g_column
    localparam int LENGTH = 7 - c;
    logic [35:0] entry [LENGTH];
    logic        load_write;
    logic        rotate;
    logic [35:0] tail;
    logic [2:0]  target;
    logic [2:0]  head;

    assign column_head[c] = entry[0];
    assign head_row[c] = head;
    assign load_write = load_tag3.valid && !load_tag3.norm && !load_tag3.diag && load_tag3.column == 3'(c);
    assign row_busy[c] = (tag1.op == OP_ROW && tag1.dest == 3'(c)) || (tag2.op == OP_ROW && tag2.dest == 3'(c));

    // between its own steps a column turns to the row that the next column needs
    always_comb begin
      if (step != 3'd0 && 3'(c) < op_column) begin
        target = column == 3'd7 ? 3'(c + 1) : column + 3'd1;
      end else begin
        target = column;
      end
    end

    assign idle_rotate[c] = phase == PHASE_DECOMPOSE && column != 3'd0 && 3'(c) < column && !(step != 3'd0 && 3'(c) == op_column) && !row_busy[c] && head != target;
    assign rotate = (load_write && !load_tag3.imag) || row_rotate[c] || (use_rotate[c] && !stall) || idle_rotate[c];

    always_comb begin
      if (load_write) begin
        tail = {entry[0][35:18], element_value};
      end else if (row_rotate[c]) begin
        tail = update;
      end else if (use_lower[c]) begin
        tail = weight[0];
      end else begin
        tail = entry[0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int n = 0; n < LENGTH; n++) begin
          entry[n] <= '0;
        end
        head <= 3'(c + 1);
      end else if (start) begin
        head <= 3'(c + 1);
      end else if (rotate) begin
        for (int n = 0; n < LENGTH - 1; n++) begin
          entry[n] <= entry[n + 1];
        end
        entry[LENGTH - 1] <= tail;
        head <= head == 3'd7 ? 3'(c + 1) : head + 3'd1;
      end else if (load_write) begin
        entry[LENGTH - 1][35:18] <= element_value;
      end
    end
  end

  // reciprocals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
      diag_free <= 1'b0;
      divided <= '0;
    end else if (start) begin
      divide_start <= 1'b0;
      diag_free <= 1'b1;
      divided <= '0;
    end else begin
      divide_start <= diag_final;
      if (divide_start) begin
        diag_free <= 1'b1;
      end else if (load_issue && load_diag && load_state == LOAD_ELEMENTS) begin
        diag_free <= 1'b0;
      end
      if (divide_done) begin
        divided <= divided + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_reciprocal
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reciprocal[i] <= '0;
        recip_length[i] <= '0;
      end else if (divide_done && divided == 4'(i)) begin
        reciprocal[i] <= divide_reciprocal;
        recip_length[i] <= divide_length;
      end
    end
  end

  lane_cholesky_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .start     (divide_start),
    .value     (weight[1][17:0]),
    .done      (divide_done),
    .reciprocal(divide_reciprocal),
    .length    (divide_length)
  );

  // whitened channel sums, a peak pass and a scaling pass
  logic [33:0]        magnitude_re;
  logic [33:0]        magnitude_im;
  logic [5:0]         bits_re;
  logic [5:0]         bits_im;
  logic [5:0]         bits_larger;
  logic signed [41:0] widened_re;
  logic signed [41:0] widened_im;
  logic [4:0]         scale_shift;
  logic signed [5:0]  shift_value;

  assign magnitude_re = sum_re[33] ? 34'(-sum_re) : sum_re;
  assign magnitude_im = sum_im[33] ? 34'(-sum_im) : sum_im;
  assign bits_re = bit_length(magnitude_re);
  assign bits_im = bit_length(magnitude_im);
  assign bits_larger = bits_re > bits_im ? bits_re : bits_im;
  assign shift_value = signed'(shift);
  assign scale_shift = 5'(shift_value + 6'sd8);
  assign widened_re = signed'({sum_re, 8'd0}) >>> scale_shift;
  assign widened_im = signed'({sum_im, 8'd0}) >>> scale_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
      sum_ready <= 1'b0;
      sum_scale <= 1'b0;
      sum_tap <= '0;
      peak_done <= 1'b0;
      peak_bits <= '0;
      shift <= '0;
      done <= 1'b0;
      for (int k = 0; k < 5; k++) begin
        coeff_re[k] <= '0;
        coeff_im[k] <= '0;
      end
    end else begin
      sum_ready <= 1'b0;
      peak_done <= 1'b0;
      done <= 1'b0;
      if (start) begin
        peak_bits <= '0;
      end else begin
        if (tag2.op == OP_PEAK || tag2.op == OP_SCALE) begin
          sum_re <= (tag2.first ? 34'sd0 : sum_re) + 34'(product_re);
          sum_im <= (tag2.first ? 34'sd0 : sum_im) - 34'(product_im);
          sum_ready <= tag2.last;
          sum_scale <= tag2.op == OP_SCALE;
          sum_tap <= tag2.sel;
        end
        if (sum_ready && !sum_scale) begin
          if (bits_larger > peak_bits) begin
            peak_bits <= bits_larger;
          end
          peak_done <= sum_tap == 3'd4;
        end
        if (peak_done) begin
          shift <= peak_bits < 6'd3 ? 6'h38 : 6'(peak_bits - 6'd11);
        end
        if (sum_ready && sum_scale) begin
          coeff_re[sum_tap] <= saturate12(48'(widened_re));
          coeff_im[sum_tap] <= saturate12(48'(widened_im));
          done <= sum_tap == 3'd4;
        end
      end
    end
  end

endmodule
