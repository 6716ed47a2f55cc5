`timescale 1ns / 1ps

module rst_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic rst_n_out;
  int   errors = 0;

  always #3.759 clk = ~clk;

  rst_sync dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n_out)
  );

  task automatic expect_out(input logic wanted, input string moment);
    if (rst_n_out !== wanted) begin
      $display("ERROR %s: rst_n_out %b, expected %b at %0t", moment, rst_n_out, wanted, $realtime);
      errors++;
    end
  endtask

  // Each change of the pin is made 1 ns after a falling edge and judged 1 ns
  // later, well clear of the rising edges.
  task automatic drive_pin(input logic value, input logic wanted, input string moment);
    #1;
    rst_n = value;
    #1;
    expect_out(wanted, moment);
  endtask

  task automatic assert_pin(input string what);
    @(negedge clk);
    drive_pin(1'b0, 1'b0, {what, ", asserted"});
  endtask

  task automatic release_pin(input string what);
    @(negedge clk);
    drive_pin(1'b1, scan_mode, {what, ", released"});
  endtask

  // out of functional reset on the second rising edge after the release
  task automatic expect_release(input string what);
    @(posedge clk);
    #1;
    expect_out(1'b0, {what, ", first edge after the release"});
    @(posedge clk);
    #1;
    expect_out(1'b1, {what, ", second edge after the release"});
    repeat (3) begin
      @(posedge clk);
      #1;
      expect_out(1'b1, {what, ", after the release"});
    end
  endtask

  // a pulse on the pin between two rising edges, and the output just after
  // its release: low through the synchronizer, high when it is bypassed
  task automatic short_reset(input logic released, input string name);
    @(negedge clk);
    drive_pin(1'b0, 1'b0, {name, ", asserted"});
    rst_n = 1'b1;
    #1;
    expect_out(released, {name, ", released"});
  endtask

  initial begin
    // power-up reset
    #2;
    rst_n = 1'b0;
    #1;
    expect_out(1'b0, "power-up reset");
    repeat (4) begin
      @(posedge clk);
      #1;
      expect_out(1'b0, "power-up reset, held");
    end
    release_pin("power-up reset");
    expect_release("power-up reset");

    // a reset of several cycles in operation
    assert_pin("long reset");
    repeat (3) begin
      @(posedge clk);
      #1;
      expect_out(1'b0, "long reset, held");
    end
    release_pin("long reset");
    expect_release("long reset");

    // a reset shorter than a cycle between two rising edges
    short_reset(1'b0, "short reset");
    expect_release("short reset");

    // scan mode: the pin reaches the output with no edge in between
    scan_mode = 1'b1;
    #1;
    expect_out(1'b1, "scan mode, entered");
    assert_pin("scan reset");
    release_pin("scan reset");
    short_reset(1'b1, "short scan reset");

    // a scan reset also clears the synchronizer for the return to functional mode
    assert_pin("scan reset before functional mode");
    repeat (2) @(posedge clk);
    #1;
    scan_mode = 1'b0;
    #1;
    expect_out(1'b0, "functional mode, pin still low");
    release_pin("reset across the mode change");
    expect_release("reset across the mode change");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
