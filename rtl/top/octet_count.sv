module octet_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        tvalid,
  input  logic        tready,
  input  logic        tlast,
  input  logic        tuser,
  input  logic [15:0] tkeep,
  output logic [31:0] count
);

  // beat capture
  logic       transfer;
  logic [4:0] keep_ones;

  assign transfer = tvalid && tready;

  always_comb begin
    keep_ones = '0;
    for (int i = 0; i < 16; i++) begin
      keep_ones = keep_ones + {4'd0, tkeep[i]};
    end
  end

  logic [4:0] beat_bytes;
  logic       last_beat;
  logic       good_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_bytes <= '0;
      last_beat <= 1'b0;
      good_end <= 1'b0;
    end else begin
      beat_bytes <= transfer ? keep_ones : 5'd0;
      last_beat <= transfer && tlast;
      good_end <= transfer && tlast && !tuser;
    end
  end

  // packet bytes and count
  // The increment is registered before the adder, as in the frame counters of
  // reg_hub, and a clear in the cycle of an increment keeps it.
  logic [15:0] packet_bytes;
  logic [15:0] packet_total;
  logic [15:0] increment;

  assign packet_total = packet_bytes + {11'd0, beat_bytes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_bytes <= '0;
      increment <= '0;
      count <= '0;
    end else begin
      packet_bytes <= last_beat ? 16'd0 : packet_total;
      increment <= good_end ? packet_total : 16'd0;
      count <= clear ? {16'd0, increment} : count + {16'd0, increment};
    end
  end

endmodule
