module write_assembler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_pin_n,
  input  logic              scan_mode,
  input  logic              clear,
  input  logic              in_valid,
  input  logic [1:0]        in_phase,
  input  logic [31:0]       in_data,
  input  logic [3:0]        in_payload,
  input  logic [3:0]        in_anchor,
  input  logic [3:0]        in_drop,
  input  logic [3:0][11:0]  in_mfi,
  input  logic              preset_valid,
  input  logic [3:0]        preset_member,
  input  logic [3:0]        write_done,
  output logic [3:0]        write_valid,
  output logic [3:0][9:0]   write_addr,
  output logic [3:0][31:0]  write_data,
  output logic [15:0]       member_valid,
  output logic [15:0][23:0] member_position,
  output logic [15:0][21:0] member_start,
  output logic [15:0][2:0]  member_pending
);

  import vcatrx_pkg::*;

  logic [23:0] word [16];
  logic [15:0] preset_hit;
  logic [15:0] selected;

  logic [3:0] lane_take;
  logic [3:0] lane_store;
  logic [3:0] lane_push;
  logic [21:0] lane_start [4];
  logic [23:0] lane_position [4];
  logic [7:0] lane_byte [4];
  logic [23:0] lane_word [4];

  // write queue, one per macro
  logic [3:0] queue_valid [4];
  logic [1:0] queue_member [4][4];
  logic [7:0] queue_address [4][4];
  logic [31:0] queue_data [4][4];
  logic [1:0] queue_head [4];
  logic [1:0] queue_tail [4];
  logic [2:0] queue_count [4];
  logic [3:0] pop;

  for (genvar m = 0; m < 16; m++) begin : g_member
    assign preset_hit[m] = preset_valid & (preset_member == 4'(m));
    assign selected[m] = in_valid & ~clear & (in_phase == 2'(m / 4));
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0] member;
    logic [23:0] position;
    logic [21:0] product;

    assign member = {in_phase, 2'(lane)};
    assign position = member_position[member];

    // P = MFI x 2340 + 1300 is always word aligned, so the start word is
    // MFI x 585 + 325 and every written word is whole
    assign product = (22'(in_mfi[lane]) << 9) + (22'(in_mfi[lane]) << 6) + (22'(in_mfi[lane]) << 3) + 22'(in_mfi[lane]);
    assign lane_start[lane] = product + 22'(H4_PAYLOAD_INDEX / 4);

    assign lane_take[lane] = in_anchor[lane] & ~member_valid[member] & ~in_drop[lane];
    assign lane_store[lane] = in_payload[lane] & member_valid[member] & ~in_drop[lane] & ~preset_hit[member];
    assign lane_push[lane] = selected[member] & lane_store[lane] & (position[1:0] == 2'd3);
    assign lane_byte[lane] = in_data[8 * lane +: 8];
    assign lane_word[lane] = word[member];
    assign lane_position[lane] = lane_take[lane] ? {lane_start[lane], 2'b00}
                               : (position == 24'(POSITION_MODULUS - 1)) ? 24'd0 : position + 24'd1;
  end

  // lock state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_valid <= '0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        if (clear || preset_hit[m] || (selected[m] && in_drop[m % 4])) begin
          member_valid[m] <= 1'b0;
        end else if (selected[m] && lane_take[m % 4]) begin
          member_valid[m] <= 1'b1;
        end
      end
    end
  end

  // Position, start and assembly word of each member sit behind clock gates,
  // because the library flops have no enable. The assembly word is a shift
  // register, so the three bytes before a push are the last three shifted in.
  for (genvar m = 0; m < 16; m++) begin : g_bank
    logic take;
    logic store;
    logic position_clk;
    logic start_clk;
    logic word_clk;
    logic [23:0] position;
    logic [21:0] start;
    logic [23:0] partial;

    assign take = selected[m] & lane_take[m % 4];
    assign store = selected[m] & lane_store[m % 4];

    vcatrx_clock_gate u_position_gate (
      .clk(clk),
      .enable(take | store),
      .test_enable(scan_mode),
      .gated_clk(position_clk)
    );

    vcatrx_clock_gate u_start_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_mode),
      .gated_clk(start_clk)
    );

    vcatrx_clock_gate u_word_gate (
      .clk(clk),
      .enable(store),
      .test_enable(scan_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
      end else begin
        position <= lane_position[m % 4];
      end
    end

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        start <= '0;
      end else begin
        start <= lane_start[m % 4];
      end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        partial <= '0;
      end else begin
        partial <= {lane_byte[m % 4], partial[23:8]};
      end
    end

    assign member_position[m] = position;
    assign member_start[m] = start;
    assign word[m] = partial;
  end

  // words assembled but not yet written, per member
  for (genvar m = 0; m < 16; m++) begin : g_pending
    always_comb begin
      member_pending[m] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        member_pending[m] = member_pending[m]
                          + 3'(queue_valid[m % 4][entry] & (queue_member[m % 4][entry] == 2'(m / 4)));
      end
    end
  end

  // write queues; words of a member that leaves LOCK or is preset are
  // dropped in place and skipped at the head
  for (genvar macro = 0; macro < 4; macro++) begin : g_queue
    logic [1:0] head;
    logic [3:0] flush;

    assign head = queue_head[macro];
    assign write_valid[macro] = (queue_count[macro] != 3'd0) & queue_valid[macro][head];
    assign write_addr[macro] = {queue_member[macro][head], queue_address[macro][head]};
    assign write_data[macro] = queue_data[macro][head];
    assign pop[macro] = (queue_count[macro] != 3'd0) & (write_done[macro] | ~queue_valid[macro][head]);

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic [3:0] owner;
      logic fill;
      logic entry_clk;
      logic [1:0] stored_member;
      logic [7:0] stored_address;
      logic [31:0] stored_data;

      assign owner = {queue_member[macro][entry], 2'(macro)};
      assign flush[entry] = clear | preset_hit[owner] | (selected[owner] & in_drop[macro]);
      assign fill = lane_push[macro] & (queue_tail[macro] == 2'(entry));

      vcatrx_clock_gate u_entry_gate (
        .clk(clk),
        .enable(fill),
        .test_enable(scan_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_member <= '0;
          stored_address <= '0;
          stored_data <= '0;
        end else begin
          stored_member <= in_phase;
          stored_address <= member_position[{in_phase, 2'(macro)}][9:2];
          stored_data <= {lane_byte[macro], lane_word[macro]};
        end
      end

      assign queue_member[macro][entry] = stored_member;
      assign queue_address[macro][entry] = stored_address;
      assign queue_data[macro][entry] = stored_data;

      // a popped entry is cleared so that the pending counts see live entries only
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_valid[macro][entry] <= 1'b0;
        end else if (fill) begin
          queue_valid[macro][entry] <= 1'b1;
        end else if (flush[entry] || (pop[macro] && head == 2'(entry))) begin
          queue_valid[macro][entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head[macro] <= '0;
        queue_tail[macro] <= '0;
        queue_count[macro] <= '0;
      end else begin
        if (lane_push[macro]) begin
          queue_tail[macro] <= queue_tail[macro] + 2'd1;
        end
        if (pop[macro]) begin
          queue_head[macro] <= queue_head[macro] + 2'd1;
        end
        queue_count[macro] <= queue_count[macro] + 3'(lane_push[macro]) - 3'(pop[macro]);
      end
    end

    queue_room: assert property (@(posedge clk) disable iff (!reset_pin_n || !rst_n) lane_push[macro] |-> (queue_count[macro] != 3'd4) || pop[macro]);
  end

endmodule
