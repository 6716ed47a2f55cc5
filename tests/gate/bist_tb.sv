`timescale 1ns/1ps

module bist_tb;

  localparam int STEPS = 64;
  localparam int OP_RESET = 1;
  localparam int OP_IR = 2;
  localparam int OP_DR = 3;
  localparam int OP_LENGTH = 4;
  localparam int OP_POLL = 5;
  localparam int OP_EXPECT = 6;
  localparam int RESET_CYCLES = 10;

  // ports: the test pins as the pin list sets them in this mode, every other input idle

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic scan_en;
  logic scan_mode;
  logic [47:0] scan_in;

  `include "idle_dut.svh"

  `include "pins.svh"

  // clocks, with odd phases so that no two edges meet

  real clk_ns;
  real ring_ns;
  real tck_ns;

  initial begin
    clk_ns = pin_clock("clk");
    ring_ns = pin_clock("ring_clk");
    tck_ns = pin_clock("jtag_tck");
    scan_en = pin_level("scan_en");
    scan_mode = pin_level("scan_mode");
    scan_in = {48{pin_level("scan_in")}};
    pin_role("rst_n", "reset");
    pin_role("ring_rst_n", "reset");
    pin_role("jtag_trst_n", "reset");
    pin_role("jtag_tms", "data");
    pin_role("jtag_tdi", "data");
    fork
      begin
        #1.3;
        forever #(clk_ns / 2.0) clk = ~clk;
      end
      begin
        #11.7;
        forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #37.3;
        forever #(tck_ns / 2.0) jtag_tck = ~jtag_tck;
      end
    join_none
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // TAP access

  int errors = 0;
  int first_shift = -1;
  int last_sample = -1;
  bit marking = 1'b0;

  task automatic fail(string text);
    $display("BIST FAIL: %s", text);
    errors = errors + 1;
  endtask

  task automatic tap_clock(logic tms, logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // from Run-Test/Idle through a shift of length bits back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [63:0] data, output logic [63:0] read);
    logic tdo;
    read = '0;
    tap_clock(1'b1, 1'b0, tdo);
    if (instruction)
      tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data[i], tdo);
      if (i == 0 && instruction && marking && first_shift < 0)
        first_shift = cycle;
      if (jtag_tdo_en !== 1'b1)
        fail($sformatf("jtag_tdo_en is %b in a shift state", jtag_tdo_en));
      read[i] = tdo;
    end
    if (!instruction)
      last_sample = cycle;
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  function automatic logic [63:0] low_bits(int length);
    return length >= 64 ? '1 : (64'd1 << length) - 1;
  endfunction

  // steps from the BIST definition: op, flags, length, code, limit, value, expected value, mask

  logic [255:0] steps [STEPS];

  initial begin
    string path;
    logic [63:0] read;
    logic [63:0] last;
    int op;
    int length;
    int polls;
    if (!$value$plusargs("steps=%s", path)) begin
      $display("BIST FAIL: no +steps=FILE");
      $finish;
    end
    $readmemh(path, steps);
    #0.1;
    last = '0;
    for (int n = 0; n < STEPS && !$isunknown(steps[n]) && steps[n][255:248] != 0; n++) begin
      op = steps[n][255:248];
      marking = steps[n][240];
      length = steps[n][239:224];
      case (op)
        OP_RESET: begin
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          jtag_trst_n = 1'b0;
          jtag_tms = 1'b1;
          repeat (RESET_CYCLES)
            @(posedge clk);
          #(clk_ns / 4.0);
          rst_n = 1'b1;
          ring_rst_n = 1'b1;
          @(posedge jtag_tck);
          #5.0;
          jtag_trst_n = 1'b1;
          repeat (5)
            tap_clock(1'b1, 1'b0, read[0]);
          tap_clock(1'b0, 1'b0, read[0]);
          $display("STEP %0d reset at cycle %0d", n, cycle);
        end
        OP_IR: begin
          tap_scan(1'b1, length, 64'(steps[n][223:208]), read);
          $display("STEP %0d instruction %h, Capture-IR shifted out %h", n, steps[n][223:208], read & low_bits(length));
          if ((read & low_bits(length)) !== steps[n][127:64])
            fail($sformatf("step %0d: Capture-IR shifted out %h, expected %h", n, read & low_bits(length), steps[n][127:64]));
        end
        OP_DR: begin
          tap_scan(1'b0, length, steps[n][191:128], read);
          $display("STEP %0d data %h shifted into %0d bits", n, steps[n][191:128], length);
        end
        OP_LENGTH: begin
          // shift ones through the register: its capture value comes out first, then the ones after exactly length bits
          tap_scan(1'b1, steps[n][207:192], 64'(steps[n][223:208]), read);
          tap_scan(1'b0, 64, '1, read);
          $display("STEP %0d instruction %h: register reads %h", n, steps[n][223:208], read);
          if ((read & low_bits(length)) !== steps[n][127:64] || (read | low_bits(length)) !== '1)
            fail($sformatf("step %0d: instruction %h reads %h, expected %0d bits of %h, then ones",
                           n, steps[n][223:208], read, length, steps[n][127:64]));
        end
        OP_POLL: begin
          polls = 0;
          do begin
            tap_scan(1'b0, length, '0, read);
            polls = polls + 1;
          end while ((read & steps[n][63:0]) === 64'd0 && polls < steps[n][207:192]);
          $display("STEP %0d %0d reads, the last %h at cycle %0d", n, polls, read & low_bits(length), cycle);
          if ((read & steps[n][63:0]) === 64'd0)
            fail($sformatf("step %0d: not done after %0d reads", n, polls));
          last = read & low_bits(length);
        end
        OP_EXPECT: begin
          $display("BIST status %h", last);
          if ((last & steps[n][63:0]) !== steps[n][127:64])
            fail($sformatf("step %0d: status %h, expected %h", n, last, steps[n][127:64]));
        end
        default: begin
          fail($sformatf("step %0d: no operation %0d", n, op));
        end
      endcase
      if (errors != 0)
        break;
    end
    if (first_shift >= 0 && last_sample >= first_shift)
      $display("FIGURE bist_cycles %0d", last_sample - first_shift);
    if (errors == 0)
      $display("BIST PASS");
    $finish;
  end

  initial begin
    #20_000_000.0;
    $display("BIST FAIL: watchdog");
    $finish;
  end

endmodule
