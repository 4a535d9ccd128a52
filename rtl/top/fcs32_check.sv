module fcs32_check
  import vcatrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               update,
  input  logic               capture,
  input  logic               count_load,
  input  logic [8*LANES-1:0] word_bytes,
  input  logic [3:0]         next_count,
  input  logic [3:0]         seg0_length,
  input  logic               seg0_close,
  input  logic [31:0]        crc_continue,
  input  logic [31:0]        crc_restart,
  input  logic [3:0]         mid_start,
  input  logic [3:0]         mid_end,
  output logic               seg0_good,
  output logic               mid_good
);

  // the word holds its data bytes right-aligned. A segment ending b bytes
  // before the end of the word is checked against the residue advanced by b
  // zero bytes, and a frame starting a bytes before the end against the
  // initial value advanced by a, so no segment has to be shifted.

  function automatic logic [31:0] byte_step(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      next = {1'b0, next[31:1]} ^ (next[0] ? 32'hEDB88320 : 32'd0);
    end
    return next;
  endfunction

  function automatic logic [31:0] residue_after(input logic [3:0] count);
    case (count)
      4'd0:    return 32'hDEBB20E3;
      4'd1:    return 32'h39DD08E2;
      4'd2:    return 32'h4E3D5E5C;
      4'd3:    return 32'h62932081;
      4'd4:    return 32'h9ADD2096;
      4'd5:    return 32'h19F6EB51;
      4'd6:    return 32'h1C759789;
      4'd7:    return 32'h94784E13;
      4'd8:    return 32'h842A3990;
      4'd9:    return 32'hF08BB97D;
      4'd10:   return 32'h2E448638;
      4'd11:   return 32'h282CFC18;
      default: return 32'h1344B4AA;
    endcase
  endfunction

  function automatic logic [31:0] initial_after(input logic [3:0] count);
    case (count)
      4'd0:    return 32'hFFFFFFFF;
      4'd1:    return 32'h2DFD1072;
      4'd2:    return 32'hBE26ED00;
      4'd3:    return 32'h00BE26ED;
      default: return residue_after(count - 4'd4);
    endcase
  endfunction

  // open frame
  // each state bit adds the column of the advance matrix that the word's byte
  // count selects. The count comes from a register, so the loop through the
  // state holds only an AND and a balanced XOR tree.
  logic [31:0] state;
  logic [3:0]  step_count;
  logic [31:0] coarse;
  logic [31:0] continued;

  function automatic logic [31:0] advance_column(input int bit_index, input logic [3:0] count);
    logic [31:0] column;
    column = 32'd1 << bit_index;
    for (int i = 0; i < LANES; i++) begin
      if (4'(i) < count) begin
        column = byte_step(column, 8'd0);
      end
    end
    return column;
  endfunction

  // own copy of the word's byte count, loaded with the destuffer's output
  // register. It selects all 1024 matrix entries and is kept here rather than
  // fanned out from the destuffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (count_load) begin
      step_count <= next_count;
    end
  end

  always_comb begin
    coarse = '0;
    for (int j = 0; j < 32; j++) begin
      coarse = coarse ^ (advance_column(j, step_count) & {32{state[j]}});
    end
  end

  assign continued = coarse ^ crc_continue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '1;
    end else if (update) begin
      state <= seg0_close ? crc_restart : continued;
    end
  end

  // verdicts
  // both frames are compared with their residue one cycle later, from the
  // difference held in a register, to keep the comparison off the state loop
  // and off the record path
  logic [31:0] mid_term;
  logic [31:0] unused_term;
  logic [31:0] seg0_difference;
  logic [31:0] mid_difference;

  fcs32_terms u_mid_terms (
    .bytes      (word_bytes),
    .span_start (mid_start),
    .span_end   (mid_end),
    .tail_start (4'(LANES)),
    .span_term  (mid_term),
    .tail_term  (unused_term)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg0_difference <= '0;
      mid_difference <= '0;
    end else if (capture) begin
      seg0_difference <= continued ^ residue_after(step_count - seg0_length);
      mid_difference <= mid_term ^ residue_after(4'(LANES) - mid_end) ^ initial_after(4'(LANES) - mid_start);
    end
  end

  assign seg0_good = seg0_difference == 32'd0;
  assign mid_good = mid_difference == 32'd0;

endmodule
