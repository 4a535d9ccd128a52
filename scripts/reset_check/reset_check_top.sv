`timescale 1ns/1ps

module reset_check_top;
  import reset_check_pkg::*;

  localparam real CORE_HALF = 1000.0 / 103.68 / 2.0;
  localparam real LINE_HALF = 1000.0 / 77.76 / 2.0;
  localparam real REG_HALF = 1000.0 / 50.0 / 2.0;

  logic         core_clk = 1'b0;
  logic         line_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         line_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [31:0]  drop0_data = '0, drop1_data = '0, drop2_data = '0, drop3_data = '0;
  logic [3:0]   drop0_spe = '0, drop1_spe = '0, drop2_spe = '0, drop3_spe = '0;
  logic [3:0]   drop0_j1 = '0, drop1_j1 = '0, drop2_j1 = '0, drop3_j1 = '0;
  logic         drop0_c1 = 1'b0, drop1_c1 = 1'b0, drop2_c1 = 1'b0, drop3_c1 = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;

  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  wire          m_axis_tvalid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_irq;
  wire  [9:0]   scan_out;

  vcatrx dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINE_HALF) line_clk = ~line_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // The partitions' outputs are read by instance name, which the RTL and the netlist share.
  // scan_out is judged only in shift mode, because in functional mode it shows the last register
  // of each chain, which can be a data register.
`define CHECK_LINE(point, line) \
    control(point, `"line.rd_valid`", dut.line.rd_valid, 1); \
    control(point, `"line.rd_mask`", dut.line.rd_mask, 12); \
    data(point, `"line.rd_data`", dut.line.rd_data, 96, "rd_valid", dut.line.rd_valid); \
    control(point, `"line.stat_locked`", dut.line.stat_locked, 1); \
    control(point, `"line.stat_sq_map`", dut.line.stat_sq_map, 64); \
    control(point, `"line.stat_sq_fault`", dut.line.stat_sq_fault, 1); \
    control(point, `"line.stat_ref_word`", dut.line.stat_ref_word, 22); \
    control(point, `"line.stat_commit_min`", dut.line.stat_commit_min, 11); \
    control(point, `"line.stat_start_max`", dut.line.stat_start_max, 11); \
    control(point, `"line.stat_over`", dut.line.stat_over, 1); \
    control(point, `"line.stat_ready`", dut.line.stat_ready, 1); \
    control(point, `"line.stat_alarm`", dut.line.stat_alarm, 1); \
    control(point, `"line.cfg_ack`", dut.line.cfg_ack, 1); \
    data(point, `"line.cfg_rdata`", dut.line.cfg_rdata, 32, "cfg_ack", dut.line.cfg_ack); \
    data(point, `"line.scan_out`", dut.line.scan_out, 2, "scan_en", scan_en);

  task automatic check(string point);
    control(point, "m_axis_tvalid", m_axis_tvalid, 1);
    control(point, "m_axis_tlast", m_axis_tlast, 1);
    control(point, "m_axis_tuser", m_axis_tuser, 1);
    control(point, "m_axis_tkeep", m_axis_tkeep, 16);
    data(point, "m_axis_tdata", m_axis_tdata, 128, "m_axis_tvalid", m_axis_tvalid);
    control(point, "reg_ack", reg_ack, 1);
    data(point, "reg_rdata", reg_rdata, 32, "reg_ack", reg_ack);
    control(point, "reg_irq", reg_irq, 1);
    data(point, "scan_out", scan_out, 10, "scan_en", scan_en);
    `CHECK_LINE(point, u_line0)
    `CHECK_LINE(point, u_line1)
    `CHECK_LINE(point, u_line2)
    `CHECK_LINE(point, u_line3)
  endtask

  // resets held for 5 reg_clk cycles and released between edges of their own clocks
  initial begin
    #(10 * REG_HALF - 5.0);
    check("reset");
    #5.0;
    #3.0 core_rst_n = 1'b1;
    #1.9 line_rst_n = 1'b1;
    #2.1 reg_rst_n = 1'b1;
    repeat (40) @(posedge reg_clk);
    #1.1;
    check("release");
    finish(2 * (6 + 4 * 12));
    $finish;
  end

endmodule
