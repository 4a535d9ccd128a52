module hdlc_destuffer
  import vcatrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_pin_n,
  input  logic                   flush,
  input  logic                   advance,
  input  logic                   scan_mode,
  input  logic [15:0]            max_frame,

  input  logic                   in_valid,
  input  logic [8*LANES-1:0]     in_data,
  output logic [3:0]             queue_count,

  output logic                   word_valid,
  output logic [8*LANES-1:0]     word_bytes,
  output logic [3:0]             word_count,
  output logic [3:0]             next_count,
  output logic [3:0]             seg0_length,
  output logic                   seg0_close,
  output logic                   seg0_abort,
  output logic [3:0]             last_start,
  output logic                   last_oversize,
  output logic [2:0]             desc_valid,
  output logic [2:0][3:0]        desc_start,
  output logic [2:0][3:0]        desc_length,
  output logic [2:0]             desc_error,
  output logic [2:0]             desc_check,
  output logic                   mid_check,
  output logic [3:0]             mid_start,
  output logic [3:0]             mid_end,
  output logic [31:0]            crc_continue,
  output logic [31:0]            crc_restart,
  output logic [2:0]             runt_count,
  output logic [2:0]             abort_count,
  output logic [1:0]             oversize_count
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  // input queue
  logic [QUEUE_DEPTH-1:0][8*LANES-1:0] queue_data;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       queue_empty;
  logic       pop;

  assign queue_empty = queue_count == 4'd0;
  assign pop = advance && !queue_empty;

  // entries are read only after they are written, so they need no reset,
  // and each has its own clock gate in place of an enable
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic               entry_clk;
    logic [8*LANES-1:0] stored;

    vcatrx_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid & (write_pointer == 3'(index))),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign queue_data[index] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(in_valid);
      read_pointer <= read_pointer + 3'(pop);
      queue_count <= queue_count + 4'(in_valid) - 4'(pop);
    end
  end

  // the scheduler's credit keeps a full queue from being written
  queue_overflow: assert property (
    @(posedge clk) disable iff (!reset_pin_n || !rst_n)
    !(in_valid && queue_count == 4'(QUEUE_DEPTH) && !pop)
  );

  // escape decode
  logic [8*LANES-1:0] head;
  logic [LANES:0]     pending;
  logic               escape_pending;
  logic [LANES-1:0]   lane_flag;
  logic [LANES-1:0]   lane_data;
  logic [LANES-1:0]   lane_abort;
  logic [8*LANES-1:0] lane_byte;

  assign head = queue_data[read_pointer];

  always_comb begin
    logic carry;
    carry = escape_pending;
    for (int j = 0; j < LANES; j++) begin
      pending[j] = carry;
      carry = !carry && head[8*j +: 8] == ESCAPE;
    end
    pending[LANES] = carry;
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_flag[j] = head[8*j +: 8] == FLAG;
      lane_abort[j] = lane_flag[j] && pending[j];
      lane_data[j] = !lane_flag[j] && (pending[j] || head[8*j +: 8] != ESCAPE);
      lane_byte[8*j +: 8] = head[8*j +: 8] ^ {2'b00, pending[j], 5'b00000};
    end
  end

  logic                 decode_valid;
  logic [LANES-1:0]     decode_flag;
  logic [LANES-1:0]     decode_data;
  logic [LANES-1:0]     decode_abort;
  logic [8*LANES-1:0]   decode_byte;

  // the data registers of the three stages load together whenever the
  // pipeline advances and share one clock gate in place of an enable on every
  // flop
  logic stage_clk;

  vcatrx_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance & !flush),
    .test_enable(scan_mode),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      escape_pending <= 1'b0;
      decode_valid <= 1'b0;
    end else if (flush) begin
      escape_pending <= 1'b0;
      decode_valid <= 1'b0;
    end else if (advance) begin
      decode_valid <= !queue_empty;
      if (!queue_empty) begin
        escape_pending <= pending[LANES];
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_flag <= '0;
      decode_data <= '0;
      decode_abort <= '0;
      decode_byte <= '0;
    end else begin
      decode_flag <= lane_flag;
      decode_data <= lane_data;
      decode_abort <= lane_abort;
      decode_byte <= lane_byte;
    end
  end

  // right-aligned compaction
  // each data byte moves up by the number of non-data lanes above it, one
  // shift bit per stage starting with the least significant, which keeps the
  // network free of collisions.
  logic [LANES-1:0][3:0] gaps_above;
  logic [LANES-1:0][7:0] stage_byte [5];
  logic [LANES-1:0]      stage_live [5];
  logic [LANES-1:0][3:0] stage_shift [5];
  logic [3:0]            data_count;

  always_comb begin
    logic [3:0] gaps;
    gaps = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      gaps_above[j] = gaps;
      gaps = gaps + 4'(!decode_data[j]);
    end
    data_count = 4'(LANES) - gaps;
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      stage_byte[0][j] = decode_byte[8*j +: 8];
      stage_live[0][j] = decode_data[j];
      stage_shift[0][j] = gaps_above[j];
    end
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j >= (1 << s) && stage_live[s][j - (1 << s)] && stage_shift[s][j - (1 << s)][s]) begin
          stage_byte[s+1][j] = stage_byte[s][j - (1 << s)];
          stage_live[s+1][j] = 1'b1;
          stage_shift[s+1][j] = stage_shift[s][j - (1 << s)];
        end else begin
          stage_byte[s+1][j] = stage_byte[s][j];
          stage_live[s+1][j] = stage_live[s][j] && !stage_shift[s][j][s];
          stage_shift[s+1][j] = stage_shift[s][j];
        end
      end
    end
  end

  logic                       compact_valid;
  logic [8*LANES-1:0]         compact_byte;
  logic [LANES-1:0]           compact_flag;
  logic [LANES-1:0]           compact_abort;
  logic [LANES-1:0][3:0]      compact_boundary;
  logic [3:0]                 compact_count;
  logic [3:0]                 compact_start;

  assign next_count = compact_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compact_valid <= 1'b0;
    end else if (flush) begin
      compact_valid <= 1'b0;
    end else if (advance) begin
      compact_valid <= decode_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      compact_byte <= '0;
      compact_flag <= '0;
      compact_abort <= '0;
      compact_boundary <= '0;
      compact_count <= '0;
      compact_start <= 4'd12;
    end else begin
      compact_byte <= stage_byte[4];
      compact_flag <= decode_flag;
      compact_abort <= decode_abort;
      compact_count <= data_count;
      compact_start <= 4'(LANES) - data_count;
      for (int j = 0; j < LANES; j++) begin
        compact_boundary[j] <= 4'(j + 1) + gaps_above[j];
      end
    end
  end

  // frame segments
  // boundaries are positions in the compacted word. Segment 0 continues the
  // open frame, the segment after the last flag opens the next one, and every
  // segment between two flags is a whole frame.
  logic [3:0]  limit;
  logic [3:0]  boundary_first;
  logic [3:0]  boundary_last;
  logic        any_flag;
  logic        first_abort;
  logic [2:0]  slot_valid;
  logic [2:0][3:0] slot_start;
  logic [2:0][3:0] slot_length;
  logic [2:0]  slot_error;
  logic [2:0]  slot_check;
  logic        check_found;
  logic [3:0]  check_start;
  logic [3:0]  check_end;
  logic [2:0]  runts;
  logic [2:0]  aborts;
  logic [1:0]  oversizes;
  logic        tail_oversize;

  // a segment here is at most 12 bytes long, and the frame limit is kept as a
  // local copy saturated at 15. max_frame is static while frames pass, and the
  // copy keeps the register hub's wire out of the segment logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= 4'd15;
    end else begin
      limit <= max_frame < 16'd11 ? 4'(max_frame + 16'd4) : 4'd15;
    end
  end

  always_comb begin
    logic [3:0] boundary;
    logic [3:0] previous;
    logic [3:0] length;
    logic       seen;
    logic       too_long;
    logic [1:0] slot;
    first_abort = 1'b0;
    boundary = '0;
    length = '0;
    too_long = 1'b0;
    boundary_first = 4'd12;
    previous = compact_start;
    seen = 1'b0;
    slot = '0;
    slot_valid = '0;
    slot_start = '0;
    slot_length = '0;
    slot_error = '0;
    slot_check = '0;
    check_found = 1'b0;
    check_start = '0;
    check_end = '0;
    runts = '0;
    aborts = '0;
    oversizes = '0;
    for (int j = 0; j < LANES; j++) begin
      boundary = compact_boundary[j];
      if (compact_flag[j]) begin
        length = boundary - previous;
        too_long = length > limit;
        if (!seen) begin
          boundary_first = boundary;
          first_abort = compact_abort[j];
        end else if (too_long || (compact_abort[j] && length != 4'd0) || length >= 4'd5) begin
          slot_valid[slot] = 1'b1;
          slot_start[slot] = previous;
          slot_length[slot] = (too_long || compact_abort[j]) ? length : length - 4'd4;
          slot_error[slot] = too_long || compact_abort[j];
          slot_check[slot] = !too_long && !compact_abort[j];
          if (!too_long && !compact_abort[j]) begin
            check_found = 1'b1;
            check_start = previous;
            check_end = boundary;
          end
          if (too_long) begin
            oversizes = oversizes + 2'd1;
          end else if (compact_abort[j]) begin
            aborts = aborts + 3'd1;
          end
          slot = slot + 2'd1;
        end else if (length != 4'd0 && !compact_abort[j]) begin
          runts = runts + 3'd1;
        end
        seen = 1'b1;
        previous = boundary;
      end
    end
    any_flag = seen;
    boundary_last = previous;
    tail_oversize = seen && 4'd12 - previous > limit;
    if (tail_oversize) begin
      slot_valid[slot] = 1'b1;
      slot_start[slot] = previous;
      slot_length[slot] = 4'd12 - previous;
      slot_error[slot] = 1'b1;
      oversizes = oversizes + 2'd1;
    end
  end

  // fcs terms
  // the segment edges are found again here, apart from the chain above, so
  // that the CRC network starts early in the cycle
  logic [3:0]  edge_first;
  logic [3:0]  edge_last;
  logic [31:0] continue_term;
  logic [31:0] restart_term;

  always_comb begin
    edge_first = 4'd12;
    edge_last = compact_start;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (compact_flag[j]) begin
        edge_first = compact_boundary[j];
      end
    end
    for (int j = 0; j < LANES; j++) begin
      if (compact_flag[j]) begin
        edge_last = compact_boundary[j];
      end
    end
  end

  fcs32_terms u_fcs32_terms (
    .bytes      (compact_byte),
    .span_start (compact_start),
    .span_end   (edge_first),
    .tail_start (edge_last),
    .span_term  (continue_term),
    .tail_term  (restart_term)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= compact_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bytes <= '0;
      word_count <= '0;
      seg0_length <= '0;
      seg0_close <= 1'b0;
      seg0_abort <= 1'b0;
      last_start <= '0;
      last_oversize <= 1'b0;
      desc_valid <= '0;
      desc_start <= '0;
      desc_length <= '0;
      desc_error <= '0;
      desc_check <= '0;
      mid_check <= 1'b0;
      mid_start <= '0;
      mid_end <= '0;
      crc_continue <= '0;
      crc_restart <= '0;
      runt_count <= '0;
      abort_count <= '0;
      oversize_count <= '0;
    end else begin
      word_bytes <= compact_byte;
      word_count <= compact_count;
      seg0_length <= any_flag ? boundary_first - compact_start : compact_count;
      seg0_close <= any_flag;
      seg0_abort <= first_abort;
      last_start <= boundary_last;
      last_oversize <= tail_oversize;
      desc_valid <= slot_valid;
      desc_start <= slot_start;
      desc_length <= slot_length;
      desc_error <= slot_error;
      desc_check <= slot_check;
      mid_check <= check_found;
      mid_start <= check_start;
      mid_end <= check_end;
      crc_continue <= continue_term;
      crc_restart <= restart_term;
      runt_count <= runts;
      abort_count <= aborts;
      oversize_count <= oversizes;
    end
  end

endmodule
