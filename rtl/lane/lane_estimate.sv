module lane_estimate (
  input  logic         clk,
  input  logic         rst_n,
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

  localparam int LAGS = 10;
  localparam int COMPONENTS = 8;
  localparam int WORDS = 25;
  localparam int ENERGY_STEPS = 12;
  localparam logic [7:0] FIRST_ADDRESS = 8'd63;

  typedef enum logic [1:0] {
    IDLE,
    ACCUMULATE,
    ENERGY,
    ALIGN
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

  state_t state;
  logic [4:0] read_count;
  logic [1:0] read_pipe;
  logic [4:0] word;
  logic [3:0] step;
  logic [2:0] align_count;

  logic signed [15:0] acc [LAGS][COMPONENTS];
  logic signed [15:0] sample [COMPONENTS];
  logic signed [15:0] negated [COMPONENTS];
  logic [15:0] core;

  logic [15:0] magnitude [COMPONENTS];
  logic [18:0] lag_energy;
  logic [18:0] energy [4];
  logic [20:0] window;
  logic [2:0]  window_offset;
  logic [20:0] best;

  logic data_valid;
  logic rotate;

  // training core, bit set for a symbol of -1
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      core[i] = tsc_bits(tsc)[20 - i];
    end
  end

  // sample components, branch b real at 2b and imaginary at 2b+1
  always_comb begin
    sample[0] = 16'(signed'(rd_data0[11:0]));
    sample[1] = 16'(signed'(rd_data0[23:12]));
    sample[2] = 16'(signed'(rd_data0[35:24]));
    sample[3] = 16'(signed'(rd_data0[47:36]));
    sample[4] = 16'(signed'(rd_data1[11:0]));
    sample[5] = 16'(signed'(rd_data1[23:12]));
    sample[6] = 16'(signed'(rd_data1[35:24]));
    sample[7] = 16'(signed'(rd_data1[47:36]));
    for (int c = 0; c < COMPONENTS; c++) begin
      negated[c] = -sample[c];
    end
  end

  assign data_valid = read_pipe[1];
  assign rotate = (state == ENERGY && step < 4'd10) || (state == ALIGN && align_count != offset);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_count <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      read_pipe <= '0;
      word <= '0;
      step <= '0;
      align_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      read_pipe <= {read_pipe[0], rd_en};

      if (state == ACCUMULATE && read_count != WORDS[4:0]) begin
        rd_en <= 1'b1;
        rd_addr <= FIRST_ADDRESS + 8'(read_count);
        read_count <= read_count + 5'd1;
      end else begin
        rd_en <= 1'b0;
        rd_addr <= '0;
      end

      if (data_valid) begin
        word <= word + 5'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCUMULATE;
            read_count <= '0;
            word <= '0;
          end
        end
        ACCUMULATE: begin
          if (data_valid && word == 5'(WORDS - 1)) begin
            state <= ENERGY;
            step <= '0;
          end
        end
        ENERGY: begin
          step <= step + 4'd1;
          if (step == 4'(ENERGY_STEPS - 1)) begin
            state <= ALIGN;
            align_count <= '0;
          end
        end
        default: begin
          if (align_count == offset) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            align_count <= align_count + 3'd1;
          end
        end
      endcase
    end
  end

  // lag accumulators; the energy and align phases rotate them towards lag 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          acc[lag][c] <= '0;
        end
      end
    end else if (rotate) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        for (int c = 0; c < COMPONENTS; c++) begin
          acc[lag][c] <= acc[(lag + 1) % LAGS][c];
        end
      end
    end else if (data_valid) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        if (word >= 5'(lag) && word <= 5'(lag + 15)) begin
          for (int c = 0; c < COMPONENTS; c++) begin
            acc[lag][c] <= (word == 5'(lag) ? 16'sd0 : acc[lag][c])
                         + (core[4'(word - 5'(lag))] ? negated[c] : sample[c]);
          end
        end
      end
    end
  end

  // energy of the lag at position 0
  always_comb begin
    lag_energy = '0;
    for (int c = 0; c < COMPONENTS; c++) begin
      magnitude[c] = acc[0][c][15] ? 16'(-acc[0][c]) : 16'(acc[0][c]);
      lag_energy = lag_energy + {3'b000, magnitude[c]};
    end
  end

  // four-lag windows, first maximum wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        energy[i] <= '0;
      end
      window <= '0;
      window_offset <= '0;
      best <= '0;
      offset <= '0;
    end else if (state == ENERGY) begin
      energy[0] <= lag_energy;
      for (int i = 1; i < 4; i++) begin
        energy[i] <= energy[i - 1];
      end
      window <= 21'(energy[0]) + 21'(energy[1]) + 21'(energy[2]) + 21'(energy[3]);
      window_offset <= 3'(step - 4'd4);
      if (step >= 4'd5 && (window_offset == 3'd0 || window > best)) begin
        best <= window;
        offset <= window_offset;
      end
    end
  end

  // channel taps, lag offset+k sits at position k after alignment
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        channel[(b * 4 + k) * 24 +: 24] = {acc[k][2 * b + 1][15:4], acc[k][2 * b][15:4]};
      end
    end
  end

endmodule
