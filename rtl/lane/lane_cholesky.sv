module lane_cholesky (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [7:0]   diag_load,
  input  logic [383:0] channel,
  output logic [4:0]   cov_index,
  input  logic [59:0]  cov_data,
  output logic         done,
  output logic         weights_ready,
  output logic [287:0] weights,
  output logic [5:0]   shift,
  output logic [119:0] whitened
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_COLUMN0,
    PHASE_LOWER,
    PHASE_DIAG,
    PHASE_ROW,
    PHASE_FORWARD,
    PHASE_BACKWARD,
    PHASE_SUM,
    PHASE_DRAIN,
    PHASE_SCALE
  } phase_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_LOWER,
    OP_DIAG,
    OP_ROW,
    OP_FORWARD,
    OP_QUOTIENT,
    OP_BACK,
    OP_SUM
  } op_t;

  typedef struct packed {
    op_t        op;
    logic       half;
    logic       first;
    logic       last;
    logic [2:0] dest;
    logic [2:0] index;
  } tag_t;

  typedef enum logic [1:0] {
    A_STORE,
    A_RECIPROCAL,
    A_CHANNEL
  } a_source_t;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_NORM,
    LOAD_ELEMENTS,
    LOAD_CHANNEL
  } load_t;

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

  // covariance entry of the element (row, column)
  function automatic logic [4:0] element_entry(input logic [2:0] row, input logic [2:0] column);
    if (row < 3'd4) begin
      return 5'(row * (row + 1) / 2 + column);
    end else if (column >= 3'd4) begin
      return 5'((row - 4) * (row - 3) / 2 + (column - 4));
    end else begin
      return 5'(10 + 4 * column + (row - 4));
    end
  endfunction

  // slot of a whitened sum (tap, part), away from the narrow slots of column 0
  function automatic logic [4:0] sum_slot(input logic [3:0] index);
    return index < 4'd6 ? 5'(5'd22 + 5'(index)) : 5'(5'd10 + 5'(index));
  endfunction

  // triangle slot of M or L at (row, column), row > column
  function automatic logic [4:0] slot(input logic [2:0] row, input logic [2:0] column);
    return 5'(row * (row - 1) / 2 + column);
  endfunction

  phase_t      phase;
  logic [2:0]  column;
  logic [2:0]  row;
  logic [2:0]  term;
  logic        half;
  logic        quotient_pending;

  tag_t        tag1;
  tag_t        tag2;
  tag_t        tag3;

  logic [35:0] store [28];
  logic [35:0] weight [8];
  logic [19:0] recip_high [4];
  logic [19:0] recip_entry [8];
  logic [15:0] reciprocal [8];
  logic [3:0]  recip_length [8];
  logic [3:0]  divided;
  logic [119:0] coefficients;

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic signed [33:0] product0;
  logic signed [33:0] product1;
  logic signed [17:0] acc_low_re;
  logic signed [17:0] acc_low_im;
  logic signed [33:0] acc_re;
  logic signed [33:0] acc_im;
  logic [5:0]  peak_bits;

  // ports
  for (genvar i = 0; i < 8; i++) begin : g_weights
    assign weights[i * 36 +: 36] = weight[i];
  end

  assign whitened = coefficients;

  // element loader
  load_t       load_state;
  logic [2:0]  load_count;
  logic [2:0]  load_row;
  logic [2:0]  load_column;
  logic        fetch_wait;
  logic [4:0]  norm;
  logic        element_valid;
  logic [15:0] element_re;
  logic [15:0] element_im;
  logic        element_take;
  logic        element_fill;
  logic        initial_write;
  logic [3:0]  channel_select;
  logic [23:0] channel_read;

  logic signed [29:0] cov_re;
  logic signed [29:0] cov_im;
  logic [4:0]         cov_bits;
  logic [4:0]         norm_candidate;
  logic               load_diag;
  logic               load_conj;
  logic signed [30:0] shifted_re;
  logic signed [30:0] shifted_im;
  logic signed [31:0] loaded_re;
  logic [15:0]        value_re;
  logic [15:0]        value_im;

  assign cov_re = signed'(cov_data[29:0]);
  assign cov_im = signed'(cov_data[59:30]);

  always_comb begin
    cov_bits = 5'd0;
    for (int b = 0; b < 30; b++) begin
      if (cov_re[b]) begin
        cov_bits = 5'(b + 1);
      end
    end
  end

  assign norm_candidate = cov_bits > 5'd14 ? cov_bits - 5'd14 : 5'd0;
  assign load_diag = load_row == load_column;
  assign load_conj = load_row >= 3'd4 && load_column < 3'd4;
  assign shifted_re = 31'(cov_re) >>> norm;
  assign shifted_im = (load_conj ? -31'(cov_im) : 31'(cov_im)) >>> norm;
  assign loaded_re = 32'(shifted_re) + (load_diag ? {24'd0, diag_load} : 32'd0);
  assign value_re = saturate16(40'(loaded_re));
  assign value_im = load_diag ? 16'd0 : saturate16(40'(shifted_im));
  // after the elements the buffer carries g[1..7], the first values of the forward pass
  assign element_fill = (load_state == LOAD_ELEMENTS && !fetch_wait && (!element_valid || element_take))
                      || (load_state == LOAD_CHANNEL && load_row != 3'd0 && (!element_valid || element_take));
  assign initial_write = load_state == LOAD_CHANNEL && load_row == 3'd0 && phase == PHASE_DIAG && column == 3'd7 && term != 3'd0;

  // weight 7 is free until the forward pass, so it holds the next element
  assign element_re = weight[7][15:0];
  assign element_im = weight[7][33:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_count <= '0;
      load_row <= '0;
      load_column <= '0;
      fetch_wait <= 1'b0;
      norm <= '0;
      cov_index <= '0;
      element_valid <= 1'b0;
    end else if (start) begin
      load_state <= LOAD_NORM;
      load_count <= '0;
      load_row <= '0;
      load_column <= '0;
      fetch_wait <= 1'b1;
      norm <= '0;
      cov_index <= '0;
      element_valid <= 1'b0;
    end else begin
      if (element_take) begin
        element_valid <= 1'b0;
      end
      if (load_state == LOAD_NORM) begin
        // diagonals 0, 2, 5 and 9 are read on successive cycles, then element (0, 0)
        load_count <= load_count + 3'd1;
        fetch_wait <= 1'b0;
        // a negative diagonal never comes from the store, so it is left out of the maximum
        if (load_count != 3'd0 && !cov_re[29] && norm_candidate > norm) begin
          norm <= norm_candidate;
        end
        case (load_count)
          3'd0: cov_index <= 5'd2;
          3'd1: cov_index <= 5'd5;
          3'd2: cov_index <= 5'd9;
          3'd3: cov_index <= 5'd0;
          default: cov_index <= element_entry(3'd1, 3'd0);
        endcase
        if (load_count == 3'd4) begin
          load_state <= LOAD_ELEMENTS;
        end
      end else if (load_state == LOAD_ELEMENTS) begin
        fetch_wait <= 1'b0;
        if (element_fill && load_column == 3'd0) begin
          // column 0 is taken a word a cycle, so its reads run one element ahead
          element_valid <= 1'b1;
          load_row <= load_row + 3'd1;
          if (load_row == 3'd7) begin
            load_column <= 3'd1;
            load_row <= 3'd1;
          end else if (load_row == 3'd6) begin
            cov_index <= element_entry(3'd1, 3'd1);
          end else begin
            cov_index <= element_entry(load_row + 3'd2, 3'd0);
          end
        end else if (element_fill) begin
          element_valid <= 1'b1;
          fetch_wait <= 1'b1;
          if (load_row == 3'd7) begin
            if (load_column == 3'd7) begin
              load_state <= LOAD_CHANNEL;
            end
            load_column <= load_column + 3'd1;
            load_row <= load_column + 3'd1;
            cov_index <= element_entry(load_column + 3'd1, load_column + 3'd1);
          end else begin
            load_row <= load_row + 3'd1;
            cov_index <= element_entry(load_row + 3'd1, load_column);
          end
        end
      end else if (load_state == LOAD_CHANNEL) begin
        if (element_fill) begin
          element_valid <= 1'b1;
        end
        if (element_fill || initial_write) begin
          load_row <= load_row + 3'd1;
          if (load_row == 3'd7) begin
            load_state <= LOAD_IDLE;
          end
        end
      end
    end
  end

  // issue
  tag_t        issue;
  logic        stall;
  logic        operand_load;
  a_source_t   a_source;
  logic [4:0]  read_slot;
  logic        b_reciprocal;
  logic [2:0]  b_index;
  logic [2:0]  recip_index;
  logic        column_write;
  logic [7:0]  weight_pending;
  logic        first_pending;
  logic        divide_start;
  logic        divide_step;
  logic        divider_active;
  logic        divide_done;
  logic [3:0]  divide_count;
  logic [14:0] divide_mantissa;
  logic [14:0] divide_remainder;
  logic [3:0]  divide_count_next;
  logic [14:0] divide_mantissa_next;
  logic [14:0] divide_remainder_next;
  logic        divide_first;
  logic [2:0]  divide_bits;
  logic [3:0]  divide_length;

  phase_t      phase_next;
  logic [2:0]  column_next;
  logic [2:0]  row_next;
  logic [2:0]  term_next;
  logic        half_next;
  logic        quotient_pending_next;

  function automatic logic writes_weight(input tag_t tag);
    return tag.last && (tag.op == OP_QUOTIENT || ((tag.op == OP_FORWARD || tag.op == OP_BACK) && tag.half));
  endfunction

  for (genvar i = 0; i < 8; i++) begin : g_pending
    assign weight_pending[i] = ((tag1.op == OP_LOWER || writes_weight(tag1)) && tag1.dest == 3'(i))
                             || (writes_weight(tag2) && tag2.dest == 3'(i));
  end

  // a first operation takes its element at its last accumulate, and the next one may issue
  // while the buffer still holds that element, because the loader refills it as it is taken
  assign first_pending = ((tag1.first && (tag1.op == OP_DIAG || tag1.op == OP_ROW || tag1.op == OP_FORWARD))
                        || (tag2.first && (tag2.op == OP_ROW || tag2.op == OP_FORWARD) && !tag2.half))
                       && load_state != LOAD_ELEMENTS && load_state != LOAD_CHANNEL;

  always_comb begin
    issue = '0;
    stall = 1'b0;
    operand_load = 1'b0;
    a_source = A_STORE;
    read_slot = '0;
    b_reciprocal = 1'b0;
    b_index = '0;
    recip_index = '0;
    column_write = 1'b0;
    phase_next = phase;
    column_next = column;
    row_next = row;
    term_next = term;
    half_next = half;
    quotient_pending_next = quotient_pending;

    case (phase)
      PHASE_COLUMN0: begin
        // D[0] goes to the divider, the rest of column 0 straight into the triangle
        if (!element_valid) begin
          stall = 1'b1;
        end else begin
          column_write = row != 3'd0;
          b_index = 3'd7;
          row_next = row + 3'd1;
          if (row == 3'd7) begin
            phase_next = PHASE_LOWER;
            column_next = 3'd1;
            term_next = 3'd0;
          end
        end
      end

      PHASE_LOWER: begin
        if (divided <= {1'b0, term}) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_LOWER;
          issue.dest = term;
          issue.index = term;
          operand_load = 1'b1;
          read_slot = slot(column, term);
          b_reciprocal = 1'b1;
          recip_index = term;
          if (term == column - 3'd1) begin
            phase_next = PHASE_DIAG;
            term_next = 3'd0;
          end else begin
            term_next = term + 3'd1;
          end
        end
      end

      PHASE_DIAG: begin
        if (weight_pending[term] || (term == 3'd0 && (!element_valid || first_pending))) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_DIAG;
          issue.first = term == 3'd0;
          issue.last = term == column - 3'd1;
          issue.dest = column;
          issue.index = term;
          operand_load = 1'b1;
          read_slot = slot(column, term);
          b_index = term;
          if (term == column - 3'd1) begin
            term_next = 3'd0;
            if (column == 3'd7) begin
              phase_next = PHASE_FORWARD;
              row_next = 3'd1;
              half_next = 1'b0;
            end else begin
              phase_next = PHASE_ROW;
              row_next = column + 3'd1;
              half_next = 1'b0;
            end
          end else begin
            term_next = term + 3'd1;
          end
        end
      end

      PHASE_ROW: begin
        if (!half && term == 3'd0 && (!element_valid || first_pending)) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_ROW;
          issue.half = half;
          issue.first = term == 3'd0;
          issue.last = term == column - 3'd1;
          issue.dest = row;
          issue.index = column;
          operand_load = !half;
          read_slot = slot(row, term);
          b_index = term;
          half_next = !half;
          if (half) begin
            if (term == column - 3'd1) begin
              term_next = 3'd0;
              if (row == 3'd7) begin
                phase_next = PHASE_LOWER;
                column_next = column + 3'd1;
              end else begin
                row_next = row + 3'd1;
              end
            end else begin
              term_next = term + 3'd1;
            end
          end
        end
      end

      PHASE_FORWARD: begin
        if (!half && (weight_pending[term] || (term == 3'd0 && (!element_valid || first_pending)))) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_FORWARD;
          issue.half = half;
          issue.first = term == 3'd0;
          issue.last = term == row - 3'd1;
          issue.dest = row;
          operand_load = !half;
          read_slot = slot(row, term);
          b_index = term;
          half_next = !half;
          if (half) begin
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
      end

      PHASE_BACKWARD: begin
        if (quotient_pending) begin
          if (divided <= {1'b0, row} || weight_pending[row]) begin
            stall = 1'b1;
          end else begin
            issue.op = OP_QUOTIENT;
            issue.first = 1'b1;
            issue.last = row == 3'd7;
            issue.dest = row;
            issue.index = row;
            operand_load = 1'b1;
            a_source = A_RECIPROCAL;
            recip_index = row;
            b_index = row;
            quotient_pending_next = 1'b0;
            term_next = row + 3'd1;
            half_next = 1'b0;
            if (row == 3'd7) begin
              row_next = 3'd6;
              quotient_pending_next = 1'b1;
            end
          end
        end else if (!half && weight_pending[term]) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_BACK;
          issue.half = half;
          issue.last = term == 3'd7;
          issue.dest = row;
          operand_load = !half;
          read_slot = slot(term, row);
          b_index = term;
          half_next = !half;
          if (half) begin
            if (term == 3'd7) begin
              if (row == 3'd0) begin
                phase_next = PHASE_SUM;
                column_next = 3'd0;
                term_next = 3'd3;
              end else begin
                row_next = row - 3'd1;
                quotient_pending_next = 1'b1;
              end
            end else begin
              term_next = term + 3'd1;
            end
          end
        end
      end

      // column counts taps and term counts branches, w[0] last
      PHASE_SUM: begin
        if (!half && weight_pending[term]) begin
          stall = 1'b1;
        end else begin
          issue.op = OP_SUM;
          issue.half = half;
          issue.first = term == (column == 3'd0 ? 3'd3 : 3'd7);
          issue.last = term == (column == 3'd4 ? 3'd4 : 3'd0);
          issue.dest = column;
          operand_load = !half;
          a_source = A_CHANNEL;
          b_index = term;
          half_next = !half;
          if (half) begin
            if (issue.last) begin
              if (column == 3'd4) begin
                phase_next = PHASE_DRAIN;
              end else begin
                column_next = column + 3'd1;
                term_next = 3'd7;
              end
            end else begin
              term_next = term - 3'd1;
            end
          end
        end
      end

      PHASE_DRAIN: begin
        if (tag3.op == OP_SUM && tag3.last && tag3.half) begin
          phase_next = PHASE_SCALE;
          term_next = 3'd0;
          half_next = 1'b0;
        end
      end

      // term counts taps and half the part
      PHASE_SCALE: begin
        read_slot = sum_slot({term, half});
        half_next = !half;
        if (half) begin
          term_next = term + 3'd1;
          if (term == 3'd4) begin
            phase_next = PHASE_IDLE;
          end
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
      row <= '0;
      term <= '0;
      half <= 1'b0;
      quotient_pending <= 1'b0;
    end else if (start) begin
      phase <= PHASE_COLUMN0;
      column <= '0;
      row <= '0;
      term <= '0;
      half <= 1'b0;
    end else if (!stall) begin
      phase <= phase_next;
      column <= column_next;
      row <= row_next;
      term <= term_next;
      half <= half_next;
      quotient_pending <= quotient_pending_next;
    end
  end

  // operands
  logic [35:0] store_read;
  logic [35:0] weight_read;
  logic [35:0] lower_value;
  logic [15:0] recip_read;

  assign store_read = read_slot < 5'd28 ? store[read_slot] : 36'd0;
  // a weight written in this cycle is taken from its source
  always_comb begin
    if (tag2.op == OP_LOWER && tag2.dest == b_index) begin
      weight_read = lower_value;
    end else if (writes_weight(tag3) && tag3.dest == b_index) begin
      weight_read = {acc_im[17:0], acc_re[17:0]};
    end else begin
      weight_read = weight[b_index];
    end
  end
  assign recip_read = reciprocal[recip_index];
  assign channel_select = phase == PHASE_SUM ? stacked_entry(term, column) : stacked_entry(load_row, 3'd1);
  assign channel_read = channel[channel_select * 24 +: 24];

  logic operand_clk;
  logic weight_operand_clk;
  logic product_clk;

  // a is also swapped between the halves of an operation, b only loaded
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load || issue.half),
    .test_enable (test_enable),
    .clk_gated   (operand_clk)
  );

  clock_gate u_weight_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .clk_gated   (weight_operand_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
    end else begin
      tag1 <= start ? '0 : issue;
    end
  end

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
      a_im <= '0;
    end else if (!operand_load) begin
      a_re <= a_im;
      a_im <= a_re;
    end else begin
      case (a_source)
        A_RECIPROCAL: begin
          a_re <= signed'({2'b00, recip_read});
          a_im <= signed'({2'b00, recip_read});
        end
        A_CHANNEL: begin
          a_re <= 18'(signed'(channel_read[11:0]));
          a_im <= 18'(signed'(channel_read[23:12]));
        end
        default: begin
          a_re <= signed'(store_read[17:0]);
          a_im <= signed'(store_read[35:18]);
        end
      endcase
    end
  end

  always_ff @(posedge weight_operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_re <= '0;
      b_im <= '0;
    end else if (b_reciprocal) begin
      b_re <= signed'({2'b00, recip_read});
      b_im <= signed'({2'b00, recip_read});
    end else begin
      b_re <= signed'(weight_read[17:0]);
      b_im <= signed'(weight_read[35:18]);
    end
  end

  // two real multipliers, a complex product over two cycles; a product is
  // read only under an operation in tag2, so it loads only behind one in tag1
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tag1.op != OP_NONE),
    .test_enable (test_enable),
    .clk_gated   (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2 <= '0;
    end else begin
      tag2 <= start ? '0 : tag1;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
    end else begin
      product0 <= a_re * b_re;
      product1 <= a_im * b_im;
    end
  end

  // accumulate, one part a cycle
  logic               negate0;
  logic               negate1;
  logic               decompose;
  logic [33:0]        acc_part;
  logic [33:0]        base;
  logic signed [39:0] base_wide;
  logic signed [39:0] total;
  logic [17:0]        reduced;
  logic [3:0]         scale_length;
  logic [17:0]        sum_low;
  logic signed [33:0] quotient0;
  logic signed [33:0] quotient1;

  assign decompose = tag2.op == OP_DIAG || tag2.op == OP_ROW || tag2.op == OP_FORWARD || tag2.op == OP_BACK;
  assign acc_part = tag2.half ? acc_im : acc_re;

  always_comb begin
    if (tag2.first && (tag2.op == OP_DIAG || tag2.op == OP_ROW || tag2.op == OP_FORWARD)) begin
      base = 34'(signed'(tag2.half ? element_im : element_re));
    end else if (tag2.first) begin
      base = '0;
    end else begin
      base = acc_part;
    end
  end

  // base - floor(S / 2^14) = floor((base * 2^14 + 2^14 - 1 - S) / 2^14)
  always_comb begin
    negate0 = tag2.op == OP_BACK && tag2.half;
    negate1 = (tag2.op == OP_ROW && tag2.half) || (tag2.op == OP_FORWARD && !tag2.half) || (tag2.op == OP_SUM && tag2.half);
    if (decompose) begin
      base_wide = {26'(signed'(base[17:0])), 14'h3fff};
      negate0 = !negate0;
      negate1 = !negate1;
    end else begin
      base_wide = 40'(signed'(base));
    end
  end

  assign total = base_wide + (negate0 ? -40'(product0) : 40'(product0)) + (negate1 ? -40'(product1) : 40'(product1));
  assign reduced = saturate18(40'(total >>> 14));
  assign scale_length = recip_length[tag2.index];
  assign quotient0 = product0 >>> scale_length;
  assign quotient1 = product1 >>> scale_length;
  assign lower_value = {18'(signed'(saturate16(40'(quotient1)))), 18'(signed'(saturate16(40'(quotient0))))};

  // the upper parts of the whitened sums are kept in reciprocals 4 and 5, which are dead by then
  assign acc_re = {recip_high[0][15:0], acc_low_re};
  assign acc_im = {recip_high[1][15:0], acc_low_im};
  assign sum_low = total[17:0];

  logic accumulates;
  logic acc_re_clk;
  logic acc_im_clk;

  assign accumulates = decompose || tag2.op == OP_SUM;

  clock_gate u_acc_re_gate (
    .clk         (clk),
    .enable      ((accumulates && !tag2.half) || tag2.op == OP_QUOTIENT),
    .test_enable (test_enable),
    .clk_gated   (acc_re_clk)
  );

  clock_gate u_acc_im_gate (
    .clk         (clk),
    .enable      ((accumulates && tag2.half) || tag2.op == OP_QUOTIENT),
    .test_enable (test_enable),
    .clk_gated   (acc_im_clk)
  );

  always_ff @(posedge acc_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_low_re <= '0;
    end else if (tag2.op == OP_QUOTIENT) begin
      acc_low_re <= saturate18(40'(quotient0));
    end else if (tag2.op == OP_SUM) begin
      acc_low_re <= sum_low;
    end else begin
      acc_low_re <= reduced;
    end
  end

  always_ff @(posedge acc_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_low_im <= '0;
    end else if (tag2.op == OP_QUOTIENT) begin
      acc_low_im <= saturate18(40'(quotient1));
    end else if (tag2.op == OP_SUM) begin
      acc_low_im <= sum_low;
    end else begin
      acc_low_im <= reduced;
    end
  end

  // write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag3 <= '0;
    end else begin
      tag3 <= start ? '0 : tag2;
    end
  end

  logic        store_write;
  logic [4:0]  store_slot;
  logic [35:0] store_data;

  always_comb begin
    store_write = 1'b0;
    store_slot = '0;
    store_data = '0;
    if (column_write) begin
      store_write = 1'b1;
      store_slot = slot(row, 3'd0);
      store_data = weight_read;
    end else if (tag1.op == OP_DIAG) begin
      // M[j][k] is dead once read, so L[j][k] takes its slot from the operand register
      store_write = 1'b1;
      store_slot = slot(tag1.dest, tag1.index);
      store_data = {b_im, b_re};
    end else if (tag3.last && tag3.op == OP_ROW && tag3.half) begin
      store_write = 1'b1;
      store_slot = slot(tag3.dest, tag3.index);
      store_data = {acc_im[17:0], acc_re[17:0]};
    end else if (tag3.last && tag3.op == OP_SUM) begin
      store_write = 1'b1;
      store_slot = sum_slot({tag3.dest, tag3.half});
      store_data = tag3.half ? 36'(signed'(acc_im)) : 36'(signed'(acc_re));
    end
  end

  // column 0 holds elements and then L, both within 16 bits
  for (genvar s = 0; s < 28; s++) begin : g_store
    localparam bit NARROW = s == 0 || s == 1 || s == 3 || s == 6 || s == 10 || s == 15 || s == 21;
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (store_write && store_slot == 5'(s)),
      .test_enable (test_enable),
      .clk_gated   (slot_clk)
    );

    if (NARROW) begin : g_narrow
      logic [15:0] entry_re;
      logic [15:0] entry_im;
      assign store[s] = {{2{entry_im[15]}}, entry_im, {2{entry_re[15]}}, entry_re};
      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_re <= '0;
          entry_im <= '0;
        end else begin
          entry_re <= store_data[15:0];
          entry_im <= store_data[33:18];
        end
      end
    end else begin : g_wide
      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          store[s] <= '0;
        end else begin
          store[s] <= store_data;
        end
      end
    end
  end

  // during the decomposition the weights hold the current row of L
  for (genvar i = 0; i < 8; i++) begin : g_weight
    logic lower_write;
    logic result_write;
    logic weight_clk;

    assign lower_write = tag2.op == OP_LOWER && tag2.dest == 3'(i);
    assign result_write = writes_weight(tag3) && tag3.dest == 3'(i);

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (lower_write || result_write || (i == 0 && initial_write) || (i == 7 && element_fill)),
      .test_enable (test_enable),
      .clk_gated   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[i] <= '0;
      end else if (lower_write) begin
        weight[i] <= lower_value;
      end else if (result_write) begin
        weight[i] <= {acc_im[17:0], acc_re[17:0]};
      end else if (i == 0) begin
        weight[i] <= {18'(signed'(channel_read[23:12])), 18'(signed'(channel_read[11:0]))};
      end else if (load_state == LOAD_CHANNEL) begin
        weight[i] <= {2'b00, 16'(signed'(channel_read[23:12])), 2'b00, 16'(signed'(channel_read[11:0]))};
      end else begin
        weight[i] <= {2'b00, value_im, 2'b00, value_re};
      end
    end
  end

  // element buffer and divider control
  assign element_take = (phase == PHASE_COLUMN0 && element_valid) || (tag2.first && tag2.op == OP_DIAG)
                      || (tag2.first && (tag2.op == OP_ROW || tag2.op == OP_FORWARD) && tag2.half);
  assign divide_start = (phase == PHASE_COLUMN0 && element_valid && row == 3'd0) || (tag3.op == OP_DIAG && tag3.last);

  // reciprocals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divided <= '0;
    end else if (start) begin
      divided <= '0;
    end else if (divide_done) begin
      divided <= divided + 4'd1;
    end
  end

  assign divider_active = phase != PHASE_IDLE && phase != PHASE_SUM && phase != PHASE_DRAIN && phase != PHASE_SCALE;
  assign divide_step = divider_active && divide_count != 4'd0;
  assign divide_done = divider_active && divide_count == 4'd1;

  // the whitened channel is written only at the end, so its register holds the divider
  // state and reciprocals 0 to 3 until then
  for (genvar i = 0; i < 8; i++) begin : g_reciprocal
    if (i < 4) begin : g_low
      assign recip_entry[i] = coefficients[34 + i * 20 +: 20];
    end else begin : g_high
      assign recip_entry[i] = recip_high[i - 4];
    end
    assign reciprocal[i] = recip_entry[i][15:0];
    assign recip_length[i] = recip_entry[i][19:16];
  end

  for (genvar i = 4; i < 8; i++) begin : g_recip_high
    logic sum_write;
    logic recip_clk;

    assign sum_write = i < 6 && tag2.op == OP_SUM && tag2.half == (i == 5);

    clock_gate u_recip_gate (
      .clk         (clk),
      .enable      (((divide_start || divide_step) && divided == 4'(i)) || sum_write),
      .test_enable (test_enable),
      .clk_gated   (recip_clk)
    );

    always_ff @(posedge recip_clk or negedge rst_n) begin
      if (!rst_n) begin
        recip_high[i - 4] <= '0;
      end else if (divide_start && divided == 4'(i)) begin
        recip_high[i - 4] <= {divide_length, 15'd0, divide_first};
      end else if (divide_step && divided == 4'(i)) begin
        recip_high[i - 4][15:0] <= {recip_high[i - 4][12:0], divide_bits};
      end else begin
        recip_high[i - 4][15:0] <= total[33:18];
      end
    end
  end

  assign divide_count = coefficients[3:0];
  assign divide_mantissa = coefficients[18:4];
  assign divide_remainder = coefficients[33:19];

  lane_cholesky_divider u_divider (
    .start         (divide_start),
    .value         (phase == PHASE_COLUMN0 ? 18'(signed'(element_re)) : acc_re[17:0]),
    .count         (divide_count),
    .mantissa      (divide_mantissa),
    .remainder     (divide_remainder),
    .count_next    (divide_count_next),
    .mantissa_next (divide_mantissa_next),
    .remainder_next(divide_remainder_next),
    .first_bit     (divide_first),
    .bits          (divide_bits),
    .length        (divide_length)
  );

  // The weights are final once the whitened sums drain: the prefilter may
  // start then, since the scale is final two cycles later, before its first
  // write. Outside a solve the weights stand too.
  assign weights_ready = phase == PHASE_DRAIN || phase == PHASE_SCALE || phase == PHASE_IDLE;

  // peak, shift and the whitened channel
  logic [33:0]        peak_value;
  logic [33:0]        magnitude;
  logic [5:0]         magnitude_bits;
  logic signed [33:0] scale_value;
  logic signed [41:0] widened;
  logic [4:0]         scale_shift;
  logic [11:0]        scaled;

  assign peak_value = tag3.half ? acc_im : acc_re;
  assign magnitude = peak_value[33] ? 34'(-peak_value) : peak_value;
  assign magnitude_bits = bit_length(magnitude);
  assign scale_value = signed'(store_read[33:0]);
  assign scale_shift = peak_bits < 6'd3 ? 5'd0 : 5'(peak_bits - 6'd3);
  assign shift = 6'(signed'({1'b0, scale_shift}) - 6'sd8);
  assign widened = signed'({scale_value, 8'd0}) >>> scale_shift;
  assign scaled = saturate12(48'(widened));

  logic coefficient_clk;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (start || divider_active || divide_start || divide_step || phase == PHASE_SCALE),
    .test_enable (test_enable),
    .clk_gated   (coefficient_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_bits <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        peak_bits <= '0;
      end else begin
        if (tag3.op == OP_SUM && tag3.last && magnitude_bits > peak_bits) begin
          peak_bits <= magnitude_bits;
        end
        if (phase == PHASE_SCALE) begin
          done <= term == 3'd4 && half;
        end
      end
    end
  end

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= '0;
    end else begin
      if (start) begin
        coefficients[3:0] <= '0;
      end else begin
        if (divider_active) begin
          coefficients[33:0] <= {divide_remainder_next, divide_mantissa_next, divide_count_next};
        end
        for (int i = 0; i < 4; i++) begin
          if (divide_start && divided == 4'(i)) begin
            coefficients[34 + i * 20 +: 20] <= {divide_length, 15'd0, divide_first};
          end else if (divide_step && divided == 4'(i)) begin
            coefficients[34 + i * 20 +: 16] <= {recip_entry[i][12:0], divide_bits};
          end
        end
        // a fixed part-select per slot, because the elaborated netlist writes a variable
        // one as a select from a negative offset, which Verilator reads as zero
        if (phase == PHASE_SCALE) begin
          for (int k = 0; k < 10; k++) begin
            if ({term, half} == 4'(k)) begin
              coefficients[k * 12 +: 12] <= scaled;
            end
          end
        end
      end
    end
  end

  // a first operation may issue before the element it takes is loaded, so the buffer
  // must be refilled in the cycle the element before it is taken
  one_store_write: assert property (@(posedge clk) disable iff (!rst_n)
    tag1.op == OP_DIAG |-> !column_write && !(tag3.last && tag3.half && tag3.op == OP_ROW) && !(tag3.last && tag3.op == OP_SUM));

  first_element: assert property (@(posedge clk) disable iff (!rst_n)
    tag2.first && (tag2.op == OP_DIAG || tag2.op == OP_ROW || tag2.op == OP_FORWARD) |-> element_valid);

endmodule
