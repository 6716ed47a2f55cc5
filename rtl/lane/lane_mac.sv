module lane_mac #(
  parameter int MAC_COUNT = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cov_start,
  input  logic         pre_start,
  input  logic [2:0]   tsc,
  input  logic [2:0]   offset,
  input  logic [383:0] channel,
  input  logic [287:0] weights,
  input  logic [5:0]   shift,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [47:0]  rd_data0,
  input  logic [47:0]  rd_data1,
  output logic         cov_done,
  output logic         pre_issued,
  output logic         pre_done,
  output logic         pf_wen,
  output logic [7:0]   pf_addr,
  output logic [31:0]  pf_data,
  input  logic [4:0]   cov_index,
  output logic [59:0]  cov_data
);

  localparam int ENTRIES = 26;
  localparam int SLOTS = (ENTRIES + MAC_COUNT - 1) / MAC_COUNT;
  localparam int POSITIONS = 22;
  localparam int FIRST_PRODUCT = 4;
  localparam int LAST_PRODUCT = 1247;
  localparam int LAST_SYMBOL = 155;
  localparam logic [7:0] COV_BASE = 8'd61;
  localparam logic [10:0] FIRST_LAST = 11'(FIRST_PRODUCT + MAC_COUNT - 1);
  localparam logic [10:0] LAST = 11'(LAST_PRODUCT);

  typedef enum logic [1:0] {
    IDLE,
    COV_LEAD,
    COV_RUN,
    PRE_RUN
  } state_t;

  function automatic logic [25:0] tsc_bits(input logic [2:0] code);
    case (code)
      3'd0:    tsc_bits = 26'h0970897;
      3'd1:    tsc_bits = 26'h0B778B7;
      3'd2:    tsc_bits = 26'h10EE90E;
      3'd3:    tsc_bits = 26'h11ED11E;
      3'd4:    tsc_bits = 26'h06B906B;
      3'd5:    tsc_bits = 26'h13AC13A;
      3'd6:    tsc_bits = 26'h29F629F;
      default: tsc_bits = 26'h3BC4BBC;
    endcase
  endfunction

  // entry index: 0..9 lag 0 (p, q) with q <= p in row order, 10 + 4p + q lag 1
  function automatic int entry_row(input int entry);
    if (entry >= 10) begin
      return (entry - 10) / 4;
    end
    if (entry >= 6) begin
      return 3;
    end
    if (entry >= 3) begin
      return 2;
    end
    if (entry >= 1) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int entry_column(input int entry);
    if (entry >= 10) begin
      return (entry - 10) % 4;
    end
    return entry - entry_row(entry) * (entry_row(entry) + 1) / 2;
  endfunction

  function automatic bit entry_real(input int entry);
    return entry == 0 || entry == 2 || entry == 5 || entry == 9;
  endfunction

  function automatic int unit_slots(input int unit);
    return (ENTRIES - unit + MAC_COUNT - 1) / MAC_COUNT;
  endfunction

  function automatic int unit_imag_slots(input int unit);
    int count;
    count = 0;
    for (int s = 0; s < unit_slots(unit); s++) begin
      if (!entry_real(s * MAC_COUNT + unit)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int imag_position(input int entry);
    int count;
    count = 0;
    for (int s = 0; s < entry / MAC_COUNT; s++) begin
      if (!entry_real(s * MAC_COUNT + entry % MAC_COUNT)) begin
        count++;
      end
    end
    return count;
  endfunction

  // burst word of flat product g: products 8m..8m+7 form y[m], the first
  // four from word m-1 and the last four from word m
  function automatic logic [7:0] product_word(input logic [8:0] quarter);
    return quarter[8:1] - {7'd0, !quarter[0]};
  endfunction

  state_t state;
  logic [1:0]  lead_count;
  logic [4:0]  slot;
  logic [4:0]  position;
  logic [10:0] request_product;
  logic [10:0] load_product;
  logic [2:0]  cov_pipe;
  logic [2:0]  pre_pipe;
  logic        request;
  logic [7:0]  request_address;
  logic [10:0] request_last;

  assign request_last = request_product + 11'(MAC_COUNT - 1);

  // the prefilter's last burst-memory read is requested in this cycle
  assign pre_issued = state == PRE_RUN && request_product + 11'(MAC_COUNT) > 11'(LAST_PRODUCT);

  // sequencer and burst memory requests
  always_comb begin
    request = 1'b0;
    request_address = '0;
    case (state)
      IDLE: begin
        if (cov_start) begin
          request = 1'b1;
          request_address = COV_BASE + 8'(offset);
        end else if (pre_start) begin
          request = 1'b1;
          request_address = product_word(FIRST_LAST[10:2]);
        end
      end
      COV_LEAD: begin
        if (lead_count == 2'd0) begin
          request = 1'b1;
          request_address = COV_BASE + 8'(offset) + 8'd1;
        end
      end
      COV_RUN: begin
        if (slot == 5'(SLOTS - 4) && position != 5'(POSITIONS)) begin
          request = 1'b1;
          request_address = COV_BASE + 8'(offset) + 8'(position) + 8'd1;
        end
      end
      default: begin
        request = 1'b1;
        if (request_last >= LAST) begin
          request_address = product_word(LAST[10:2]);
        end else begin
          request_address = product_word(request_last[10:2]);
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lead_count <= '0;
      slot <= '0;
      position <= '0;
      request_product <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      cov_pipe <= '0;
      pre_pipe <= '0;
    end else begin
      rd_en <= request;
      rd_addr <= request_address;
      cov_pipe <= {cov_pipe[1:0], request && (state == IDLE ? cov_start : state != PRE_RUN)};
      pre_pipe <= {pre_pipe[1:0], request && (state == IDLE ? !cov_start : state == PRE_RUN)};

      case (state)
        IDLE: begin
          if (cov_start) begin
            state <= COV_LEAD;
            lead_count <= '0;
          end else if (pre_start) begin
            state <= PRE_RUN;
            request_product <= 11'(FIRST_PRODUCT + MAC_COUNT);
          end
        end
        COV_LEAD: begin
          lead_count <= lead_count + 2'd1;
          if (lead_count == 2'd3) begin
            state <= COV_RUN;
            slot <= '0;
            position <= 5'd1;
          end
        end
        COV_RUN: begin
          if (slot == 5'(SLOTS - 1)) begin
            slot <= '0;
            position <= position + 5'd1;
            if (position == 5'(POSITIONS)) begin
              state <= IDLE;
            end
          end else begin
            slot <= slot + 5'd1;
          end
        end
        default: begin
          request_product <= request_product + 11'(MAC_COUNT);
          if (request_product + 11'(MAC_COUNT) > 11'(LAST_PRODUCT)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // residuals of the training part
  logic [4:0]  known_word;
  logic [31:0] training;
  logic [3:0]  negative;
  logic [11:0] known_low [8];
  logic [1:0]  known_high [8];
  logic [23:0] sample [4];
  logic [23:0] residual [4];
  logic [23:0] error_now [4];
  logic [23:0] error_before [4];

  assign sample[0] = rd_data0[23:0];
  assign sample[1] = rd_data0[47:24];
  assign sample[2] = rd_data1[23:0];
  assign sample[3] = rd_data1[47:24];
  // zero padded, so that the index past the last word reads a defined bit
  assign training = 32'(tsc_bits(tsc));

  // symbol k taps back from position nr = word + 3 is training[nr - k],
  // held MSB first, with a set bit for -1
  function automatic logic [3:0] known_signs(input logic [31:0] bits, input logic [4:0] word);
    for (int k = 0; k < 4; k++) begin
      known_signs[k] = bits[5'd22 - word + 5'(k)];
    end
  endfunction

  // the signs of a word are ready the cycle before its read is issued and
  // its known sum the cycle before its data, so only a 12-bit subtraction
  // and the saturation follow the burst memory.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= '0;
      known_word <= '0;
    end else if (state == IDLE && cov_start) begin
      negative <= known_signs(training, 5'd0);
      known_word <= '0;
    end else if (cov_pipe[1]) begin
      negative <= known_signs(training, known_word + 5'd1);
      known_word <= known_word + 5'd1;
    end
  end

  // a known sum K (component c = 2b for re, 2b+1 for im, |K| <= 8192) is
  // kept as its low 12 bits and a class of K >> 12: 0, -1, >= 1 (the
  // residual saturates low) or <= -2 (it saturates high). The sums are
  // read only when a residual is taken, one cycle after cov_pipe[1], and the
  // last read is issued four slots before the covariance ends.
  logic known_clk;
  logic error_clk;

  clock_gate u_known_gate (
    .clk         (clk),
    .enable      (state == COV_LEAD || state == COV_RUN),
    .test_enable (test_enable),
    .clk_gated   (known_clk)
  );

  always_ff @(posedge known_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        known_low[c] <= '0;
        known_high[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic signed [14:0] sum;
        sum = '0;
        for (int k = 0; k < 4; k++) begin
          if (negative[k]) begin
            sum = sum - 15'(signed'(channel[((c / 2) * 4 + k) * 24 + (c % 2) * 12 +: 12]));
          end else begin
            sum = sum + 15'(signed'(channel[((c / 2) * 4 + k) * 24 + (c % 2) * 12 +: 12]));
          end
        end
        known_low[c] <= sum[11:0];
        known_high[c] <= {sum[14:12] != 3'b000 && sum[14:12] != 3'b111, sum[14]};
      end
    end
  end

  // t = x - (K mod 4096) is within -6143..2047; the residual x - K is t for
  // class 0 and t + 4096 for class -1, which share their low 12 bits
  function automatic logic [11:0] residual_part(input logic [11:0] value, input logic [11:0] low,
                                                input logic [1:0] high);
    logic [13:0] t;
    logic        in_range;
    t = 14'(signed'(value)) - {2'b00, low};
    in_range = !t[13] || (t[12] && t[11]);
    if (!high[1] && (in_range ^ high[0])) begin
      return t[11:0];
    end
    return high[0] ? 12'h7FF : 12'h800;
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      residual[b] = {residual_part(sample[b][23:12], known_low[2 * b + 1], known_high[2 * b + 1]),
                     residual_part(sample[b][11:0], known_low[2 * b], known_high[2 * b])};
    end
  end

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (cov_pipe[2]),
    .test_enable (test_enable),
    .clk_gated   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        error_now[b] <= '0;
        error_before[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        error_now[b] <= residual[b];
        error_before[b] <= error_now[b];
      end
    end
  end

  // operand selection, covariance slots and prefilter products
  logic [10:0] last_load_product;
  logic [95:0] word_now;
  logic [95:0] word_before;
  logic [MAC_COUNT-1:0] cov_valid;
  logic [MAC_COUNT-1:0] cov_real;
  logic [MAC_COUNT-1:0] pre_valid;
  logic [MAC_COUNT-1:0] pre_next;
  logic                 pre_complete;
  logic [23:0] a_in [MAC_COUNT];
  logic [35:0] b_in [MAC_COUNT];

  assign word_now = {rd_data1, rd_data0};
  assign last_load_product = (load_product + 11'(MAC_COUNT - 1) > 11'(LAST_PRODUCT))
                           ? 11'(LAST_PRODUCT) : load_product + 11'(MAC_COUNT - 1);

  always_comb begin
    pre_complete = 1'b0;
    for (int u = 0; u < MAC_COUNT; u++) begin
      int entry;
      logic [10:0] g;
      logic [95:0] source;
      logic [23:0] cov_a;
      logic [23:0] cov_b;
      logic [23:0] pre_a;
      logic [35:0] pre_b;
      logic [1:0]  row_index;
      logic [1:0]  column_index;

      entry = int'(slot) * MAC_COUNT + u;
      cov_valid[u] = state == COV_RUN && entry < ENTRIES;
      cov_real[u] = entry_real(entry);
      row_index = 2'(entry_row(entry));
      column_index = 2'(entry_column(entry));
      cov_a = error_now[row_index];
      if (entry >= 10) begin
        cov_b = error_before[column_index];
      end else begin
        cov_b = error_now[column_index];
      end

      g = load_product + 11'(u);
      pre_valid[u] = pre_pipe[2] && g <= 11'(LAST_PRODUCT);
      pre_next[u] = MAC_COUNT == 3 && g[10:3] != load_product[10:3];
      if (pre_valid[u] && g[2:0] == 3'd7) begin
        pre_complete = 1'b1;
      end
      source = (MAC_COUNT == 3 && product_word(g[10:2]) != product_word(last_load_product[10:2])) ? word_before : word_now;
      pre_a = source[g[1:0] * 24 +: 24];
      pre_b = weights[{~g[2], g[1:0]} * 36 +: 36];

      if (pre_pipe[2]) begin
        a_in[u] = pre_a;
        b_in[u] = pre_b;
      end else begin
        a_in[u] = cov_a;
        b_in[u] = {{6{cov_b[23]}}, cov_b[23:12], {6{cov_b[11]}}, cov_b[11:0]};
      end
    end
  end

  // a burst word spans two loads only with three units
  generate
    if (MAC_COUNT == 3) begin : g_word_before
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_before <= '0;
        end else begin
          word_before <= word_now;
        end
      end
    end else begin : g_no_word_before
      assign word_before = '0;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_product <= '0;
    end else if (pre_pipe[2]) begin
      load_product <= load_product + 11'(MAC_COUNT);
    end else if (state == IDLE && pre_start) begin
      load_product <= 11'(FIRST_PRODUCT);
    end
  end

  // controls for the accumulation, two cycles after the load
  logic [MAC_COUNT-1:0] cov_add_1;
  logic [MAC_COUNT-1:0] cov_add_2;
  logic [MAC_COUNT-1:0] cov_real_1;
  logic [MAC_COUNT-1:0] cov_real_2;
  logic                 cov_first_1;
  logic                 cov_first_2;
  logic                 cov_last_1;
  logic                 cov_last_2;
  logic [MAC_COUNT-1:0] pre_valid_1;
  logic [MAC_COUNT-1:0] pre_valid_2;
  logic [MAC_COUNT-1:0] pre_next_1;
  logic [MAC_COUNT-1:0] pre_next_2;
  logic                 pre_complete_1;
  logic                 pre_complete_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_add_1 <= '0;
      cov_add_2 <= '0;
      cov_real_1 <= '0;
      cov_real_2 <= '0;
      cov_first_1 <= 1'b0;
      cov_first_2 <= 1'b0;
      cov_last_1 <= 1'b0;
      cov_last_2 <= 1'b0;
      pre_valid_1 <= '0;
      pre_valid_2 <= '0;
      pre_next_1 <= '0;
      pre_next_2 <= '0;
      pre_complete_1 <= 1'b0;
      pre_complete_2 <= 1'b0;
      cov_done <= 1'b0;
    end else begin
      cov_add_1 <= cov_valid;
      cov_add_2 <= cov_add_1;
      cov_real_1 <= cov_real;
      cov_real_2 <= cov_real_1;
      cov_first_1 <= position == 5'd1;
      cov_first_2 <= cov_first_1;
      cov_last_1 <= state == COV_RUN && position == 5'(POSITIONS) && slot == 5'(SLOTS - 1);
      cov_last_2 <= cov_last_1;
      pre_valid_1 <= pre_valid;
      pre_valid_2 <= pre_valid_1;
      pre_next_1 <= pre_next;
      pre_next_2 <= pre_next_1;
      pre_complete_1 <= pre_complete;
      pre_complete_2 <= pre_complete_1;
      cov_done <= cov_last_2;
    end
  end

  // units and the covariance store
  logic signed [30:0] product_re [MAC_COUNT];
  logic signed [30:0] product_im [MAC_COUNT];
  logic [29:0] entry_re [ENTRIES];
  logic [29:0] entry_im [ENTRIES];

  for (genvar u = 0; u < MAC_COUNT; u++) begin : g_unit
    localparam int UNIT_SLOTS = unit_slots(u);
    localparam int UNIT_IMAG_SLOTS = unit_imag_slots(u);
    logic [UNIT_SLOTS*30-1:0] store_re;
    logic [UNIT_IMAG_SLOTS*30-1:0] store_im;

    lane_mac_unit #(
      .SLOTS(UNIT_SLOTS),
      .IMAG_SLOTS(UNIT_IMAG_SLOTS)
    ) u_unit (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .operand_load(cov_valid[u] || pre_valid[u]),
      .product_load(cov_add_1[u] || pre_valid_1[u]),
      .a_in(a_in[u]),
      .b_in(b_in[u]),
      .cov_add(cov_add_2[u]),
      .cov_first(cov_first_2),
      .cov_real(cov_real_2[u]),
      .product_re(product_re[u]),
      .product_im(product_im[u]),
      .store_re(store_re),
      .store_im(store_im)
    );

    for (genvar s = 0; s < UNIT_SLOTS; s++) begin : g_entry
      localparam int ENTRY = s * MAC_COUNT + u;
      assign entry_re[ENTRY] = store_re[s * 30 +: 30];
      if (entry_real(ENTRY)) begin : g_real
        assign entry_im[ENTRY] = '0;
      end else begin : g_complex
        assign entry_im[ENTRY] = store_im[imag_position(ENTRY) * 30 +: 30];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_data <= '0;
    end else if (cov_index < 5'(ENTRIES)) begin
      cov_data <= {entry_im[cov_index], entry_re[cov_index]};
    end else begin
      cov_data <= '0;
    end
  end

  // prefilter accumulation; a symbol that ends inside a load hands the rest
  // of that load to the next symbol through spill
  logic signed [33:0] acc_re;
  logic signed [33:0] acc_im;
  logic signed [33:0] spill_re;
  logic signed [33:0] spill_im;
  logic signed [33:0] current_re;
  logic signed [33:0] current_im;
  logic signed [33:0] next_re;
  logic signed [33:0] next_im;
  logic               fresh;
  logic               ready;

  always_comb begin
    current_re = fresh ? spill_re : acc_re;
    current_im = fresh ? spill_im : acc_im;
    next_re = '0;
    next_im = '0;
    for (int u = 0; u < MAC_COUNT; u++) begin
      if (pre_valid_2[u] && !pre_next_2[u]) begin
        current_re = current_re + 34'(product_re[u]);
        current_im = current_im + 34'(product_im[u]);
      end
      if (pre_valid_2[u] && pre_next_2[u]) begin
        next_re = next_re + 34'(product_re[u]);
        next_im = next_im + 34'(product_im[u]);
      end
    end
  end

  logic acc_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (|pre_valid_2 && !(state == IDLE && pre_start)),
    .test_enable (test_enable),
    .clk_gated   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= current_re;
      acc_im <= current_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      ready <= 1'b0;
    end else begin
      ready <= 1'b0;
      if (state == IDLE && pre_start) begin
        fresh <= 1'b1;
      end else if (|pre_valid_2) begin
        fresh <= pre_complete_2;
        ready <= pre_complete_2;
      end
    end
  end

  generate
    if (MAC_COUNT == 3) begin : g_spill
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          spill_re <= '0;
          spill_im <= '0;
        end else if (state == IDLE && pre_start) begin
          spill_re <= '0;
          spill_im <= '0;
        end else if (|pre_valid_2 && pre_complete_2) begin
          spill_re <= next_re;
          spill_im <= next_im;
        end
      end
    end else begin : g_no_spill
      assign spill_re = '0;
      assign spill_im = '0;
    end
  endgenerate

  // scaling and saturation into the prefiltered memory
  function automatic logic [15:0] scale16(input logic signed [33:0] value, input logic [4:0] amount);
    logic signed [41:0] shifted;
    shifted = signed'({value, 8'd0}) >>> amount;
    if (shifted > 42'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -42'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [4:0] amount;
  logic [7:0] symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amount <= '0;
    end else begin
      amount <= 5'(shift + 6'd8);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_wen <= 1'b0;
      pf_addr <= '0;
      pf_data <= '0;
      pre_done <= 1'b0;
      symbol <= '0;
    end else begin
      pre_done <= ready && symbol == 8'(LAST_SYMBOL);
      if (ready) begin
        pf_wen <= 1'b1;
        pf_addr <= symbol;
        pf_data <= {scale16(acc_im, amount), scale16(acc_re, amount)};
        symbol <= symbol + 8'd1;
      end else begin
        pf_wen <= 1'b0;
        pf_addr <= '0;
        pf_data <= '0;
        if (state == IDLE && pre_start) begin
          symbol <= '0;
        end
      end
    end
  end

  // the solver's scale may still settle when the prefilter starts; it must
  // be final by the first write and hold until the burst's last. Each
  // check is judged a cycle after it starts, so that a random start has
  // been reset by then.
  shift_held: assert property (@(posedge clk) disable iff (!rst_n)
    symbol <= 8'(LAST_SYMBOL) |=> symbol == 8'd0 || symbol > 8'(LAST_SYMBOL) || $stable(amount));

endmodule
