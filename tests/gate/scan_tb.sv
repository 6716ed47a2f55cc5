`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 48;
  localparam int DEPTH = 4096;

  // shift mode, with the test pins as the pin list gives them

  logic clk = 1'b0;
  logic ring_clk;
  logic jtag_tck = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic jtag_trst_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in = '0;
  logic tdo_en_expected;

  `include "pins.svh"

  real clk_ns;
  real tck_ns;

  initial begin
    clk_ns = pin_clock("clk");
    tck_ns = pin_clock("jtag_tck");
    rst_n = pin_level("rst_n");
    ring_clk = pin_level("ring_clk");
    ring_rst_n = pin_level("ring_rst_n");
    jtag_trst_n = pin_level("jtag_trst_n");
    jtag_tms = pin_level("jtag_tms");
    jtag_tdi = pin_level("jtag_tdi");
    scan_en = pin_level("scan_en");
    scan_mode = pin_level("scan_mode");
    tdo_en_expected = pin_level("jtag_tdo_en");
    pin_role("scan_in", "data");
    pin_role("scan_out", "data");
    fork
      begin
        #3.1;
        forever #(clk_ns / 2.0) clk = ~clk;
      end
      begin
        #37.3;
        forever #(tck_ns / 2.0) jtag_tck = ~jtag_tck;
      end
    join_none
  end

  `include "idle_dut.svh"

  // expected length of each chain, in flops, from the chain definitions

  logic [15:0] lengths [CHAINS];
  logic [CHAINS-1:0] history [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int order_checked [CHAINS];
  int order_misses [CHAINS];
  int tdo_en_misses = 0;
  logic [31:0] random_state = 32'h1D87_2C43;

  // each flop and latch against the bit that its place in the chain definitions gives it
  function automatic void probe(int chain, int position, logic value, int p);
    if (p < position)
      return;
    order_checked[chain] = order_checked[chain] + 1;
    if (value !== history[p - position + 1][chain]) begin
      if (order_misses[chain] == 0)
        $display("SCAN MISS chain %0d: place %0d holds %b after shift %0d, expected %b",
                 chain, position, value, p, history[p - position + 1][chain]);
      order_misses[chain] = order_misses[chain] + 1;
    end
  endfunction

  `include "scan_order.svh"

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  initial begin
    string path;
    int longest;
    int shifts;
    int errors;
    int window;
    int shortest;
    int found;
    int order_window;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL: no +lengths=FILE");
      $finish;
    end
    if (!$value$plusargs("window=%d", window))
      window = 512;
    if (!$value$plusargs("order_window=%d", order_window))
      order_window = 16;
    $readmemh(path, lengths);
    longest = 0;
    shortest = DEPTH;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(lengths[k]) || lengths[k] == 0) begin
        $display("SCAN FAIL: no length for chain %0d in %s", k, path);
        $finish;
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
      shortest = lengths[k] < shortest ? lengths[k] : shortest;
      compared[k] = 0;
      order_checked[k] = 0;
      order_misses[k] = 0;
      mismatches[k] = 0;
      first_miss[k] = -1;
    end
    shifts = longest + window;
    if (shifts >= DEPTH) begin
      $display("SCAN FAIL: chains of %0d flops are longer than the bench keeps", longest);
      $finish;
    end

    // Bit p enters every chain at rising edge p, and flop n of a chain holds
    // it after edge p + n - 1, so scan_out shows it from edge p + length - 1
    // on and is sampled at the falling edge that follows.
    history[1] = {random_word(), random_word()};
    @(negedge clk);
    scan_in = history[1];
    for (int p = 1; p <= shifts; p++) begin
      @(posedge clk);
      @(negedge clk);
      seen[p] = scan_out;
      if (jtag_tdo_en !== tdo_en_expected)
        tdo_en_misses = tdo_en_misses + 1;
      history[p + 1] = {random_word(), random_word()};
      scan_in = history[p + 1];
      // the lockup latches open at this edge, so their outputs settle a little later
      if (p > shifts - order_window) begin
        #1.0;
        check_order(p);
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (p >= lengths[k]) begin
          compared[k] = compared[k] + 1;
          if (scan_out[k] !== history[p - lengths[k] + 1][k]) begin
            mismatches[k] = mismatches[k] + 1;
            if (first_miss[k] < 0)
              first_miss[k] = p;
          end
        end
      end
    end

    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, %0d places checked, %0d out of order",
               k, lengths[k], compared[k], mismatches[k], order_checked[k], order_misses[k]);
      if (order_misses[k] != 0 || order_checked[k] < lengths[k] * order_window)
        $display("SCAN MISS chain %0d: %0d of %0d places out of order", k, order_misses[k], order_checked[k]);
      if (mismatches[k] != 0 || compared[k] < window || order_misses[k] != 0 || order_checked[k] < lengths[k] * order_window)
        errors = errors + 1;
      if (mismatches[k] != 0 || compared[k] < window) begin
        found = 0;
        for (int length = 1; length <= shifts - window && found == 0; length++) begin
          found = length;
          for (int p = shifts - window + 1; p <= shifts; p++)
            if (seen[p][k] !== history[p - length + 1][k])
              found = 0;
        end
        $display("SCAN MISS chain %0d: first mismatch at shift %0d, the last %0d bits arrive after %0d flops",
                 k, first_miss[k], window, found);
      end
    end
    if (tdo_en_misses != 0) begin
      errors = errors + 1;
      $display("SCAN MISS jtag_tdo_en differs from %b at %0d shifts", tdo_en_expected, tdo_en_misses);
    end
    $display("FIGURE scan_shifts %0d", shifts);
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d to %0d flops", CHAINS, shortest, longest);
    else
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

  initial begin
    #(40.0 * DEPTH * 3);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
