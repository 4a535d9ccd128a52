module byte_select #(
  parameter int STAGE_DEPTH = vcatrx_pkg::STAGE_DEPTH
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req_valid,
  input  logic [1:0]        req_cmd,
  input  logic [23:0]       req_column,
  input  logic [5:0]        req_sq,
  input  logic [15:0]       member_locked,
  input  logic [15:0][7:0]  member_sq,
  input  logic [15:0][31:0] head_word,
  output logic [1:0]        command,
  output logic [23:0]       column,
  output logic [15:0]       take_word,
  output logic [15:0][7:0]  refill_address,
  output logic              rd_valid,
  output logic [95:0]       rd_data,
  output logic [11:0]       rd_mask
);

  logic request;
  logic [5:0] first_sq;
  logic hold;
  logic [15:0] serve_locked;
  logic [15:0][5:0] serve_sq;
  logic [9:0] next_column;
  logic [7:0] refill_same;
  logic [7:0] refill_next;
  logic [15:0] hit;
  logic [3:0] lane [16];
  logic [7:0] member_byte [16];
  logic [95:0] lane_data;
  logic [11:0] lane_mask;

  // request register at the north edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      command <= '0;
      column <= '0;
      first_sq <= '0;
    end else begin
      request <= req_valid;
      command <= req_cmd;
      column <= req_column;
      first_sq <= req_sq;
    end
  end

  // Hold the members served and their SQs from LOAD through RUN, so that a
  // member that leaves LOCK or takes a new SQ keeps its lanes until the group
  // stops. The requests issued before the scheduler sees the change would
  // otherwise return lanes that no partition, or two, claim.
  assign hold = (command == vcatrx_pkg::CMD_LOAD) | (command == vcatrx_pkg::CMD_RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_locked <= '0;
      serve_sq <= '0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        if (!hold || !serve_locked[m]) begin
          serve_locked[m] <= member_locked[m] & (member_sq[m][7:6] == 2'b00);
          serve_sq[m] <= member_sq[m][5:0];
        end
      end
    end
  end

  // lanes past SQ 63 read the next column; the modulus is a multiple of
  // 1024, so the low ten bits of column + 1 never need the wrap
  assign next_column = column[9:0] + 10'd1;
  assign refill_same = column[9:2] + 8'(STAGE_DEPTH);
  assign refill_next = next_column[9:2] + 8'(STAGE_DEPTH);

  for (genvar m = 0; m < 16; m++) begin : g_member
    logic [6:0] offset;
    logic carry;
    logic [1:0] byte_index;

    // offset = (SQ - first SQ) mod 64, with the borrow telling a wrapped lane
    assign offset = {1'b0, serve_sq[m]} - {1'b0, first_sq};
    assign carry = offset[6];
    assign lane[m] = offset[3:0];
    assign hit[m] = request & serve_locked[m] & (offset[5:0] < 6'd12);
    assign byte_index = carry ? next_column[1:0] : column[1:0];
    assign member_byte[m] = head_word[m][8 * byte_index +: 8];
    assign take_word[m] = hit[m] & (byte_index == 2'd3);
    assign refill_address[m] = carry ? refill_next : refill_same;
  end

  always_comb begin
    lane_data = '0;
    lane_mask = '0;
    for (int m = 0; m < 16; m++) begin
      for (int k = 0; k < 12; k++) begin
        if (hit[m] && lane[m] == 4'(k)) begin
          lane_data[8 * k +: 8] = lane_data[8 * k +: 8] | member_byte[m];
          lane_mask[k] = 1'b1;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_mask <= '0;
    end else begin
      rd_valid <= request;
      rd_data <= lane_data;
      rd_mask <= lane_mask;
    end
  end

endmodule
