`timescale 1ns / 1ps

module ring_regs_tb;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_ANSWER = 2'b11;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       core_rst_n;
  logic       ring_rst_sync_n;

  logic       in_valid = 1'b0;
  logic [7:0] in_data = 8'h00;
  logic       out_valid;
  logic [7:0] out_data;

  logic       req;
  logic [1:0] req_op;
  logic [7:0] req_addr;
  logic [7:0] req_data;
  logic       ack;
  logic [7:0] ans_data;
  logic [1:0] ans_status;

  logic [6:0] tsc_index = 7'd0;
  logic [2:0] tsc_code;
  logic       table_valid;
  logic [7:0] diag_load;
  logic [3:0] lane_drop = 4'b0000;
  logic [3:0] lane_idle = 4'b1010;
  logic [3:0] lanes_idle;
  logic       bist_running = 1'b1;
  logic       bist_done = 1'b0;
  logic       bist_passed = 1'b1;

  always #3.759 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  `include "ring_regs_dut.svh"

  // expected output, indexed by the ring cycle of the input byte
  int         cycle = 0;
  int         errors = 0;
  int         checked = 0;
  logic       expect_valid [int];
  logic [7:0] expect_data [int];
  logic       expect_known [int];
  logic [7:0] input_log [int];

  // model of the registers
  logic [2:0] model_tsc [128];
  logic       model_loaded [128];
  int         model_count = 0;
  logic       model_valid = 1'b0;
  logic [7:0] model_diag = 8'h10;

  always @(posedge ring_clk) begin
    if (expect_valid.exists(cycle - 6)) begin
      if (out_valid !== expect_valid[cycle - 6]) begin
        $error("cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[cycle - 6]);
        errors++;
      end else if (out_valid && expect_known[cycle - 6] && out_data !== expect_data[cycle - 6]) begin
        $error("cycle %0d: out_data %h, expected %h for input %h", cycle, out_data, expect_data[cycle - 6], input_log[cycle - 6]);
        errors++;
      end
      checked++;
    end
    cycle++;
  end

  int late_issues = 0;

  always @(posedge ring_clk) begin
    if (u_ring.issue_late) begin
      late_issues++;
    end
  end

  task automatic put(input logic valid, input logic [7:0] data, input logic [7:0] expected, input logic known);
    in_valid = valid;
    in_data = data;
    expect_valid[cycle] = valid;
    expect_data[cycle] = expected;
    expect_known[cycle] = known;
    input_log[cycle] = data;
    @(posedge ring_clk);
    #1;
    in_valid = 1'b0;
  endtask

  task automatic gap(input int count);
    for (int i = 0; i < count; i++) begin
      put(1'b0, 8'h00, 8'h00, 1'b0);
    end
  endtask

  task automatic frame(input logic [1:0] op, input logic [5:0] hop, input logic [7:0] addr,
                       input logic [7:0] data, input logic [7:0] out2, input logic [7:0] out3);
    logic [7:0] out0;
    out0 = {op, hop};
    if (op == OP_READ || op == OP_WRITE) begin
      out0 = (hop == 6'd0) ? 8'hC0 : {op, hop - 6'd1};
    end
    put(1'b1, {op, hop}, out0, 1'b1);
    put(1'b1, addr, addr, 1'b1);
    put(1'b1, data, out2, 1'b1);
    put(1'b1, 8'h5A, out3, 1'b1);
  endtask

  function automatic logic [7:0] model_read(input logic [7:0] addr);
    if (!addr[7]) begin
      return {5'd0, model_tsc[addr[6:0]]};
    end
    case (addr)
      8'h80: return {7'd0, model_valid};
      8'h81: return model_diag;
      8'h83: return {1'b0, 1'b1, 1'b0, 1'b1, lane_idle};
      8'h84: return 8'(model_count);
      8'h85: return 8'h5C;
      default: return 8'h00;
    endcase
  endfunction

  // access served here, with the answer from the model
  task automatic access(input logic [1:0] op, input logic [7:0] addr, input logic [7:0] data);
    logic [7:0] status;
    logic [7:0] answer;
    status = 8'h01;
    if (addr[7] && addr > 8'h85) begin
      status = 8'h83;
    end
    if (op == OP_WRITE && (addr == 8'h83 || addr == 8'h84 || addr == 8'h85)) begin
      status = 8'h83;
    end
    if (op == OP_WRITE && addr == 8'h80 && data[0] && model_count != 128) begin
      status = 8'h82;
    end
    answer = (status == 8'h83) ? 8'h00 : model_read(addr);
    if (op == OP_WRITE) begin
      answer = data;
      if (status == 8'h01) begin
        if (!addr[7]) begin
          model_tsc[addr[6:0]] = data[2:0];
          if (!model_loaded[addr[6:0]]) begin
            model_count++;
          end
          model_loaded[addr[6:0]] = 1'b1;
        end
        if (addr == 8'h80) begin
          model_valid = data[0];
        end
        if (addr == 8'h81) begin
          model_diag = data;
        end
      end
    end
    frame(op, 6'd0, addr, data, answer, status);
  endtask

  task automatic model_reset();
    for (int i = 0; i < 128; i++) begin
      model_tsc[i] = 3'd0;
      model_loaded[i] = 1'b0;
    end
    model_count = 0;
    model_valid = 1'b0;
    model_diag = 8'h10;
  endtask

  // one read of DROPS, checked against a count
  task automatic check_drops(input int count);
    frame(OP_READ, 6'd0, 8'h82, 8'hEE, 8'(count), 8'h01);
  endtask

  task automatic pulse_drops(input logic [3:0] lanes, input int times);
    for (int i = 0; i < times; i++) begin
      @(posedge clk);
      #0.5;
      lane_drop = lanes;
      @(posedge clk);
      #0.5;
      lane_drop = 4'b0000;
    end
  endtask

  initial begin
    model_reset();
    #120;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #1;

    // reset values and identity
    access(OP_READ, 8'h85, 8'h00);
    access(OP_READ, 8'h81, 8'h00);
    access(OP_READ, 8'h84, 8'h00);
    access(OP_READ, 8'h80, 8'h00);
    access(OP_READ, 8'h83, 8'h00);
    check_drops(0);
    gap(3);

    // table-valid refused while entries are missing
    access(OP_WRITE, 8'h80, 8'h01);
    access(OP_READ, 8'h80, 8'h00);
    gap(1);

    // whole table, frames back to back
    for (int i = 0; i < 128; i++) begin
      access(OP_WRITE, 8'(i), 8'((i * 5 + 3) ^ 8'hF8));
      if (i == 63) begin
        access(OP_WRITE, 8'h80, 8'h01);
        access(OP_READ, 8'h84, 8'h00);
      end
    end
    access(OP_WRITE, 8'd7, 8'h02);
    access(OP_READ, 8'h84, 8'h00);
    access(OP_WRITE, 8'h80, 8'h01);
    access(OP_READ, 8'h80, 8'h00);
    gap(2);
    if (table_valid !== 1'b1) begin
      $error("table_valid not set");
      errors++;
    end
    for (int i = 0; i < 128; i += 9) begin
      access(OP_READ, 8'(i), 8'h00);
    end

    // lookup port
    for (int i = 0; i < 128; i++) begin
      tsc_index = 7'(i);
      #1;
      if (tsc_code !== model_tsc[i]) begin
        $error("lookup %0d gives %0d, expected %0d", i, tsc_code, model_tsc[i]);
        errors++;
      end
    end

    // other registers and refusals
    access(OP_WRITE, 8'h81, 8'h3C);
    if (!$test$plusargs("break")) begin
      access(OP_READ, 8'h81, 8'h00);
    end else begin
      frame(OP_READ, 6'd0, 8'h81, 8'h00, 8'h3D, 8'h01);
    end
    if (diag_load !== 8'h3C) begin
      $error("diag_load %h", diag_load);
      errors++;
    end
    access(OP_WRITE, 8'h83, 8'h12);
    access(OP_WRITE, 8'h84, 8'h12);
    access(OP_WRITE, 8'h85, 8'h12);
    access(OP_READ, 8'h86, 8'h00);
    access(OP_WRITE, 8'hFF, 8'h77);
    access(OP_READ, 8'hC3, 8'h00);
    access(OP_READ, 8'h83, 8'h00);

    // drop counter: simultaneous pulses, clear, saturation
    fork
      pulse_drops(4'b1011, 3);
      gap(3);
    join
    check_drops(9);
    gap(1);
    frame(OP_WRITE, 6'd0, 8'h82, 8'h55, 8'h55, 8'h01);
    gap(1);
    check_drops(0);
    fork
      pulse_drops(4'b1111, 70);
      gap(23);
    join
    check_drops(255);
    frame(OP_WRITE, 6'd0, 8'h82, 8'h00, 8'h00, 8'h01);
    check_drops(0);

    // hop counts and frames that pass
    frame(OP_READ, 6'd1, 8'h85, 8'h11, 8'h11, 8'h5A);
    frame(OP_WRITE, 6'd63, 8'h81, 8'h22, 8'h22, 8'h5A);
    frame(OP_WRITE, 6'd2, 8'h81, 8'h22, 8'h22, 8'h5A);
    frame(OP_ANSWER, 6'd0, 8'h85, 8'h5C, 8'h5C, 8'h5A);
    frame(OP_NONE, 6'd0, 8'h81, 8'h33, 8'h33, 8'h5A);
    frame(OP_NONE, 6'd5, 8'h81, 8'h33, 8'h33, 8'h5A);
    access(OP_READ, 8'h81, 8'h00);
    gap(1);

    // a cut frame is not served, and counting restarts after the gap
    put(1'b1, {OP_WRITE, 6'd0}, 8'hC0, 1'b1);
    put(1'b1, 8'h81, 8'h81, 1'b1);
    gap(1);
    access(OP_READ, 8'h81, 8'h00);
    put(1'b1, {OP_READ, 6'd3}, {OP_READ, 6'd2}, 1'b1);
    gap(2);
    access(OP_READ, 8'h81, 8'h00);
    gap(4);

    // core reset during an access: status 0x81, frames keep flowing
    put(1'b1, {OP_WRITE, 6'd0}, 8'hC0, 1'b1);
    put(1'b1, 8'h81, 8'h81, 1'b1);
    put(1'b1, 8'h44, 8'h44, 1'b1);
    rst_n = 1'b0;
    put(1'b1, 8'h5A, 8'h81, 1'b1);
    model_reset();
    access(OP_READ, 8'h85, 8'h00);
    expect_data[cycle - 2] = 8'h00;
    expect_data[cycle - 1] = 8'h81;
    frame(OP_WRITE, 6'd4, 8'h81, 8'h22, 8'h22, 8'h5A);
    frame(OP_ANSWER, 6'd0, 8'h81, 8'h22, 8'h22, 8'h5A);
    frame(OP_WRITE, 6'd0, 8'h81, 8'h22, 8'h22, 8'h81);
    gap(3);

    // access starting in the first ring cycle after the core reset ends
    #3;
    rst_n = 1'b1;
    #3;
    access(OP_READ, 8'h81, 8'h00);
    access(OP_READ, 8'h84, 8'h00);
    access(OP_READ, 8'h80, 8'h00);
    access(OP_READ, 8'd5, 8'h00);
    access(OP_WRITE, 8'd5, 8'h06);
    access(OP_READ, 8'd5, 8'h00);

    // The next core reset begins while this read is still in the node, so it
    // answers 0x81 with no data.
    access(OP_READ, 8'h84, 8'h00);
    expect_data[cycle - 2] = 8'h00;
    expect_data[cycle - 1] = 8'h81;
    gap(2);

    // the same with the core release 3 ns before the edge that takes byte 0
    rst_n = 1'b0;
    model_reset();
    gap(3);
    fork
      begin
        access(OP_READ, 8'h84, 8'h00);
      end
      begin
        #46;
        rst_n = 1'b1;
      end
    join
    access(OP_WRITE, 8'd9, 8'h03);
    access(OP_READ, 8'd9, 8'h00);
    gap(8);

    // ring reset in mid-frame, then an access right after release
    put(1'b1, {OP_READ, 6'd0}, 8'hC0, 1'b0);
    put(1'b1, 8'h85, 8'h85, 1'b0);
    ring_rst_n = 1'b0;
    for (int i = cycle - 8; i < cycle; i++) begin
      expect_valid.delete(i);
    end
    put(1'b1, 8'h00, 8'h00, 1'b0);
    expect_valid.delete(cycle - 1);
    repeat (6) begin
      in_valid = 1'b1;
      @(posedge ring_clk);
      #1;
      if (out_valid !== 1'b0) begin
        $error("ring output valid during ring reset");
        errors++;
      end
    end
    ring_rst_n = 1'b1;
    in_valid = 1'b0;
    while (ring_rst_sync_n !== 1'b1) begin
      @(posedge ring_clk);
      #1;
    end
    access(OP_READ, 8'd9, 8'h00);
    access(OP_READ, 8'h84, 8'h00);
    access(OP_WRITE, 8'h81, 8'h99);
    access(OP_READ, 8'h81, 8'h00);
    gap(10);

    if (late_issues == 0) begin
      $error("no access was started late after a core reset");
      errors++;
    end
    if (checked < 850) begin
      $error("only %0d bytes checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("ring_regs_tb: %0d bytes checked, %0d late starts", checked, late_issues);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
