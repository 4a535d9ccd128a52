diff --git a/tb/vcatrx_tb.sv b/tb/vcatrx_tb.sv
index 8fb6478..042fca3 100644
--- a/tb/vcatrx_tb.sv
+++ b/tb/vcatrx_tb.sv
@@ -131,6 +131,7 @@ module vcatrx_tb;
   logic [145:0] held_beat;
   int beats = 0;
   int reset_cycles = 0;
+  longint good_octets = 0;
 
   always @(posedge bus.core_clk) begin
     if (!bus.core_rst_n) begin
@@ -162,6 +163,7 @@ module vcatrx_tb;
             end
           end
           if (m_axis_tlast) begin
+            if (!m_axis_tuser) good_octets += frame_bytes.size();
             test.board.check(frame_bytes, m_axis_tuser);
             if (bus.measuring) begin
               bus.end_cycles.push_back(bus.core_cycles);
@@ -172,21 +174,31 @@ module vcatrx_tb;
         end else begin
           held_valid = 1;
           held_beat = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
+          if (frame_bytes.size() != 0) bus.stalls_in_packet++;
         end
       end
     end
+
+    // good octets up to each core cycle
+    if (!bus.core_rst_n) bus.reset_cycle = bus.core_cycles;
+    bus.octets_sum.push_back(good_octets);
   end
 
   // register port monitor
+  bit request_previous = 0;
   bit ack_previous = 0;
   logic [31:0] rdata_previous;
 
   always @(posedge bus.reg_clk or negedge bus.reg_rst_n) begin
     if (!bus.reg_rst_n) begin
+      request_previous = 0;
       ack_previous = 0;
     end else begin
+      if (bus.reg_req === 1'b1 && !request_previous) bus.request_cycle = bus.core_cycles;
+      request_previous = (bus.reg_req === 1'b1);
       if (bus.reg_ack === 1'b1 && !ack_previous) begin
         bus.ack_rises++;
+        bus.ack_cycle = bus.core_cycles;
         if (bus.reg_req !== 1'b1) fail("reg_ack rose without a request");
       end
       if (bus.reg_ack === 1'b1 && ack_previous && bus.reg_rdata !== rdata_previous) fail("reg_rdata changed while reg_ack was high");
@@ -215,6 +227,12 @@ module vcatrx_tb;
     test.run(test_name);
     #1000;
     errors += test.errors + (test.board == null ? 0 : test.board.errors);
+    if (test.octets_reads != 0 && hub_probe)
+      $display("OCTETS_GOOD: %0d reads checked, %0d in traffic, access cycles from the hub probe", test.octets_reads,
+               test.octets_busy_reads);
+    else if (test.octets_reads != 0)
+      $display("OCTETS_GOOD: %0d reads checked, %0d in traffic, access cycles bounded by reg_req and reg_ack", test.octets_reads,
+               test.octets_busy_reads);
     $display("run %s: %0d frames checked, %0d closed early, %0d beats, %0.1f us", test_name,
              test.board == null ? 0 : test.board.frames, test.board == null ? 0 : test.board.truncated, beats,
              $realtime / 1000.0);
diff --git a/tb/vcatrx_tb_hub_probe.sv b/tb/vcatrx_tb_hub_probe.sv
new file mode 100644
index 0000000..c8bab82
--- /dev/null
+++ b/tb/vcatrx_tb_hub_probe.sv
@@ -0,0 +1,32 @@
+`timescale 1ns/1ps
+
+// Only the RTL has a reg_hub, so this file is compiled for the strict OCTETS_GOOD clear check on
+// the RTL and is not part of the testbench that runs on the netlists.
+module vcatrx_tb_hub_probe (
+  input logic        clk,
+  input logic        access_valid,
+  input logic        access_write,
+  input logic [15:0] access_addr
+);
+  import vcatrx_tb_pkg::*;
+
+  longint cycle = 0;
+
+  initial hub_probe = 1;
+
+  // the hub performs an access in the cycle after access_valid
+  always @(posedge clk) begin
+    if (access_valid === 1'b1 && access_addr[15:2] == 14'h000E) begin
+      hub_access_cycles.push_back(cycle + 1);
+      hub_access_writes.push_back(access_write === 1'b1);
+    end
+    cycle++;
+  end
+endmodule
+
+bind reg_hub vcatrx_tb_hub_probe u_hub_probe (
+  .clk          (clk),
+  .access_valid (access_valid),
+  .access_write (access_write),
+  .access_addr  (access_addr)
+);
diff --git a/tb/vcatrx_tb_if.sv b/tb/vcatrx_tb_if.sv
index 0475ed5..9822d9c 100644
--- a/tb/vcatrx_tb_if.sv
+++ b/tb/vcatrx_tb_if.sv
@@ -27,4 +27,12 @@ interface vcatrx_tb_if;
   bit measuring = 0;
   longint end_cycles[$];
   longint end_indices[$];
+
+  // good octets handed over up to each core cycle, the last core reset cycle, and the core
+  // cycles in which the register port monitor saw reg_req and reg_ack rise
+  longint octets_sum[$];
+  longint reset_cycle = 0;
+  longint request_cycle = 0;
+  longint ack_cycle = 0;
+  int stalls_in_packet = 0;
 endinterface
diff --git a/tb/vcatrx_tb_pkg.sv b/tb/vcatrx_tb_pkg.sv
index 72faad1..589549c 100644
--- a/tb/vcatrx_tb_pkg.sv
+++ b/tb/vcatrx_tb_pkg.sv
@@ -24,6 +24,12 @@ package vcatrx_tb_pkg;
 
   typedef byte unsigned byte_queue_t[$];
 
+  // OCTETS_GOOD accesses in the core cycle that reg_hub performs them, filled only by the hub
+  // probe of the RTL testbench
+  bit hub_probe = 0;
+  longint hub_access_cycles[$];
+  bit hub_access_writes[$];
+
   function automatic longint floor_div(longint a, longint b);
     longint q = a / b;
     if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
@@ -514,6 +520,7 @@ package vcatrx_tb_pkg;
     bit disturbed = 1;
     int errors = 0;
     int delivered[frame_kind_t];
+    longint good_octets = 0;
     int truncated = 0;
     int frames = 0;
     int first_index = -1;
@@ -530,6 +537,7 @@ package vcatrx_tb_pkg;
       delivered[FCS_ERROR] = 0;
       delivered[ABORT] = 0;
       delivered[OVERSIZE] = 0;
+      good_octets = 0;
     endfunction
 
     function void fail(string text);
@@ -603,6 +611,7 @@ package vcatrx_tb_pkg;
         frame_outcome o = model.outcomes[i];
         if (!tuser && o.kind == GOOD && same(d, o.data) || tuser && is_prefix(d, o.whole)) begin
           delivered[o.kind]++;
+          if (!tuser) good_octets += d.size();
           return 1;
         end
       end
@@ -682,6 +691,7 @@ package vcatrx_tb_pkg;
       endcase
       if (complete) begin
         delivered[o.kind]++;
+        if (o.kind == GOOD) good_octets += d.size();
         if (first_index < 0) first_index = pointer;
         last_index = pointer;
         last_end_index = o.end_index;
diff --git a/tb/vcatrx_test_pkg.sv b/tb/vcatrx_test_pkg.sv
index 56525f5..204596b 100644
--- a/tb/vcatrx_test_pkg.sv
+++ b/tb/vcatrx_test_pkg.sv
@@ -16,6 +16,10 @@ package vcatrx_test_pkg;
   localparam bit [15:0] FRAMES_RUNT = 16'h002C;
   localparam bit [15:0] FRAMES_OVERSIZE = 16'h0030;
   localparam bit [15:0] GROUP_STOPS = 16'h0034;
+  localparam bit [15:0] OCTETS_GOOD = 16'h0038;
+
+  // core cycles from a packet's last transfer to the first read of OCTETS_GOOD that includes it
+  localparam int OCTETS_LAG = 3;
 
   // member registers
   localparam bit [15:0] MEMBER_STATUS = 16'h0;
@@ -42,6 +46,12 @@ package vcatrx_test_pkg;
     int errors = 0;
     int stage_depth = 0;
     int access_limit = 16;
+    longint clear_low = -1;
+    longint clear_high = -1;
+    bit clear_met = 0;
+    int clears_met = 0;
+    int octets_reads = 0;
+    int octets_busy_reads = 0;
 
     function new(virtual vcatrx_tb_if bus);
       this.bus = bus;
@@ -176,6 +186,74 @@ package vcatrx_test_pkg;
       if (bus.reg_irq !== value) fail($sformatf("reg_irq is %b, expected %b, %s", bus.reg_irq, value, reason));
     endtask
 
+    // octet count
+    function longint octets_sum(longint cycle);
+      return cycle < 0 ? 0 : bus.octets_sum[cycle];
+    endfunction
+
+    // The port shows only that the hub performs the access between the rise of reg_req and the
+    // rise of reg_ack. The hub probe, when compiled, gives the exact cycle.
+    task octets_access(input bit write, output bit [31:0] data, output longint low, output longint high);
+      reg_access(write, OCTETS_GOOD, 0, data);
+      low = bus.request_cycle;
+      high = bus.ack_cycle;
+      if (!hub_probe) return;
+      if (hub_access_cycles.size() != 1 || hub_access_writes[0] != write) begin
+        fail($sformatf("the hub probe saw %0d accesses to OCTETS_GOOD for one %s", hub_access_cycles.size(), write ? "write" : "read"));
+      end else if (hub_access_cycles[0] < low || hub_access_cycles[0] > high) begin
+        fail($sformatf("the hub performed an access in core cycle %0d, outside cycles %0d to %0d of the port", hub_access_cycles[0], low, high));
+      end else begin
+        low = hub_access_cycles[0];
+        high = low;
+      end
+      hub_access_cycles.delete();
+      hub_access_writes.delete();
+    endtask
+
+    // A clearing write keeps the increment of its own cycle, which belongs to the packet whose last
+    // transfer was OCTETS_LAG - 1 cycles earlier.
+    task octets_clear();
+      bit [31:0] data;
+      octets_access(1, data, clear_low, clear_high);
+      clear_met = clear_low == clear_high
+                  && octets_sum(clear_low - OCTETS_LAG + 1) != octets_sum(clear_low - OCTETS_LAG);
+    endtask
+
+    // A read in cycle r after a clear in cycle w returns the bytes of the packets that ended in
+    // cycles w - OCTETS_LAG + 1 to r - OCTETS_LAG, and a core reset stands for a clear that
+    // keeps nothing. Some pair of cycles in the two windows must give the value read.
+    task octets_expect(input string name, input bit idle, output bit [31:0] data);
+      longint low;
+      longint high;
+      longint base_low;
+      longint base_high;
+      bit found = 0;
+      octets_access(0, data, low, high);
+      octets_reads++;
+      if (!idle) octets_busy_reads++;
+      if (idle && data != board.good_octets)
+        fail($sformatf("%s reads %0d with the output idle, the good frames hold %0d bytes", name, data, board.good_octets));
+
+      if (bus.reset_cycle >= clear_low) begin
+        base_low = bus.reset_cycle + OCTETS_LAG;
+        base_high = base_low;
+        clear_met = 0;
+      end else begin
+        base_low = clear_low;
+        base_high = clear_high;
+      end
+      for (longint r = low; r <= high && !found; r++)
+        for (longint w = base_low; w <= base_high && !found; w++)
+          found = octets_sum(r - OCTETS_LAG) - octets_sum(w - OCTETS_LAG) == data;
+      if (!found)
+        fail($sformatf("%s reads %0d, the output handed over %0d to %0d good bytes in the access window", name, data,
+                       octets_sum(low - OCTETS_LAG) - octets_sum(base_high - OCTETS_LAG),
+                       octets_sum(high - OCTETS_LAG) - octets_sum(base_low - OCTETS_LAG)));
+      else if (clear_met)
+        clears_met++;
+      clear_met = 0;
+    endtask
+
     // presets
     task preset_member(int m, int mfi, int sq);
       reg_write(member_address(m, PRESET), 32'h8000_0000 | ((sq & 8'hFF) << 12) | (mfi & 12'hFFF));
@@ -345,7 +423,7 @@ package vcatrx_test_pkg;
       #(67.7);
       release_core_reset();
       repeat (4) @(posedge bus.reg_clk);
-      reg_expect(ID, 32'hFFFF_FFFF, 32'h5643_0001, "ID");
+      reg_expect(ID, 32'hFFFF_FFFF, 32'h5643_0002, "ID");
       reg_read(STATUS, data);
       stage_depth = data[11:8];
       $display("STAGE_DEPTH %0d", stage_depth);
@@ -426,6 +504,10 @@ package vcatrx_test_pkg;
       if (runts_low < 0 && data != 0) fail($sformatf("FRAMES_RUNT %0d without runts sent", data));
       reg_write(FRAMES_GOOD, 0);
       reg_expect(FRAMES_GOOD, 32'hFFFF_FFFF, 0, "FRAMES_GOOD after a clearing write");
+      octets_expect("OCTETS_GOOD", 1, data);
+      octets_clear();
+      board.good_octets = 0;
+      octets_expect("OCTETS_GOOD after a clearing write", 1, data);
     endtask
 
     task clear_member_alarms();
@@ -613,11 +695,14 @@ package vcatrx_test_pkg;
     endtask
 
     task run_core_reset();
+      bit [31:0] data;
       configure(4, 150);
       bus.reset_cuts_allowed = 1;
       start_up();
       start_group();
       wait_frames(20, 100.0, "the group started");
+      octets_expect("OCTETS_GOOD before a core reset", 0, data);
+      if (data == 0) fail("OCTETS_GOOD reads 0 after 20 frames");
 
       // a write that a core reset interrupts acts after the reset
       wait_before_frame_start(1500);
@@ -640,16 +725,25 @@ package vcatrx_test_pkg;
       reg_expect(ALARM, 32'h1F, 0, "ALARM after the core reset");
       reg_expect(GROUP_STOPS, 32'hFFFF_FFFF, 0, "GROUP_STOPS after the core reset");
       for (int n = 0; n < 4; n++) reg_expect(line_alarm_address(n), 32'hFFFF, 0, "LINE_ALARM after the core reset");
+      octets_expect("OCTETS_GOOD after the core reset", 0, data);
+      if (data != 0) fail($sformatf("OCTETS_GOOD reads %0d after the core reset", data));
 
-      // an access in the first cycle after a core reset
+      // the group delivers again, and a read in the first cycle after a core reset in traffic
+      start_group();
+      wait_frames(10, 100.0, "the group started again");
+      octets_expect("OCTETS_GOOD before the second core reset", 0, data);
+      if (data == 0) fail("OCTETS_GOOD reads 0 after 10 frames");
+      board.open_resync();
       wait_before_frame_start(300);
       bus.core_rst_n = 0;
       wait_us(0.3);
       release_core_reset();
       @(posedge bus.reg_clk);
       access_limit = 40;
-      reg_write(member_address(50, PRESET), 32'h000A_5C3E);
+      octets_expect("OCTETS_GOOD in the first cycle after a core reset", 0, data);
       access_limit = 16;
+      if (data != 0) fail($sformatf("OCTETS_GOOD reads %0d in the first cycle after a core reset", data));
+      reg_write(member_address(50, PRESET), 32'h000A_5C3E);
       reg_expect(member_address(50, PRESET), 32'hFFFF_FFFF, 32'h000A_5C3E, "PRESET written after the core reset");
       reg_expect(IRQ_ENABLE, 32'h1F, 0, "IRQ_ENABLE after the second core reset");
       board.clear_counts();
@@ -1268,6 +1362,8 @@ package vcatrx_test_pkg;
       int low;
       int high;
       int oversize;
+      bit [31:0] data;
+      realtime clears_until;
       configure(10, 150);
       stream.good_lengths = '{5, 6, 7, 8, 9, 12, 16, 17, 24, 40, 64, 100, 150, 203, 204, 204};
       stream.fcs_error_permille = 80;
@@ -1298,6 +1394,12 @@ package vcatrx_test_pkg;
       bus.ready_mode = 1;
       wait_us(30.0);
 
+      // packets in error and stalls inside packets add nothing to the count
+      octets_expect("OCTETS_GOOD after packets in error and stalls", 0, data);
+      if (bus.stalls_in_packet == 0) fail("m_axis_tready never fell inside a packet");
+      if (board.delivered[FCS_ERROR] == 0 || board.delivered[ABORT] == 0 || board.delivered[OVERSIZE] == 0)
+        fail("no FCS error, abort or oversize frame before the OCTETS_GOOD read");
+
       // back-to-back short frames at line rate from here
       stream.good_lengths = '{16, 16, 16, 48, 48, 48, 48, 48, 48, 48, 48, 48, 48, 21};
       stream.fcs_error_permille = 0;
@@ -1308,13 +1410,27 @@ package vcatrx_test_pkg;
       stream.dense_escapes = 0;
       stream.pair_permille = 0;
       bus.ready_mode = 0;
-      wait_us(22.0);
+
+      // clearing writes among the packet ends, each read back at once
+      clears_until = $realtime + 22_000.0;
+      while ($realtime < clears_until) begin
+        octets_clear();
+        octets_expect("OCTETS_GOOD after a clearing write in traffic", 0, data);
+      end
+      if (!hub_probe)
+        $display("OCTETS_GOOD same-cycle clear checked in its port-only form, which cannot tell a dropped increment from a later clear");
+      else if (clears_met == 0)
+        fail("no clearing write of OCTETS_GOOD met an increment");
+      else
+        $display("OCTETS_GOOD kept the increment of %0d clearing writes in the cycle of an increment", clears_met);
 
       // MAX_FRAME 2 takes effect over a stretch of flags, so that no frame straddles the change,
       // and then frames of 5 to 10 bytes are either delivered or oversize within one word
       stream.empty_permille = 1000;
       wait_us(1.0);
       wait_drained(100.0, "the line rate frames");
+      octets_clear();
+      board.good_octets = 0;
       reg_write(MAX_FRAME, 2);
       stream.model.max_frame = 2;
       board.max_frame = 2;
@@ -1329,6 +1445,7 @@ package vcatrx_test_pkg;
       stream.empty_permille = 1000;
       wait_us(1.0);
       wait_drained(100.0, "the frames under MAX_FRAME 2");
+      octets_expect("OCTETS_GOOD as soon as the output is idle", 1, data);
 
       if (board.delivered[GOOD] < 800 || board.delivered[FCS_ERROR] < 3 || board.delivered[ABORT] < 3 || board.delivered[OVERSIZE] < 3)
         fail($sformatf("too few frames of a kind: %0d good, %0d FCS error, %0d aborted, %0d oversize", board.delivered[GOOD],
