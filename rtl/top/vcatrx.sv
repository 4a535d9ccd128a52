module vcatrx
  import vcatrx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [31:0]  drop0_data,
  input  logic [3:0]   drop0_spe,
  input  logic [3:0]   drop0_j1,
  input  logic         drop0_c1,
  input  logic [31:0]  drop1_data,
  input  logic [3:0]   drop1_spe,
  input  logic [3:0]   drop1_j1,
  input  logic         drop1_c1,
  input  logic [31:0]  drop2_data,
  input  logic [3:0]   drop2_spe,
  input  logic [3:0]   drop2_j1,
  input  logic         drop2_c1,
  input  logic [31:0]  drop3_data,
  input  logic [3:0]   drop3_spe,
  input  logic [3:0]   drop3_j1,
  input  logic         drop3_c1,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic reg_reset_n;

  vcatrx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  vcatrx_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_reset_n)
  );

  // partitions
  logic [PARTITIONS-1:0][31:0]        drop_data;
  logic [PARTITIONS-1:0][3:0]         drop_spe;
  logic [PARTITIONS-1:0][3:0]         drop_j1;
  logic [PARTITIONS-1:0]              drop_c1;

  assign drop_data = {drop3_data, drop2_data, drop1_data, drop0_data};
  assign drop_spe = {drop3_spe, drop2_spe, drop1_spe, drop0_spe};
  assign drop_j1 = {drop3_j1, drop2_j1, drop1_j1, drop0_j1};
  assign drop_c1 = {drop3_c1, drop2_c1, drop1_c1, drop0_c1};

  logic                               req_valid;
  logic [1:0]                         req_cmd;
  logic [23:0]                        req_column;
  logic [5:0]                         req_sq;
  logic [PARTITIONS-1:0]              rd_valid;
  logic [PARTITIONS-1:0][8*LANES-1:0] rd_data;
  logic [PARTITIONS-1:0][LANES-1:0]   rd_mask;
  logic [PARTITIONS-1:0]              stat_locked;
  logic [PARTITIONS-1:0][63:0]        stat_sq_map;
  logic [PARTITIONS-1:0]              stat_sq_fault;
  logic [PARTITIONS-1:0][21:0]        stat_ref_word;
  logic [PARTITIONS-1:0][10:0]        stat_commit_min;
  logic [PARTITIONS-1:0][10:0]        stat_start_max;
  logic [PARTITIONS-1:0]              stat_over;
  logic [PARTITIONS-1:0]              stat_ready;
  logic [PARTITIONS-1:0]              stat_alarm;
  logic [PARTITIONS-1:0]              cfg_valid;
  logic                               cfg_write;
  logic [9:0]                         cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic [PARTITIONS-1:0]              cfg_ack;
  logic [PARTITIONS-1:0][31:0]        cfg_rdata;

  vcatrx_line u_line0 (
    .core_clk        (core_clk),
    .line_clk        (line_clk),
    .core_rst_n      (core_rst_n),
    .line_rst_n      (line_rst_n),
    .drop_data       (drop_data[0]),
    .drop_spe        (drop_spe[0]),
    .drop_j1         (drop_j1[0]),
    .drop_c1         (drop_c1[0]),
    .req_valid       (req_valid),
    .req_cmd         (req_cmd),
    .req_column      (req_column),
    .req_sq          (req_sq),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .rd_mask         (rd_mask[0]),
    .stat_locked     (stat_locked[0]),
    .stat_sq_map     (stat_sq_map[0]),
    .stat_sq_fault   (stat_sq_fault[0]),
    .stat_ref_word   (stat_ref_word[0]),
    .stat_commit_min (stat_commit_min[0]),
    .stat_start_max  (stat_start_max[0]),
    .stat_over       (stat_over[0]),
    .stat_ready      (stat_ready[0]),
    .stat_alarm      (stat_alarm[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  vcatrx_line u_line1 (
    .core_clk        (core_clk),
    .line_clk        (line_clk),
    .core_rst_n      (core_rst_n),
    .line_rst_n      (line_rst_n),
    .drop_data       (drop_data[1]),
    .drop_spe        (drop_spe[1]),
    .drop_j1         (drop_j1[1]),
    .drop_c1         (drop_c1[1]),
    .req_valid       (req_valid),
    .req_cmd         (req_cmd),
    .req_column      (req_column),
    .req_sq          (req_sq),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .rd_mask         (rd_mask[1]),
    .stat_locked     (stat_locked[1]),
    .stat_sq_map     (stat_sq_map[1]),
    .stat_sq_fault   (stat_sq_fault[1]),
    .stat_ref_word   (stat_ref_word[1]),
    .stat_commit_min (stat_commit_min[1]),
    .stat_start_max  (stat_start_max[1]),
    .stat_over       (stat_over[1]),
    .stat_ready      (stat_ready[1]),
    .stat_alarm      (stat_alarm[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  vcatrx_line u_line2 (
    .core_clk        (core_clk),
    .line_clk        (line_clk),
    .core_rst_n      (core_rst_n),
    .line_rst_n      (line_rst_n),
    .drop_data       (drop_data[2]),
    .drop_spe        (drop_spe[2]),
    .drop_j1         (drop_j1[2]),
    .drop_c1         (drop_c1[2]),
    .req_valid       (req_valid),
    .req_cmd         (req_cmd),
    .req_column      (req_column),
    .req_sq          (req_sq),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .rd_mask         (rd_mask[2]),
    .stat_locked     (stat_locked[2]),
    .stat_sq_map     (stat_sq_map[2]),
    .stat_sq_fault   (stat_sq_fault[2]),
    .stat_ref_word   (stat_ref_word[2]),
    .stat_commit_min (stat_commit_min[2]),
    .stat_start_max  (stat_start_max[2]),
    .stat_over       (stat_over[2]),
    .stat_ready      (stat_ready[2]),
    .stat_alarm      (stat_alarm[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  vcatrx_line u_line3 (
    .core_clk        (core_clk),
    .line_clk        (line_clk),
    .core_rst_n      (core_rst_n),
    .line_rst_n      (line_rst_n),
    .drop_data       (drop_data[3]),
    .drop_spe        (drop_spe[3]),
    .drop_j1         (drop_j1[3]),
    .drop_c1         (drop_c1[3]),
    .req_valid       (req_valid),
    .req_cmd         (req_cmd),
    .req_column      (req_column),
    .req_sq          (req_sq),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .rd_mask         (rd_mask[3]),
    .stat_locked     (stat_locked[3]),
    .stat_sq_map     (stat_sq_map[3]),
    .stat_sq_fault   (stat_sq_fault[3]),
    .stat_ref_word   (stat_ref_word[3]),
    .stat_commit_min (stat_commit_min[3]),
    .stat_start_max  (stat_start_max[3]),
    .stat_over       (stat_over[3]),
    .stat_ready      (stat_ready[3]),
    .stat_alarm      (stat_alarm[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // chains 8 and 9 are stitched into the top after placement
  assign scan_out[9:8] = 2'b00;

  // register port
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        hub_busy;
  logic        irq_level;

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_reset_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .hub_busy     (hub_busy)
  );

  vcatrx_sync #(.WIDTH(1)) u_irq_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (irq_level),
    .q     (reg_irq)
  );

  logic        enable;
  logic [15:0] max_frame;
  logic [1:0]  group_state;
  logic        all_locked;
  logic        map_ok;
  logic        event_sq_fault;
  logic        event_delay;
  logic        event_overrun;
  logic        event_stop;
  logic [1:0]  count_good;
  logic [1:0]  count_fcs_error;
  logic [2:0]  count_aborted;
  logic [2:0]  count_runt;
  logic [1:0]  count_oversize;
  logic [31:0] octets_good;
  logic        octets_clear;

  reg_hub u_reg_hub (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .hub_busy        (hub_busy),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .enable          (enable),
    .max_frame       (max_frame),
    .irq_level       (irq_level),
    .group_state     (group_state),
    .all_locked      (all_locked),
    .map_ok          (map_ok),
    .stat_alarm      (stat_alarm),
    .event_sq_fault  (event_sq_fault),
    .event_delay     (event_delay),
    .event_overrun   (event_overrun),
    .event_stop      (event_stop),
    .count_good      (count_good),
    .count_fcs_error (count_fcs_error),
    .count_aborted   (count_aborted),
    .count_runt      (count_runt),
    .count_oversize  (count_oversize),
    .octets_good     (octets_good),
    .octets_clear    (octets_clear)
  );

  // scheduler
  logic       flush;
  logic [3:0] queue_count;

  scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .enable          (enable),
    .stat_locked     (stat_locked),
    .stat_sq_map     (stat_sq_map),
    .stat_sq_fault   (stat_sq_fault),
    .stat_ref_word   (stat_ref_word[0]),
    .stat_commit_min (stat_commit_min),
    .stat_start_max  (stat_start_max),
    .stat_over       (stat_over),
    .stat_ready      (stat_ready),
    .queue_count     (queue_count),
    .req_valid       (req_valid),
    .req_cmd         (req_cmd),
    .req_column      (req_column),
    .req_sq          (req_sq),
    .flush           (flush),
    .group_state     (group_state),
    .all_locked      (all_locked),
    .map_ok          (map_ok),
    .event_sq_fault  (event_sq_fault),
    .event_delay     (event_delay),
    .event_overrun   (event_overrun),
    .event_stop      (event_stop)
  );

  // byte return
  logic               word_in_valid;
  logic [8*LANES-1:0] word_in_data;

  byte_crossbar u_byte_crossbar (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .flush      (flush),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_mask    (rd_mask[PARTITIONS-1:1]),
    .word_valid (word_in_valid),
    .word_data  (word_in_data)
  );

  // destuffer, packer and output
  logic               advance_destuffer;
  logic               advance_packer;
  logic               word_valid;
  logic [8*LANES-1:0] word_bytes;
  logic [3:0]         word_count;
  logic [3:0]         next_count;
  logic [3:0]         seg0_length;
  logic               seg0_close;
  logic               seg0_abort;
  logic [3:0]         last_start;
  logic               last_oversize;
  logic [2:0]         desc_valid;
  logic [2:0][3:0]    desc_start;
  logic [2:0][3:0]    desc_length;
  logic [2:0]         desc_error;
  logic [2:0]         desc_check;
  logic               mid_check;
  logic [3:0]         mid_start;
  logic [3:0]         mid_end;
  logic [31:0]        crc_continue;
  logic [31:0]        crc_restart;
  logic [2:0]         runt_count;
  logic [2:0]         abort_count;
  logic [1:0]         oversize_count;

  // The assertions also take the reset pin, because a synchronized reset holds
  // no known value before its first clock edge.
  hdlc_destuffer u_hdlc_destuffer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .reset_pin_n    (core_rst_n),
    .flush          (flush),
    .advance        (advance_destuffer),
    .scan_mode      (scan_mode),
    .max_frame      (max_frame),
    .in_valid       (word_in_valid),
    .in_data        (word_in_data),
    .queue_count    (queue_count),
    .word_valid     (word_valid),
    .word_bytes     (word_bytes),
    .word_count     (word_count),
    .next_count     (next_count),
    .seg0_length    (seg0_length),
    .seg0_close     (seg0_close),
    .seg0_abort     (seg0_abort),
    .last_start     (last_start),
    .last_oversize  (last_oversize),
    .desc_valid     (desc_valid),
    .desc_start     (desc_start),
    .desc_length    (desc_length),
    .desc_error     (desc_error),
    .desc_check     (desc_check),
    .mid_check      (mid_check),
    .mid_start      (mid_start),
    .mid_end        (mid_end),
    .crc_continue   (crc_continue),
    .crc_restart    (crc_restart),
    .runt_count     (runt_count),
    .abort_count    (abort_count),
    .oversize_count (oversize_count)
  );

  logic               record_valid;
  logic               first_valid;
  logic [127:0]       first_data;
  logic [4:0]         first_count;
  logic               first_last;
  logic               first_user;
  logic               second_valid;
  logic [127:0]       second_data;
  logic [4:0]         second_count;
  logic               second_user;
  logic [8*LANES-1:0] record_bytes;
  logic [2:0]         record_desc_valid;
  logic [2:0][3:0]    record_desc_start;
  logic [2:0][3:0]    record_desc_length;
  logic [2:0]         record_desc_user;

  frame_packer u_frame_packer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .reset_pin_n        (core_rst_n),
    .flush              (flush),
    .advance            (advance_packer),
    .scan_mode          (scan_mode),
    .max_frame          (max_frame),
    .word_valid         (word_valid),
    .word_bytes         (word_bytes),
    .word_count         (word_count),
    .next_count         (next_count),
    .seg0_length        (seg0_length),
    .seg0_close         (seg0_close),
    .seg0_abort         (seg0_abort),
    .last_start         (last_start),
    .last_oversize      (last_oversize),
    .desc_valid         (desc_valid),
    .desc_start         (desc_start),
    .desc_length        (desc_length),
    .desc_error         (desc_error),
    .desc_check         (desc_check),
    .mid_check          (mid_check),
    .mid_start          (mid_start),
    .mid_end            (mid_end),
    .crc_continue       (crc_continue),
    .crc_restart        (crc_restart),
    .runt_count         (runt_count),
    .abort_count        (abort_count),
    .oversize_count     (oversize_count),
    .record_valid       (record_valid),
    .first_valid        (first_valid),
    .first_data         (first_data),
    .first_count        (first_count),
    .first_last         (first_last),
    .first_user         (first_user),
    .second_valid       (second_valid),
    .second_data        (second_data),
    .second_count       (second_count),
    .second_user        (second_user),
    .record_bytes       (record_bytes),
    .record_desc_valid  (record_desc_valid),
    .record_desc_start  (record_desc_start),
    .record_desc_length (record_desc_length),
    .record_desc_user   (record_desc_user),
    .count_good         (count_good),
    .count_fcs_error    (count_fcs_error),
    .count_aborted      (count_aborted),
    .count_runt         (count_runt),
    .count_oversize     (count_oversize)
  );

  axis_output u_axis_output (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .advance_destuffer  (advance_destuffer),
    .advance_packer     (advance_packer),
    .record_valid       (record_valid),
    .first_valid        (first_valid),
    .first_data         (first_data),
    .first_count        (first_count),
    .first_last         (first_last),
    .first_user         (first_user),
    .second_valid       (second_valid),
    .second_data        (second_data),
    .second_count       (second_count),
    .second_user        (second_user),
    .record_bytes       (record_bytes),
    .record_desc_valid  (record_desc_valid),
    .record_desc_start  (record_desc_start),
    .record_desc_length (record_desc_length),
    .record_desc_user   (record_desc_user),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready)
  );

  // good octets at the output
  octet_count u_octet_count (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .clear  (octets_clear),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser),
    .tkeep  (m_axis_tkeep),
    .count  (octets_good)
  );

  // request latency
  // a request leaves the crossbar into the destuffer queue four cycles after
  // the request register, so it is queued by cycle 5. A stop discards it.
  request_to_queue: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_reset_n || flush)
    $past(req_valid, 4) |-> word_in_valid
  );

endmodule
