// test pins as the pin list gives them in a bench's mode, from +pin_NAME=VALUE

function automatic string pin_text(string name);
  string text;
  if (!$value$plusargs({"pin_", name, "=%s"}, text)) begin
    $display("PINS FAIL: no +pin_%s", name);
    $finish;
  end
  return text;
endfunction

function automatic logic pin_level(string name);
  string text;
  text = pin_text(name);
  if (text == "0")
    return 1'b0;
  if (text == "1")
    return 1'b1;
  if (text == "x")
    return 1'bx;
  $display("PINS FAIL: +pin_%s=%s is not a level", name, text);
  $finish;
endfunction

function automatic real pin_clock(string name);
  string text;
  text = pin_text(name);
  if (text.len() < 7 || text.substr(0, 5) != "clock:") begin
    $display("PINS FAIL: +pin_%s=%s is not a clock", name, text);
    $finish;
  end
  return text.substr(6, text.len() - 1).atoreal();
endfunction

function automatic void pin_role(string name, string role);
  if (pin_text(name) != role) begin
    $display("PINS FAIL: +pin_%s=%s, the bench drives it as %s", name, pin_text(name), role);
    $finish;
  end
endfunction
