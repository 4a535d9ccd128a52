module scheduler
  import vcatrx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          enable,

  input  logic [PARTITIONS-1:0]         stat_locked,
  input  logic [PARTITIONS-1:0][63:0]   stat_sq_map,
  input  logic [PARTITIONS-1:0]         stat_sq_fault,
  input  logic [21:0]                   stat_ref_word,
  input  logic [PARTITIONS-1:0][10:0]   stat_commit_min,
  input  logic [PARTITIONS-1:0][10:0]   stat_start_max,
  input  logic [PARTITIONS-1:0]         stat_over,
  input  logic [PARTITIONS-1:0]         stat_ready,
  input  logic [3:0]                    queue_count,

  output logic                          req_valid,
  output logic [1:0]                    req_cmd,
  output logic [23:0]                   req_column,
  output logic [5:0]                    req_sq,
  output logic                          flush,

  output logic [1:0]                    group_state,
  output logic                          all_locked,
  output logic                          map_ok,
  output logic                          event_sq_fault,
  output logic                          event_delay,
  output logic                          event_overrun,
  output logic                          event_stop
);

  localparam logic signed [23:0] WORD_LIMIT = 24'(WORD_MODULUS);
  localparam logic [23:0] LAST_COLUMN = 24'(POSITION_MODULUS - 1);
  localparam int CREDIT = 8;
  localparam int IN_FLIGHT = 5;

  // the partitions answer a new req_column within 6 cycles and status passes
  // two register stages here, which makes 8 cycles exact. Two more are waited
  // as a margin.
  localparam logic [3:0] STATUS_WAIT = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    ALIGN_REFERENCE,
    ALIGN_START,
    ALIGN_WAIT,
    LOAD,
    RUN
  } state_t;

  // status registers
  // status crosses the top from the partition edges, so it is registered here
  // first. The waits below allow for this extra cycle.
  logic [PARTITIONS-1:0]       locked;
  logic [PARTITIONS-1:0][63:0] sq_map;
  logic [PARTITIONS-1:0]       sq_fault;
  logic [21:0]                 reference;
  logic [PARTITIONS-1:0][10:0] commit_min;
  logic [PARTITIONS-1:0][10:0] start_max;
  logic [PARTITIONS-1:0]       over;
  logic [PARTITIONS-1:0]       ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
      sq_map <= '0;
      sq_fault <= '0;
      reference <= '0;
      commit_min <= '0;
      start_max <= '0;
      over <= '0;
      ready <= '0;
    end else begin
      locked <= stat_locked;
      sq_map <= stat_sq_map;
      sq_fault <= stat_sq_fault;
      reference <= stat_ref_word;
      commit_min <= stat_commit_min;
      start_max <= stat_start_max;
      over <= stat_over;
      ready <= stat_ready;
    end
  end

  // group conditions
  // the reductions over the partitions take a second register stage, which
  // the waits below also allow for.
  logic [63:0]        map_union;
  logic [63:0]        map_shared;
  logic signed [10:0] commit_lowest;
  logic signed [10:0] start_highest;
  logic signed [10:0] commit_low;
  logic signed [10:0] start_high;
  logic               any_over;
  logic               all_ready;
  logic               start_ok;

  always_comb begin
    map_union = '0;
    map_shared = '0;
    commit_lowest = $signed(commit_min[0]);
    start_highest = $signed(start_max[0]);
    for (int p = 0; p < PARTITIONS; p++) begin
      map_shared = map_shared | (map_union & sq_map[p]);
      map_union = map_union | sq_map[p];
      if ($signed(commit_min[p]) < commit_lowest) begin
        commit_lowest = $signed(commit_min[p]);
      end
      if ($signed(start_max[p]) > start_highest) begin
        start_highest = $signed(start_max[p]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_low <= '0;
      start_high <= '0;
      all_locked <= 1'b0;
      map_ok <= 1'b0;
      any_over <= 1'b0;
      all_ready <= 1'b0;
    end else begin
      commit_low <= commit_lowest;
      start_high <= start_highest;
      all_locked <= &locked;
      map_ok <= &map_union && map_shared == '0 && sq_fault == '0;
      any_over <= |over;
      all_ready <= &ready;
    end
  end

  assign start_ok = enable && all_locked && map_ok;

  // first word of the group
  // W0 = R + max(start_max, commit_min + 1), reduced modulo the buffer words.
  logic signed [11:0] offset;
  logic signed [23:0] first_sum;
  logic [21:0]        first_word;

  always_comb begin
    offset = $signed({commit_low[10], commit_low}) + 12'sd1;
    if ($signed({start_high[10], start_high}) > offset) begin
      offset = $signed({start_high[10], start_high});
    end
    first_sum = $signed({2'b00, req_column[23:2]}) + 24'(offset);
    if (first_sum < 0) begin
      first_word = 22'(first_sum + WORD_LIMIT);
    end else if (first_sum >= WORD_LIMIT) begin
      first_word = 22'(first_sum - WORD_LIMIT);
    end else begin
      first_word = first_sum[21:0];
    end
  end

  // request position
  logic [5:0]  sq_next;
  logic        sq_wrap;
  logic [23:0] column_next;

  assign sq_wrap = req_sq >= 6'd52;
  assign sq_next = req_sq + 6'd12;
  assign column_next = !sq_wrap ? req_column : req_column == LAST_COLUMN ? 24'd0 : req_column + 24'd1;

  // credit
  logic [IN_FLIGHT-2:0] history;
  logic [3:0]           in_flight;
  logic                 credit_ok;
  logic                 commit_ok;

  always_comb begin
    in_flight = 4'(req_valid);
    for (int i = 0; i < IN_FLIGHT - 1; i++) begin
      in_flight = in_flight + 4'(history[i]);
    end
  end

  assign credit_ok = 5'(in_flight) + 5'(queue_count) < 5'(CREDIT);
  assign commit_ok = commit_low >= $signed(11'(STAGE_DEPTH + 1));

  // group state
  state_t     state;
  logic [3:0] timer;
  logic [3:0] flush_timer;
  logic       started;
  logic       stop;
  logic       issue;

  always_comb begin
    stop = 1'b0;
    if (state != IDLE && !start_ok) begin
      stop = 1'b1;
    end
    if (state == RUN && any_over) begin
      stop = 1'b1;
    end
    issue = state == RUN && !stop && commit_ok && credit_ok;
  end

  assign flush = flush_timer != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      flush_timer <= '0;
      started <= 1'b0;
      req_valid <= 1'b0;
      req_cmd <= CMD_IDLE;
      req_column <= '0;
      req_sq <= '0;
      history <= '0;
      event_delay <= 1'b0;
      event_overrun <= 1'b0;
      event_stop <= 1'b0;
    end else begin
      req_valid <= issue;
      history <= {history[IN_FLIGHT-3:0], req_valid};
      event_delay <= 1'b0;
      event_overrun <= stop && state == RUN && any_over;
      event_stop <= stop;
      if (flush) begin
        flush_timer <= flush_timer - 4'd1;
      end
      if (stop) begin
        state <= IDLE;
        req_cmd <= CMD_IDLE;
        req_valid <= 1'b0;
        history <= '0;
        flush_timer <= 4'd8;
      end else begin
        case (state)
          IDLE: begin
            if (start_ok && !flush) begin
              state <= ALIGN_REFERENCE;
              req_cmd <= CMD_ALIGN;
              req_column <= {reference, 2'b00};
              timer <= STATUS_WAIT;
            end
          end
          ALIGN_REFERENCE: begin
            if (timer != 4'd0) begin
              timer <= timer - 4'd1;
            end else begin
              state <= ALIGN_START;
              req_column <= {first_word, 2'b00};
              timer <= STATUS_WAIT;
            end
          end
          ALIGN_START: begin
            if (timer != 4'd0) begin
              timer <= timer - 4'd1;
            end else if (any_over) begin
              event_delay <= 1'b1;
              state <= ALIGN_REFERENCE;
              req_column <= {reference, 2'b00};
              timer <= STATUS_WAIT;
            end else begin
              state <= ALIGN_WAIT;
            end
          end
          ALIGN_WAIT: begin
            if (any_over) begin
              event_delay <= 1'b1;
              state <= ALIGN_REFERENCE;
              req_column <= {reference, 2'b00};
              timer <= STATUS_WAIT;
            end else if (commit_low >= $signed(11'(STAGE_DEPTH))) begin
              state <= LOAD;
              req_cmd <= CMD_LOAD;
            end
          end
          LOAD: begin
            // the read position stands still while staging loads, so the
            // fastest member's lead is judged here too
            if (any_over) begin
              event_delay <= 1'b1;
              state <= ALIGN_REFERENCE;
              req_cmd <= CMD_ALIGN;
              req_column <= {reference, 2'b00};
              timer <= STATUS_WAIT;
            end else if (all_ready) begin
              state <= RUN;
              req_cmd <= CMD_RUN;
              req_sq <= '0;
              started <= 1'b0;
            end
          end
          RUN: begin
            if (issue) begin
              started <= 1'b1;
              if (started) begin
                req_sq <= sq_next;
                req_column <= column_next;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign event_sq_fault = all_locked && !map_ok;

  always_comb begin
    case (state)
      IDLE:    group_state = 2'd0;
      LOAD:    group_state = 2'd2;
      RUN:     group_state = 2'd3;
      default: group_state = 2'd1;
    endcase
  end

endmodule
