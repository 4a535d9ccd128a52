package reset_check_pkg;

  int controls;
  int words;
  int unknown;

  function automatic string hex(logic [127:0] value, int width);
    string text = "";
    for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--) begin
      text = {text, $sformatf("%h", value[4 * nibble +: 4])};
    end
    return text;
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic void report(string point, string name, logic [127:0] value, int width,
                                 string verdict);
    $display("%s %s %3d  %s  %s", pad(point, 8), pad(name, 24), width, pad(hex(value, width), 32),
             verdict);
    if (verdict == "FAIL unknown") begin
      unknown++;
      $error("%s: %s is %s", point, name, hex(value, width));
    end
  endfunction

  function automatic void control(string point, string name, logic [127:0] value, int width);
    controls++;
    report(point, name, value, width, $isunknown(value) ? "FAIL unknown" : "ok");
  endfunction

  // a data word may hold anything until its qualifier is high
  function automatic void data(string point, string name, logic [127:0] value, int width,
                               string qualifier, logic valid);
    if (valid !== 1'b1) begin
      report(point, name, value, width, {"not judged, ", qualifier, " low"});
    end else begin
      words++;
      report(point, name, value, width, $isunknown(value) ? "FAIL unknown" : "ok");
    end
  endfunction

  function automatic void finish(int expected);
    $display("checked %0d control outputs and %0d data words, %0d unknown", controls, words, unknown);
    if (controls != expected) begin
      $error("checked %0d control outputs, expected %0d", controls, expected);
    end
    if (unknown == 0 && controls == expected) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
  endfunction

endpackage
