diff --git a/rtl/top/octet_count.sv b/rtl/top/octet_count.sv
new file mode 100644
index 0000000..0778333
--- /dev/null
+++ b/rtl/top/octet_count.sv
@@ -0,0 +1,63 @@
+module octet_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        clear,
+  input  logic        tvalid,
+  input  logic        tready,
+  input  logic        tlast,
+  input  logic        tuser,
+  input  logic [15:0] tkeep,
+  output logic [31:0] count
+);
+
+  // beat capture
+  logic       transfer;
+  logic [4:0] keep_ones;
+
+  assign transfer = tvalid && tready;
+
+  always_comb begin
+    keep_ones = '0;
+    for (int i = 0; i < 16; i++) begin
+      keep_ones = keep_ones + {4'd0, tkeep[i]};
+    end
+  end
+
+  logic [4:0] beat_bytes;
+  logic       last_beat;
+  logic       good_end;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beat_bytes <= '0;
+      last_beat <= 1'b0;
+      good_end <= 1'b0;
+    end else begin
+      beat_bytes <= transfer ? keep_ones : 5'd0;
+      last_beat <= transfer && tlast;
+      good_end <= transfer && tlast && !tuser;
+    end
+  end
+
+  // packet bytes and count
+  // The increment is registered before the adder, as in the frame counters of
+  // reg_hub, and a clear in the cycle of an increment keeps it.
+  logic [15:0] packet_bytes;
+  logic [15:0] packet_total;
+  logic [15:0] increment;
+
+  assign packet_total = packet_bytes + {11'd0, beat_bytes};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      packet_bytes <= '0;
+      increment <= '0;
+      count <= '0;
+    end else begin
+      packet_bytes <= last_beat ? 16'd0 : packet_total;
+      increment <= good_end ? packet_total : 16'd0;
+      count <= clear ? {16'd0, increment} : count + {16'd0, increment};
+    end
+  end
+
+endmodule
diff --git a/rtl/top/reg_hub.sv b/rtl/top/reg_hub.sv
index b490b34..8554f9c 100644
--- a/rtl/top/reg_hub.sv
+++ b/rtl/top/reg_hub.sv
@@ -35,10 +35,12 @@ module reg_hub
   input  logic [1:0]                    count_fcs_error,
   input  logic [2:0]                    count_aborted,
   input  logic [2:0]                    count_runt,
-  input  logic [1:0]                    count_oversize
+  input  logic [1:0]                    count_oversize,
+  input  logic [31:0]                   octets_good,
+  output logic                          octets_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5643_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5643_0002;
   localparam int COUNTERS = 6;
 
   // access capture
@@ -143,6 +145,9 @@ module reg_hub
     end
   end
 
+  // octet count clear
+  assign octets_clear = top_write && top_index == 4'd14;
+
   // read data
   logic [31:0] top_rdata;
 
@@ -161,6 +166,7 @@ module reg_hub
       4'd11: top_rdata = counter[3];
       4'd12: top_rdata = counter[4];
       4'd13: top_rdata = counter[5];
+      4'd14: top_rdata = octets_good;
       default: top_rdata = '0;
     endcase
   end
diff --git a/rtl/top/vcatrx.sv b/rtl/top/vcatrx.sv
index 85534ae..9b7a4e6 100644
--- a/rtl/top/vcatrx.sv
+++ b/rtl/top/vcatrx.sv
@@ -300,6 +300,8 @@ module vcatrx
   logic [2:0]  count_aborted;
   logic [2:0]  count_runt;
   logic [1:0]  count_oversize;
+  logic [31:0] octets_good;
+  logic        octets_clear;
 
   reg_hub u_reg_hub (
     .clk             (core_clk),
@@ -332,7 +334,9 @@ module vcatrx
     .count_fcs_error (count_fcs_error),
     .count_aborted   (count_aborted),
     .count_runt      (count_runt),
-    .count_oversize  (count_oversize)
+    .count_oversize  (count_oversize),
+    .octets_good     (octets_good),
+    .octets_clear    (octets_clear)
   );
 
   // scheduler
@@ -541,6 +545,19 @@ module vcatrx
     .m_axis_tready      (m_axis_tready)
   );
 
+  // good octets at the output
+  octet_count u_octet_count (
+    .clk    (core_clk),
+    .rst_n  (core_reset_n),
+    .clear  (octets_clear),
+    .tvalid (m_axis_tvalid),
+    .tready (m_axis_tready),
+    .tlast  (m_axis_tlast),
+    .tuser  (m_axis_tuser),
+    .tkeep  (m_axis_tkeep),
+    .count  (octets_good)
+  );
+
   // request latency
   // a request leaves the crossbar into the destuffer queue four cycles after
   // the request register, so it is queued by cycle 5. A stop discards it.
