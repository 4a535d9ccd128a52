module mfi_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [1:0]       in_phase,
  input  logic [31:0]      in_data,
  input  logic [3:0]       in_h4,
  input  logic [3:0]       in_payload,
  input  logic             preset_valid,
  input  logic [3:0]       preset_member,
  input  logic [11:0]      preset_mfi,
  input  logic [7:0]       preset_sq,
  output logic [15:0]      member_locked,
  output logic [15:0][11:0] member_mfi,
  output logic [15:0][7:0] member_sq,
  output logic [15:0]      lom_event,
  output logic             out_valid,
  output logic [1:0]       out_phase,
  output logic [31:0]      out_data,
  output logic [3:0]       out_payload,
  output logic [3:0]       out_anchor,
  output logic [3:0]       out_drop,
  output logic [3:0][11:0] out_mfi
);

  import vcatrx_pkg::*;

  // per member state
  logic [3:0] mfi2_high [16];
  logic [3:0] sq_high [16];
  logic [1:0] run [16];
  logic mfi2_taken [16];
  logic sq_taken [16];
  logic after_14 [16];
  logic [1:0] mismatch [16];
  logic [12:0] silence [16];

  logic [15:0] preset_hit;
  logic [15:0] selected;
  logic [15:0] leaving;

  // lane results
  logic [3:0] lane_locked;
  logic [11:0] lane_mfi [4];
  logic [7:0] lane_sq [4];
  logic [3:0] lane_mfi2_high [4];
  logic [3:0] lane_sq_high [4];
  logic [1:0] lane_run [4];
  logic [3:0] lane_mfi2_taken;
  logic [3:0] lane_sq_taken;
  logic [3:0] lane_after_14;
  logic [1:0] lane_mismatch [4];
  logic [12:0] lane_silence [4];
  logic [3:0] lane_lose;
  logic [3:0] lane_anchor;

  for (genvar m = 0; m < 16; m++) begin : g_member
    assign preset_hit[m] = preset_valid & (preset_member == 4'(m));
    assign selected[m] = in_valid & ~clear & (in_phase == 2'(m / 4));
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0] member;
    logic [7:0] h4_byte;
    logic [3:0] mfi1;
    logic [3:0] nibble;
    logic h4;
    logic [11:0] mfi_now;
    logic [11:0] step;
    logic [1:0] run_now;
    logic consecutive;
    logic take_mfi2;
    logic take_sq;
    logic match;
    logic quiet;
    logic [1:0] run_next;
    logic [7:0] mfi2_next;

    assign member = {in_phase, 2'(lane)};
    assign h4_byte = in_data[8 * lane +: 8];
    assign mfi1 = h4_byte[3:0];
    assign nibble = h4_byte[7:4];
    assign h4 = in_h4[lane];
    assign mfi_now = member_mfi[member];
    assign step = mfi_now + 12'd1;
    assign run_now = run[member];

    // in HUNT the low nibble of the MFI holds the last MFI1 seen
    assign consecutive = (run_now != 2'd0) & (mfi1 == mfi_now[3:0] + 4'd1);
    assign take_mfi2 = h4 & (mfi1 == 4'd1) & consecutive;
    assign take_sq = h4 & (mfi1 == 4'd15) & after_14[member];
    assign match = (mfi1 == step[3:0]) & ((step[3:0] != 4'd1) | ({mfi2_high[member], nibble} == step[11:4]));
    assign quiet = silence[member] == 13'(SILENCE_LIMIT);
    assign run_next = ~consecutive ? 2'd1 : (run_now == 2'd3) ? 2'd3 : run_now + 2'd1;

    // MFI2 counts on at each MFI1 = 0 so that it stays right until it is received again
    assign mfi2_next = take_mfi2 ? {mfi2_high[member], nibble} : (mfi1 == 4'd0) ? mfi_now[11:4] + 8'd1 : mfi_now[11:4];

    always_comb begin
      lane_mfi2_high[lane] = h4 ? nibble : mfi2_high[member];
      lane_sq_high[lane] = (h4 & (mfi1 == 4'd14)) ? nibble : sq_high[member];
      lane_after_14[lane] = h4 ? (mfi1 == 4'd14) : after_14[member];
      lane_silence[lane] = h4 ? 13'd0 : quiet ? silence[member] : silence[member] + 13'd1;
      lane_sq[lane] = take_sq ? {sq_high[member], nibble} : member_sq[member];
      lane_mfi[lane] = mfi_now;
      lane_run[lane] = run_now;
      lane_mfi2_taken[lane] = mfi2_taken[member];
      lane_sq_taken[lane] = sq_taken[member];
      lane_mismatch[lane] = mismatch[member];
      lane_locked[lane] = member_locked[member];
      lane_lose[lane] = 1'b0;
      lane_anchor[lane] = 1'b0;
      if (member_locked[member]) begin
        if (h4) begin
          lane_mfi[lane] = step;
          lane_mismatch[lane] = match ? 2'd0 : mismatch[member] + 2'd1;
          lane_lose[lane] = ~match & (mismatch[member] == 2'd2);
          lane_anchor[lane] = ~lane_lose[lane];
        end else begin
          lane_lose[lane] = silence[member] == 13'(SILENCE_LIMIT - 1);
        end
        if (lane_lose[lane]) begin
          lane_locked[lane] = 1'b0;
          lane_run[lane] = 2'd0;
          lane_mfi2_taken[lane] = 1'b0;
          lane_sq_taken[lane] = 1'b0;
          lane_after_14[lane] = 1'b0;
        end
      end else if (h4) begin
        lane_mfi[lane] = {mfi2_next, mfi1};
        lane_run[lane] = run_next;
        lane_mfi2_taken[lane] = mfi2_taken[member] | take_mfi2;
        lane_sq_taken[lane] = sq_taken[member] | take_sq;
        lane_locked[lane] = (run_next == 2'd3) & lane_mfi2_taken[lane] & lane_sq_taken[lane];
        lane_mismatch[lane] = 2'd0;
        lane_anchor[lane] = lane_locked[lane];
      end
    end
  end

  // a member leaves LOCK on a lost lock or a line reset, unless a preset
  // lands in the same cycle
  for (genvar m = 0; m < 16; m++) begin : g_event
    assign leaving[m] = member_locked[m] & ~preset_hit[m] & (clear | (selected[m] & lane_lose[m % 4]));
  end

  assign lom_event = leaving;

  // lock flags, cleared by a line reset, and the received nibbles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_locked <= '0;
      for (int m = 0; m < 16; m++) begin
        mfi2_high[m] <= '0;
        sq_high[m] <= '0;
        run[m] <= '0;
        mfi2_taken[m] <= 1'b0;
        sq_taken[m] <= 1'b0;
        after_14[m] <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 16; m++) begin
        if (clear) begin
          member_locked[m] <= 1'b0;
          run[m] <= '0;
          mfi2_taken[m] <= 1'b0;
          sq_taken[m] <= 1'b0;
          after_14[m] <= 1'b0;
        end else if (selected[m]) begin
          member_locked[m] <= lane_locked[m % 4];
          mfi2_high[m] <= lane_mfi2_high[m % 4];
          sq_high[m] <= lane_sq_high[m % 4];
          run[m] <= lane_run[m % 4];
          mfi2_taken[m] <= lane_mfi2_taken[m % 4];
          sq_taken[m] <= lane_sq_taken[m % 4];
          after_14[m] <= lane_after_14[m % 4];
        end
        if (preset_hit[m]) begin
          member_locked[m] <= 1'b1;
          after_14[m] <= 1'b0;
        end
      end
    end
  end

  // The wide member fields sit behind a clock gate per member, because the
  // library flops have no enable. A preset wins over the member's entry.
  for (genvar m = 0; m < 16; m++) begin : g_fields
    logic field_clk;
    logic [11:0] mfi_value;
    logic [7:0] sq_value;
    logic [1:0] mismatch_count;
    logic [12:0] silence_count;

    vcatrx_clock_gate u_field_gate (
      .clk(clk),
      .enable(selected[m] | preset_hit[m]),
      .test_enable(scan_mode),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        mfi_value <= '0;
        sq_value <= '0;
        mismatch_count <= '0;
        silence_count <= '0;
      end else if (preset_hit[m]) begin
        mfi_value <= preset_mfi - 12'd1;
        sq_value <= preset_sq;
        mismatch_count <= '0;
        silence_count <= '0;
      end else begin
        mfi_value <= lane_mfi[m % 4];
        sq_value <= lane_sq[m % 4];
        mismatch_count <= lane_mismatch[m % 4];
        silence_count <= lane_silence[m % 4];
      end
    end

    assign member_mfi[m] = mfi_value;
    assign member_sq[m] = sq_value;
    assign mismatch[m] = mismatch_count;
    assign silence[m] = silence_count;
  end

  // tokens for the write assembler; a preset of the lane's member cancels them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_phase <= '0;
      out_data <= '0;
      out_payload <= '0;
      out_anchor <= '0;
      out_drop <= '0;
      out_mfi <= '0;
    end else begin
      out_valid <= in_valid & ~clear;
      out_phase <= in_phase;
      out_data <= in_data;
      out_payload <= in_payload;
      for (int lane = 0; lane < 4; lane++) begin
        out_anchor[lane] <= lane_anchor[lane] & ~preset_hit[{in_phase, 2'(lane)}];
        out_drop[lane] <= lane_lose[lane] & ~preset_hit[{in_phase, 2'(lane)}];
        out_mfi[lane] <= lane_mfi[lane];
      end
    end
  end

endmodule
