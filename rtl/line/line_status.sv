module line_status (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic [1:0]        command,
  input  logic [23:0]       column,
  input  logic [15:0]       member_locked,
  input  logic [15:0]       member_valid,
  input  logic [15:0][7:0]  member_sq,
  input  logic [15:0][23:0] member_position,
  input  logic [15:0][21:0] member_start,
  input  logic [15:0][2:0]  member_pending,
  input  logic [15:0]       lom,
  output logic              stat_locked,
  output logic [63:0]       stat_sq_map,
  output logic              stat_sq_fault,
  output logic [21:0]       stat_ref_word,
  output logic [10:0]       stat_commit_min,
  output logic [10:0]       stat_start_max,
  output logic              stat_over,
  output logic              stat_alarm
);

  import vcatrx_pkg::*;

  // The modulus is 585 x 16384, so a position splits into a high part
  // (P div 16384) and a 14-bit low part, and a word index likewise at bit 12.
  // A relative value is the folded low difference, and it is exact when the
  // high parts differ by the borrow k of the low subtraction, modulo 585.
  localparam int HIGH_MODULUS = POSITION_MODULUS / 16384;
  localparam int HIGH_HALF = HIGH_MODULUS / 2;

  // high difference t plus k reduced modulo 585, as zero or its sign
  function automatic logic [1:0] high_class(input logic signed [10:0] high);
    logic zero;
    logic positive;
    zero = (high == 11'sd0) || (high == 11'(HIGH_MODULUS)) || (high == -11'(HIGH_MODULUS));
    positive = ((high >= 11'sd1) && (high <= 11'(HIGH_HALF)))
             || ((high <= -11'(HIGH_HALF + 1)) && (high > -11'(HIGH_MODULUS)));
    return {zero, positive};
  endfunction

  // relative word value saturated to 11 bits, from the signed difference of
  // the word low parts
  function automatic logic [10:0] word_relative(input logic signed [10:0] high_difference,
                                                input logic signed [13:0] low);
    logic signed [11:0] folded;
    logic signed [10:0] high;
    logic [1:0] class_bits;
    logic [10:0] result;
    folded = low[11:0];
    high = high_difference + {{9{low[13]}}, low[13:12]} + {10'd0, low[11]};
    class_bits = high_class(high);
    if (class_bits[1] && (folded >= -12'sd1024) && (folded < 12'sd1024)) begin
      result = folded[10:0];
    end else if (class_bits[0] || (class_bits[1] && !folded[11])) begin
      result = 11'h3ff;
    end else begin
      result = 11'h400;
    end
    return result;
  endfunction

  logic [9:0] column_high;
  logic [11:0] column_low_word;
  logic [15:0] active;
  logic [15:0] active_seen;
  logic [3:0] settle_count;
  logic settled;
  logic [15:0] counted;
  logic [15:0] high_sq;
  logic [63:0] sq_map;
  logic [4:0] counted_total;
  logic [4:0] counted_members;
  logic high_seen;
  logic [63:0] turn_map;
  logic [2:0] turn_counted;
  logic high_total;
  logic [63:0] map_gathered;
  logic [4:0] counted_gathered;
  logic high_gathered;
  logic round_clk;
  logic [3:0][4:0] map_quarter;
  logic [3:0][4:0] map_count;
  logic [4:0] counted_staged;
  logic high_staged;
  logic lead_early;
  logic signed [11:0] lead_word;
  logic [1:0] turn;
  logic [10:0] unit_commit [4];
  logic [10:0] unit_start [4];
  logic [3:0] unit_over;
  logic [10:0] turn_commit;
  logic [10:0] turn_start;
  logic [10:0] commit_held [4];
  logic [10:0] start_held [4];
  logic [3:0] over_held;
  logic [10:0] commit_min;
  logic [10:0] start_max;
  logic [21:0] reference_word;
  logic [21:0] reference_step;

  // Outside RUN LEAD_LIMIT is taken one word lower, so that a lead that grows
  // while the group waits to enter RUN is caught before reading starts.
  assign lead_early = (command == CMD_ALIGN) | (command == CMD_LOAD);
  assign lead_word = lead_early ? 12'(LEAD_LIMIT / 4 - 1) : 12'(LEAD_LIMIT / 4);

  assign column_high = column[23:14];
  assign column_low_word = column[13:2];

  // a preset member counts from its first H4 on
  assign active = member_locked & member_valid;

  for (genvar m = 0; m < 16; m++) begin : g_member
    assign counted[m] = active[m] & (member_sq[m][7:6] == 2'b00);
    assign high_sq[m] = active[m] & (member_sq[m][7:6] != 2'b00);
  end

  // Each lane slice unit serves its four members in turn, one per cycle, so a
  // change of column or member state reaches every held result within four
  // cycles. From the req_column pins to stat_* that gives at most 6 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_unit
    logic [3:0] member;
    logic [23:0] position;
    logic [21:0] start;
    logic signed [10:0] position_high;
    logic signed [10:0] start_high;
    logic signed [13:0] word_low;
    logic signed [11:0] word_folded;
    logic signed [10:0] word_high;
    logic [1:0] word_class;
    logic wrap_high;
    logic upper;
    logic signed [12:0] commit;
    logic signed [13:0] start_low;

    assign member = {turn, 2'(lane)};
    assign position = member_position[member];
    assign start = member_start[member];

    assign position_high = $signed({1'b0, position[23:14]}) - $signed({1'b0, column_high});
    assign start_high = $signed({1'b0, start[21:12]}) - $signed({1'b0, column_high});

    // position word minus column word, exact when the class is zero
    assign word_low = $signed({2'b00, position[13:2]}) - $signed({2'b00, column_low_word});
    assign word_folded = word_low[11:0];
    assign word_high = position_high + {{9{word_low[13]}}, word_low[13:12]} + {10'd0, word_low[11]};
    assign word_class = high_class(word_high);

    // Bytes are four per word plus the difference of the low two bits, so
    // the byte window and LEAD_LIMIT, both multiples of 4, are word
    // compares with that difference deciding the edge word.
    assign upper = position[1:0] >= column[1:0];
    assign unit_over[lane] = member_valid[member]
                           & (~word_class[1]
                              | (word_folded > lead_word)
                              | ((word_folded == lead_word) & upper)
                              | (word_folded < -12'(WINDOW_WORDS))
                              | ((word_folded == -12'(WINDOW_WORDS)) & ~upper));

    // The commit word trails the write word by the words not yet written. A
    // write word just above minus half the modulus gives a commit word past
    // it, which reads as positive.
    assign commit = 13'(word_folded) - 13'(4'(member_pending[member]) + 4'd1);
    assign wrap_high = (word_high == -11'(HIGH_HALF)) || (word_high == 11'(HIGH_HALF + 1));
    always_comb begin
      if (word_class[1] && (commit >= -13'sd1024) && (commit < 13'sd1024)) begin
        unit_commit[lane] = commit[10:0];
      end else if (word_class[1] ? ~commit[12] : (word_class[0] || (wrap_high && (commit < -13'sd2048)))) begin
        unit_commit[lane] = 11'h3ff;
      end else begin
        unit_commit[lane] = 11'h400;
      end
    end

    assign start_low = $signed({2'b00, start[11:0]}) - $signed({2'b00, column_low_word});
    assign unit_start[lane] = word_relative(start_high, start_low);
  end

  // the four members of a turn are reduced at once
  always_comb begin
    turn_commit = unit_commit[0];
    turn_start = unit_start[0];
    for (int lane = 1; lane < 4; lane++) begin
      if ($signed(unit_commit[lane]) < $signed(turn_commit)) begin
        turn_commit = unit_commit[lane];
      end
      if ($signed(unit_start[lane]) > $signed(turn_start)) begin
        turn_start = unit_start[lane];
      end
    end
  end

  // held results, one clock gate per turn
  for (genvar q = 0; q < 4; q++) begin : g_turn
    logic turn_clk;
    logic [10:0] commit_value;
    logic [10:0] start_value;
    logic over_value;

    vcatrx_clock_gate u_gate (
      .clk(clk),
      .enable(turn == 2'(q)),
      .test_enable(scan_mode),
      .gated_clk(turn_clk)
    );

    always_ff @(posedge turn_clk or negedge rst_n) begin
      if (!rst_n) begin
        commit_value <= '0;
        start_value <= '0;
        over_value <= 1'b0;
      end else begin
        commit_value <= turn_commit;
        start_value <= turn_start;
        over_value <= |unit_over;
      end
    end

    assign commit_held[q] = commit_value;
    assign start_held[q] = start_value;
    assign over_held[q] = over_value;
  end

  // the SQ map is gathered over a round of four turns
  always_comb begin
    turn_map = '0;
    turn_counted = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (counted[{turn, 2'(lane)}]) begin
        turn_map[member_sq[{turn, 2'(lane)}][5:0]] = 1'b1;
      end
      turn_counted = turn_counted + 3'(counted[{turn, 2'(lane)}]);
    end
    sq_map = (turn == 2'd0) ? turn_map : map_gathered | turn_map;
    counted_total = (turn == 2'd0) ? 5'(turn_counted) : counted_gathered + 5'(turn_counted);
    high_total = (turn == 2'd0) ? |high_sq[{turn, 2'd0} +: 4] : high_gathered | (|high_sq[{turn, 2'd0} +: 4]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_gathered <= '0;
      counted_gathered <= '0;
      high_gathered <= 1'b0;
    end else begin
      map_gathered <= sq_map;
      counted_gathered <= counted_total;
      high_gathered <= high_total;
    end
  end

  vcatrx_clock_gate u_round_gate (
    .clk(clk),
    .enable(turn == 2'd3),
    .test_enable(scan_mode),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_sq_map <= '0;
      counted_members <= '0;
      high_seen <= 1'b0;
    end else begin
      stat_sq_map <= sq_map;
      counted_members <= counted_total;
      high_seen <= high_total;
    end
  end

  // The map is counted in quarters and registered before the compare, to
  // keep the count off the path that sets the fault.
  always_comb begin
    map_quarter = '0;
    for (int s = 0; s < 64; s++) begin
      map_quarter[s / 16] = map_quarter[s / 16] + 5'(stat_sq_map[s]);
    end
  end

  // The map and fault need up to 9 cycles to follow a change of the locked
  // members, so stat_locked rises only once they have, to avoid a false SQ
  // fault at the scheduler. It still falls in the cycle after a member drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_seen <= '0;
      settle_count <= '0;
    end else begin
      active_seen <= active;
      if (active != active_seen) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end
    end
  end

  assign settled = (settle_count == 4'd8) & (active == active_seen);

  // member 0 commit word, wrapped below zero
  assign reference_step = 22'(member_pending[0]) + 22'd1;
  assign reference_word = (member_position[0][23:2] < reference_step)
                        ? member_position[0][23:2] + 22'(WORD_MODULUS) - reference_step
                        : member_position[0][23:2] - reference_step;

  // fault stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_count <= '0;
      counted_staged <= '0;
      high_staged <= 1'b0;
    end else begin
      map_count <= map_quarter;
      counted_staged <= counted_members;
      high_staged <= high_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_locked <= 1'b0;
      stat_sq_fault <= 1'b0;
      stat_ref_word <= '0;
      stat_alarm <= 1'b0;
    end else begin
      stat_locked <= (&active) & settled;
      // two members on one SQ leave fewer map bits than counted members
      stat_sq_fault <= high_staged
                     | (counted_staged != map_count[0] + map_count[1] + map_count[2] + map_count[3]);
      stat_ref_word <= reference_word;
      stat_alarm <= |lom;
    end
  end

  always_comb begin
    commit_min = commit_held[0];
    start_max = start_held[0];
    for (int q = 1; q < 4; q++) begin
      if ($signed(commit_held[q]) < $signed(commit_min)) begin
        commit_min = commit_held[q];
      end
      if ($signed(start_held[q]) > $signed(start_max)) begin
        start_max = start_held[q];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_commit_min <= '0;
      stat_start_max <= '0;
      stat_over <= 1'b0;
    end else begin
      stat_commit_min <= commit_min;
      stat_start_max <= start_max;
      stat_over <= |over_held;
    end
  end

endmodule
