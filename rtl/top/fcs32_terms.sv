module fcs32_terms
  import vcatrx_pkg::*;
(
  input  logic [8*LANES-1:0] bytes,
  input  logic [3:0]         span_start,
  input  logic [3:0]         span_end,
  input  logic [3:0]         tail_start,
  output logic [31:0]        span_term,
  output logic [31:0]        tail_term
);

  // each lane's byte is mapped once to its share of the word's CRC, taken
  // from a zero state through the lanes above it. A segment's CRC is the XOR
  // of the shares of its lanes, and every segment of the word uses the same
  // network.

  function automatic logic [31:0] byte_step(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      next = {1'b0, next[31:1]} ^ (next[0] ? 32'hEDB88320 : 32'd0);
    end
    return next;
  endfunction

  function automatic logic [31:0] lane_share(input logic [7:0] data, input int lane);
    logic [31:0] state;
    state = byte_step(32'd0, data);
    for (int i = lane + 1; i < LANES; i++) begin
      state = byte_step(state, 8'd0);
    end
    return state;
  endfunction

  // the initial value advanced over the zero lanes below a new frame
  function automatic logic [31:0] initial_after(input logic [3:0] count);
    case (count)
      4'd0:    return 32'hFFFFFFFF;
      4'd1:    return 32'h2DFD1072;
      4'd2:    return 32'hBE26ED00;
      4'd3:    return 32'h00BE26ED;
      4'd4:    return 32'hDEBB20E3;
      4'd5:    return 32'h39DD08E2;
      4'd6:    return 32'h4E3D5E5C;
      4'd7:    return 32'h62932081;
      4'd8:    return 32'h9ADD2096;
      4'd9:    return 32'h19F6EB51;
      4'd10:   return 32'h1C759789;
      4'd11:   return 32'h94784E13;
      default: return 32'h842A3990;
    endcase
  endfunction

  logic [LANES-1:0][31:0] share;
  logic [LANES-1:0]       span_keep;
  logic [LANES-1:0]       tail_keep;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      share[p] = lane_share(bytes[8*p +: 8], p);
      span_keep[p] = 4'(p) >= span_start && 4'(p) < span_end;
      tail_keep[p] = 4'(p) >= tail_start;
    end
  end

  always_comb begin
    span_term = '0;
    tail_term = initial_after(4'(LANES) - tail_start);
    for (int p = 0; p < LANES; p++) begin
      span_term = span_term ^ (share[p] & {32{span_keep[p]}});
      tail_term = tail_term ^ (share[p] & {32{tail_keep[p]}});
    end
  end

endmodule
