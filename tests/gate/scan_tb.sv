`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 48;
  localparam int DEPTH = 4096;
  localparam real PERIOD_NS = 40.0;

  // shift mode at 25 MHz, the TAP in reset, both functional resets released

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic smp_ready;
  logic dec_valid;
  logic [31:0] dec_data;
  logic dec_first;
  logic dec_last;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic jtag_tdo;
  logic jtag_tdo_en;

  initial begin
    #3.1;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  stirc dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_data(96'h0),
    .smp_last(1'b0),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .jtag_trst_n(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // expected length of each chain, in flops, from the chain definitions

  logic [15:0] lengths [CHAINS];
  logic [CHAINS-1:0] history [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  logic [31:0] random_state = 32'h1D87_2C43;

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
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN FAIL: no +lengths=FILE");
      $finish;
    end
    if (!$value$plusargs("window=%d", window))
      window = 512;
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
      history[p + 1] = {random_word(), random_word()};
      scan_in = history[p + 1];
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
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", k, lengths[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] < window) begin
        errors = errors + 1;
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
    $display("FIGURE scan_shifts %0d", shifts);
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d to %0d flops", CHAINS, shortest, longest);
    else
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD_NS * DEPTH * 3);
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
