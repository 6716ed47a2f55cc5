module lane_estimate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [2:0]   tsc,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [47:0]  rd_data0,
  input  logic [47:0]  rd_data1,
  output logic         done,
  output logic [2:0]   offset,
  output logic [383:0] channel
);

  localparam int COMPONENTS = 8;
  localparam logic [4:0] LAST_WORD = 5'd16;
  localparam logic [2:0] LAST_SEARCH = 3'd4;
  localparam logic [2:0] FIRST_TAPS = 3'd5;
  localparam logic [2:0] LAST_TAPS = 3'd6;
  localparam logic [7:0] FIRST_ADDRESS = 8'd63;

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

  // each pass reads 17 training words and correlates two neighbouring lags,
  // lag 2p in bank a (words 0..15) and lag 2p+1 in bank b (words 1..16).
  // passes 0..4 give the ten lag energies, passes 5 and 6 recompute the
  // taps of the chosen window.
  logic [4:0] read_word;
  logic [2:0] read_pass;
  logic       waiting;
  logic [4:0] data_word;
  logic [2:0] data_pass;
  logic [1:0] read_pipe;
  logic [1:0] sign_pipe [3];
  logic       data_valid;

  logic       issue;
  logic [4:0] next_word;
  logic [2:0] next_pass;
  logic [3:0] next_lag;
  logic [31:0] training;

  logic [2:0]  chosen;
  logic        decide;
  logic        compare;
  logic [2:0]  candidate;

  // zero padded, so that any 5-bit index reads a defined bit
  assign training = 32'(tsc_bits(tsc));
  assign data_valid = read_pipe[1];

  // next read request
  always_comb begin
    issue = 1'b0;
    next_word = '0;
    next_pass = read_pass;
    if (start) begin
      issue = 1'b1;
      next_pass = '0;
    end else if (rd_en && read_word != LAST_WORD) begin
      issue = 1'b1;
      next_word = read_word + 5'd1;
    end else if (rd_en && read_pass != LAST_SEARCH && read_pass != LAST_TAPS) begin
      issue = 1'b1;
      next_pass = read_pass + 3'd1;
    end else if (waiting && decide) begin
      issue = 1'b1;
      next_pass = FIRST_TAPS;
    end
    if (next_pass >= FIRST_TAPS) begin
      next_lag = 4'(chosen) + {2'b00, next_pass == LAST_TAPS, 1'b0};
    end else begin
      next_lag = {next_pass, 1'b0};
    end
  end

  // read side, with the training signs of both banks sent along with the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      read_word <= '0;
      read_pass <= '0;
      waiting <= 1'b0;
      read_pipe <= '0;
      for (int i = 0; i < 3; i++) begin
        sign_pipe[i] <= '0;
      end
    end else begin
      rd_en <= issue;
      read_pipe <= {read_pipe[0], rd_en};
      sign_pipe[1] <= sign_pipe[0];
      sign_pipe[2] <= sign_pipe[1];
      if (issue) begin
        rd_addr <= FIRST_ADDRESS + 8'(next_lag) + 8'(next_word);
        read_word <= next_word;
        read_pass <= next_pass;
        sign_pipe[0] <= {training[5'd21 - next_word], training[5'd20 - next_word]};
      end else begin
        rd_addr <= '0;
        sign_pipe[0] <= '0;
      end
      if (start) begin
        waiting <= 1'b0;
      end else if (rd_en && read_word == LAST_WORD && read_pass == LAST_SEARCH) begin
        waiting <= 1'b1;
      end else if (decide) begin
        waiting <= 1'b0;
      end
    end
  end

  // data side position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= '0;
      data_pass <= '0;
      done <= 1'b0;
    end else begin
      done <= data_valid && data_word == LAST_WORD && data_pass == LAST_TAPS;
      if (start) begin
        data_word <= '0;
        data_pass <= '0;
      end else if (data_valid && data_word == LAST_WORD) begin
        data_word <= '0;
        data_pass <= data_pass + 3'd1;
      end else if (data_valid) begin
        data_word <= data_word + 5'd1;
      end
    end
  end

  // correlation banks; sums wrap at 16 bits, which keeps both +32768 and
  // -32768 as 0x8000 with the right magnitude and tap
  logic signed [15:0] bank_a [COMPONENTS];
  logic signed [15:0] bank_b [COMPONENTS];
  logic signed [15:0] sample [COMPONENTS];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sample[c] = 16'(signed'(rd_data0[c * 12 +: 12]));
      sample[c + 4] = 16'(signed'(rd_data1[c * 12 +: 12]));
    end
  end

  logic bank_a_clk;
  logic bank_b_clk;

  clock_gate u_bank_a_gate (
    .clk         (clk),
    .enable      (data_valid && data_word != LAST_WORD),
    .test_enable (test_enable),
    .clk_gated   (bank_a_clk)
  );

  clock_gate u_bank_b_gate (
    .clk         (clk),
    .enable      (data_valid && data_word != 5'd0),
    .test_enable (test_enable),
    .clk_gated   (bank_b_clk)
  );

  always_ff @(posedge bank_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        bank_a[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COMPONENTS; c++) begin
        bank_a[c] <= (data_word == 5'd0 ? 16'sd0 : bank_a[c])
                   + (sample[c] ^ {16{sign_pipe[2][0]}}) + 16'(sign_pipe[2][0]);
      end
    end
  end

  always_ff @(posedge bank_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        bank_b[c] <= '0;
      end
    end else begin
      for (int c = 0; c < COMPONENTS; c++) begin
        bank_b[c] <= (data_word == 5'd1 ? 16'sd0 : bank_b[c])
                   + (sample[c] ^ {16{sign_pipe[2][1]}}) + 16'(sign_pipe[2][1]);
      end
    end
  end

  // lag energies: bank a at its last word, bank b one cycle later; each is
  // kept as two half sums until the next lag arrives, to keep the magnitude
  // sums and the window sum in separate cycles
  logic        energy_a;
  logic        energy_b;
  logic        pending;
  logic [3:0]  lags;
  logic [16:0] half_a [2];
  logic [16:0] half_b [2];
  logic [16:0] half [2];
  logic [17:0] energy [1:3];
  logic [19:0] window;
  logic [19:0] best;

  assign energy_a = data_valid && data_word == LAST_WORD && data_pass <= LAST_SEARCH;

  // every code has both signs in its core, so a lag sum stays within
  // +-32767 and its magnitude within 15 bits
  function automatic logic [16:0] magnitudes(input logic signed [15:0] value [COMPONENTS], input int first);
    magnitudes = '0;
    for (int c = first; c < first + 4; c++) begin
      magnitudes = magnitudes + 17'(value[c][14:0] ^ {15{value[c][15]}}) + 17'(value[c][15]);
    end
  endfunction

  // one sum per bank, so that the bank choice comes after the adders
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_a[h] = magnitudes(bank_a, 4 * h);
      half_b[h] = magnitudes(bank_b, 4 * h);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_b <= 1'b0;
      pending <= 1'b0;
      compare <= 1'b0;
      lags <= '0;
    end else begin
      energy_b <= energy_a;
      pending <= (energy_a || energy_b) && lags >= 4'd3;
      compare <= pending;
      if (start) begin
        lags <= '0;
      end else if (energy_a || energy_b) begin
        lags <= lags + 4'd1;
      end
    end
  end

  logic energy_clk;
  logic window_clk;

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_a || energy_b),
    .test_enable (test_enable),
    .clk_gated   (energy_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (test_enable),
    .clk_gated   (window_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      half[0] <= '0;
      half[1] <= '0;
      for (int i = 1; i < 4; i++) begin
        energy[i] <= '0;
      end
    end else begin
      half[0] <= energy_b ? half_b[0] : half_a[0];
      half[1] <= energy_b ? half_b[1] : half_a[1];
      energy[1] <= 18'(half[0]) + 18'(half[1]);
      energy[2] <= energy[1];
      energy[3] <= energy[2];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= 20'(half[0]) + 20'(half[1]) + 20'(energy[1]) + 20'(energy[2]) + 20'(energy[3]);
    end
  end

  // first maximum wins; the last comparison also starts the tap passes
  assign chosen = (compare && (candidate == 3'd0 || window > best)) ? candidate : offset;
  assign decide = compare && candidate == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
      best <= '0;
      offset <= '0;
    end else begin
      if (start) begin
        candidate <= '0;
      end else if (compare) begin
        candidate <= candidate + 3'd1;
      end
      if (compare && (candidate == 3'd0 || window > best)) begin
        best <= window;
        offset <= candidate;
      end
    end
  end

  // taps 0 and 1 from pass 5, taps 2 and 3 stay in the banks after pass 6
  logic [11:0] tap_re [4][2];
  logic [11:0] tap_im [4][2];

  logic tap_clk;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (data_valid && data_word == 5'd0 && data_pass == LAST_TAPS),
    .test_enable (test_enable),
    .clk_gated   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 2; k++) begin
          tap_re[b][k] <= '0;
          tap_im[b][k] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        tap_re[b][0] <= bank_a[2 * b][15:4];
        tap_im[b][0] <= bank_a[2 * b + 1][15:4];
        tap_re[b][1] <= bank_b[2 * b][15:4];
        tap_im[b][1] <= bank_b[2 * b + 1][15:4];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      channel[(b * 4) * 24 +: 24] = {tap_im[b][0], tap_re[b][0]};
      channel[(b * 4 + 1) * 24 +: 24] = {tap_im[b][1], tap_re[b][1]};
      channel[(b * 4 + 2) * 24 +: 24] = {bank_a[2 * b + 1][15:4], bank_a[2 * b][15:4]};
      channel[(b * 4 + 3) * 24 +: 24] = {bank_b[2 * b + 1][15:4], bank_b[2 * b][15:4]};
    end
  end

endmodule
