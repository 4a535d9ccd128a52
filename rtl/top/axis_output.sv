module axis_output
  import vcatrx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  output logic               advance_destuffer,
  output logic               advance_packer,

  input  logic               record_valid,
  input  logic               first_valid,
  input  logic [127:0]       first_data,
  input  logic [4:0]         first_count,
  input  logic               first_last,
  input  logic               first_user,
  input  logic               second_valid,
  input  logic [127:0]       second_data,
  input  logic [4:0]         second_count,
  input  logic               second_user,
  input  logic [8*LANES-1:0] record_bytes,
  input  logic [2:0]         record_desc_valid,
  input  logic [2:0][3:0]    record_desc_start,
  input  logic [2:0][3:0]    record_desc_length,
  input  logic [2:0]         record_desc_user,

  output logic [127:0]       m_axis_tdata,
  output logic [15:0]        m_axis_tkeep,
  output logic               m_axis_tlast,
  output logic               m_axis_tuser,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic               first_valid;
    logic [127:0]       first_data;
    logic [4:0]         first_count;
    logic               first_last;
    logic               first_user;
    logic               second_valid;
    logic [127:0]       second_data;
    logic [4:0]         second_count;
    logic               second_user;
    logic [8*LANES-1:0] bytes;
    logic [2:0]         desc_valid;
    logic [2:0][3:0]    desc_start;
    logic [2:0][3:0]    desc_length;
    logic [2:0]         desc_user;
  } record_t;

  // record queue
  // the packer writes at most one record per cycle without looking at the
  // queue, so it is only allowed to advance while a slot is free. The advance
  // enable reaches every stage of the destuffer and packer and is taken from
  // a flop, one copy for each unit.
  record_t [DEPTH-1:0] queue;
  record_t             incoming;
  record_t             current;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [2:0]          count;
  logic [2:0]          count_next;
  logic                advance;
  logic                push;
  logic                pop;

  assign push = advance && record_valid;
  assign count_next = count + 3'(push) - 3'(pop);

  always_comb begin
    incoming.first_valid = first_valid;
    incoming.first_data = first_data;
    incoming.first_count = first_count;
    incoming.first_last = first_last;
    incoming.first_user = first_user;
    incoming.second_valid = second_valid;
    incoming.second_data = second_data;
    incoming.second_count = second_count;
    incoming.second_user = second_user;
    incoming.bytes = record_bytes;
    incoming.desc_valid = record_desc_valid;
    incoming.desc_start = record_desc_start;
    incoming.desc_length = record_desc_length;
    incoming.desc_user = record_desc_user;
  end

  // entries need no reset, each has its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic    entry_clk;
    record_t stored;

    vcatrx_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == 2'(index))),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[index] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      advance <= 1'b1;
      advance_destuffer <= 1'b1;
      advance_packer <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
      advance <= count_next != 3'(DEPTH);
      advance_destuffer <= count_next != 3'(DEPTH);
      advance_packer <= count_next != 3'(DEPTH);
    end
  end

  assign current = queue[read_pointer];

  // beat selection
  logic [15:0]  beat_keep;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         skid_user;
  logic         output_free;
  logic [4:0]   pending;
  logic [4:0]   done;
  logic [4:0]   chosen;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_count;
  logic         beat_last;
  logic         beat_user;
  logic         take;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic [15:0]  hold_keep;
  logic         hold_last;
  logic         hold_user;
  logic         hold_free;
  logic         forward;
  logic [3:0]   desc_offset;
  logic [3:0]   beat_shift;
  logic [3:0]   hold_shift;
  logic [127:0] aligned;

  assign pending = {current.desc_valid, current.second_valid, current.first_valid} & ~done;
  assign chosen = pending & (~pending + 5'd1);
  assign beat_valid = count != 3'd0;
  assign take = beat_valid && hold_free;
  assign pop = take && (pending & ~chosen) == 5'd0;

  always_comb begin
    desc_offset = current.desc_start[0];
    if (chosen[3]) begin
      desc_offset = current.desc_start[1];
    end
    if (chosen[4]) begin
      desc_offset = current.desc_start[2];
    end
    beat_data = current.first_data;
    beat_shift = '0;
    beat_count = current.first_count;
    beat_last = current.first_last;
    beat_user = current.first_user;
    if (chosen[1]) begin
      beat_data = current.second_data;
      beat_count = current.second_count;
      beat_last = 1'b1;
      beat_user = current.second_user;
    end
    for (int i = 0; i < 3; i++) begin
      if (chosen[2+i]) begin
        beat_data = {32'd0, current.bytes};
        beat_shift = desc_offset;
        beat_count = {1'b0, current.desc_length[i]};
        beat_last = 1'b1;
        beat_user = current.desc_user[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
    end else if (take) begin
      done <= pop ? 5'd0 : done | chosen;
    end
  end

  // beat register
  // the queue is wide and spread out, and a beat is registered once before
  // the output stage at the ports. It moves on whenever the skid buffer is
  // empty. A short frame's bytes are aligned to byte 0 after this register
  // to keep the shifter off the path from the queue.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      beat_keep[b] = 5'(b) < beat_count;
    end
  end

  assign forward = hold_valid && !skid_valid;
  assign aligned = {hold_data[127:96], hold_data[95:0] >> {hold_shift, 3'b000}};
  assign hold_free = !hold_valid || forward;

  // one clock gate in place of an enable on every beat flop
  logic hold_clk;

  vcatrx_clock_gate u_hold_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_free) begin
      hold_valid <= take;
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_shift <= '0;
      hold_keep <= '0;
      hold_last <= 1'b0;
      hold_user <= 1'b0;
    end else begin
      hold_data <= beat_data;
      hold_shift <= beat_shift;
      hold_keep <= beat_keep;
      hold_last <= beat_last;
      hold_user <= beat_last && beat_user;
    end
  end

  // skid buffer and output register
  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_keep <= '0;
      skid_last <= 1'b0;
      skid_user <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid || forward;
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else if (forward) begin
        m_axis_tdata <= aligned;
        m_axis_tkeep <= hold_keep;
        m_axis_tlast <= hold_last;
        m_axis_tuser <= hold_user;
      end
      skid_valid <= 1'b0;
    end else if (forward) begin
      skid_valid <= 1'b1;
      skid_data <= aligned;
      skid_keep <= hold_keep;
      skid_last <= hold_last;
      skid_user <= hold_user;
    end
  end

endmodule
