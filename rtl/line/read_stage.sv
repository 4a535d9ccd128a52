module read_stage #(
  parameter int STAGE_DEPTH = vcatrx_pkg::STAGE_DEPTH
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reset_pin_n,
  input  logic              scan_mode,
  input  logic [1:0]        command,
  input  logic [7:0]        column_word,
  input  logic [15:0]       take_word,
  input  logic [15:0][7:0]  refill_address,
  input  logic [3:0][31:0]  read_data,
  output logic [3:0]        read_valid,
  output logic [3:0][9:0]   read_addr,
  output logic [15:0][31:0] head_word,
  output logic              ready
);

  import vcatrx_pkg::*;

  localparam int SLOT_BITS = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;

  logic idle;
  logic loading;
  logic load_done;
  logic [1:0] load_member;
  logic [SLOT_BITS-1:0] load_slot;
  logic load_last;


  logic [3:0] issued_valid;
  logic [1:0] issued_member [4];

  assign idle = command == CMD_IDLE;
  assign loading = (command == CMD_LOAD) & ~load_done;
  assign load_last = (load_slot == SLOT_BITS'(STAGE_DEPTH - 1)) & (load_member == 2'd3);

  // LOAD reads words column/4 + s of every member in turn, all four macros
  // in step, one read per macro and cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      load_member <= '0;
      load_slot <= '0;
      ready <= 1'b0;
    end else begin
      ready <= (command == CMD_LOAD) & load_done;
      if (command != CMD_LOAD) begin
        load_done <= 1'b0;
        load_member <= '0;
        load_slot <= '0;
      end else if (!load_done) begin
        if (load_slot == SLOT_BITS'(STAGE_DEPTH - 1)) begin
          load_slot <= '0;
          load_member <= load_member + 2'd1;
        end else begin
          load_slot <= load_slot + SLOT_BITS'(1);
        end
        load_done <= load_last;
      end
    end
  end

  // refill per macro: a waiting refill goes first, lowest member first; with
  // none waiting, a refill of this request goes to the SRAM in the decode
  // cycle itself, which depth 1 needs to meet the member's next read
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [3:0] fresh;
    logic [3:0] pending;
    logic [7:0] pending_address [4];
    logic [3:0] candidates;
    logic [1:0] pick;
    logic from_pending;
    logic [3:0] served;
    logic [7:0] target_address;

    for (genvar q = 0; q < 4; q++) begin : g_fresh
      assign fresh[q] = take_word[4 * q + macro];
    end

    assign from_pending = pending != 4'd0;
    assign candidates = from_pending ? pending : fresh;
    assign pick = candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd3;
    assign served = (loading || candidates == 4'd0) ? 4'd0 : 4'(1) << pick;

    always_comb begin
      if (loading) begin
        target_address = column_word + 8'(load_slot);
      end else if (from_pending) begin
        target_address = pending_address[pick];
      end else begin
        target_address = refill_address[4 * pick + macro];
      end
    end

    assign read_valid[macro] = loading | (candidates != 4'd0);
    assign read_addr[macro] = {loading ? load_member : pick, target_address};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= '0;
        for (int q = 0; q < 4; q++) begin
          pending_address[q] <= '0;
        end
        issued_valid[macro] <= 1'b0;
        issued_member[macro] <= '0;
      end else begin
        for (int q = 0; q < 4; q++) begin
          if (idle) begin
            pending[q] <= 1'b0;
          end else if (fresh[q] && !(served[q] && !from_pending)) begin
            pending[q] <= 1'b1;
            pending_address[q] <= refill_address[4 * q + macro];
          end else if (served[q] && from_pending) begin
            pending[q] <= 1'b0;
          end
        end
        issued_valid[macro] <= read_valid[macro];
        issued_member[macro] <= read_addr[macro][9:8];
      end
    end

    one_refill: assert property (@(posedge clk) disable iff (!reset_pin_n || !rst_n) (fresh & pending) == 4'd0);
  end

  // Staging is a shift chain per member. Every landing word enters the last
  // slot and moves the others on, so the head is always slot 0. A taken head
  // stays in place until its refill lands, which gives the same time limit as
  // at depth 1. One clock gate serves a member.
  for (genvar m = 0; m < 16; m++) begin : g_member
    logic land;
    logic member_clk;
    logic [31:0] chain [STAGE_DEPTH];

    assign land = issued_valid[m % 4] & (issued_member[m % 4] == 2'(m / 4));

    vcatrx_clock_gate u_gate (
      .clk(clk),
      .enable(land),
      .test_enable(scan_mode),
      .gated_clk(member_clk)
    );

    always_ff @(posedge member_clk) begin
      chain[STAGE_DEPTH-1] <= read_data[m % 4];
      for (int s = 0; s < STAGE_DEPTH - 1; s++) begin
        chain[s] <= chain[s + 1];
      end
    end

    assign head_word[m] = chain[0];
  end

endmodule
