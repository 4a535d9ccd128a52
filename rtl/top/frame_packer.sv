module frame_packer
  import vcatrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset_pin_n,
  input  logic               flush,
  input  logic               advance,
  input  logic               scan_mode,
  input  logic [15:0]        max_frame,

  input  logic               word_valid,
  input  logic [8*LANES-1:0] word_bytes,
  input  logic [3:0]         word_count,
  input  logic [3:0]         next_count,
  input  logic [3:0]         seg0_length,
  input  logic               seg0_close,
  input  logic               seg0_abort,
  input  logic [3:0]         last_start,
  input  logic               last_oversize,
  input  logic [2:0]         desc_valid,
  input  logic [2:0][3:0]    desc_start,
  input  logic [2:0][3:0]    desc_length,
  input  logic [2:0]         desc_error,
  input  logic [2:0]         desc_check,
  input  logic               mid_check,
  input  logic [3:0]         mid_start,
  input  logic [3:0]         mid_end,
  input  logic [31:0]        crc_continue,
  input  logic [31:0]        crc_restart,
  input  logic [2:0]         runt_count,
  input  logic [2:0]         abort_count,
  input  logic [1:0]         oversize_count,

  output logic               record_valid,
  output logic               first_valid,
  output logic [127:0]       first_data,
  output logic [4:0]         first_count,
  output logic               first_last,
  output logic               first_user,
  output logic               second_valid,
  output logic [127:0]       second_data,
  output logic [4:0]         second_count,
  output logic               second_user,
  output logic [8*LANES-1:0] record_bytes,
  output logic [2:0]         record_desc_valid,
  output logic [2:0][3:0]    record_desc_start,
  output logic [2:0][3:0]    record_desc_length,
  output logic [2:0]         record_desc_user,

  output logic [1:0]         count_good,
  output logic [1:0]         count_fcs_error,
  output logic [2:0]         count_aborted,
  output logic [2:0]         count_runt,
  output logic [1:0]         count_oversize
);

  // the open frame sits in a 32-byte ring at its own byte offset modulo 32,
  // so every output beat is one half of the ring. The last four bytes of the
  // frame stay in the ring until the closing flag shows whether they are the
  // FCS.

  logic [31:0][7:0] ring;
  logic [4:0]       fill;
  logic             head;
  logic [3:0]       head_copy;
  logic [4:0]       position;
  logic [4:0]       position_next;
  logic [4:0]       rotation;
  logic [16:0]      frame_length;
  logic             discard;
  logic             stop_pending;

  logic        active;
  logic        segment_live;
  logic [16:0] length_sum;
  logic [16:0] frame_length_next;
  logic signed [17:0] headroom;
  logic        over;
  logic [5:0]  total;
  logic        seg0_good;
  logic        mid_good;
  logic        closing_stop;

  assign active = word_valid && !stop_pending && !flush;
  assign closing_stop = stop_pending && !flush;
  assign segment_live = active && !discard;
  assign length_sum = frame_length + {13'd0, seg0_length};
  assign over = segment_live && $signed({14'd0, seg0_length}) > headroom;
  assign total = {1'b0, fill} + {2'b00, seg0_length};

  // the room left below the frame limit is kept in a register to make the
  // oversize test on the frame state a short compare. It follows MAX_FRAME in
  // every cycle.
  always_comb begin
    frame_length_next = frame_length;
    if (stop_pending) begin
      frame_length_next = '0;
    end else if (active) begin
      if (seg0_close) begin
        frame_length_next = {13'd0, 4'(LANES) - last_start};
      end else if (!over && !discard) begin
        frame_length_next = length_sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headroom <= 18'sd1604;
    end else if (advance && !flush) begin
      headroom <= $signed({2'b00, max_frame} + 18'd4) - $signed({1'b0, frame_length_next});
    end else begin
      headroom <= $signed({2'b00, max_frame} + 18'd4) - $signed({1'b0, frame_length});
    end
  end

  fcs32_check u_fcs32_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .update       (advance && active),
    .capture      (advance),
    .word_bytes   (word_bytes),
    .count_load   (advance && !flush),
    .next_count   (next_count),
    .seg0_length  (seg0_length),
    .seg0_close   (seg0_close),
    .crc_continue (crc_continue),
    .crc_restart  (crc_restart),
    .mid_start    (mid_start),
    .mid_end      (mid_end),
    .seg0_good    (seg0_good),
    .mid_good     (mid_good)
  );

  // merge segment 0 into the ring
  logic [31:0][7:0]      padded;
  logic [31:0][7:0]      rotate_stage [6];
  logic [31:0][7:0]      open_stage [5];
  logic [31:0][7:0]      rotated;
  logic [31:0][7:0]      merged;
  logic [LANES-1:0][7:0] opening;

  assign padded = {{(32-LANES){8'd0}}, word_bytes};

  always_comb begin
    rotate_stage[0] = padded;
    open_stage[0] = padded;
    for (int s = 0; s < 5; s++) begin
      for (int q = 0; q < 32; q++) begin
        rotate_stage[s+1][q] = rotation[s] ? rotate_stage[s][(q - (1 << s)) & 31] : rotate_stage[s][q];
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 32; q++) begin
        open_stage[s+1][q] = last_start[s] && q + (1 << s) < 32 ? open_stage[s][q + (1 << s)] : open_stage[s][q];
      end
    end
    rotated = rotate_stage[5];
    for (int q = 0; q < 32; q++) begin
      logic [4:0] offset;
      offset = 5'(q) - position;
      merged[q] = active && offset < {1'b0, seg0_length} ? rotated[q] : ring[q];
    end
    for (int q = 0; q < LANES; q++) begin
      opening[q] = open_stage[4][q];
    end
  end

  // segment 0 outcome
  logic       close_normal;
  logic       close_error;
  logic       deliver;
  logic       emit;
  logic [5:0] deliver_count;
  logic       seg0_runt;
  logic       seg0_aborted;

  always_comb begin
    close_normal = segment_live && seg0_close && !seg0_abort && !over && length_sum >= 17'd5;
    close_error = over || (segment_live && seg0_close && seg0_abort && length_sum != 17'd0);
    seg0_runt = segment_live && seg0_close && !seg0_abort && !over && length_sum != 17'd0 && length_sum < 17'd5;
    seg0_aborted = close_error && !over;
    emit = segment_live && !seg0_close && !over && total >= 6'd21;
    deliver = close_normal || close_error || (closing_stop && !discard && frame_length != 17'd0);
    deliver_count = close_normal ? total - 6'd4 : close_error ? total : {1'b0, fill};
  end

  // next frame state
  // the ring rotation for the next word is registered with the position, from
  // the word count that the destuffer is about to present, to keep the count's
  // wire and adder out of the merge
  always_comb begin
    position_next = position;
    if (stop_pending) begin
      position_next = '0;
    end else if (active) begin
      if (seg0_close) begin
        position_next = last_oversize ? 5'd0 : 5'(4'(LANES) - last_start);
      end else if (over) begin
        position_next = '0;
      end else if (!discard) begin
        position_next = position + {1'b0, seg0_length};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      head <= 1'b0;
      head_copy <= '0;
      position <= '0;
      rotation <= 5'd20;
      frame_length <= '0;
      discard <= 1'b1;
      stop_pending <= 1'b0;
    end else if (flush) begin
      stop_pending <= 1'b1;
    end else if (advance) begin
      position <= position_next;
      rotation <= position_next + {1'b0, next_count} + 5'd20;
      if (stop_pending) begin
        stop_pending <= 1'b0;
        discard <= 1'b1;
        fill <= '0;
        head <= 1'b0;
        head_copy <= '0;
        frame_length <= '0;
      end else if (active) begin
        if (seg0_close) begin
          head <= 1'b0;
          head_copy <= '0;
          fill <= last_oversize ? 5'd0 : 5'(4'(LANES) - last_start);
          frame_length <= {13'd0, 4'(LANES) - last_start};
          discard <= last_oversize;
        end else if (over) begin
          discard <= 1'b1;
          fill <= '0;
          head <= 1'b0;
          head_copy <= '0;
        end else if (!discard) begin
          head <= head ^ emit;
          head_copy <= head_copy ^ {4{emit}};
          fill <= emit ? 5'(total - 6'd16) : total[4:0];
          frame_length <= length_sum;
        end
      end
    end
  end

  // the ring takes every live word, on a gated clock
  logic ring_clk;

  vcatrx_clock_gate u_ring_gate (
    .clk(clk),
    .enable(advance & active),
    .test_enable(scan_mode),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        ring[q] <= merged[q];
      end
      if (seg0_close) begin
        for (int q = 0; q < LANES; q++) begin
          ring[q] <= opening[q];
        end
      end
    end
  end

  rotation_in_step: assert property (
    @(posedge clk) disable iff (!reset_pin_n || !rst_n)
    word_valid |-> rotation == position + {1'b0, word_count} + 5'd20
  );

  // record
  logic [127:0] half_head;
  logic [127:0] half_next;
  logic         first_error;
  logic         first_check;
  logic         second_check;
  logic [2:0]   desc_error_held;
  logic [2:0]   desc_check_held;
  logic         seg0_counted;
  logic         mid_counted;

  // the half select loads 256 record bits, so it comes from four copies of
  // the head flag
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      half_head[8*b +: 8] = head_copy[b / 4] ? merged[16 + b] : merged[b];
      half_next[8*b +: 8] = head_copy[b / 4] ? merged[b] : merged[16 + b];
    end
  end

  head_copies_in_step: assert property (
    @(posedge clk) disable iff (!reset_pin_n || !rst_n)
    head_copy == {4{head}}
  );

  // the record loads whenever the pipeline advances, on a gated clock
  logic record_clk;

  vcatrx_clock_gate u_record_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      first_valid <= 1'b0;
      first_data <= '0;
      first_count <= '0;
      first_last <= 1'b0;
      first_error <= 1'b0;
      first_check <= 1'b0;
      second_valid <= 1'b0;
      second_data <= '0;
      second_count <= '0;
      second_check <= 1'b0;
      record_bytes <= '0;
      record_desc_valid <= '0;
      record_desc_start <= '0;
      record_desc_length <= '0;
      desc_error_held <= '0;
      desc_check_held <= '0;
    end else begin
      first_valid <= deliver || emit;
      first_data <= half_head;
      first_count <= deliver && deliver_count <= 6'd16 ? deliver_count[4:0] : 5'd16;
      first_last <= deliver && deliver_count <= 6'd16;
      first_error <= deliver && deliver_count <= 6'd16 && !close_normal;
      first_check <= close_normal && deliver_count <= 6'd16;
      second_valid <= deliver && deliver_count > 6'd16;
      second_data <= half_next;
      second_count <= 5'(deliver_count - 6'd16);
      second_check <= close_normal;
      record_bytes <= word_bytes;
      for (int i = 0; i < 3; i++) begin
        record_desc_valid[i] <= active && desc_valid[i];
      end
      desc_error_held <= desc_error;
      desc_check_held <= desc_check;
      record_desc_start <= desc_start;
      record_desc_length <= desc_length;
      record_valid <= deliver || emit || (active && desc_valid != 3'd0);
    end
  end

  // counts are single-cycle pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg0_counted <= 1'b0;
      mid_counted <= 1'b0;
      count_aborted <= '0;
      count_runt <= '0;
      count_oversize <= '0;
    end else if (advance) begin
      seg0_counted <= close_normal;
      mid_counted <= active && mid_check;
      count_aborted <= 3'(seg0_aborted) + (active ? abort_count : 3'd0);
      count_runt <= 3'(seg0_runt) + (active ? runt_count : 3'd0);
      count_oversize <= 2'(over) + (active ? oversize_count : 2'd0);
    end else begin
      seg0_counted <= 1'b0;
      mid_counted <= 1'b0;
      count_aborted <= '0;
      count_runt <= '0;
      count_oversize <= '0;
    end
  end

  assign first_user = first_error || (first_check && !seg0_good);
  assign second_user = !second_check || !seg0_good;
  assign record_desc_user = desc_error_held | (desc_check_held & {3{!mid_good}});
  assign count_good = 2'(seg0_counted && seg0_good) + 2'(mid_counted && mid_good);
  assign count_fcs_error = 2'(seg0_counted && !seg0_good) + 2'(mid_counted && !mid_good);

endmodule
