ECO 3, cross walks while their legs are rebuilt back to back, against ECO 2's rtl/.
A dirty cross-side left unwalked across two age ticks (64 cycles apart) is
overdue. Overdue cross-sides are served one at a time, round-robin. Until the
one served is walked, it holds the rebuild starts of its legs' pair-sides
(leg_hold), no other cross-side of its side is walked, and the other side is
walked only while it can't be.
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
@@ -5,6 +5,10 @@
 // merge, a fixed pipeline forms each segment's price and size, skips empty
 // segments and writes the synthetic memory, then the level count, and then
 // marks the ladder for the publisher.
+// ECO 3: a cross-side left dirty across two age ticks is overdue. Overdue
+// cross-sides are served one at a time, round-robin: the one served holds the
+// rebuilds of its legs' pair-sides and goes ahead of every other walk, so
+// neither busy legs nor other walks can keep it waiting for ever.
 
 module dba_cross #(
     parameter int DEPTH = 16
@@ -22,6 +26,7 @@
     input  logic                 book_done_side,
     input  logic [3:0]           book_done_pair,
     input  logic [31:0]          side_busy,
+    output logic [31:0]          leg_hold,
 
     output logic                 walk_read,
     output logic                 walk_side,
@@ -70,6 +75,7 @@
     logic [15:0] leg_busy;
     logic [15:0] leg_busy_q;
     logic [15:0] candidate;
+    logic [15:0] eligible;
     logic [1:0]  side_free;
     logic [15:0] after_pointer;
     logic [3:0]  first_any;
@@ -114,17 +120,17 @@
         end
     end
 
-    // Round-robin: the lowest candidate at or above the pointer, else the
+    // Round-robin: the lowest eligible one at or above the pointer, else the
     // lowest of all
     always_comb begin
         first_any   = '0;
         first_after = '0;
         found_after = 1'b0;
         for (int i = 15; i >= 0; i--) begin
-            if (candidate[i]) begin
+            if (eligible[i]) begin
                 first_any = 4'(i);
             end
-            if (candidate[i] && after_pointer[i]) begin
+            if (eligible[i] && after_pointer[i]) begin
                 first_after = 4'(i);
                 found_after = 1'b1;
             end
@@ -138,7 +144,7 @@
         if (!rst_n) begin
             pick_valid <= 1'b0;
         end else begin
-            pick_valid <= !walking && !pick_valid && !cfg_applied && candidate != '0;
+            pick_valid <= !walking && !pick_valid && !cfg_applied && eligible != '0;
         end
     end
 
@@ -168,6 +174,121 @@
         end
     end
 
+    // Overdue cross-sides
+    // A cross-side's age counts the ticks, one each 64 cycles, that find it
+    // dirty, up to two, and falls to zero when its walk starts. At two it is
+    // overdue and waits to be served. The one served holds the rebuild
+    // starts of both legs' pair-sides, so the rebuilds in flight end. Until
+    // its walk starts, no other cross-side of its side is walked, so its side
+    // comes free, and the other side is walked only while it can't be. The
+    // next overdue cross-side after it is then served, so each waits for
+    // every other one at most once. Picks also wait in the cycle before a
+    // serve begins.
+    logic [5:0]       tick_count;
+    logic             tick;
+    logic [15:0][1:0] age;
+    logic [15:0]      overdue;
+    logic [15:0]      overdue_left;
+    logic             serve_valid;
+    logic [3:0]       serve_index;
+    logic             serving;
+    logic             serve_end;
+    logic [15:0]      serve_after;
+    logic [3:0]       next_any;
+    logic [3:0]       next_after;
+    logic             next_found_after;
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
+            age <= '0;
+        end else begin
+            for (int k = 0; k < 16; k++) begin
+                if (!dirty[k] || dirty_clear[k]) begin
+                    age[k] <= 2'd0;
+                end else if (tick && !age[k][1]) begin
+                    age[k] <= age[k] + 2'd1;
+                end
+            end
+        end
+    end
+
+    always_comb begin
+        for (int k = 0; k < 16; k++) begin
+            overdue[k] = dirty[k] && age[k][1];
+        end
+    end
+
+    assign serving      = serve_valid && dirty[serve_index];
+    assign serve_end    = !serving || dirty_clear[serve_index];
+    assign overdue_left = overdue & ~dirty_clear;
+    assign serve_after  = 16'hfffe << serve_index;
+
+    always_comb begin
+        next_any         = '0;
+        next_after       = '0;
+        next_found_after = 1'b0;
+        for (int i = 15; i >= 0; i--) begin
+            if (overdue_left[i]) begin
+                next_any = 4'(i);
+            end
+            if (overdue_left[i] && serve_after[i]) begin
+                next_after       = 4'(i);
+                next_found_after = 1'b1;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            serve_valid <= 1'b0;
+            serve_index <= '0;
+        end else if (serve_end) begin
+            serve_valid <= overdue_left != '0;
+            if (overdue_left != '0) begin
+                serve_index <= next_found_after ? next_after : next_any;
+            end
+        end
+    end
+
+    always_comb begin
+        for (int k = 0; k < 16; k++) begin
+            if (serving && candidate[serve_index]) begin
+                eligible[k] = 4'(k) == serve_index;
+            end else if (serving) begin
+                eligible[k] = candidate[k] && (k >= 8) != serve_index[3];
+            end else begin
+                eligible[k] = candidate[k] && overdue == '0;
+            end
+        end
+    end
+
+    always_comb begin
+        hold = '0;
+        if (serving) begin
+            hold[{cfg_cross[serve_index[2:0]][3:0], serve_index[3]}] = 1'b1;
+            hold[{cfg_cross[serve_index[2:0]][7:4], serve_index[3]}] = 1'b1;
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
