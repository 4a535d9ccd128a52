module buffer_bank (
  input  logic            clk,
  input  logic [3:0]      read_valid,
  input  logic [3:0][9:0] read_addr,
  input  logic [3:0]      write_valid,
  input  logic [3:0][9:0] write_addr,
  input  logic [3:0][31:0] write_data,
  output logic [3:0]      write_done,
  output logic [3:0][31:0] read_data
);

  // macro j holds members j, j+4, j+8 and j+12; a read always wins the port
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic enable;
    logic [9:0] addr;

    assign enable = read_valid[macro] | write_valid[macro];
    assign addr = read_valid[macro] ? read_addr[macro] : write_addr[macro];
    assign write_done[macro] = write_valid[macro] & ~read_valid[macro];

    vcatrx_sram_1024x32 u_sram (
      .clk(clk),
      .enable(enable),
      .write(~read_valid[macro]),
      .addr(addr),
      .wdata(write_data[macro]),
      .rdata(read_data[macro])
    );
  end

endmodule
