// logic that the ECO adds to the released top, synthesized on its own and merged by name
module octets_good_eco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tvalid,
  input  logic        tready,
  input  logic        tlast,
  input  logic        tuser,
  input  logic [15:0] tkeep,

  input  logic        pending,
  input  logic        write,
  input  logic [15:2] address,
  input  logic [31:0] rdata_in,
  output logic [31:0] rdata_out
);

  // released hub decode
  logic       top_read;
  logic       top_write;
  logic [3:0] top_index;

  assign top_read = pending && !write && address[15:6] == 10'd0;
  assign top_write = pending && write && address[15:6] == 10'd0;
  assign top_index = address[5:2];

  logic [31:0] count;

  octet_count u_octet_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (top_write && top_index == 4'd14),
    .tvalid (tvalid),
    .tready (tready),
    .tlast  (tlast),
    .tuser  (tuser),
    .tkeep  (tkeep),
    .count  (count)
  );

  // The released read data gives 0x5643_0001 at index 0 and 0 at index 14.
  always_comb begin
    rdata_out = rdata_in;
    if (top_read && top_index == 4'd0) begin
      rdata_out[1:0] = 2'b10;
    end
    if (top_read && top_index == 4'd14) begin
      rdata_out = count;
    end
  end

endmodule
