module byte_crossbar
  import vcatrx_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   flush,
  input  logic [PARTITIONS-1:0]                  rd_valid,
  input  logic [PARTITIONS-1:0][8*LANES-1:0]     rd_data,
  input  logic [PARTITIONS-1:1][LANES-1:0]       rd_mask,
  output logic                                   word_valid,
  output logic [8*LANES-1:0]                     word_data
);

  // input register
  logic [PARTITIONS-1:0]              capture_valid;
  logic [PARTITIONS-1:0][8*LANES-1:0] capture_data;
  logic [PARTITIONS-1:1][LANES-1:0]   capture_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_data <= '0;
      capture_mask <= '0;
    end else begin
      capture_valid <= flush ? '0 : rd_valid;
      capture_data <= rd_data;
      capture_mask <= rd_mask;
    end
  end

  // lane select
  // exactly one partition owns each lane while the group runs, so the masks of
  // partitions 1 to 3 encode the owner and partition 0 owns the rest.
  logic [LANES-1:0][1:0]   owner;
  logic [8*LANES-1:0]      selected;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      owner[k][0] = capture_mask[1][k] || capture_mask[3][k];
      owner[k][1] = capture_mask[2][k] || capture_mask[3][k];
      selected[8*k +: 8] = capture_data[owner[k]][8*k +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= !flush && &capture_valid;
      word_data <= selected;
    end
  end

endmodule
