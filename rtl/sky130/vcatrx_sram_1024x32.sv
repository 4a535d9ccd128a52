module vcatrx_sram_1024x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [1:0] select_n;
  logic [31:0] low_data;
  logic [31:0] high_data;
  logic [31:0] unused_low;
  logic [31:0] unused_high;
  logic high_read;

  // addr[9] picks one of two 512-word macros, port 0 only
  assign select_n[0] = ~(enable & ~addr[9]);
  assign select_n[1] = ~(enable & addr[9]);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
    .clk0(clk),
    .csb0(select_n[0]),
    .web0(~write),
    .wmask0(4'hf),
    .addr0(addr[8:0]),
    .din0(wdata),
    .dout0(low_data),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(unused_low)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
    .clk0(clk),
    .csb0(select_n[1]),
    .web0(~write),
    .wmask0(4'hf),
    .addr0(addr[8:0]),
    .din0(wdata),
    .dout0(high_data),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(9'd0),
    .dout1(unused_high)
  );

  always_ff @(posedge clk) begin
    if (enable & ~write) begin
      high_read <= addr[9];
    end
  end

  assign rdata = high_read ? high_data : low_data;

endmodule
