module vcatrx_line (
  input  logic        core_clk,
  input  logic        line_clk,
  input  logic        core_rst_n,
  input  logic        line_rst_n,
  input  logic [31:0] drop_data,
  input  logic [3:0]  drop_spe,
  input  logic [3:0]  drop_j1,
  input  logic        drop_c1,
  input  logic        req_valid,
  input  logic [1:0]  req_cmd,
  input  logic [23:0] req_column,
  input  logic [5:0]  req_sq,
  output logic        rd_valid,
  output logic [95:0] rd_data,
  output logic [11:0] rd_mask,
  output logic        stat_locked,
  output logic [63:0] stat_sq_map,
  output logic        stat_sq_fault,
  output logic [21:0] stat_ref_word,
  output logic [10:0] stat_commit_min,
  output logic [10:0] stat_start_max,
  output logic        stat_over,
  output logic        stat_ready,
  output logic        stat_alarm,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic core_reset_n;
  logic line_reset_n;

  logic core_request;
  logic line_ready;
  logic [2:0] write_gray;
  logic [7:0][40:0] entries;
  logic clear;
  logic line_down;
  logic entry_valid;
  logic [40:0] entry;

  logic poh_valid;
  logic [1:0] poh_phase;
  logic [31:0] poh_data;
  logic [3:0] poh_h4;
  logic [3:0] poh_payload;

  logic [15:0] member_locked;
  logic [15:0][11:0] member_mfi;
  logic [15:0][7:0] member_sq;
  logic [15:0] lom_event;
  logic [15:0] lom;
  logic mfi_valid;
  logic [1:0] mfi_phase;
  logic [31:0] mfi_data;
  logic [3:0] mfi_payload;
  logic [3:0] mfi_anchor;
  logic [3:0] mfi_drop;
  logic [3:0][11:0] mfi_value;

  logic preset_valid;
  logic [3:0] preset_member;
  logic [11:0] preset_mfi;
  logic [7:0] preset_sq;

  logic [3:0] write_valid;
  logic [3:0][9:0] write_addr;
  logic [3:0][31:0] write_data;
  logic [3:0] write_done;
  logic [15:0] member_valid;
  logic [15:0][23:0] member_position;
  logic [15:0][21:0] member_start;
  logic [15:0][2:0] member_pending;

  logic [1:0] command;
  logic [23:0] column;
  logic [15:0] take_word;
  logic [15:0][7:0] refill_address;
  logic [15:0][31:0] head_word;
  logic [3:0] read_valid;
  logic [3:0][9:0] read_addr;
  logic [3:0][31:0] read_data;

  // chains are stitched after placement
  assign scan_out = 2'b00;

  // resets
  vcatrx_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  vcatrx_reset_sync u_line_reset (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(line_reset_n)
  );

  // line clock
  line_capture u_capture (
    .clk(line_clk),
    .rst_n(line_reset_n),
    .scan_mode(scan_mode),
    .drop_data(drop_data),
    .drop_spe(drop_spe),
    .drop_j1(drop_j1),
    .drop_c1(drop_c1),
    .core_request(core_request),
    .line_ready(line_ready),
    .write_gray(write_gray),
    .entries(entries)
  );

  // core clock from here on
  line_fifo u_fifo (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .entries(entries),
    .write_gray(write_gray),
    .line_ready(line_ready),
    .core_request(core_request),
    .clear(clear),
    .line_down(line_down),
    .entry_valid(entry_valid),
    .entry(entry)
  );

  poh_tracker u_poh (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .clear(clear),
    .in_valid(entry_valid),
    .in_entry(entry),
    .out_valid(poh_valid),
    .out_phase(poh_phase),
    .out_data(poh_data),
    .out_h4(poh_h4),
    .out_payload(poh_payload)
  );

  mfi_tracker u_mfi (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .clear(clear),
    .in_valid(poh_valid),
    .in_phase(poh_phase),
    .in_data(poh_data),
    .in_h4(poh_h4),
    .in_payload(poh_payload),
    .preset_valid(preset_valid),
    .preset_member(preset_member),
    .preset_mfi(preset_mfi),
    .preset_sq(preset_sq),
    .member_locked(member_locked),
    .member_mfi(member_mfi),
    .member_sq(member_sq),
    .lom_event(lom_event),
    .out_valid(mfi_valid),
    .out_phase(mfi_phase),
    .out_data(mfi_data),
    .out_payload(mfi_payload),
    .out_anchor(mfi_anchor),
    .out_drop(mfi_drop),
    .out_mfi(mfi_value)
  );

  // The assertions also take the reset pin, because a synchronized reset holds
  // no known value before its first clock edge.
  write_assembler u_write (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .reset_pin_n(core_rst_n),
    .scan_mode(scan_mode),
    .clear(clear),
    .in_valid(mfi_valid),
    .in_phase(mfi_phase),
    .in_data(mfi_data),
    .in_payload(mfi_payload),
    .in_anchor(mfi_anchor),
    .in_drop(mfi_drop),
    .in_mfi(mfi_value),
    .preset_valid(preset_valid),
    .preset_member(preset_member),
    .write_done(write_done),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .member_valid(member_valid),
    .member_position(member_position),
    .member_start(member_start),
    .member_pending(member_pending)
  );

  buffer_bank u_bank (
    .clk(core_clk),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_done(write_done),
    .read_data(read_data)
  );

  byte_select u_select (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .req_valid(req_valid),
    .req_cmd(req_cmd),
    .req_column(req_column),
    .req_sq(req_sq),
    .member_locked(member_locked),
    .member_sq(member_sq),
    .head_word(head_word),
    .command(command),
    .column(column),
    .take_word(take_word),
    .refill_address(refill_address),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_mask(rd_mask)
  );

  read_stage u_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .reset_pin_n(core_rst_n),
    .scan_mode(scan_mode),
    .command(command),
    .column_word(column[9:2]),
    .take_word(take_word),
    .refill_address(refill_address),
    .read_data(read_data),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .head_word(head_word),
    .ready(stat_ready)
  );

  line_status u_status (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .command(command),
    .column(column),
    .member_locked(member_locked),
    .member_valid(member_valid),
    .member_sq(member_sq),
    .member_position(member_position),
    .member_start(member_start),
    .member_pending(member_pending),
    .lom(lom),
    .stat_locked(stat_locked),
    .stat_sq_map(stat_sq_map),
    .stat_sq_fault(stat_sq_fault),
    .stat_ref_word(stat_ref_word),
    .stat_commit_min(stat_commit_min),
    .stat_start_max(stat_start_max),
    .stat_over(stat_over),
    .stat_alarm(stat_alarm)
  );

  line_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .member_locked(member_locked),
    .member_valid(member_valid),
    .member_mfi(member_mfi),
    .member_sq(member_sq),
    .member_position(member_position),
    .lom_event(lom_event),
    .line_down(line_down),
    .lom(lom),
    .preset_valid(preset_valid),
    .preset_member(preset_member),
    .preset_mfi(preset_mfi),
    .preset_sq(preset_sq)
  );

endmodule
