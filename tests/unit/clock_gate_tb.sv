`timescale 1ns / 1ps

module clock_gate_tb;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       clk_gated;

  logic [7:0] count = 8'd0;
  logic       load = 1'b0;
  logic       load_clk;
  logic [7:0] held = 8'd0;
  logic [7:0] expected = 8'd0;

  int         errors = 0;
  int         gated_rises = 0;
  realtime    gated_rise_time = 0;
  int         loads = 0;
  int         load_starts = 0;

  always #5 clk = ~clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  always @(posedge clk_gated) begin
    gated_rises++;
    gated_rise_time = $realtime;
  end

  // load and data both launched on clk
  always_ff @(posedge clk) begin
    count <= count + 8'd1;
    load <= 1'($urandom);
    if (load) begin
      expected <= count;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (1'b0),
    .clk_gated   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    held <= count;
  end

  // the gated register holds the value from before each edge that it took
  always @(negedge clk) begin
    if (held !== expected) begin
      $error("register on the gated clock holds %h, expected %h", held, expected);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      loads++;
    end
  end

  always @(posedge load) begin
    load_starts++;
  end

  task automatic expect_value(input string what, input logic seen, input logic wanted);
    if (seen !== wanted) begin
      $error("%s: clk_gated %b, expected %b at %0t", what, seen, wanted, $realtime);
      errors++;
    end
  endtask

  // cycles with the inputs held, from just after a falling edge
  task automatic run_cycles(input string what, input int cycles, input logic open);
    int      rises_before;
    realtime clock_edge;
    rises_before = gated_rises;
    repeat (cycles) begin
      @(posedge clk);
      clock_edge = $realtime;
      #1;
      expect_value({what, ", clk high"}, clk_gated, open);
      if (open && gated_rise_time != clock_edge) begin
        $error("%s: gated edge at %0t, clock edge at %0t", what, gated_rise_time, clock_edge);
        errors++;
      end
      @(negedge clk);
      #1;
      expect_value({what, ", clk low"}, clk_gated, 1'b0);
    end
    if (gated_rises - rises_before != (open ? cycles : 0)) begin
      $error("%s: %0d gated rising edges in %0d cycles", what, gated_rises - rises_before, cycles);
      errors++;
    end
  endtask

  int rises_at_change;

  initial begin
    @(negedge clk);
    #1;

    // enable follows clk
    enable = 1'b1;
    run_cycles("enable high", 20, 1'b1);

    // closed
    enable = 1'b0;
    run_cycles("enable low", 20, 1'b0);

    // test enable alone opens it
    test_enable = 1'b1;
    run_cycles("test_enable high", 20, 1'b1);
    enable = 1'b1;
    run_cycles("both high", 4, 1'b1);
    test_enable = 1'b0;
    enable = 1'b0;
    run_cycles("both low again", 4, 1'b0);

    // enable dropped while clk is high
    enable = 1'b1;
    @(posedge clk);
    #2;
    expect_value("before the drop", clk_gated, 1'b1);
    enable = 1'b0;
    #1;
    expect_value("just after the drop", clk_gated, 1'b1);
    #1.5;
    expect_value("end of the high phase", clk_gated, 1'b1);
    @(negedge clk);
    #1;
    run_cycles("after the drop", 4, 1'b0);

    // enable raised while clk is high
    @(posedge clk);
    rises_at_change = gated_rises;
    #2;
    enable = 1'b1;
    #1;
    expect_value("just after the rise", clk_gated, 1'b0);
    #1.5;
    expect_value("end of the high phase", clk_gated, 1'b0);
    if (gated_rises != rises_at_change) begin
      $error("enable raised while clk high: gated rising edge");
      errors++;
    end
    @(negedge clk);
    #1;
    run_cycles("after the rise", 4, 1'b1);

    // test enable dropped and raised while clk is high
    enable = 1'b0;
    test_enable = 1'b1;
    @(posedge clk);
    #2;
    test_enable = 1'b0;
    #2.5;
    expect_value("test_enable dropped while high", clk_gated, 1'b1);
    @(posedge clk);
    rises_at_change = gated_rises;
    #2;
    test_enable = 1'b1;
    #2.5;
    expect_value("test_enable raised while high", clk_gated, 1'b0);
    if (gated_rises != rises_at_change) begin
      $error("test_enable raised while clk high: gated rising edge");
      errors++;
    end
    @(negedge clk);
    #1;
    run_cycles("after test_enable", 4, 1'b1);

    // loads begun at an edge
    repeat (100) @(posedge clk);
    if (load_starts < 20) begin
      $error("only %0d loads begun on the gated register", load_starts);
      errors++;
    end

    if (errors == 0) begin
      $display("clock_gate_tb: %0d loads through the gated clock, %0d of them begun at an edge", loads, load_starts);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
