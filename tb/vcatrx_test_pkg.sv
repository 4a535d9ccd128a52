`timescale 1ns/1ps

package vcatrx_test_pkg;
  import vcatrx_tb_pkg::*;

  // top registers
  localparam bit [15:0] ID = 16'h0000;
  localparam bit [15:0] CONTROL = 16'h0004;
  localparam bit [15:0] STATUS = 16'h0008;
  localparam bit [15:0] ALARM = 16'h000C;
  localparam bit [15:0] IRQ_ENABLE = 16'h0010;
  localparam bit [15:0] MAX_FRAME = 16'h0014;
  localparam bit [15:0] FRAMES_GOOD = 16'h0020;
  localparam bit [15:0] FRAMES_FCS_ERROR = 16'h0024;
  localparam bit [15:0] FRAMES_ABORTED = 16'h0028;
  localparam bit [15:0] FRAMES_RUNT = 16'h002C;
  localparam bit [15:0] FRAMES_OVERSIZE = 16'h0030;
  localparam bit [15:0] GROUP_STOPS = 16'h0034;
  localparam bit [15:0] OCTETS_GOOD = 16'h0038;

  // core cycles from a packet's last transfer to the first read of OCTETS_GOOD that includes it
  localparam int OCTETS_LAG = 3;

  // member registers
  localparam bit [15:0] MEMBER_STATUS = 16'h0;
  localparam bit [15:0] MEMBER_ALARM = 16'h4;
  localparam bit [15:0] PRESET = 16'h8;
  localparam bit [15:0] POSITION = 16'hC;

  localparam bit [31:0] ALARM_LOM = 32'h01;
  localparam bit [31:0] ALARM_SQ = 32'h02;
  localparam bit [31:0] ALARM_DELAY = 32'h04;
  localparam bit [31:0] ALARM_OVERRUN = 32'h08;
  localparam bit [31:0] ALARM_STOP = 32'h10;

  localparam int IDLE = 0;
  localparam int ALIGN = 1;
  localparam int RUN = 3;

  class vcatrx_test;
    virtual vcatrx_tb_if bus;
    group_stream stream;
    line_stimulus stimulus;
    scoreboard board;
    bit [31:0] rng = 32'h5EED_0001;
    int errors = 0;
    int stage_depth = 0;
    int access_limit = 16;
    longint clear_low = -1;
    longint clear_high = -1;
    bit clear_met = 0;
    int clears_met = 0;
    int octets_reads = 0;
    int octets_busy_reads = 0;

    function new(virtual vcatrx_tb_if bus);
      this.bus = bus;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) $display("BENCH FAIL %0t ns: %s", $realtime, text);
    endfunction

    function int unsigned random_value(int unsigned range);
      rng = xorshift(rng);
      return rng % range;
    endfunction

    // register master
    task reg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] result);
      int waited = 0;
      int rises = bus.ack_rises;
      @(posedge bus.reg_clk);
      bus.reg_req <= 1;
      bus.reg_we <= write;
      bus.reg_addr <= address;
      bus.reg_wdata <= data;
      do begin
        @(posedge bus.reg_clk);
        waited++;
      end while (bus.reg_ack !== 1'b1 && waited < 20000);
      if (bus.reg_ack !== 1'b1) fail($sformatf("no reg_ack for the access to %04x", address));
      else if (waited > access_limit + 1) fail($sformatf("reg_ack after %0d cycles for the access to %04x", waited, address));
      result = bus.reg_rdata;
      if (write && result != 0) fail($sformatf("reg_rdata %08x on a write ack", result));
      bus.reg_req <= 0;
      waited = 0;
      do begin
        @(posedge bus.reg_clk);
        waited++;
      end while (bus.reg_ack !== 1'b0 && waited < 100);
      if (bus.reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after the access to %04x", address));
      else if (waited > 9) fail($sformatf("reg_ack fell %0d cycles after reg_req", waited));
      if (bus.ack_rises != rises + 1) fail($sformatf("access to %04x acknowledged %0d times", address, bus.ack_rises - rises));
    endtask

    task reg_write(input bit [15:0] address, input bit [31:0] data);
      bit [31:0] result;
      reg_access(1, address, data, result);
    endtask

    task reg_read(input bit [15:0] address, output bit [31:0] data);
      reg_access(0, address, 0, data);
    endtask

    task reg_expect(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] value, input string name);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask)) fail($sformatf("%s reads %08x, expected %08x under mask %08x", name, data, value, mask));
    endtask

    function bit [15:0] member_address(int m, bit [15:0] offset);
      return 16'h1000 + 16'h400 * (m / 16) + 16'h10 * (m % 16) + offset;
    endfunction

    function bit [15:0] line_alarm_address(int n);
      return 16'h1000 + 16'h400 * n + 16'h100;
    endfunction

    task wait_us(real time_us);
      #(time_us * 1000.0);
    endtask

    // poll STATUS until the group state matches
    task wait_state(int state, real limit_us, string reason);
      bit [31:0] data;
      realtime deadline = $realtime + limit_us * 1000.0;
      forever begin
        reg_read(STATUS, data);
        if (data[1:0] == state) return;
        if ($realtime > deadline) begin
          fail($sformatf("group state %0d, not %0d, %0.0f us after %s", data[1:0], state, limit_us, reason));
          return;
        end
        wait_us(2.0);
      end
    endtask

    task wait_alarm(bit [31:0] bits, real limit_us, string reason);
      bit [31:0] data;
      realtime deadline = $realtime + limit_us * 1000.0;
      forever begin
        reg_read(ALARM, data);
        if ((data & bits) == bits) return;
        if ($realtime > deadline) begin
          fail($sformatf("ALARM %08x without bits %08x, %0.0f us after %s", data, bits, limit_us, reason));
          return;
        end
        wait_us(2.0);
      end
    endtask

    task wait_frames(int count, real limit_us, string reason);
      int target = board.frames + count;
      realtime deadline = $realtime + limit_us * 1000.0;
      while (board.frames < target && $realtime < deadline) @(posedge bus.core_clk);
      if (board.frames < target) fail($sformatf("%0d of %0d frames delivered %0.0f us after %s", board.frames - target + count, count, limit_us, reason));
    endtask

    // every frame of the stream sent so far has left the output, which leaves only flags in the
    // destuffer once the stream has been switched to flags
    task wait_drained(real limit_us, string reason);
      realtime deadline = $realtime + limit_us * 1000.0;
      while (board.pointer < stream.model.outcomes.size() && $realtime < deadline) @(posedge bus.core_clk);
      if (board.pointer < stream.model.outcomes.size())
        fail($sformatf("%0d frames still to come %0.0f us after %s", stream.model.outcomes.size() - board.pointer, limit_us, reason));
    endtask

    task wait_locked(int m, real limit_us);
      bit [31:0] data;
      realtime deadline = $realtime + limit_us * 1000.0;
      forever begin
        reg_read(member_address(m, MEMBER_STATUS), data);
        if (data[0]) return;
        if ($realtime > deadline) begin
          fail($sformatf("member %0d not locked %0.0f us after its acquisition began", m, limit_us));
          return;
        end
        wait_us(2.0);
      end
    endtask

    task check_irq(bit value, string reason);
      repeat (6) @(posedge bus.reg_clk);
      if (bus.reg_irq !== value) fail($sformatf("reg_irq is %b, expected %b, %s", bus.reg_irq, value, reason));
    endtask

    // octet count
    function longint octets_sum(longint cycle);
      return cycle < 0 ? 0 : bus.octets_sum[cycle];
    endfunction

    // The port shows only that the hub performs the access between the rise of reg_req and the
    // rise of reg_ack. The hub probe, when compiled, gives the exact cycle.
    task octets_access(input bit write, output bit [31:0] data, output longint low, output longint high);
      reg_access(write, OCTETS_GOOD, 0, data);
      low = bus.request_cycle;
      high = bus.ack_cycle;
      if (!hub_probe) return;
      if (hub_access_cycles.size() != 1 || hub_access_writes[0] != write) begin
        fail($sformatf("the hub probe saw %0d accesses to OCTETS_GOOD for one %s", hub_access_cycles.size(), write ? "write" : "read"));
      end else if (hub_access_cycles[0] < low || hub_access_cycles[0] > high) begin
        fail($sformatf("the hub performed an access in core cycle %0d, outside cycles %0d to %0d of the port", hub_access_cycles[0], low, high));
      end else begin
        low = hub_access_cycles[0];
        high = low;
      end
      hub_access_cycles.delete();
      hub_access_writes.delete();
    endtask

    // A clearing write keeps the increment of its own cycle, which belongs to the packet whose last
    // transfer was OCTETS_LAG - 1 cycles earlier.
    task octets_clear();
      bit [31:0] data;
      octets_access(1, data, clear_low, clear_high);
      clear_met = clear_low == clear_high
                  && octets_sum(clear_low - OCTETS_LAG + 1) != octets_sum(clear_low - OCTETS_LAG);
    endtask

    // A read in cycle r after a clear in cycle w returns the bytes of the packets that ended in
    // cycles w - OCTETS_LAG + 1 to r - OCTETS_LAG, and a core reset stands for a clear that
    // keeps nothing. Some pair of cycles in the two windows must give the value read.
    task octets_expect(input string name, input bit idle, output bit [31:0] data);
      longint low;
      longint high;
      longint base_low;
      longint base_high;
      bit found = 0;
      octets_access(0, data, low, high);
      octets_reads++;
      if (!idle) octets_busy_reads++;
      if (idle && data != board.good_octets)
        fail($sformatf("%s reads %0d with the output idle, the good frames hold %0d bytes", name, data, board.good_octets));

      if (bus.reset_cycle >= clear_low) begin
        base_low = bus.reset_cycle + OCTETS_LAG;
        base_high = base_low;
        clear_met = 0;
      end else begin
        base_low = clear_low;
        base_high = clear_high;
      end
      for (longint r = low; r <= high && !found; r++)
        for (longint w = base_low; w <= base_high && !found; w++)
          found = octets_sum(r - OCTETS_LAG) - octets_sum(w - OCTETS_LAG) == data;
      if (!found)
        fail($sformatf("%s reads %0d, the output handed over %0d to %0d good bytes in the access window", name, data,
                       octets_sum(low - OCTETS_LAG) - octets_sum(base_high - OCTETS_LAG),
                       octets_sum(high - OCTETS_LAG) - octets_sum(base_low - OCTETS_LAG)));
      else if (clear_met)
        clears_met++;
      clear_met = 0;
    endtask

    // presets
    task preset_member(int m, int mfi, int sq);
      reg_write(member_address(m, PRESET), 32'h8000_0000 | ((sq & 8'hFF) << 12) | (mfi & 12'hFFF));
    endtask

    longint preset_frame[MEMBERS];

    task preset_members(int members[$], int mfi_error = 0, real limit_us = 300.0);
      realtime deadline = $realtime + limit_us * 1000.0;
      while (members.size() != 0) begin
        int chosen = -1;
        int mfi = -1;
        longint f;
        int k;
        foreach (members[i]) begin
          mfi = stimulus.preset_mfi(members[i]);
          if (mfi >= 0) begin
            chosen = i;
            break;
          end
        end
        if (chosen < 0) begin
          if ($realtime > deadline) begin
            fail($sformatf("%0d members found no preset window", members.size()));
            return;
          end
          @(posedge bus.reg_clk);
          continue;
        end
        stimulus.member_phase(members[chosen], f, k);
        preset_frame[members[chosen]] = f;
        preset_member(members[chosen], mfi + mfi_error, stimulus.h4_sq[members[chosen]]);
        members.delete(chosen);
      end
    endtask

    task preset_all();
      int members[$];
      for (int m = 0; m < MEMBERS; m++) members.push_back(m);
      preset_members(members);
    endtask

    // once every member is locked the group must run within run_limit_us, which bounds how far
    // ahead of the slowest member the first column may be placed
    real run_limit_us = 60.0;

    task wait_run(string reason);
      bit [31:0] data;
      realtime locked_time = -1;
      realtime deadline = $realtime + 300_000.0;
      forever begin
        reg_read(STATUS, data);
        if (data[4] && locked_time < 0) locked_time = $realtime;
        if (data[1:0] == RUN) break;
        if ($realtime > deadline) begin
          fail($sformatf("group state %0d, not %0d, 300 us after %s", data[1:0], RUN, reason));
          return;
        end
        wait_us(1.0);
      end
      if (locked_time < 0) locked_time = $realtime;
      $display("group running %0.1f us after every member locked (%s)", ($realtime - locked_time) / 1000.0, reason);
      if ($realtime - locked_time > run_limit_us * 1000.0)
        fail($sformatf("group ran %0.1f us after every member locked, more than %0.1f us (%s)", ($realtime - locked_time) / 1000.0,
                       run_limit_us, reason));
    endtask

    task start_group();
      preset_all();
      reg_write(CONTROL, 1);
      wait_run("the presets");
    endtask

    // the member with the nearest h4 among the locked members whose preset window is open,
    // or -1; a member found here is out of lock only briefly after its preset
    function int nearest_h4(int skip = -1, int earliest = 60);
      int chosen = -1;
      int best = -1;
      for (int m = 0; m < MEMBERS; m++) begin
        longint f;
        int k;
        if (m == skip || stimulus.preset_mfi(m) < 0) continue;
        stimulus.member_phase(m, f, k);
        if (k >= earliest && k > best) begin
          best = k;
          chosen = m;
        end
      end
      return chosen;
    endfunction

    task preset_now(int m);
      longint f;
      int k;
      stimulus.member_phase(m, f, k);
      preset_member(m, stimulus.mfi_of(m, f), stimulus.h4_sq[m]);
    endtask

    // A preset of a locked member in RUN, and another in the ALIGN wait that follows, must
    // each stop the group until the member's next h4. The fast member is preset first, so
    // that its new start word is the latest by most of a frame and the group waits in ALIGN
    // for the slowest member to reach it.
    task preset_cases(int fast);
      bit [31:0] data;
      int chosen;
      realtime deadline;

      // preset in RUN
      board.open_resync();
      do begin
        @(posedge bus.line_clk);
      end while (stimulus.preset_mfi(fast) < 0);
      preset_now(fast);
      reg_expect(STATUS, 32'h13, IDLE, $sformatf("STATUS after a preset of member %0d in RUN", fast));
      wait_alarm(ALARM_STOP, 10.0, "a preset in RUN");

      // preset in ALIGN
      deadline = $realtime + 200_000.0;
      forever begin
        reg_read(STATUS, data);
        if (data[1:0] == ALIGN) break;
        if (data[1:0] == RUN || $realtime > deadline) begin
          fail($sformatf("group state %0d, not seen aligning after the preset of member %0d", data[1:0], fast));
          return;
        end
      end
      chosen = nearest_h4(fast);
      if (chosen < 0) begin
        fail("no member to preset while the group aligns");
        return;
      end
      preset_now(chosen);
      reg_expect(STATUS, 32'h13, IDLE, $sformatf("STATUS after a preset of member %0d in ALIGN", chosen));
      wait_run("presets in RUN and ALIGN");
      wait_frames(20, 100.0, "presets in RUN and ALIGN");
      if (board.truncated == 0) fail("no packet was closed with an error at the preset in RUN");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 2, "GROUP_STOPS after presets in RUN and ALIGN");
      reg_expect(ALARM, 32'h1F, ALARM_STOP, "ALARM after presets in RUN and ALIGN");
      reg_write(ALARM, 32'h1F);
    endtask

    // resets
    task release_line_reset();
      bus.line_rst_n = 1;
      stimulus.mark_reset();
    endtask

    task release_core_reset();
      bus.core_rst_n = 1;
      stimulus.mark_reset();
    endtask

    // wait for a point shortly before the frame start of the drop buses, so that a reset ends
    // a few microseconds before the drop_c1 that the receiver needs after it
    task wait_before_frame_start(int cycles_before);
      while ((stimulus.cycle + stimulus.phase_shift[0]) % LINE_CYCLES_PER_FRAME != LINE_CYCLES_PER_FRAME - cycles_before)
        @(posedge bus.line_clk);
    endtask

    task start_up();
      bit [31:0] data;
      bus.stimulus_on = 1;
      #(101.3);
      release_line_reset();
      #(43.1);
      bus.reg_rst_n = 1;
      #(67.7);
      release_core_reset();
      repeat (4) @(posedge bus.reg_clk);
      reg_expect(ID, 32'hFFFF_FFFF, 32'h5643_0002, "ID");
      reg_read(STATUS, data);
      stage_depth = data[11:8];
      $display("STAGE_DEPTH %0d", stage_depth);
      if (stage_depth < 1 || stage_depth > 3) fail($sformatf("STATUS reports STAGE_DEPTH %0d", stage_depth));
      reg_expect(MAX_FRAME, 32'hFFFF, 1600, "MAX_FRAME after reset");
      reg_expect(ALARM, 32'h1F, 0, "ALARM after reset");
    endtask

    // group stream, members and drop bus phases
    int fast_member;
    int slow_member;

    task configure(int seed, int spread = DELAY_48US);
      int order[MEMBERS];
      int slow;
      int fast;
      longint f;
      int k;
      rng = xorshift(32'h5EED_0000 + seed * 32'h9E37_79B9);
      stream = new(seed);
      stimulus = new(stream);
      board = new(stream.model);
      board.stream = stream;
      for (int m = 0; m < MEMBERS; m++) order[m] = m;
      for (int m = MEMBERS - 1; m > 0; m--) begin
        int other = random_value(m + 1);
        int value = order[m];
        order[m] = order[other];
        order[other] = value;
      end
      for (int m = 0; m < MEMBERS; m++) stimulus.set_sq(m, order[m]);
      for (int n = 0; n < 4; n++) stimulus.phase_shift[n] = LINE_CYCLES_PER_FRAME - 150 - 40 * n - random_value(40);
      for (int m = 0; m < MEMBERS; m++) stimulus.delay[m] = random_value(spread + 1);
      fast = random_value(MEMBERS);
      slow = (fast / 16) * 16 + (fast + 1 + random_value(15)) % 16;
      stimulus.delay[fast] = 0;
      stimulus.delay[slow] = spread;
      fast_member = fast;
      slow_member = slow;
      stimulus.update_offsets();
      stimulus.mfi0 = random_value(MFI_MODULUS);
      // first j1 of the fastest member soon after the first frame start
      stimulus.cycle = 600;
      stimulus.member_phase(fast, f, k);
      stimulus.g_shift = floor_mod(VC4_BYTES - 30 - k, VC4_BYTES);
      stimulus.cycle = 0;
      $display("configuration: seed %0d, fastest member %0d, slowest member %0d (%0d slots behind)", seed, fast, slow, spread);
    endtask

    // members first, first + 4, first + 8 and first + 12 share a macro
    function void consecutive_sqs(int first, int sq);
      for (int i = 0; i < 4; i++) begin
        int m = first + 4 * i;
        for (int other = 0; other < MEMBERS; other++) begin
          if (stimulus.sq[other] == sq + i) begin
            stimulus.set_sq(other, stimulus.sq[m]);
            break;
          end
        end
        stimulus.set_sq(m, sq + i);
      end
    endfunction

    // counters against the delivered frames, read with the output idle
    task stop_and_count(int stops, int runts_low = -1, int runts_high = -1);
      bit [31:0] data;
      board.open_resync();
      reg_write(CONTROL, 0);
      wait_us(3.0);
      reg_expect(FRAMES_GOOD, 32'hFFFF_FFFF, board.delivered[GOOD], "FRAMES_GOOD");
      reg_expect(FRAMES_FCS_ERROR, 32'hFFFF_FFFF, board.delivered[FCS_ERROR], "FRAMES_FCS_ERROR");
      reg_expect(FRAMES_ABORTED, 32'hFFFF_FFFF, board.delivered[ABORT], "FRAMES_ABORTED");
      reg_expect(FRAMES_OVERSIZE, 32'hFFFF_FFFF, board.delivered[OVERSIZE], "FRAMES_OVERSIZE");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, stops, "GROUP_STOPS");
      reg_read(FRAMES_RUNT, data);
      if (runts_low >= 0 && (data < runts_low || data > runts_high))
        fail($sformatf("FRAMES_RUNT %0d outside %0d to %0d", data, runts_low, runts_high));
      if (runts_low < 0 && data != 0) fail($sformatf("FRAMES_RUNT %0d without runts sent", data));
      reg_write(FRAMES_GOOD, 0);
      reg_expect(FRAMES_GOOD, 32'hFFFF_FFFF, 0, "FRAMES_GOOD after a clearing write");
      octets_expect("OCTETS_GOOD", 1, data);
      octets_clear();
      board.good_octets = 0;
      octets_expect("OCTETS_GOOD after a clearing write", 1, data);
    endtask

    task clear_member_alarms();
      bit [31:0] data;
      for (int n = 0; n < 4; n++) begin
        reg_read(line_alarm_address(n), data);
        for (int m = 0; m < 16; m++) if (data[m]) reg_write(member_address(16 * n + m, MEMBER_ALARM), 1);
      end
    endtask

    // the expected MFI is not checked close to the member's h4, which the read may straddle
    task check_member_lock(int m);
      bit [31:0] data;
      longint f;
      int k;
      int mfi;
      reg_read(member_address(m, MEMBER_STATUS), data);
      stimulus.member_phase(m, f, k);
      mfi = stimulus.mfi_of(m, (k > H4_INDEX + 40) ? f : f - 1);
      if (!data[0] || data[23:16] != stimulus.sq[m] || (k > H4_INDEX - 10 && k < H4_INDEX + 40) == 0 && data[15:4] != mfi)
        fail($sformatf("MEMBER_STATUS of member %0d reads %08x, expected locked, SQ %0d, MFI %0d", m, data, stimulus.sq[m], mfi));
    endtask

    task check_member_status(int m);
      bit [31:0] data;
      longint expected;
      longint difference;
      check_member_lock(m);

      // the write position trails the drop bus by the line fifo and the word assembly
      reg_read(member_address(m, POSITION), data);
      expected = floor_mod(longint'(stimulus.mfi0) * PAYLOAD_BYTES + stimulus.posrel_sent[m] + 1, POSITION_MODULUS);
      difference = floor_mod(expected - data[23:0] + POSITION_MODULUS / 2, POSITION_MODULUS) - POSITION_MODULUS / 2;
      if (difference < 0 || difference > 12)
        fail($sformatf("POSITION of member %0d reads %0d, the drop bus is at %0d", m, data[23:0], expected));
    endtask

    // group bytes per core cycle in a backlogged window, counted between two frame ends whose closing
    // flags share a lane of the 12-byte word, which leave the same number of cycles after their words
    // are taken. The slowest such pair counts, because a beat held at the output delays a frame end.
    task measure_rate(int window);
      int first = -1;
      int last = -1;
      longint bytes = 0;
      longint cycles = 1;
      real figure;
      bus.end_cycles.delete();
      bus.end_indices.delete();
      bus.measuring = 1;
      $display("backlog %0d group bytes at the start of the window", stimulus.group_bytes_sent() - board.last_end_index);
      repeat (window) @(posedge bus.core_clk);
      bus.measuring = 0;
      $display("backlog %0d group bytes at the end of the window", stimulus.group_bytes_sent() - board.last_end_index);

      // pairs in the same lane, at least half the window apart
      foreach (bus.end_cycles[i]) begin
        for (int j = i + 1; j < bus.end_cycles.size(); j++) begin
          longint span_bytes = bus.end_indices[j] - bus.end_indices[i];
          longint span_cycles = bus.end_cycles[j] - bus.end_cycles[i];
          if (span_bytes % 12 == 0 && span_cycles >= window / 2 && (first < 0 || span_bytes * cycles < bytes * span_cycles)) begin
            first = i;
            last = j;
            bytes = span_bytes;
            cycles = span_cycles;
          end
        end
      end
      if (first < 0) begin
        fail($sformatf("no two frame ends in the same lane %0d cycles or more apart in the measurement window", window / 2));
        return;
      end

      figure = real'(bytes) / real'(cycles);
      $display("destuffer took %0d group bytes in %0d cycles between the frame ends at cycles %0d and %0d, %0.6f bytes per cycle",
               bytes, cycles, bus.end_cycles[first], bus.end_cycles[last], figure);
      $display("FIGURE destuffer_bytes_per_cycle %0.6f", figure);
      if (bytes < 12 * cycles) fail($sformatf("destuffer took %0.6f bytes per cycle, below 12", figure));
    endtask

    // vc-4 number of the member's first j1 after the first drop_c1 from the given line cycle on
    function longint first_usable_vc4(int m, longint after = 0);
      longint saved = stimulus.cycle;
      longint cycle = after;
      longint f;
      int k;
      while ((cycle + stimulus.phase_shift[m / 16]) % LINE_CYCLES_PER_FRAME != 0) cycle++;
      stimulus.cycle = cycle + 8;
      do begin
        stimulus.member_phase(m, f, k);
        stimulus.cycle++;
      end while (k != 0);
      stimulus.cycle = saved;
      return f;
    endfunction

    task wait_for_phase(int m, int index);
      longint f;
      int k;
      do begin
        @(posedge bus.line_clk);
        stimulus.member_phase(m, f, k);
      end while (k != index);
    endtask

    // runs
    task run_workload();
      configure(1);
      // positions wrap from 9,584,639 to 0 in the first frame after lock
      stimulus.mfi0 = floor_mod(MFI_MODULUS - 1 - first_usable_vc4(fast_member), MFI_MODULUS);

      // one request ends the words of all four members of a macro, which at depth 1 leaves
      // no slack for the last refill
      consecutive_sqs(17, 0);
      if (fast_member < 16) fail("the preset member must lie outside partition 0");
      start_up();
      start_group();
      wait_frames(20, 100.0, "the group started");
      bus.ready_mode = 2;
      wait_us(2.5);
      bus.ready_mode = 0;
      wait_us(3.0);
      measure_rate(3000);
      wait_frames(20, 100.0, "the backlog");

      // the slowest member's next h4 is near by now, and it ends the realignment after the presets
      preset_cases(fast_member);
      reg_expect(ALARM, 32'h1F, 0, "ALARM after the workload");
      reg_expect(STATUS, 32'h33, 32'h33, "STATUS in the workload");
      stop_and_count(3);
    endtask

    // a reg reset drops the access in flight, and traffic goes on untouched
    task reg_reset_case();
      @(posedge bus.reg_clk);
      bus.reg_req <= 1;
      bus.reg_we <= 1;
      bus.reg_addr <= IRQ_ENABLE;
      bus.reg_wdata <= 32'h10;
      @(posedge bus.reg_clk);
      #4.7;
      bus.reg_rst_n = 0;
      bus.reg_req = 0;
      wait_us(0.4);
      bus.reg_rst_n = 1;
      @(posedge bus.reg_clk);
      access_limit = 40;
      reg_write(member_address(50, PRESET), 32'h0003_3777);
      access_limit = 16;
      reg_expect(member_address(50, PRESET), 32'hFFFF_FFFF, 32'h0003_3777, "PRESET written after the reg reset");
      reg_write(IRQ_ENABLE, 32'h1F);
      check_irq(0, "without alarms after the reg reset");
    endtask

    // a tready stall longer than the buffers hold ends in an overrun and a realignment
    task stall_case();
      int truncated = board.truncated;
      board.open_resync();
      bus.ready_mode = 2;
      wait_alarm(ALARM_OVERRUN | ALARM_STOP, 80.0, "tready fell");
      bus.ready_mode = 0;
      check_irq(1, "with an overrun");
      wait_state(RUN, 100.0, "the stall");
      wait_frames(20, 100.0, "the stall");
      if (board.truncated == truncated) fail("no packet was closed with an error at the overrun");
      reg_write(ALARM, 32'h1F);
      check_irq(0, "with the alarms cleared");
    endtask

    task run_caught_up();
      configure(2, 150);
      stream.good_lengths = '{40, 64, 64, 128, 256, 594, 1000, 1518};
      plan_line_reset();
      start_up();
      start_group();
      bus.ready_mode = 1;
      wait_us(5.0);
      reg_reset_case();
      wait_us(8.0);
      if (board.frames < 25) fail($sformatf("only %0d frames caught up", board.frames));
      reg_expect(ALARM, 32'h1F, 0, "ALARM while caught up");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 0, "GROUP_STOPS while caught up");
      line_reset_case();
      stall_case();
      stop_and_count(3);
    endtask

    task run_core_reset();
      bit [31:0] data;
      configure(4, 150);
      bus.reset_cuts_allowed = 1;
      start_up();
      start_group();
      wait_frames(20, 100.0, "the group started");
      octets_expect("OCTETS_GOOD before a core reset", 0, data);
      if (data == 0) fail("OCTETS_GOOD reads 0 after 20 frames");

      // a write that a core reset interrupts acts after the reset
      wait_before_frame_start(1500);
      board.open_resync();
      access_limit = 60;
      fork
        reg_write(IRQ_ENABLE, 32'h15);
        begin
          wait (bus.reg_req === 1'b1);
          @(posedge bus.reg_clk);
          #3.1;
          bus.core_rst_n = 0;
          wait_us(0.5);
          release_core_reset();
        end
      join
      access_limit = 16;
      reg_expect(IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE written across a core reset");
      reg_expect(CONTROL, 32'h1, 0, "CONTROL after the core reset");
      reg_expect(ALARM, 32'h1F, 0, "ALARM after the core reset");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 0, "GROUP_STOPS after the core reset");
      for (int n = 0; n < 4; n++) reg_expect(line_alarm_address(n), 32'hFFFF, 0, "LINE_ALARM after the core reset");
      octets_expect("OCTETS_GOOD after the core reset", 0, data);
      if (data != 0) fail($sformatf("OCTETS_GOOD reads %0d after the core reset", data));

      // the group delivers again, and a read in the first cycle after a core reset in traffic
      start_group();
      wait_frames(10, 100.0, "the group started again");
      octets_expect("OCTETS_GOOD before the second core reset", 0, data);
      if (data == 0) fail("OCTETS_GOOD reads 0 after 10 frames");
      board.open_resync();
      wait_before_frame_start(300);
      bus.core_rst_n = 0;
      wait_us(0.3);
      release_core_reset();
      @(posedge bus.reg_clk);
      access_limit = 40;
      octets_expect("OCTETS_GOOD in the first cycle after a core reset", 0, data);
      access_limit = 16;
      if (data != 0) fail($sformatf("OCTETS_GOOD reads %0d in the first cycle after a core reset", data));
      reg_write(member_address(50, PRESET), 32'h000A_5C3E);
      reg_expect(member_address(50, PRESET), 32'hFFFF_FFFF, 32'h000A_5C3E, "PRESET written after the core reset");
      reg_expect(IRQ_ENABLE, 32'h1F, 0, "IRQ_ENABLE after the second core reset");
      board.clear_counts();

      start_group();
      wait_frames(20, 100.0, "the group restarted");
      reg_expect(ALARM, 32'h1F, 0, "ALARM after the restart");

      // every member has passed at least one h4 since its preset
      for (int m = 0; m < MEMBERS; m++) check_member_lock(m);
      stop_and_count(1);
      access_reset_sweep();
    endtask

    // core resets swept across register accesses
    // An access must act after the reset, except that a reset in the last three reg_clk cycles
    // before reg_ack may come too late for the synchronizer and find it already performed.
    localparam realtime ACCESS_SWEEP_STEP = 2.0;
    localparam bit [31:0] ID_VALUE = 32'h5643_0002;
    localparam bit [31:0] MAX_FRAME_WRITTEN = 777;
    localparam bit [31:0] MAX_FRAME_RESET = 1600;

    task access_reset_sweep();
      string names[3] = '{"read of ID", "read of MAX_FRAME", "write of MAX_FRAME"};
      bit [31:0] max_frame = 0;
      int repeated[3] = '{default: 0};
      int performed[3] = '{default: 0};
      int late[3] = '{default: 0};
      int trial = 0;
      realtime reg_cycle;
      @(posedge bus.reg_clk);
      reg_cycle = $realtime;
      @(posedge bus.reg_clk);
      reg_cycle = $realtime - reg_cycle;
      access_limit = 40;
      for (realtime offset = -15.0; offset < 175.0; offset += ACCESS_SWEEP_STEP) begin
        int kind = 2 - trial % 3;
        realtime pulse = 29.5 + 4.7 * ((trial / 3) % 7);
        realtime request_time;
        realtime reset_time;
        realtime release_time;
        realtime ack_time = -1;
        realtime from;
        bit finished = 0;
        bit acted_first;
        bit [31:0] data;
        bit [31:0] after_access;
        string text;
        trial++;
        if (kind == 1 && max_frame != MAX_FRAME_WRITTEN) reg_write(MAX_FRAME, MAX_FRAME_WRITTEN);
        fork
          begin
            @(posedge bus.reg_clk);
            reg_access(kind == 2, kind == 0 ? ID : MAX_FRAME, MAX_FRAME_WRITTEN, data);
            finished = 1;
          end
          begin
            @(posedge bus.reg_clk);
            request_time = $realtime + reg_cycle;
            #(reg_cycle + offset);
            bus.core_rst_n = 0;
            reset_time = $realtime;
            #(pulse);
            release_core_reset();
            release_time = $realtime;
          end
          begin
            wait (bus.reg_ack === 1'b1 || finished);
            if (bus.reg_ack === 1'b1) ack_time = $realtime;
          end
        join
        text = $sformatf("%s with a core reset %0.1f ns after reg_req for %0.1f ns, reg_ack %0.1f ns after reg_req", names[kind],
                         reset_time - request_time, pulse, ack_time - request_time);
        if (ack_time < 0) continue;

        // the outcome, as performed before the reset or after it
        case (kind)
          0: begin
            if (data != ID_VALUE) fail($sformatf("ID reads %08x, %s", data, text));
            continue;
          end
          1: begin
            acted_first = (data == MAX_FRAME_WRITTEN);
            if (data != MAX_FRAME_WRITTEN && data != MAX_FRAME_RESET)
              fail($sformatf("MAX_FRAME reads %0d, a value it never held, %s", data, text));
          end
          default: begin
            reg_read(MAX_FRAME, after_access);
            max_frame = after_access;
            acted_first = (after_access == MAX_FRAME_RESET);
            if (after_access != MAX_FRAME_WRITTEN && after_access != MAX_FRAME_RESET)
              fail($sformatf("MAX_FRAME reads %0d after a %s", after_access, text));
          end
        endcase
        if (acted_first && reset_time < ack_time - 3.0 * reg_cycle)
          fail($sformatf("%s acted before the reset, which came more than three cycles before reg_ack", text));
        if (!acted_first && reset_time > ack_time)
          fail($sformatf("%s acted after the reset, which came after reg_ack", text));
        from = (reset_time < ack_time && release_time > request_time) ? release_time : request_time;
        if (ack_time - from > 17.0 * reg_cycle)
          fail($sformatf("%s: reg_ack more than 16 cycles after the core side could take the access", text));
        if (!acted_first) repeated[kind]++;
        else if (reset_time < ack_time) late[kind]++;
        else performed[kind]++;
      end
      access_limit = 16;
      for (int kind = 1; kind < 3; kind++) begin
        $display("core resets across a %s: %0d repeated after the reset, %0d acted before a reset in the last cycles before reg_ack, %0d done before the reset",
                 names[kind], repeated[kind], late[kind], performed[kind]);
        if (repeated[kind] == 0 || performed[kind] == 0)
          fail($sformatf("the core resets did not cross every part of the %s", names[kind]));
      end
    endtask

    // stimulus cycle on the drop bus, a little after the edge that started it
    task wait_cycle(longint value);
      do begin
        @(posedge bus.line_clk);
        #0.1;
      end while (stimulus.cycle < value + 1);
      if (stimulus.cycle != value + 1) fail($sformatf("drop bus at cycle %0d, not %0d", stimulus.cycle - 1, value));
    endtask

    // A line reset that starts two line cycles after the drop_c1 of partition 2, when its FIFO entry is written but
    // not yet read, and ends two line cycles before the drop_c1 of partition 1, which then falls in the third cycle
    // after the release. Neither drop_c1 may be taken, so the members of both partitions, preset right after the
    // release, must stay unlocked until the next frame start although their j1 and h4 pass before it.
    task run_reset_edges();
      longint start1;
      longint start2;
      longint first[MEMBERS];
      longint f;
      int k;
      int members[$];
      bit passed;
      bit [31:0] data;
      configure(12, 150);

      // partition 1 starts its frames 36 line cycles after partition 2
      stimulus.phase_shift[1] = stimulus.phase_shift[2] - 36;
      stimulus.update_offsets();
      start_up();

      start2 = stimulus.cycle + 40;
      while ((start2 + stimulus.phase_shift[2]) % LINE_CYCLES_PER_FRAME != 0) start2++;
      start1 = start2;
      while ((start1 + stimulus.phase_shift[1]) % LINE_CYCLES_PER_FRAME != 0) start1++;
      $display("frame starts at drop cycle %0d (partition 2) and %0d (partition 1)", start2, start1);

      // core_clk never rises within 0.2 ns of a line_clk edge at these periods
      wait_cycle(start2);
      repeat (2) @(posedge bus.line_clk);
      #0.2;
      bus.line_rst_n = 0;
      wait_cycle(start1 - 2);
      #2.9;
      bus.line_rst_n = 1;
      repeat (3) @(posedge bus.line_clk);
      stimulus.mark_reset();

      for (int m = 16; m < 48; m++) begin
        members.push_back(m);
        stimulus.member_phase(m, f, k);
        first[m] = f + 1;
      end

      // The presets carry the MFI of the second vc-4 after the release, the first h4 that a member
      // may count. A member that counts an earlier h4 only mismatches once and still reads locked.
      wait_us(1.0);
      foreach (members[i]) preset_member(members[i], stimulus.mfi_of(members[i], first[members[i]] + 1), stimulus.h4_sq[members[i]]);

      // every member passes the h4 of its first vc-4 after the release
      do begin
        repeat (16) @(posedge bus.line_clk);
        passed = 1;
        foreach (members[i]) begin
          stimulus.member_phase(members[i], f, k);
          if (f < first[members[i]] || f == first[members[i]] && k < H4_INDEX + 40) passed = 0;
        end
      end while (!passed && stimulus.cycle < start2 + LINE_CYCLES_PER_FRAME);
      if (stimulus.cycle + 800 > start2 + LINE_CYCLES_PER_FRAME) begin
        fail($sformatf("the members' h4 comes too close to the next frame start, at drop cycle %0d", stimulus.cycle));
        return;
      end

      foreach (members[i]) begin
        reg_read(member_address(members[i], MEMBER_STATUS), data);
        if (data[0]) fail($sformatf("member %0d locked before the frame start after the line reset", members[i]));
      end
      if (stimulus.cycle >= start2 + LINE_CYCLES_PER_FRAME) fail("the member checks ran past the next frame start");

      lom_clear_sweep(20);
    endtask

    // line reset pulse, after which presets apply again
    task line_reset_pulse();
      bus.line_rst_n = 0;
      wait_us(0.2);
      release_line_reset();
      wait_us(0.5);
    endtask

    // A clearing write to MEMBER_ALARM acts at one moment, so a member that leaves LOCK during
    // the write ends with its LOM bit set or clear, and reg_irq falls at most once and never
    // falls again after it has risen. Member m is the only locked member and holds the only LOM
    // bit. A line reset that steps through the access in less than a core_clk period makes it
    // leave LOCK in every cycle of the access.
    localparam realtime SWEEP_STEP = 8.0;

    task lom_clear_sweep(int m);
      bit [31:0] data;
      bit samples[$];
      realtime start;
      realtime ack_offset = 400.0;
      int falls;
      int rises;
      int kept = 0;
      int cleared = 0;

      // a core reset leaves every member in HUNT without LOM events
      bus.core_rst_n = 0;
      wait_us(0.3);
      release_core_reset();
      wait_us(0.5);
      reg_write(IRQ_ENABLE, ALARM_LOM);
      preset_now(m);
      line_reset_pulse();
      preset_now(m);
      for (int n = 0; n < 4; n++)
        reg_expect(line_alarm_address(n), 32'hFFFF, n == m / 16 ? 1 << (m % 16) : 0, "LINE_ALARM before the clearing writes");
      check_irq(1, "with one LOM bit");

      for (realtime offset = 0.0; offset < ack_offset; offset += SWEEP_STEP) begin
        samples.delete();
        fork
          reg_write(member_address(m, MEMBER_ALARM), 1);
          begin
            @(posedge bus.reg_clk);
            start = $realtime;
            fork
              begin
                #(offset);
                bus.line_rst_n = 0;
              end
              repeat (24) begin
                @(posedge bus.reg_clk);
                samples.push_back(bus.reg_irq);
                if (bus.reg_ack === 1'b1 && $realtime - start < ack_offset) ack_offset = $realtime - start;
              end
            join
          end
        join
        reg_read(member_address(m, MEMBER_ALARM), data);

        falls = 0;
        rises = 0;
        for (int i = 1; i < samples.size(); i++) begin
          if (samples[i - 1] && !samples[i] && rises != 0)
            fail($sformatf("reg_irq fell again after rising, line reset %0.0f ns into a clearing write of MEMBER_ALARM of member %0d",
                           offset, m));
          if (samples[i - 1] && !samples[i]) falls++;
          if (!samples[i - 1] && samples[i]) rises++;
        end
        if (!samples[0] || falls > 1 || rises > 1 || samples[$] != data[0])
          fail($sformatf("reg_irq fell %0d and rose %0d times from %b to %b, MEMBER_ALARM of member %0d reads %0d, line reset %0.0f ns into the write",
                         falls, rises, samples[0], samples[$], m, data[0], offset));
        if (data[0]) kept++;
        else cleared++;

        // member m locked again with its LOM bit set
        release_line_reset();
        wait_us(0.5);
        preset_now(m);
        if (!data[0]) begin
          line_reset_pulse();
          preset_now(m);
        end
      end
      $display("MEMBER_ALARM clearing writes: %0d kept the LOM bit of a later line reset, %0d cleared it", kept, cleared);
      if (kept == 0 || cleared == 0) fail("the line resets did not cross the clearing writes of MEMBER_ALARM");
    endtask

    // The end of lom_sq changes SQs and the lock of members by their h4 in the vc-4 of its last
    // presets, whose MFI1 is made 15. The four members of phase 1 of partition 1 swap their SQs in
    // pairs while the group loads, and those of partition 3 while it runs. Each four see their h4
    // in one drop word, so the SQ map never changes. A member then takes an SQ out of range in RUN,
    // and after its preset another loses its lock while the group loads.
    localparam longint LAST_PRESET_VC4 = 4;
    int load_swaps[4];
    int run_swaps[4];
    int moved;
    int moved_sq;
    int mismatched;

    // LOAD starts about 14 slots after the slowest member passes the start word of a member that
    // locked at its h4, and an h4 moved down by one row comes 260 payload bytes late, so with this
    // lead over the slowest member the h4 falls in the middle of LOAD
    localparam int LOAD_LEAD = 246;

    function void swap_phase(int n, int rows, int delay, ref int taken[$], output int group[4]);
      longint last = LAST_PRESET_VC4;
      for (int j = 0; j < 4; j++) begin
        group[j] = 16 * n + 4 + j;
        if (group[j] inside {taken}) fail($sformatf("member %0d is needed for an SQ swap", group[j]));
        taken.push_back(group[j]);
        stimulus.set_delay(group[j], delay);
      end
      for (int j = 0; j < 4; j++) begin
        int sq = stimulus.sq[group[j ^ 1]];
        stimulus.set_h4(group[j], last - 1, {4'(sq >> 4), 4'd14});
        stimulus.set_h4(group[j], last, {4'(sq), 4'd15});
        stimulus.move_h4(group[j], last, rows);
      end
    endfunction

    // The swaps in RUN come about 10 us after the group starts, the SQ out of range about 26 us
    // after it, and the third mismatch in the LOAD after the next vc-4's h4.
    function void plan_sq_changes(int taken[$]);
      longint last = LAST_PRESET_VC4;
      int slowest = stimulus.delay[slow_member];
      stimulus.mfi0 = floor_mod(15 - last, 16) + 16 * random_value(MFI_MODULUS / 16);
      swap_phase(1, 1, slowest - LOAD_LEAD, taken, load_swaps);
      swap_phase(3, 2, slowest - 300, taken, run_swaps);
      moved = 32;
      while (moved inside {taken}) moved++;
      taken.push_back(moved);
      stimulus.set_delay(moved, slowest - 260);
      moved_sq = 8'hC0 | stimulus.sq[moved];
      stimulus.set_h4(moved, last - 1, {4'(moved_sq >> 4), 4'd14});
      stimulus.set_h4(moved, last, {4'(moved_sq), 4'd15});
      stimulus.move_h4(moved, last, 3);

      // MFI1 6, 7 and 8 where 14, 15 and 0 are due; the last phase brings its h4 late in the word
      mismatched = 28;
      while (mismatched inside {taken}) mismatched++;
      stimulus.set_delay(mismatched, slowest - LOAD_LEAD);
      for (int i = 0; i < 3; i++) stimulus.set_h4(mismatched, last - 1 + i, 8'(i + 6));
      stimulus.move_h4(mismatched, last + 1, 1);
    endfunction

    // The fastest member falls silent mid-packet. While its timeout runs, another fast member of
    // its partition relocks with the SQ of the slowest member there, a duplicate, and the slowest
    // member relocks with SQ 70 later in the same frame. Last all three relock with their own SQs.
    task run_lom_sq();
      int victim;
      int partner;
      int other;
      int partner_sq;
      int other_sq;
      int frames;
      longint last;
      configure(6, 400);
      stream.good_lengths = '{1518, 1200, 900};
      victim = fast_member;
      other = slow_member;
      partner = (other / 16) * 16 + (other + 5) % 16;
      if (partner == victim) partner = (other / 16) * 16 + (other + 6) % 16;
      stimulus.set_delay(partner, 20);
      partner_sq = stimulus.sq[partner];
      other_sq = stimulus.sq[other];
      plan_sq_changes('{victim, partner, other});

      // the h4 before the last presets carries the SQs they write, so that the h4 after them takes
      // the same SQ whether or not a preset breaks the pair of MFI1 14 and 15
      stimulus.set_h4(partner, LAST_PRESET_VC4 - 1, {4'(partner_sq >> 4), 4'd14});
      stimulus.set_h4(other, LAST_PRESET_VC4 - 1, {4'(other_sq >> 4), 4'd14});
      start_up();
      reg_write(IRQ_ENABLE, 32'h1F);
      start_group();
      wait_frames(10, 100.0, "the group started");

      // the silent member holds the read side back, so an overrun stop comes first
      board.open_resync();
      stimulus.silent[victim] = 1;
      wait_alarm(ALARM_OVERRUN | ALARM_STOP, 100.0, "a member fell silent");
      frames = board.frames;
      if (board.truncated == 0) fail("no packet was closed with an error at the overrun");
      reg_expect(ALARM, 32'h01, 0, "ALARM before the timeout");
      reg_write(ALARM, 32'h1F);

      // a duplicate SQ, preset while the group waits in ALIGN, which is the second stop
      stimulus.set_sq(partner, other_sq);
      preset_members('{partner});
      wait_alarm(ALARM_SQ, 150.0, "a duplicate SQ");
      reg_expect(STATUS, 32'h33, 32'h10, "STATUS with a duplicate SQ");
      check_irq(1, "with a duplicate SQ");

      // the other member takes SQ 70, out of range; its preset clears the duplicate
      stimulus.h4_sq[other] = 70;
      preset_members('{other});
      reg_write(ALARM, 32'h1F);
      reg_expect(ALARM, 32'h02, 0, "ALARM cleared while a member relocks");
      wait_alarm(ALARM_SQ, 150.0, "an SQ out of range");
      reg_expect(STATUS, 32'h33, 32'h10, "STATUS with an SQ out of range");
      reg_expect(member_address(other, MEMBER_STATUS), 32'hFF_0001, 32'h46_0001, "MEMBER_STATUS with SQ 70");

      // the timeout of the silent member
      wait_alarm(ALARM_LOM, 250.0, "a member fell silent");
      reg_expect(member_address(victim, MEMBER_ALARM), 1, 1, "MEMBER_ALARM of the silent member");
      reg_expect(line_alarm_address(victim / 16), 32'hFFFF, 1 << (victim % 16), "LINE_ALARM of the silent member");
      reg_expect(member_address(victim, MEMBER_STATUS), 1, 0, "MEMBER_STATUS of the silent member");
      reg_expect(STATUS, 32'h13, 0, "STATUS after LOM");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 2, "GROUP_STOPS after LOM");
      check_irq(1, "with LOM");
      if (board.frames != frames) fail("frames delivered with an SQ fault or a silent member");
      reg_write(member_address(victim, MEMBER_ALARM), 1);
      reg_write(ALARM, 32'h1F);
      reg_expect(ALARM, 32'h1D, 0, "ALARM cleared after LOM");

      // every SQ set right and the group runs again
      stimulus.silent[victim] = 0;
      stimulus.set_sq(partner, partner_sq);
      stimulus.set_sq(other, other_sq);
      preset_members('{victim, partner, other});
      last = preset_frame[victim];
      if (preset_frame[partner] > last) last = preset_frame[partner];
      if (preset_frame[other] > last) last = preset_frame[other];
      if (last != LAST_PRESET_VC4) fail($sformatf("the last presets fell in vc-4 %0d, not in vc-4 %0d", last, LAST_PRESET_VC4));
      reg_write(ALARM, 32'h1F);
      wait_state(RUN, 150.0, "the SQs were set right");
      wait_frames(10, 100.0, "the SQs were set right");
      reg_expect(ALARM, 32'h1F, 0, "ALARM after the SQs were set right");
      check_irq(0, "without alarms");
      sq_changes();
      stop_and_count(4);
    endtask

    task check_swapped(int group[4], string state);
      for (int j = 0; j < 4; j++)
        reg_expect(member_address(group[j], MEMBER_STATUS), 32'hFF_0001, (stimulus.sq[group[j ^ 1]] << 16) | 1,
                   $sformatf("MEMBER_STATUS of member %0d after an SQ swap in %s", group[j], state));
    endtask

    // the receiver has seen the member's h4 in the given vc-4, moved down by the given rows
    task wait_h4(int m, longint f, int rows = 0);
      longint now;
      int k;
      do begin
        @(posedge bus.line_clk);
        stimulus.member_phase(m, now, k);
      end while (now < f || now == f && k < H4_INDEX + POH_PERIOD * rows + 40);
    endtask

    task sq_changes();
      int frames;
      int truncated;

      // the swapped members keep the lanes they had when the group entered LOAD, so the stream goes
      // on in the old order with neither a stop nor an alarm
      check_swapped(load_swaps, "LOAD");
      wait_h4(run_swaps[0], LAST_PRESET_VC4, 2);
      check_swapped(run_swaps, "RUN");
      reg_expect(STATUS, 32'h33, 32'h30 | RUN, "STATUS after SQ swaps in LOAD and RUN");
      wait_frames(10, 100.0, "SQ swaps in LOAD and RUN");
      reg_expect(ALARM, 32'h1F, 0, "ALARM after SQ swaps in LOAD and RUN");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 2, "GROUP_STOPS after SQ swaps in LOAD and RUN");

      // an SQ out of range in RUN stops the group, and of the requests before the stop at most the
      // open frame reaches the output, cut short and with tuser set
      board.open_resync();
      truncated = board.truncated;
      wait_alarm(ALARM_SQ | ALARM_STOP, 60.0, "an SQ out of range in RUN");
      reg_expect(ALARM, 32'h0D, 0, "ALARM after an SQ out of range in RUN");
      reg_expect(STATUS, 32'h33, 32'h10 | IDLE, "STATUS after an SQ out of range in RUN");
      reg_expect(member_address(moved, MEMBER_STATUS), 32'hFF_0001, (moved_sq << 16) | 1, "MEMBER_STATUS with an SQ out of range");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 3, "GROUP_STOPS after an SQ out of range in RUN");
      check_irq(1, "with an SQ out of range");
      if (board.truncated > truncated + 1) fail($sformatf("%0d frames cut short by one stop", board.truncated - truncated));
      frames = board.frames;

      // The preset sets the SQ right, and the group starts again at the member's next h4. The
      // member that mismatched at its last two h4s mismatches again while the group loads, which
      // stops the group before it reads a byte.
      preset_members('{moved});
      reg_write(ALARM, 32'h1F);
      wait_alarm(ALARM_LOM | ALARM_STOP, 200.0, "a third mismatch in LOAD");
      reg_expect(ALARM, 32'h0E, 0, "ALARM after a third mismatch in LOAD");
      reg_expect(STATUS, 32'h13, IDLE, "STATUS after a third mismatch in LOAD");
      reg_expect(line_alarm_address(mismatched / 16), 32'hFFFF, 1 << (mismatched % 16), "LINE_ALARM after a third mismatch in LOAD");
      reg_expect(member_address(mismatched, MEMBER_ALARM), 1, 1, "MEMBER_ALARM after a third mismatch in LOAD");
      reg_expect(member_address(mismatched, MEMBER_STATUS), 1, 0, "MEMBER_STATUS after a third mismatch in LOAD");
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 4, "GROUP_STOPS after a third mismatch in LOAD");
      if (board.frames != frames) fail($sformatf("%0d frames delivered after the SQ out of range", board.frames - frames));
    endtask

    // after a line reset in mid-traffic four members acquire from h4 alone, starting at mfi1 = 14,
    // and five members get a wrong preset. The hunting members move to 48 us behind the fastest
    // member while the line is in reset, so that the group starts with a small spread and the
    // reset can come one frame after the start.
    int hunting[$];
    int wrong[$];
    int broken;
    localparam int READBACK_MEMBER = 37;
    longint release_cycle;

    // wrong MFI1 around a matching MFI2
    // The H4 between two wrong ones completes MFI2 0x50 from the first one's nibble, so it
    // matches and the members stay locked without LOM.
    longint first_vc4;
    int mfi2_members[$];
    int mfi2_preset[$];

    function void plan_mfi2_match();
      for (int lane = 1; lane < 3; lane++) begin
        int m = 16 + lane;
        while (m inside {hunting, wrong, broken, READBACK_MEMBER} || m == fast_member) m += 4;
        mfi2_preset.push_back(m);
      end
      for (int m = 0; m < MEMBERS; m++) begin
        if (m inside {hunting, wrong} || m == broken) continue;
        mfi2_members.push_back(m);
        stimulus.set_h4(m, first_vc4 + 2, {4'(stimulus.h4_byte(stimulus.mfi_of(m, first_vc4 + 2), 0) >> 4), 4'd5});
        stimulus.set_h4(m, first_vc4 + 4, {4'(stimulus.h4_byte(stimulus.mfi_of(m, first_vc4 + 4), 0) >> 4), 4'd5});
      end
    endfunction

    // presets in the given vc-4, each before the member's h4
    task preset_in_vc4(int members[$], longint vc4);
      while (members.size() != 0) begin
        int chosen = -1;
        longint f;
        int k;
        foreach (members[i]) begin
          stimulus.member_phase(members[i], f, k);
          if (f > vc4 || f == vc4 && k > H4_INDEX - 100) begin
            fail($sformatf("member %0d found no preset window in vc-4 %0d", members[i], vc4));
            return;
          end
          if (f == vc4 && stimulus.preset_mfi(members[i]) >= 0) chosen = i;
        end
        if (chosen < 0) begin
          @(posedge bus.reg_clk);
          continue;
        end
        preset_frame[members[chosen]] = vc4;
        preset_member(members[chosen], stimulus.mfi_of(members[chosen], vc4), stimulus.h4_sq[members[chosen]]);
        members.delete(chosen);
      end
    endtask

    task check_mfi2_match();
      bit [15:0] expected[4] = '{default: 0};
      bit [31:0] data;
      foreach (mfi2_members[i]) begin
        wait_h4(mfi2_members[i], first_vc4 + 4);
        expected[mfi2_members[i] / 16][mfi2_members[i] % 16] = 1;
      end
      for (int n = 0; n < 4; n++) begin
        reg_read(line_alarm_address(n), data);
        if (data[15:0] & expected[n])
          fail($sformatf("LINE_ALARM of partition %0d holds LOM bits %04x of members with a wrong MFI1, an H4 whose MFI2 matched and another wrong MFI1",
                         n, data[15:0] & expected[n]));
      end
      foreach (mfi2_preset[i]) check_member_lock(mfi2_preset[i]);
    endtask

    function void plan_line_reset();
      longint first;
      int saved[MEMBERS] = stimulus.delay;
      release_cycle = (LINE_CYCLES_PER_FRAME - stimulus.phase_shift[0]) + LINE_CYCLES_PER_FRAME - 320;
      hunting = '{slow_member};
      for (int m = 3; hunting.size() < 4; m += 19) if (m % 64 != fast_member && m % 64 != slow_member) hunting.push_back(m % 64);
      wrong = '{(fast_member + 1) % MEMBERS};
      while (wrong[0] inside {hunting} || wrong[0] == slow_member) wrong[0] = (wrong[0] + 1) % MEMBERS;
      foreach (hunting[i]) stimulus.set_delay(hunting[i], DELAY_48US);
      first = first_usable_vc4(hunting[0], release_cycle + 4);
      for (int i = 1; i < hunting.size(); i++)
        if (first_usable_vc4(hunting[i], release_cycle + 4) != first) fail($sformatf("member %0d starts its multiframe elsewhere", hunting[i]));

      // a member of partition 3 hunts beside them, but its h4 at mfi1 = 0 carries 6, so mfi1 = 1
      // follows no 0 and its mfi2 stays incomplete
      broken = 50;
      while (broken inside {hunting, wrong} || broken == fast_member || broken == slow_member) broken += 4;
      stimulus.set_delay(broken, DELAY_48US);
      if (first_usable_vc4(broken, release_cycle + 4) != first) fail($sformatf("member %0d starts its multiframe elsewhere", broken));
      stimulus.broken_frame[broken] = first + 2;
      stimulus.broken_mfi1[broken] = 6;
      // MFI 0x4FE in vc-4 first, so that vc-4 first + 2 carries MFI2 0x50 at MFI1 0
      stimulus.mfi0 = floor_mod(12'h4FE - first, MFI_MODULUS);
      first_vc4 = first;

      // members 8 to 11 of one partition, one in each lane of its mfi tracker, also get a wrong preset
      for (int n = 0; n < 4 && wrong.size() == 1; n++) begin
        bit free = 1;
        for (int m = 16 * n + 8; m < 16 * n + 12; m++)
          if (m inside {hunting, wrong, broken, READBACK_MEMBER} || m == fast_member || m == slow_member) free = 0;
        if (free) for (int m = 16 * n + 8; m < 16 * n + 12; m++) wrong.push_back(m);
      end
      if (wrong.size() != 5) fail("no partition is free for four wrong presets");
      plan_mfi2_match();

      // the hunting members join the others until the line reset
      stimulus.delay = saved;
      stimulus.update_offsets();
    endfunction

    // LINE_ALARM must come to hold exactly the LOM bits of the given members
    task wait_line_alarms(int members[$], real limit_us, string reason);
      bit [15:0] expected[4] = '{default: 0};
      bit [31:0] data;
      bit done;
      realtime deadline = $realtime + limit_us * 1000.0;
      foreach (members[i]) expected[members[i] / 16][members[i] % 16] = 1;
      do begin
        done = 1;
        for (int n = 0; n < 4; n++) begin
          reg_read(line_alarm_address(n), data);
          if (data[15:0] & ~expected[n]) fail($sformatf("LINE_ALARM of partition %0d reads %04x after %s, expected %04x", n, data[15:0], reason, expected[n]));
          if (data[15:0] != expected[n]) done = 0;
        end
        if (!done && $realtime > deadline) begin
          fail($sformatf("LINE_ALARM short of the LOM bits %04x %04x %04x %04x %0.0f us after %s", expected[3], expected[2], expected[1], expected[0], limit_us, reason));
          return;
        end
        if (!done) wait_us(2.0);
      end while (!done);
      foreach (members[i]) reg_expect(member_address(members[i], MEMBER_ALARM), 1, 1, $sformatf("MEMBER_ALARM of member %0d after %s", members[i], reason));
      reg_expect(ALARM, ALARM_LOM, ALARM_LOM, $sformatf("ALARM after %s", reason));
    endtask

    // A member preset 5 frames ahead mismatches at the h4 of its preset frame and the two after
    // it, and leaves LOCK at the third. Its next two h4s cannot take both MFI2 and SQ again, so it
    // must read unlocked between the first of them and the h4 after them.
    task check_hunting(int m);
      longint hunt = preset_frame[m] + 3;
      longint f;
      int k;
      bit [31:0] data;
      forever begin
        stimulus.member_phase(m, f, k);
        if (f > hunt || f == hunt && k > H4_INDEX + 40) break;
        @(posedge bus.line_clk);
      end
      reg_read(member_address(m, MEMBER_STATUS), data);
      stimulus.member_phase(m, f, k);
      if (f > hunt + 2 || f == hunt + 2 && k > H4_INDEX - 10)
        fail($sformatf("member %0d was checked after the second h4 of its hunt", m));
      else if (data[0])
        fail($sformatf("MEMBER_STATUS of member %0d reads %08x after it lost its lock on mismatches, expected unlocked", m, data));
    endtask

    task line_reset_case();
      int others[$];
      for (int m = 0; m < MEMBERS; m++) if (!(m inside {hunting, wrong, mfi2_preset}) && m != broken) others.push_back(m);
      if (stimulus.cycle > release_cycle - 200) fail("the line reset comes too late for its planned frame start");
      while (stimulus.cycle < release_cycle - 78) @(posedge bus.line_clk);
      board.open_resync();
      bus.line_rst_n = 0;
      foreach (hunting[i]) stimulus.set_delay(hunting[i], DELAY_48US);
      stimulus.set_delay(broken, DELAY_48US);
      while (stimulus.cycle < release_cycle) @(posedge bus.line_clk);
      release_line_reset();
      @(posedge bus.reg_clk);
      reg_write(member_address(READBACK_MEMBER, PRESET), 32'h0005_A123);
      reg_expect(member_address(READBACK_MEMBER, PRESET), 32'hFFFF_FFFF, 32'h0005_A123, "PRESET written after the line reset");
      wait_alarm(ALARM_LOM | ALARM_STOP, 20.0, "the line reset");
      for (int n = 0; n < 4; n++) reg_expect(line_alarm_address(n), 32'hFFFF, 32'hFFFF, "LINE_ALARM after the line reset");
      clear_member_alarms();
      reg_write(ALARM, 32'h1F);
      reg_expect(ALARM, 32'h1F, 0, "ALARM cleared after the line reset");

      preset_members(wrong, 5);
      preset_members(others);
      preset_in_vc4(mfi2_preset, first_vc4 + 2);
      wait_line_alarms(wrong, 400.0, "wrong presets");
      reg_expect(STATUS, 32'h3, IDLE, "STATUS while members acquire");
      foreach (wrong[i]) check_hunting(wrong[i]);
      wait_locked(hunting[1], 300.0);
      wait_us(5.0);
      reg_expect(member_address(broken, MEMBER_STATUS), 1, 0, "MEMBER_STATUS of a member without mfi2");
      begin
        int relocking[$] = wrong;
        relocking.push_back(broken);
        preset_members(relocking);
      end
      check_mfi2_match();
      wait_state(RUN, 300.0, "acquisition from h4");
      wait_frames(20, 100.0, "acquisition from h4");
      foreach (hunting[i]) check_member_status(hunting[i]);
      foreach (wrong[i]) check_member_status(wrong[i]);
      check_member_status(broken);
      check_member_status(fast_member);
      foreach (wrong[i]) reg_write(member_address(wrong[i], MEMBER_ALARM), 1);
      reg_expect(ALARM, 32'h1F, 0, "ALARM after the relock");
    endtask

    // a change of a locked member's delay, made where the jump of its byte count neither
    // skips a j1 nor passes an h4 twice
    task move_member(int m, int value);
      int change = value - stimulus.delay[m];
      longint f;
      int k;
      forever begin
        stimulus.member_phase(m, f, k);
        if (change < 0 && k - change + 20 < VC4_BYTES && (k > H4_INDEX || k - change + 20 < H4_INDEX)) break;
        if (change > 0 && k > change + 20 && (k < H4_INDEX - 20 || k > H4_INDEX + change + 20)) break;
        @(posedge bus.line_clk);
      end
      stimulus.set_delay(m, value);
    endtask

    // One member leads every other member, which share one delay. A lane-2 member of
    // partition 3 takes that part, so that a lead of 249 to 255 words reaches a status
    // unit on its own.
    task stay_out_of_run(real limit_us, string reason);
      bit [31:0] data;
      realtime deadline = $realtime + limit_us * 1000.0;
      while ($realtime < deadline) begin
        reg_read(STATUS, data);
        if (data[1:0] == RUN) begin
          fail($sformatf("group ran with %s", reason));
          return;
        end
      end
    endtask

    task run_delay();
      int early = 50;
      int late;
      int limit;
      int lead;
      bit [31:0] data;
      realtime alarm_time = -1;
      realtime deadline;
      configure(8);
      start_up();

      // A lead 6 bytes under LEAD_LIMIT passes ALIGN step B, but the fast member passes the
      // limit while the slowest commits the words that LOAD needs. The group must stay out of
      // RUN with the delay alarm and count no stop.
      limit = 1024 - 4 * (stage_depth + 5);
      lead = limit - 6;
      for (int m = 0; m < MEMBERS; m++) stimulus.delay[m] = DELAY_56US;
      stimulus.delay[early] = DELAY_56US - (lead + (lead + 130) / 260);
      stimulus.update_offsets();
      reg_write(IRQ_ENABLE, 32'h04);
      preset_all();
      reg_write(CONTROL, 1);
      deadline = $realtime + 200_000.0;
      while (alarm_time < 0 || $realtime < alarm_time + 8_000.0) begin
        reg_read(STATUS, data);
        if (data[1:0] == RUN) begin
          fail($sformatf("group ran with a lead of %0d bytes against LEAD_LIMIT %0d", lead, limit));
          break;
        end
        reg_read(ALARM, data);
        if (data[2] && alarm_time < 0) alarm_time = $realtime;
        if ($realtime > deadline) begin
          fail($sformatf("no delay alarm with a lead of %0d bytes", lead));
          break;
        end
      end
      reg_expect(ALARM, 32'h1C, ALARM_DELAY, $sformatf("ALARM with a lead of %0d bytes", lead));
      reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 0, $sformatf("GROUP_STOPS with a lead of %0d bytes", lead));
      check_irq(1, "with the delay alarm");

      // 56 us
      move_member(early, 0);
      preset_members('{early});
      reg_write(ALARM, 32'h1F);
      wait_alarm(ALARM_DELAY, 200.0, "56 us of differential delay");
      stay_out_of_run(8.0, "a lead of 56 us");
      reg_expect(STATUS, 32'h13, 32'h10 | ALIGN, "STATUS with 56 us of delay");

      // back to 48 us, and another member exactly seven frames late, preset as soon as its
      // window opens so that the group never runs in between
      move_member(early, DELAY_56US - DELAY_48US);
      preset_members('{early});
      late = (early + 7) % MEMBERS;
      do begin
        @(posedge bus.line_clk);
      end while (stimulus.preset_mfi(late) < 0);
      stimulus.set_delay(late, DELAY_56US + 7 * VC4_BYTES);
      preset_members('{late});
      reg_write(ALARM, 32'h1F);
      wait_alarm(ALARM_DELAY, 200.0, "a member seven frames late");
      reg_expect(STATUS, 32'h13, 32'h10 | ALIGN, "STATUS with a member seven frames late");
      if (board.frames != 0) fail($sformatf("%0d frames delivered with a delay fault", board.frames));
      stop_and_count(3);
    endtask

    task run_hdlc();
      int low;
      int high;
      int oversize;
      int aborted;
      bit [31:0] data;
      realtime clears_until;
      configure(10, 150);
      stream.good_lengths = '{5, 6, 7, 8, 9, 12, 16, 17, 24, 40, 64, 100, 150, 203, 204, 204};
      stream.fcs_error_permille = 80;
      stream.abort_permille = 60;
      stream.runt_permille = 80;
      stream.empty_permille = 60;
      stream.oversize_permille = 40;
      stream.oversize_min = 205;
      stream.oversize_max = 600;
      stream.dense_escapes = 1;
      stream.pair_permille = 60;
      stream.model.max_frame = 200;
      board.max_frame = 200;

      // sq 53 goes to partition 1
      for (int m = 0; m < MEMBERS; m++) begin
        if (stimulus.sq[m] == 53 && m / 16 != 1) begin
          int other = 16 + (m + 5) % 16;
          stimulus.set_sq(m, stimulus.sq[other]);
          stimulus.set_sq(other, 53);
          break;
        end
      end
      start_up();
      reg_write(MAX_FRAME, 200);
      reg_expect(MAX_FRAME, 32'hFFFF, 200, "MAX_FRAME");
      start_group();
      bus.ready_mode = 1;
      wait_us(30.0);

      // packets in error and stalls inside packets add nothing to the count
      octets_expect("OCTETS_GOOD after packets in error and stalls", 0, data);
      if (bus.stalls_in_packet == 0) fail("m_axis_tready never fell inside a packet");
      if (board.delivered[FCS_ERROR] == 0 || board.delivered[ABORT] == 0 || board.delivered[OVERSIZE] == 0)
        fail("no FCS error, abort or oversize frame before the OCTETS_GOOD read");

      // back-to-back short frames at line rate from here
      stream.good_lengths = '{16, 16, 16, 48, 48, 48, 48, 48, 48, 48, 48, 48, 48, 21};
      stream.fcs_error_permille = 0;
      stream.abort_permille = 0;
      stream.runt_permille = 0;
      stream.empty_permille = 0;
      stream.oversize_permille = 0;
      stream.dense_escapes = 0;
      stream.pair_permille = 0;
      bus.ready_mode = 0;

      // clearing writes among the packet ends, each read back at once
      clears_until = $realtime + 22_000.0;
      while ($realtime < clears_until) begin
        octets_clear();
        octets_expect("OCTETS_GOOD after a clearing write in traffic", 0, data);
      end
      if (!hub_probe)
        $display("OCTETS_GOOD same-cycle clear checked in its port-only form, which cannot tell a dropped increment from a later clear");
      else if (clears_met == 0)
        fail("no clearing write of OCTETS_GOOD met an increment");
      else
        $display("OCTETS_GOOD kept the increment of %0d clearing writes in the cycle of an increment", clears_met);

      // groups of five frames of one or two data bytes, the middle three aborted, among frames of
      // 100 and 150 bytes: one destuffer word then often holds two or three whole frames, each
      // delivered as a beat of its own and checked byte by byte (an aborted one as a prefix)
      aborted = board.delivered[ABORT];
      stream.good_lengths = '{100, 150};
      stream.tiny_permille = 300;
      wait_us(10.0);

      // MAX_FRAME 2 takes effect over a stretch of flags, so that no frame straddles the change,
      // and then frames of 5 to 10 bytes are either delivered or oversize within one word
      stream.empty_permille = 1000;
      stream.tiny_permille = 0;
      wait_us(1.0);
      wait_drained(100.0, "the frames of one or two bytes");
      if (board.delivered[ABORT] - aborted < 60)
        fail($sformatf("only %0d aborted frames of one or two bytes delivered", board.delivered[ABORT] - aborted));
      else
        $display("%0d aborted frames of one or two bytes delivered", board.delivered[ABORT] - aborted);
      octets_clear();
      board.good_octets = 0;
      reg_write(MAX_FRAME, 2);
      stream.model.max_frame = 2;
      board.max_frame = 2;
      oversize = board.delivered[OVERSIZE];
      stream.good_lengths = '{5, 6, 7, 8, 9, 10};
      stream.empty_permille = 0;
      wait_us(12.0);
      if (board.delivered[OVERSIZE] - oversize < 50)
        fail($sformatf("only %0d oversize frames with MAX_FRAME 2", board.delivered[OVERSIZE] - oversize));

      // flags again, and the output drained, so that the stop cuts no frame
      stream.empty_permille = 1000;
      wait_us(1.0);
      wait_drained(100.0, "the frames under MAX_FRAME 2");
      octets_expect("OCTETS_GOOD as soon as the output is idle", 1, data);

      if (board.delivered[GOOD] < 800 || board.delivered[FCS_ERROR] < 3 || board.delivered[ABORT] < 3 || board.delivered[OVERSIZE] < 3)
        fail($sformatf("too few frames of a kind: %0d good, %0d FCS error, %0d aborted, %0d oversize", board.delivered[GOOD],
                       board.delivered[FCS_ERROR], board.delivered[ABORT], board.delivered[OVERSIZE]));
      reg_expect(ALARM, 32'h1F, 0, "ALARM after the short frames");
      low = board.runts_between(board.first_index, board.last_index);
      high = low + board.runts_between(board.first_index > 0 ? board.first_index - 1 : 0, board.first_index)
                 + board.runts_between(board.last_index, board.last_index + 2);
      stop_and_count(1, low, high);
    endtask

    task run(string name);
      case (name)
        "workload": run_workload();
        "caught_up": run_caught_up();
        "core_reset": run_core_reset();
        "lom_sq": run_lom_sq();
        "delay": run_delay();
        "hdlc": run_hdlc();
        "reset_edges": run_reset_edges();
        default: fail($sformatf("unknown run %s", name));
      endcase
    endtask
  endclass

endpackage
