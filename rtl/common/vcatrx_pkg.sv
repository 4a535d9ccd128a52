`ifndef VCATRX_STAGE_DEPTH
`define VCATRX_STAGE_DEPTH 2
`endif

package vcatrx_pkg;

  // group and partition
  parameter int MEMBERS = 64;
  parameter int PARTITIONS = 4;
  parameter int MEMBERS_PER_LINE = 16;
  parameter int LANES = 12;

  // read staging words per member, 1 to 3
  parameter int STAGE_DEPTH = `VCATRX_STAGE_DEPTH;

  // stream positions
  parameter int POSITION_MODULUS = 9_584_640;
  parameter int WORD_MODULUS = POSITION_MODULUS / 4;
  parameter int WINDOW_BYTES = 4096;
  parameter int WINDOW_WORDS = WINDOW_BYTES / 4;
  parameter int WRITE_QUEUE_DEPTH = 4;
  parameter int LEAD_LIMIT = 1024 - 4 * (STAGE_DEPTH + WRITE_QUEUE_DEPTH + 1);

  // VC-4 and multiframe
  parameter int VC4_COLUMNS = 261;
  parameter int VC4_ROWS = 9;
  parameter int H4_ROW = 5;
  parameter int PAYLOAD_BYTES = 2340;
  parameter int FRAME_SLOTS = 2430;
  parameter int SILENCE_LIMIT = 2 * FRAME_SLOTS;
  parameter int H4_PAYLOAD_INDEX = 1300;

  // group commands on req_cmd
  parameter logic [1:0] CMD_IDLE = 2'd0;
  parameter logic [1:0] CMD_ALIGN = 2'd1;
  parameter logic [1:0] CMD_LOAD = 2'd2;
  parameter logic [1:0] CMD_RUN = 2'd3;

  // signed forms for the relative value functions
  parameter logic signed [23:0] WORD_SPAN = 24'(WORD_MODULUS);
  parameter logic signed [23:0] WORD_HALF = 24'(WORD_MODULUS / 2);
  parameter logic signed [23:0] WORD_WINDOW = 24'(WINDOW_WORDS);
  parameter logic signed [25:0] BYTE_SPAN = 26'(POSITION_MODULUS);
  parameter logic signed [25:0] BYTE_HALF = 26'(POSITION_MODULUS / 2);
  parameter logic signed [25:0] BYTE_WINDOW = 26'(WINDOW_BYTES);
  parameter logic signed [25:0] BYTE_LEAD = 26'(LEAD_LIMIT);

  // word minus base, reduced around the modulus and saturated to 11 bits
  function automatic logic [10:0] word_offset(input logic [21:0] word, input logic [21:0] base);
    logic signed [23:0] difference;
    logic [10:0] result;
    difference = $signed({2'b00, word}) - $signed({2'b00, base});
    if (difference >= WORD_HALF) begin
      difference = difference - WORD_SPAN;
    end else if (difference < -WORD_HALF) begin
      difference = difference + WORD_SPAN;
    end
    if (difference >= WORD_WINDOW) begin
      result = 11'h3ff;
    end else if (difference < -WORD_WINDOW) begin
      result = 11'h400;
    end else begin
      result = difference[10:0];
    end
    return result;
  endfunction

  // position minus column, reduced around the modulus, at or past
  // LEAD_LIMIT or behind the window
  function automatic logic lead_over(input logic [23:0] position, input logic [23:0] column);
    logic signed [25:0] difference;
    difference = $signed({2'b00, position}) - $signed({2'b00, column});
    if (difference >= BYTE_HALF) begin
      difference = difference - BYTE_SPAN;
    end else if (difference < -BYTE_HALF) begin
      difference = difference + BYTE_SPAN;
    end
    return (difference >= BYTE_LEAD) || (difference < -BYTE_WINDOW);
  endfunction

endpackage
