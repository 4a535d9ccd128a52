`timescale 1ns/1ps

module axis_capture (
  input logic clk,
  input logic rst_n,
  input logic [127:0] tdata,
  input logic [15:0] tkeep,
  input logic tlast,
  input logic tuser,
  input logic tvalid,
  input logic tready
);

  int file = 0;

  initial begin
    string path;
    if (!$value$plusargs("capture=%s", path)) path = "delivered.txt";
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "axis_capture: cannot open %s", path);
  end

  // Sample at the falling edge. In a zero-delay netlist the output flops can switch in the
  // same time step as the rising edge, so a rising-edge sample would race with them.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && tvalid === 1'b1 && tready === 1'b1) begin
      string bytes;
      bytes = "";
      for (int i = 0; i < 16; i++) begin
        if (tkeep[i] !== 1'b0) bytes = {bytes, $sformatf("%02x", tdata[8 * i +: 8])};
      end
      $fdisplay(file, "%s %b %b", bytes, tlast, tuser);
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind vcatrx axis_capture u_axis_capture (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .tdata(m_axis_tdata),
  .tkeep(m_axis_tkeep),
  .tlast(m_axis_tlast),
  .tuser(m_axis_tuser),
  .tvalid(m_axis_tvalid),
  .tready(m_axis_tready)
);
