`timescale 1ns/1ps

module reset_check_line;
  import reset_check_pkg::*;

  localparam real CORE_HALF = 1000.0 / 103.68 / 2.0;
  localparam real LINE_HALF = 1000.0 / 77.76 / 2.0;

  logic        core_clk = 1'b0;
  logic        line_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        line_rst_n = 1'b0;
  logic [31:0] drop_data = '0;
  logic [3:0]  drop_spe = '0;
  logic [3:0]  drop_j1 = '0;
  logic        drop_c1 = 1'b0;
  logic        req_valid = 1'b0;
  logic [1:0]  req_cmd = 2'd0;
  logic [23:0] req_column = '0;
  logic [5:0]  req_sq = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [1:0]  scan_in = '0;

  wire         rd_valid;
  wire  [95:0] rd_data;
  wire  [11:0] rd_mask;
  wire         stat_locked;
  wire  [63:0] stat_sq_map;
  wire         stat_sq_fault;
  wire  [21:0] stat_ref_word;
  wire  [10:0] stat_commit_min;
  wire  [10:0] stat_start_max;
  wire         stat_over;
  wire         stat_ready;
  wire         stat_alarm;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire   [1:0] scan_out;

  vcatrx_line dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LINE_HALF) line_clk = ~line_clk;

  // Outputs are read through wires, so an undriven port shows as Z. In functional mode scan_out
  // shows the last register of each chain, which can be a data register, so it is judged only
  // in shift mode.
  task automatic check(string point);
    control(point, "rd_valid", rd_valid, 1);
    control(point, "rd_mask", rd_mask, 12);
    data(point, "rd_data", rd_data, 96, "rd_valid", rd_valid);
    control(point, "stat_locked", stat_locked, 1);
    control(point, "stat_sq_map", stat_sq_map, 64);
    control(point, "stat_sq_fault", stat_sq_fault, 1);
    control(point, "stat_ref_word", stat_ref_word, 22);
    control(point, "stat_commit_min", stat_commit_min, 11);
    control(point, "stat_start_max", stat_start_max, 11);
    control(point, "stat_over", stat_over, 1);
    control(point, "stat_ready", stat_ready, 1);
    control(point, "stat_alarm", stat_alarm, 1);
    control(point, "cfg_ack", cfg_ack, 1);
    data(point, "cfg_rdata", cfg_rdata, 32, "cfg_ack", cfg_ack);
    data(point, "scan_out", scan_out, 2, "scan_en", scan_en);
  endtask

  // resets held for 8 line_clk cycles and released between edges of their own clocks
  initial begin
    #(16 * LINE_HALF - 5.0);
    check("reset");
    #5.0;
    #1.3 core_rst_n = 1'b1;
    #1.9 line_rst_n = 1'b1;
    repeat (40) @(posedge line_clk);
    #1.1;
    check("release");
    finish(2 * 12);
    $finish;
  end

endmodule
