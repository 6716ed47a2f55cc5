`timescale 1ns / 1ps

module ring_reset_tb;

  localparam logic [7:0] READ_HERE = 8'h40;
  localparam logic [7:0] WRITE_HERE = 8'h80;
  localparam logic [7:0] ANSWER = 8'hC0;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] CORE_RESET = 8'h81;
  localparam logic [7:0] DIAG_LOAD = 8'h81;
  localparam logic [7:0] LOADED = 8'h84;
  localparam logic [7:0] ID = 8'h85;
  localparam logic [7:0] ENTRY = 8'h6D;
  localparam logic [7:0] NEIGHBOUR = 8'h6C;
  localparam realtime CLK_HALF = 3.759;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       shadow_rst_n = 1'b0;
  logic       core_rst_n;
  logic       ring_rst_sync_n;
  logic       shadow_rst_sync_n;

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

  logic       shadow_out_valid;
  logic [7:0] shadow_out_data;
  logic       shadow_req;
  logic [1:0] shadow_req_op;
  logic [7:0] shadow_req_addr;
  logic [7:0] shadow_req_data;

  logic [6:0] tsc_index = 7'd0;
  logic [2:0] tsc_code;
  logic       table_valid;
  logic [7:0] diag_load;
  logic [3:0] lane_drop = 4'b0000;
  logic [3:0] lane_idle = 4'b1111;
  logic [3:0] lanes_idle;
  logic       bist_running = 1'b0;
  logic       bist_done = 1'b0;
  logic       bist_passed = 1'b0;

  always #CLK_HALF clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  `include "ring_regs_dut.svh"

  // A second node with the same inputs, whose ring reset can fall a little
  // earlier. Its request fields show what an early arrival of the ring reset
  // does to a flop of the node, so that the skew is modelled only where the
  // reset reaches that flop at all.
  rst_sync u_rst_shadow (
    .clk      (ring_clk),
    .rst_n    (shadow_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(shadow_rst_sync_n)
  );

  stirc_ring u_shadow (
    .clk       (ring_clk),
    .rst_n     (shadow_rst_sync_n),
    .core_rst_n(core_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (shadow_out_valid),
    .out_data  (shadow_out_data),
    .req       (shadow_req),
    .req_op    (shadow_req_op),
    .req_addr  (shadow_req_addr),
    .req_data  (shadow_req_data),
    .ack       (ack),
    .ans_data  (ans_data),
    .ans_status(ans_status)
  );

  int errors = 0;

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $error("%s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // output bytes, taken just after each ring_clk edge
  int         ring_edges = 0;
  logic       out_valid_log [int];
  logic [7:0] out_data_log [int];

  always @(posedge ring_clk) begin
    if (!ring_rst_n && out_valid) begin
      $error("ring_out_valid taken high at %0t during a ring reset", $realtime);
      errors++;
    end
    ring_edges++;
    #0.5;
    out_valid_log[ring_edges] = out_valid;
    out_data_log[ring_edges] = out_data;
  end

  // A request that the core has not yet answered must not change under a ring
  // reset, because the core may sample its fields at any of its own edges
  // until the answer is seen back in the node.
  logic [18:0] request_seen;
  logic        owed_seen = 1'b0;
  int          owed_resets = 0;

  always @(u_ring.req or u_ring.req_op or u_ring.req_addr or u_ring.req_data or u_ring.ack_sync) begin
    assert (ring_rst_sync_n || !owed_seen || {u_ring.req, u_ring.req_op, u_ring.req_addr, u_ring.req_data} == request_seen)
    else begin
      $error("request fields changed from %h to %h under a ring reset at %0t while the core owed an answer",
             request_seen, {u_ring.req, u_ring.req_op, u_ring.req_addr, u_ring.req_data}, $realtime);
      errors++;
    end
    request_seen = {u_ring.req, u_ring.req_op, u_ring.req_addr, u_ring.req_data};
    owed_seen = u_ring.req != u_ring.ack_sync;
  end

  always @(negedge ring_rst_sync_n) begin
    if (owed_seen) begin
      owed_resets++;
    end
  end

  // one byte, taken at the next ring_clk edge; returns that edge's number
  task automatic put(input logic valid, input logic [7:0] data, output int taken);
    in_valid = valid;
    in_data = data;
    @(posedge ring_clk);
    #1;
    taken = ring_edges;
  endtask

  task automatic expect_out(input string what, input int taken, input logic valid, input logic [7:0] data);
    while (!out_valid_log.exists(taken + 5)) begin
      @(posedge ring_clk);
      #1;
    end
    if (out_valid_log[taken + 5] !== valid || (valid && out_data_log[taken + 5] !== data)) begin
      $error("%s: out %b %h, expected %b %h", what, out_valid_log[taken + 5], out_data_log[taken + 5], valid, data);
      errors++;
    end
  endtask

  // a whole frame to this node, with its answer checked
  task automatic access(input string what, input logic [7:0] op, input logic [7:0] addr, input logic [7:0] data,
                        input logic [7:0] answer_data, input logic [7:0] status);
    int taken [4];
    put(1'b1, op, taken[0]);
    put(1'b1, addr, taken[1]);
    put(1'b1, data, taken[2]);
    put(1'b1, 8'h5A, taken[3]);
    in_valid = 1'b0;
    expect_out({what, ", byte 0"}, taken[0], 1'b1, ANSWER);
    expect_out({what, ", byte 1"}, taken[1], 1'b1, addr);
    expect_out({what, ", byte 2"}, taken[2], 1'b1, answer_data);
    expect_out({what, ", status"}, taken[3], 1'b1, status);
  endtask

  task automatic read(input string what, input logic [7:0] addr, input logic [7:0] value);
    access(what, READ_HERE, addr, 8'h00, value, DONE);
  endtask

  task automatic write(input string what, input logic [7:0] addr, input logic [7:0] value);
    access(what, WRITE_HERE, addr, value, value, DONE);
  endtask

  // Ring reset release between edges, after two cycles low. Returns one
  // nanosecond after the second edge after the rise, so that the next byte is
  // taken at the third.
  task automatic ring_release();
    repeat (2) @(posedge ring_clk);
    #20;
    ring_rst_n = 1'b1;
    shadow_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1;
  endtask

  // Bytes 0 to 2 of a frame, then the ring reset falls the given time after
  // the edge that takes byte 2, while byte 3 is offered.
  task automatic cut_after_handover(input logic [7:0] op, input logic [7:0] addr, input logic [7:0] data,
                                    input realtime offset);
    int taken;
    put(1'b1, op, taken);
    put(1'b1, addr, taken);
    in_data = data;
    @(posedge ring_clk);
    fork
      begin
        #(offset);
        ring_rst_n = 1'b0;
        shadow_rst_n = 1'b0;
      end
      begin
        #1;
        in_data = 8'h5A;
        @(posedge ring_clk);
        #1;
        in_valid = 1'b0;
      end
    join
    ring_release();
  endtask

  // The same write, with the ring reset reaching one request field of the node
  // earlier than the others. The early edge comes lead ns before the core's
  // serving edge and the rest of the node's reset 2 ns after the early edge.
  task automatic skewed_write(input string field, input logic [7:0] addr, input logic [7:0] data,
                              input realtime lead);
    int taken;
    fork
      begin
        put(1'b1, WRITE_HERE, taken);
        put(1'b1, addr, taken);
        put(1'b1, data, taken);
        put(1'b1, 8'h5A, taken);
        in_valid = 1'b0;
      end
      begin
        @(posedge u_regs.serve);
        @(negedge clk);
        #(CLK_HALF - lead);
        expect_value({"shadow node's request before the skew, ", field},
                     32'({shadow_req, shadow_req_op, shadow_req_addr, shadow_req_data}),
                     32'({req, req_op, req_addr, req_data}));
        expect_value({"request waiting at the start of the skew, ", field}, 32'(u_regs.serve), 32'd1);
        shadow_rst_n = 1'b0;
        if (field == "address bit 7") begin
          force u_ring.req_addr[7] = shadow_req_addr[7];
          #1;
          expect_value({"node's bit follows the shadow node, ", field}, 32'(u_ring.req_addr[7]), 32'(shadow_req_addr[7]));
        end else begin
          force u_ring.req_op[1] = shadow_req_op[1];
          #1;
          expect_value({"node's bit follows the shadow node, ", field}, 32'(u_ring.req_op[1]), 32'(shadow_req_op[1]));
        end
        #1;
        expect_value({"request served inside the skew, ", field}, 32'(u_regs.serve), 32'd0);
        if (field == "address bit 7") begin
          release u_ring.req_addr[7];
        end else begin
          release u_ring.req_op[1];
        end
        ring_rst_n = 1'b0;
      end
    join
    ring_release();
  endtask

  string       name;
  int          taken;
  int          first;
  int          second;
  int          loaded_count;
  logic [7:0]  diag_value;
  realtime     offsets [9] = '{1.0, 3.0, 7.0, 11.0, 15.0, 19.0, 23.0, 30.0, 40.0};
  realtime     leads [3] = '{0.5, 1.0, 1.5};

  initial begin
    #120;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    shadow_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #1;

    // values that the ring resets must leave
    write("setup, entry 0x05", 8'h05, 8'h06);
    write("setup, entry 0x6C", NEIGHBOUR, 8'h02);
    write("setup, entry 0x6E", 8'h6E, 8'h05);
    loaded_count = 3;
    diag_value = 8'h10;
    read("setup, LOADED", LOADED, 8'(loaded_count));

    // ring reset after the hand-over: the write completes in the core
    foreach (offsets[i]) begin
      name = $sformatf("entry 0x6D, ring reset %0.1f ns after byte 2", offsets[i]);
      write({name, ", clearing write"}, ENTRY, 8'h00);
      if (i == 0) begin
        loaded_count++;
      end
      cut_after_handover(WRITE_HERE, ENTRY, 8'h07, offsets[i]);
      read({name, ", first read"}, ENTRY, 8'h07);
      read({name, ", LOADED"}, LOADED, 8'(loaded_count));
      read({name, ", DIAG_LOAD"}, DIAG_LOAD, diag_value);

      name = $sformatf("DIAG_LOAD, ring reset %0.1f ns after byte 2", offsets[i]);
      write({name, ", clearing write"}, DIAG_LOAD, 8'h10);
      cut_after_handover(WRITE_HERE, DIAG_LOAD, 8'(8'hA0 + i), offsets[i]);
      diag_value = 8'(8'hA0 + i);
      read({name, ", first read"}, DIAG_LOAD, diag_value);
      read({name, ", entry 0x6C"}, NEIGHBOUR, 8'h02);
      read({name, ", LOADED"}, LOADED, 8'(loaded_count));
    end
    read("after the ring resets, entry 0x05", 8'h05, 8'h06);
    read("after the ring resets, entry 0x6E", 8'h6E, 8'h05);

    // one request field reached early by the ring reset at the serving edge
    foreach (leads[i]) begin
      name = $sformatf("address bit 7 early by %0.1f ns", leads[i]);
      write({name, ", clearing write"}, DIAG_LOAD, 8'h10);
      skewed_write("address bit 7", DIAG_LOAD, 8'h23, leads[i]);
      read({name, ", DIAG_LOAD"}, DIAG_LOAD, 8'h23);
      read({name, ", entry 1"}, 8'h01, 8'h00);
      read({name, ", LOADED"}, LOADED, 8'(loaded_count));

      name = $sformatf("operation bit 1 early by %0.1f ns", leads[i]);
      write({name, ", clearing write"}, DIAG_LOAD, 8'h10);
      skewed_write("operation bit 1", DIAG_LOAD, 8'h24, leads[i]);
      read({name, ", DIAG_LOAD"}, DIAG_LOAD, 8'h24);
      read({name, ", LOADED"}, LOADED, 8'(loaded_count));
    end

    // reads cut by a ring reset while the core serves them
    for (int i = 0; i < 16; i++) begin
      name = $sformatf("ID read, ring reset %0.1f ns after byte 2", 0.5 + 1.7 * i);
      cut_after_handover(READ_HERE, ID, 8'h00, 0.5 + 1.7 * i);
      read({name, ", first read"}, ID, 8'h5C);
    end

    // A ring reset with passing frames in the node. A byte at the second edge
    // after the release is still ignored, so the frame whose byte 0 comes at
    // the third edge is served whole.
    put(1'b1, 8'h41, first);
    put(1'b1, ID, second);
    put(1'b1, 8'h00, taken);
    put(1'b1, 8'h5A, taken);
    put(1'b1, 8'h42, taken);
    put(1'b1, ID, taken);
    put(1'b1, 8'h00, taken);
    ring_rst_n = 1'b0;
    shadow_rst_n = 1'b0;
    put(1'b1, 8'h5A, taken);
    in_valid = 1'b0;
    expect_out("passing frame before a ring reset, byte 0", first, 1'b1, 8'h40);
    expect_out("passing frame before a ring reset, byte 1", second, 1'b1, ID);
    @(posedge ring_clk);
    #20;
    ring_rst_n = 1'b1;
    shadow_rst_n = 1'b1;
    @(posedge ring_clk);
    #1;
    put(1'b1, READ_HERE, taken);
    read("frame from the third edge after a ring reset", ID, 8'h5C);
    expect_out("byte at the second edge after a ring reset", taken, 1'b0, 8'h00);
    write("write from the third edge after a ring reset", 8'h05, 8'h03);
    read("read after a ring reset", 8'h05, 8'h03);

    // core reset alone in mid-access: status 0x81, registers cleared
    put(1'b1, WRITE_HERE, taken);
    put(1'b1, DIAG_LOAD, taken);
    put(1'b1, 8'h66, taken);
    rst_n = 1'b0;
    put(1'b1, 8'h5A, taken);
    in_valid = 1'b0;
    expect_out("write cut by a core reset, status", taken, 1'b1, CORE_RESET);
    access("read during a core reset", READ_HERE, ID, 8'h00, 8'h00, CORE_RESET);
    access("write during a core reset", WRITE_HERE, DIAG_LOAD, 8'h77, 8'h77, CORE_RESET);
    #3;
    rst_n = 1'b1;
    #3;
    read("first read after a core reset, DIAG_LOAD", DIAG_LOAD, 8'h10);
    read("after a core reset, LOADED", LOADED, 8'h00);
    read("after a core reset, entry 0x6C", NEIGHBOUR, 8'h00);
    write("after a core reset, write", DIAG_LOAD, 8'h5E);
    read("after a core reset, read", DIAG_LOAD, 8'h5E);
    write("after a core reset, entry write", ENTRY, 8'h04);
    read("after a core reset, entry read", ENTRY, 8'h04);
    read("after a core reset, LOADED after a write", LOADED, 8'h01);

    if (owed_resets < 20) begin
      $error("only %0d ring resets fell while the core owed an answer", owed_resets);
      errors++;
    end
    if (errors == 0) begin
      $display("ring_reset_tb: %0d ring resets with an access in the core", owed_resets);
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
