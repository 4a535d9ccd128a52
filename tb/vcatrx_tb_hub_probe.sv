`timescale 1ns/1ps

// Only the RTL has a reg_hub, so this file is compiled for the strict OCTETS_GOOD clear check on
// the RTL and is not part of the testbench that runs on the netlists.
module vcatrx_tb_hub_probe (
  input logic        clk,
  input logic        access_valid,
  input logic        access_write,
  input logic [15:0] access_addr
);
  import vcatrx_tb_pkg::*;

  longint cycle = 0;

  initial hub_probe = 1;

  // the hub performs an access in the cycle after access_valid
  always @(posedge clk) begin
    if (access_valid === 1'b1 && access_addr[15:2] == 14'h000E) begin
      hub_access_cycles.push_back(cycle + 1);
      hub_access_writes.push_back(access_write === 1'b1);
    end
    cycle++;
  end
endmodule

bind reg_hub vcatrx_tb_hub_probe u_hub_probe (
  .clk          (clk),
  .access_valid (access_valid),
  .access_write (access_write),
  .access_addr  (access_addr)
);
