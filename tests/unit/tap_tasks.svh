realtime last_rise;

// one TCK cycle: TMS and TDI change after the falling edge, TDO is taken
// at the rising edge
task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value,
                     output logic tdo_en_value);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  last_rise = $realtime;
  tdo_value = tdo;
  tdo_en_value = tdo_en;
  @(negedge tck);
  #1;
endtask

task automatic step(input logic tms_value);
  logic unused_tdo;
  logic unused_en;
  clock(tms_value, 1'b0, unused_tdo, unused_en);
endtask

// from Run-Test/Idle, shift an instruction and return to Run-Test/Idle
task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
  logic bit_out;
  logic enable;
  step(1'b1);
  step(1'b1);
  step(1'b0);
  step(1'b0);
  for (int i = 0; i < 4; i++) begin
    clock(i == 3, code[i], bit_out, enable);
    captured[i] = bit_out;
    if (!enable) begin
      $error("tdo_en low in Shift-IR");
      errors++;
    end
  end
  step(1'b1);
  step(1'b0);
endtask

// From Run-Test/Idle, shift a data register and return to Run-Test/Idle.
// The edge that captures is the third, and the edge that leaves Update-DR
// the last.
realtime capture_edge;

task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
  logic bit_out;
  logic enable;
  data_out = '0;
  step(1'b1);
  step(1'b0);
  step(1'b0);
  capture_edge = last_rise;
  for (int i = 0; i < length; i++) begin
    clock(i == length - 1, data_in[i], bit_out, enable);
    data_out[i] = bit_out;
    if (!enable) begin
      $error("tdo_en low in Shift-DR");
      errors++;
    end
  end
  step(1'b1);
  step(1'b0);
endtask

task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
  if (seen !== wanted) begin
    $error("%s: %h, expected %h", what, seen, wanted);
    errors++;
  end
endtask
