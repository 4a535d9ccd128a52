`timescale 1ns/1ps

interface vcatrx_tb_if;
  logic core_clk = 0;
  logic line_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic line_rst_n = 0;
  logic reg_rst_n = 0;

  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // bench state that the monitors and the runs both use
  int ready_mode = 0;
  bit stimulus_on = 0;
  bit reset_cuts_allowed = 0;
  longint core_cycles = 0;
  int ack_rises = 0;

  // core cycle and closing flag index of each frame end in a rate measurement
  bit measuring = 0;
  longint end_cycles[$];
  longint end_indices[$];

  // good octets handed over up to each core cycle, the last core reset cycle, and the core
  // cycles in which the register port monitor saw reg_req and reg_ack rise
  longint octets_sum[$];
  longint reset_cycle = 0;
  longint request_cycle = 0;
  longint ack_cycle = 0;
  int stalls_in_packet = 0;
endinterface
