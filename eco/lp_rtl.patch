diff -ruN a/rtl/dba_sram_256x128.sv b/rtl/dba_sram_256x128.sv
--- a/rtl/dba_sram_256x128.sv
+++ b/rtl/dba_sram_256x128.sv
@@ -1,4 +1,4 @@
-// 256 x 128 single-port SRAM wrapper
+// 256 x 128 single-port SRAM wrapper, clocked only in cycles with ce high
 
 module dba_sram_256x128 (
     input  logic         clk,
@@ -9,12 +9,23 @@
     output logic [127:0] rdata
 );
 
+    logic macro_clk;
+
+    // SE is tied low because no macro is on a scan chain and there is no
+    // capture mode, so the gate follows ce in shift too.
+    ICGx4_ASAP7_75t_L u_clock_gate (
+        .CLK  (clk),
+        .ENA  (ce),
+        .SE   (1'b0),
+        .GCLK (macro_clk)
+    );
+
     fakeram_256x128 u_macro (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce)
     );
 
diff -ruN a/rtl/dba_sram_256x64.sv b/rtl/dba_sram_256x64.sv
--- a/rtl/dba_sram_256x64.sv
+++ b/rtl/dba_sram_256x64.sv
@@ -1,4 +1,4 @@
-// 256 x 64 single-port SRAM wrapper
+// 256 x 64 single-port SRAM wrapper, clocked only in cycles with ce high
 
 module dba_sram_256x64 (
     input  logic         clk,
@@ -9,12 +9,23 @@
     output logic [63:0]  rdata
 );
 
+    logic macro_clk;
+
+    // SE is tied low because no macro is on a scan chain and there is no
+    // capture mode, so the gate follows ce in shift too.
+    ICGx4_ASAP7_75t_L u_clock_gate (
+        .CLK  (clk),
+        .ENA  (ce),
+        .SE   (1'b0),
+        .GCLK (macro_clk)
+    );
+
     fakeram_256x64 u_macro (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce)
     );
 
diff -ruN a/tb/cells/ICGx4_ASAP7_75t_L.v b/tb/cells/ICGx4_ASAP7_75t_L.v
--- a/tb/cells/ICGx4_ASAP7_75t_L.v
+++ b/tb/cells/ICGx4_ASAP7_75t_L.v
@@ -0,0 +1,20 @@
+// Behavioral model of the kit's integrated clock gating cell, x4 drive
+
+module ICGx4_ASAP7_75t_L (
+    input  wire CLK,
+    input  wire ENA,
+    input  wire SE,
+    output wire GCLK
+);
+
+    reg enable_latched;
+
+    // Latch is transparent while CLK is low
+    always @(CLK or ENA or SE) begin
+        if (!CLK)
+            enable_latched <= ENA | SE;
+    end
+
+    assign GCLK = CLK & enable_latched;
+
+endmodule
diff -ruN a/tb/cells/README.rst b/tb/cells/README.rst
--- a/tb/cells/README.rst
+++ b/tb/cells/README.rst
@@ -1,2 +1,3 @@
 ``ICGx1_ASAP7_75t_L.v`` is a behavioral model of the kit's clock gating cell, a latch that is open while CLK is low followed by an AND with CLK.
-Our own RTL simulations read it in place of the kit's cell, which synthesis and the gate-level runs use.
+``ICGx4_ASAP7_75t_L.v`` is the same model for the x4 cell that clocks each SRAM macro. The four-state reset check includes it from ``tb/xcheck/dba_xcheck_tb.sv``.
+Our own RTL simulations read them in place of the kit's cells, which synthesis and the gate-level runs use.
diff -ruN a/tb/xcheck/dba_xcheck_tb.sv b/tb/xcheck/dba_xcheck_tb.sv
--- a/tb/xcheck/dba_xcheck_tb.sv
+++ b/tb/xcheck/dba_xcheck_tb.sv
@@ -2,6 +2,9 @@
 
 `timescale 1ns / 1ps
 
+// The macros' clock gates. The model list of an RTL run names only the x1 gate.
+`include "../cells/ICGx4_ASAP7_75t_L.v"
+
 module dba_xcheck_tb;
 
     localparam real CLK_PERIOD = 0.943;
