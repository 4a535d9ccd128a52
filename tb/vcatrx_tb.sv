`timescale 1ns/1ps

module vcatrx_tb;
  import vcatrx_tb_pkg::*;
  import vcatrx_test_pkg::*;

  localparam realtime LINE_PERIOD = 12.860;
  localparam realtime REG_PERIOD = 20.000;
  localparam realtime TIME_LIMIT = 3_000_000.0;

  vcatrx_tb_if bus ();

  realtime core_period = 9.645;

  logic [31:0] drop_data [4];
  logic [3:0] drop_spe [4];
  logic [3:0] drop_j1 [4];
  logic drop_c1 [4];

  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;

  wire [9:0] scan_out;

  vcatrx dut (
    .drop0_data(drop_data[0]),
    .drop0_spe(drop_spe[0]),
    .drop0_j1(drop_j1[0]),
    .drop0_c1(drop_c1[0]),
    .drop1_data(drop_data[1]),
    .drop1_spe(drop_spe[1]),
    .drop1_j1(drop_j1[1]),
    .drop1_c1(drop_c1[1]),
    .drop2_data(drop_data[2]),
    .drop2_spe(drop_spe[2]),
    .drop2_j1(drop_j1[2]),
    .drop2_c1(drop_c1[2]),
    .drop3_data(drop_data[3]),
    .drop3_spe(drop_spe[3]),
    .drop3_j1(drop_j1[3]),
    .drop3_c1(drop_c1[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(bus.reg_req),
    .reg_we(bus.reg_we),
    .reg_addr(bus.reg_addr),
    .reg_wdata(bus.reg_wdata),
    .reg_ack(bus.reg_ack),
    .reg_rdata(bus.reg_rdata),
    .reg_irq(bus.reg_irq),
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .line_clk(bus.line_clk),
    .line_rst_n(bus.line_rst_n),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  vcatrx_test test;
  int errors = 0;
  bit [31:0] ready_random = 32'h0BAD_CAFE;

  function void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t ns: %s", $realtime, text);
  endfunction

  // clocks
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    forever #(core_period / 2.0) bus.core_clk = ~bus.core_clk;
  end

  always #(LINE_PERIOD / 2.0) bus.line_clk = ~bus.line_clk;
  always #(REG_PERIOD / 2.0) bus.reg_clk = ~bus.reg_clk;

  always @(posedge bus.core_clk) bus.core_cycles <= bus.core_cycles + 1;

  // drop buses
  bit [127:0] line_data;
  bit [15:0] line_spe;
  bit [15:0] line_j1;
  bit [3:0] line_c1;

  always @(posedge bus.line_clk) begin
    if (bus.stimulus_on) begin
      test.stimulus.step(line_data, line_spe, line_j1, line_c1);
      for (int n = 0; n < 4; n++) begin
        drop_data[n] <= line_data[32 * n +: 32];
        drop_spe[n] <= line_spe[4 * n +: 4];
        drop_j1[n] <= line_j1[4 * n +: 4];
        drop_c1[n] <= line_c1[n];
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        drop_data[n] <= 0;
        drop_spe[n] <= 0;
        drop_j1[n] <= 0;
        drop_c1[n] <= 0;
      end
    end
  end

  // output ready: 0 always ready, 1 ready nine cycles in ten, 2 stalled
  always @(posedge bus.core_clk) begin
    ready_random = xorshift(ready_random);
    case (bus.ready_mode)
      0: m_axis_tready <= 1;
      1: m_axis_tready <= (ready_random % 10 != 0);
      default: m_axis_tready <= 0;
    endcase
  end

  // output monitor
  byte unsigned frame_bytes[$];
  bit held_valid = 0;
  logic [145:0] held_beat;
  int beats = 0;
  int reset_cycles = 0;
  longint good_octets = 0;

  always @(posedge bus.core_clk) begin
    if (!bus.core_rst_n) begin
      if (frame_bytes.size() != 0) begin
        if (!bus.reset_cuts_allowed) fail("core reset cut a packet where no core reset was expected");
        frame_bytes.delete();
      end
      held_valid = 0;
      if (reset_cycles > 1 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low during core reset");
      reset_cycles++;
    end else begin
      reset_cycles = 0;
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
      if (held_valid && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== held_beat))
        fail("output beat changed while stalled");
      held_valid = 0;
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tuser})) fail("unknown tkeep, tlast or tuser on a valid beat");
        if (m_axis_tkeep == 0 || (m_axis_tkeep & (m_axis_tkeep + 16'd1)) != 0)
          fail($sformatf("tkeep %04x is not contiguous from bit 0", m_axis_tkeep));
        if (!m_axis_tlast && m_axis_tkeep != 16'hFFFF) fail($sformatf("tkeep %04x on a beat without tlast", m_axis_tkeep));
        if (!m_axis_tlast && m_axis_tuser) fail("tuser set on a beat without tlast");
        if (m_axis_tready) begin
          beats++;
          for (int i = 0; i < 16; i++) begin
            if (m_axis_tkeep[i]) begin
              if ($isunknown(m_axis_tdata[8 * i +: 8])) fail("unknown byte in a valid beat");
              frame_bytes.push_back(m_axis_tdata[8 * i +: 8]);
            end
          end
          if (m_axis_tlast) begin
            if (!m_axis_tuser) good_octets += frame_bytes.size();
            test.board.check(frame_bytes, m_axis_tuser);
            if (bus.measuring) begin
              bus.end_cycles.push_back(bus.core_cycles);
              bus.end_indices.push_back(test.board.last_end_index);
            end
            frame_bytes.delete();
          end
        end else begin
          held_valid = 1;
          held_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
          if (frame_bytes.size() != 0) bus.stalls_in_packet++;
        end
      end
    end

    // good octets up to each core cycle
    if (!bus.core_rst_n) bus.reset_cycle = bus.core_cycles;
    bus.octets_sum.push_back(good_octets);
  end

  // register port monitor
  bit request_previous = 0;
  bit ack_previous = 0;
  logic [31:0] rdata_previous;
  logic [48:0] words_previous;

  always @(posedge bus.reg_clk or negedge bus.reg_rst_n) begin
    if (!bus.reg_rst_n) begin
      request_previous = 0;
      ack_previous = 0;
    end else begin
      if (bus.reg_req === 1'b1 && !request_previous) bus.request_cycle = bus.core_cycles;
      if (bus.reg_req === 1'b1 && request_previous && {bus.reg_we, bus.reg_addr, bus.reg_wdata} !== words_previous)
        fail("the bench changed reg_we, reg_addr or reg_wdata while reg_req was up");
      words_previous = {bus.reg_we, bus.reg_addr, bus.reg_wdata};
      request_previous = (bus.reg_req === 1'b1);
      if (bus.reg_ack === 1'b1 && !ack_previous) begin
        bus.ack_rises++;
        bus.ack_cycle = bus.core_cycles;
        if (bus.reg_req !== 1'b1) fail("reg_ack rose without a request");
      end
      if (bus.reg_ack === 1'b1 && ack_previous && bus.reg_rdata !== rdata_previous) fail("reg_rdata changed while reg_ack was high");
      if ($isunknown(bus.reg_ack) || $isunknown(bus.reg_irq)) fail("reg_ack or reg_irq is unknown");
      ack_previous = (bus.reg_ack === 1'b1);
      rdata_previous = bus.reg_rdata;
    end
  end

  always @(negedge bus.reg_rst_n) begin
    #1;
    if (bus.reg_ack !== 1'b0 || bus.reg_irq !== 1'b0) fail("reg_ack or reg_irq not low in reg reset");
  end

  // watchdog
  initial begin
    #(TIME_LIMIT);
    $display("BENCH FAIL watchdog: run %s still going at %0t ns", test_name, $realtime);
    $finish;
  end

  initial begin
    test = new(bus);
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, core_clk period %0.3f ns", test_name, core_period);
    test.run(test_name);
    #1000;
    errors += test.errors + (test.board == null ? 0 : test.board.errors);
    if (test.octets_reads != 0 && hub_probe)
      $display("OCTETS_GOOD: %0d reads checked, %0d in traffic, access cycles from the hub probe", test.octets_reads,
               test.octets_busy_reads);
    else if (test.octets_reads != 0)
      $display("OCTETS_GOOD: %0d reads checked, %0d in traffic, access cycles bounded by reg_req and reg_ack", test.octets_reads,
               test.octets_busy_reads);
    $display("run %s: %0d frames checked, %0d closed early, %0d beats, %0.1f us", test_name,
             test.board == null ? 0 : test.board.frames, test.board == null ? 0 : test.board.truncated, beats,
             $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
