module stirc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        core_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_passed,
  input  logic [15:0] bist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h15C1C001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic        start_q;
  logic        status_rst_n;
  logic        done_sync;
  logic [16:0] flags_q;
  logic        tdo_q;
  logic        tdo_en_q;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // BIST status from the core
  // A core reset clears the synchronized done with the core's status. The
  // flags are copied until done is seen and held from then on, so a capture
  // shows one run's flags or none. The start pulse clears the synchronized
  // done as well, because TCK may stop for the whole run and would otherwise
  // never see done fall; the core clears its status a few clk cycles after
  // the pulse rises, before the synchronizer samples again.
  assign status_rst_n = trst_n & core_rst_n;

  sync_bit_clear u_done_sync (
    .clk  (tck),
    .rst_n(status_rst_n),
    .clear(start_q),
    .d    (bist_done),
    .q    (done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      flags_q <= '0;
    end else if (!done_sync) begin
      flags_q <= {bist_passed, bist_fail};
    end
  end

  // data registers share one shift register, which is as long as the
  // selected register and shifts in at its top bit
  always_comb begin
    dr_next = {1'b0, dr_shift[31:1]};
    case (ir)
      IR_IDCODE:      dr_next[31] = tdi;
      IR_BIST_STATUS: dr_next[17] = tdi;
      default:        dr_next[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= IDCODE_VALUE;
        IR_BIST_STATUS: dr_shift <= {14'd0, done_sync, flags_q & {17{done_sync}}};
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_next;
    end
  end

  // The start is a pulse of one TCK period (longer if TCK stops) rather than
  // a toggle, because a TAP reset would turn a toggle into a false start. It
  // is cleared by the core reset and not by the TAP reset, which would cut
  // short a start that the core is still taking.
  always_ff @(posedge tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= (state == UPDATE_DR) & (ir == IR_BIST_START) & dr_shift[0];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en_q <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;
  assign bist_start = start_q;

endmodule
