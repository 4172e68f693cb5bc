diff -ruN a/rtl/crp_clk_mux.sv b/rtl/crp_clk_mux.sv
--- a/rtl/crp_clk_mux.sv
+++ b/rtl/crp_clk_mux.sv
@@ -3,10 +3,12 @@
   input  logic pclk_hi,
   input  logic pclk_lo,
   input  logic core_clk,
+  input  logic rst_n,           // core_clk domain, synchronous
   input  logic scan_mode,
   input  logic scan_en,
 
   input  logic select,          // core_clk domain, 0 pclk_hi, 1 pclk_lo
+  input  logic restart,         // core_clk domain, the select has just changed
   output logic switching,       // core_clk domain, the selected branch is not yet alone
   output logic pix_clk
 );
@@ -30,16 +32,46 @@
   end
 
   // BRANCH STATUS
+  // Both flops of each branch are reported. A branch whose arm flop has fallen
+  // while its on flop is still high will stop at its next edge, so the selected
+  // branch runs alone only with both of its flops high and both of the other's
+  // low.
   logic hi_seen;
   logic lo_seen;
+  logic hi_arm_seen;
+  logic lo_arm_seen;
+  logic alone;
 
-  crp_sync #(.WIDTH(2)) u_status_sync (
+  crp_sync #(.WIDTH(4)) u_status_sync (
     .clk (core_clk),
-    .d   ({lo_on, hi_on}),
-    .q   ({lo_seen, hi_seen})
+    .d   ({lo_arm, hi_arm, lo_on, hi_on}),
+    .q   ({lo_arm_seen, hi_arm_seen, lo_seen, hi_seen})
   );
 
-  assign switching = select ? (hi_seen | !lo_seen) : (lo_seen | !hi_seen);
+  assign alone = select ? (lo_arm_seen & lo_seen & !hi_arm_seen & !hi_seen) :
+                          (hi_arm_seen & hi_seen & !lo_arm_seen & !lo_seen);
+
+  // SETTLE COUNT
+  // After a restart the switch ends only once four samples in a row have
+  // shown the selected branch alone. The last two are taken over 1.4 ns after
+  // the select changed, later than any camera edge that took the old select, so
+  // a branch that is still to change is seen unless its flop takes over 2 ns
+  // to resolve, and a sample that caught both flops of a branch changing can't
+  // end the switch. A core reset lasts far longer than any switch, so the count
+  // takes the branch's state as it stands in reset, and RATE reads no switch
+  // from the first cycle after it.
+  logic [1:0] settle_count;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n)
+      settle_count <= alone ? 2'd3 : 2'd0;
+    else if (restart || !alone)
+      settle_count <= 2'd0;
+    else if (settle_count != 2'd3)
+      settle_count <= settle_count + 2'd1;
+  end
+
+  assign switching = !alone | (settle_count != 2'd3);
 
   // CLOCK CELLS
   logic gated_hi;
diff -ruN a/rtl/crp_face.sv b/rtl/crp_face.sv
--- a/rtl/crp_face.sv
+++ b/rtl/crp_face.sv
@@ -37,14 +37,18 @@
   logic pix_clk;
   logic rate_select;
   logic switching;
+  logic core_reset_n;
+  logic rate_change;
 
   crp_clk_mux u_clk_mux (
     .pclk_hi   (pclk_hi),
     .pclk_lo   (pclk_lo),
     .core_clk  (core_clk),
+    .rst_n     (core_reset_n),
     .scan_mode (scan_mode),
     .scan_en   (scan_en),
     .select    (rate_select),
+    .restart   (rate_change),
     .switching (switching),
     .pix_clk   (pix_clk)
   );
@@ -52,7 +56,6 @@
   // RESETS
   // A core reset also resets the pixel side, and the core side of the FIFO
   // follows the pixel side's own reset in both directions.
-  logic core_reset_n;
   logic core_gate_n;
   logic pix_reset_n;
   logic pix_reset_seen_n;
@@ -79,7 +82,6 @@
 
   // REGISTERS
   logic        rate_write;
-  logic        rate_change;
   logic [7:0]  width;
   logic [23:0] classify;
   logic        port_open;
diff -ruN a/tests/rate_switch/crp_rate_switch_tb.sv b/tests/rate_switch/crp_rate_switch_tb.sv
--- a/tests/rate_switch/crp_rate_switch_tb.sv
+++ b/tests/rate_switch/crp_rate_switch_tb.sv
@@ -252,14 +252,12 @@
   // MUX STATE
   // The select, the arm and on flops and the status of face 2, for the reversed
   // switch. The netlist keeps only the QN pins of these flops, and its status is
-  // formed from the synchronizer's outputs as in the RTL.
+  // the inverse of the settled term that the layout change added.
 `ifdef CRP_FACE_NETLIST
   wire probe_select = !dut.u_face2.\u_regs.rate_select$_DFFE_PP_ .QN;
   wire [3:0] probe_mux = ~{dut.u_face2.\u_clk_mux.hi_arm$_DFF_P_ .QN, dut.u_face2.\u_clk_mux.hi_on$_DFF_P_ .QN,
                            dut.u_face2.\u_clk_mux.lo_arm$_DFF_P_ .QN, dut.u_face2.\u_clk_mux.lo_on$_DFF_P_ .QN};
-  wire probe_hi_seen = !dut.u_face2.\u_clk_mux.u_status_sync.q[0]$_DFF_P_ .QN;
-  wire probe_lo_seen = !dut.u_face2.\u_clk_mux.u_status_sync.q[1]$_DFF_P_ .QN;
-  wire probe_switching = probe_select ? (probe_hi_seen | !probe_lo_seen) : (probe_lo_seen | !probe_hi_seen);
+  wire probe_switching = !dut.u_face2.eco_settled.Y;
   wire probe_open = !dut.u_face2.\u_ingest.port_open$_DFFE_PP_ .QN;
 `else
   wire probe_select = dut.u_face2.rate_select;
