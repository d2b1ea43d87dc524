ECO 3, cross walks while their legs are rebuilt back to back, against ECO 2's rtl/.
A dirty cross-side that could not be walked across two age ticks (64 cycles
apart) holds the rebuild starts of its legs' pair-sides (leg_hold) until its
walk starts.
make eco3-src and lp3-src apply this with patch -p1 after the earlier patches.
--- a/rtl/dba.sv
+++ b/rtl/dba.sv
@@ -174,6 +174,7 @@
     logic                    book_done_bank;
     logic [3:0]              book_done_pair;
     logic [31:0]             side_busy;
+    logic [31:0]             leg_hold;
 
     dba_front #(
         .DEPTH (DEPTH)
@@ -190,6 +191,7 @@
         .cnt_drop_inc   (cnt_drop_inc),
         .cfg_applied    (cfg_applied),
         .cfg_exclude    (cfg_exclude),
+        .leg_hold       (leg_hold),
         .fill_start     (fill_start),
         .fill_bank      (fill_bank),
         .fill_pair      (fill_pair),
@@ -305,6 +307,7 @@
         .book_done_side    (book_done_side),
         .book_done_pair    (book_done_pair),
         .side_busy         (side_busy),
+        .leg_hold          (leg_hold),
         .walk_read         (walk_read),
         .walk_side         (walk_side),
         .walk_addr         (walk_addr),
--- a/rtl/dba_cross.sv
+++ b/rtl/dba_cross.sv
@@ -5,6 +5,9 @@
 // merge, a fixed pipeline forms each segment's price and size, skips empty
 // segments and writes the synthetic memory, then the level count, and then
 // marks the ladder for the publisher.
+// ECO 3: a dirty cross-side whose legs stay busy across two age ticks holds
+// the rebuilds of its legs' pair-sides until its walk starts, so that legs
+// rebuilt back to back can't keep it waiting for ever.
 
 module dba_cross #(
     parameter int DEPTH = 16
@@ -22,6 +25,7 @@
     input  logic                 book_done_side,
     input  logic [3:0]           book_done_pair,
     input  logic [31:0]          side_busy,
+    output logic [31:0]          leg_hold,
 
     output logic                 walk_read,
     output logic                 walk_side,
@@ -168,6 +172,76 @@
         end
     end
 
+    // Overdue cross-sides
+    // A cross-side's age counts the ticks, one each 64 cycles, that find it
+    // dirty without its having been a candidate since the tick before, and
+    // falls to zero when its walk starts. A cross-side that was a candidate
+    // waits only for the round robin or its side, which the hold would not
+    // help. At two it holds the rebuild starts of both legs' pair-sides, so
+    // their rebuilds in flight end and the walk can start.
+    logic [5:0]       tick_count;
+    logic             tick;
+    logic [15:0]      was_candidate;
+    logic [15:0][1:0] age;
+    logic [15:0]      overdue;
+    logic [31:0]      hold;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            tick_count <= '0;
+        end else begin
+            tick_count <= tick_count + 6'd1;
+        end
+    end
+
+    assign tick = &tick_count;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            was_candidate <= '0;
+        end else if (tick) begin
+            was_candidate <= '0;
+        end else begin
+            was_candidate <= was_candidate | candidate;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            age <= '0;
+        end else begin
+            for (int k = 0; k < 16; k++) begin
+                if (!dirty[k] || dirty_clear[k]) begin
+                    age[k] <= 2'd0;
+                end else if (tick && !was_candidate[k] && !candidate[k] && !age[k][1]) begin
+                    age[k] <= age[k] + 2'd1;
+                end
+            end
+        end
+    end
+
+    always_comb begin
+        hold = '0;
+        for (int k = 0; k < 16; k++) begin
+            logic side;
+
+            side       = k >= 8;
+            overdue[k] = dirty[k] && age[k][1];
+            if (overdue[k]) begin
+                hold[{cfg_cross[k % 8][3:0], side}] = 1'b1;
+                hold[{cfg_cross[k % 8][7:4], side}] = 1'b1;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            leg_hold <= '0;
+        end else begin
+            leg_hold <= hold;
+        end
+    end
+
     // Publish handshake
     assign take_clear = cross_take ? 16'(1) << cross_take_index : '0;
 
--- a/rtl/dba_front.sv
+++ b/rtl/dba_front.sv
@@ -17,6 +17,7 @@
 
     input  logic              cfg_applied,
     input  logic [7:0]        cfg_exclude,
+    input  logic [31:0]       leg_hold,
 
     output logic [1:0]        fill_start,
     output logic [1:0]        fill_bank,
@@ -116,6 +117,7 @@
         .mark_side      (mark_side),
         .cfg_applied    (cfg_applied),
         .cfg_exclude    (cfg_exclude),
+        .leg_hold       (leg_hold),
         .bank_release   (bank_release),
         .book_done      (book_done),
         .book_done_side (book_done_side),
--- a/rtl/dba_sched.sv
+++ b/rtl/dba_sched.sv
@@ -5,6 +5,8 @@
 // published (released) and written to the book memory (book done).
 // ECO 1: each array takes the live exclusion mask as a rebuild starts, and
 // marks each ladder read whose provider the mask leaves out.
+// ECO 3: a pair-side that the cross unit holds is passed over until the held
+// cross walk has started.
 
 module dba_sched (
     input  logic                 clk,
@@ -16,6 +18,7 @@
     input  logic [3:0][4:0]      mark_side,
     input  logic                 cfg_applied,
     input  logic [7:0]           cfg_exclude,
+    input  logic [31:0]          leg_hold,
 
     input  logic [1:0][1:0]      bank_release,
     input  logic                 book_done,
@@ -61,7 +64,7 @@
         logic [1:0][3:0] owner;
 
         for (genvar p = 0; p < 16; p++) begin : g_pair
-            assign waiting[p] = dirty[2*p+a];
+            assign waiting[p] = dirty[2*p+a] & ~leg_hold[2*p+a];
         end
 
         // Round robin from the pair after the last one started
