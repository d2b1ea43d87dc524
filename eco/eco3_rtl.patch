ECO 3, cross walks while their legs are rebuilt back to back, against ECO 2's rtl/.
A dirty cross-side left unwalked across two age ticks (64 cycles apart) is
overdue. Overdue cross-sides are served one at a time, round-robin. Until the
one served is walked, it holds the rebuild starts of its legs' pair-sides
(leg_hold), no other cross-side of its side is walked, and the other side is
walked only while it can't be. No walk starts while a cross message waits for
the publisher. At DEPTH 12 the publisher takes that message, with no book
queued, only if with pub_ready high it ends before the next book header comes
(header_eta, from the sweep and the scheduler's fill count-downs), and after
two books it goes next. So books and rebuilds do not wait for cross messages
in the steady state. Of two sides due, the one that has waited behind more
books goes first.
make eco3-src and lp3-src apply this with patch -p1 after the earlier patches.
--- a/rtl/dba.sv
+++ b/rtl/dba.sv
@@ -174,6 +174,8 @@
     logic                    book_done_bank;
     logic [3:0]              book_done_pair;
     logic [31:0]             side_busy;
+    logic [31:0]             leg_hold;
+    logic [1:0][6:0]         fill_eta;
 
     dba_front #(
         .DEPTH (DEPTH)
@@ -190,6 +192,7 @@
         .cnt_drop_inc   (cnt_drop_inc),
         .cfg_applied    (cfg_applied),
         .cfg_exclude    (cfg_exclude),
+        .leg_hold       (leg_hold),
         .fill_start     (fill_start),
         .fill_bank      (fill_bank),
         .fill_pair      (fill_pair),
@@ -204,7 +207,8 @@
         .book_done      (book_done),
         .book_done_side (book_done_side),
         .book_done_bank (book_done_bank),
-        .side_busy      (side_busy)
+        .side_busy      (side_busy),
+        .fill_eta       (fill_eta)
     );
 
     // Sweep
@@ -217,6 +221,7 @@
     logic         header_bank;
     logic [3:0]   header_pair;
     logic         header_publish;
+    logic [6:0]   header_eta;
     logic         trailer_side;
     logic         trailer_bank;
     logic [127:0] trailer_beat0;
@@ -235,6 +240,8 @@
         .fill_start     (fill_start),
         .fill_bank      (fill_bank),
         .fill_pair      (fill_pair),
+        .fill_eta       (fill_eta),
+        .header_eta     (header_eta),
         .sweep_bank     (sweep_bank),
         .sweep_index    (sweep_index),
         .sweep_price    (sweep_price),
@@ -305,6 +312,7 @@
         .book_done_side    (book_done_side),
         .book_done_pair    (book_done_pair),
         .side_busy         (side_busy),
+        .leg_hold          (leg_hold),
         .walk_read         (walk_read),
         .walk_side         (walk_side),
         .walk_addr         (walk_addr),
@@ -357,6 +365,7 @@
         .header_bank      (header_bank),
         .header_pair      (header_pair),
         .header_publish   (header_publish),
+        .header_eta       (header_eta),
         .trailer_side     (trailer_side),
         .trailer_bank     (trailer_bank),
         .trailer_beat0    (trailer_beat0),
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
@@ -105,8 +111,10 @@
         leg_busy_q <= leg_busy;
     end
 
-    assign side_free[0] = pending[7:0] == '0 && !cross_busy_side[0];
-    assign side_free[1] = pending[15:8] == '0 && !cross_busy_side[1];
+    // No walk starts while a cross message of either side waits, so the
+    // publisher holds at most one and can always place it between books
+    assign side_free[0] = pending == '0 && !cross_busy_side[0];
+    assign side_free[1] = pending == '0 && !cross_busy_side[1];
 
     always_comb begin
         for (int k = 0; k < 16; k++) begin
@@ -114,17 +122,17 @@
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
@@ -138,7 +146,7 @@
         if (!rst_n) begin
             pick_valid <= 1'b0;
         end else begin
-            pick_valid <= !walking && !pick_valid && !cfg_applied && candidate != '0;
+            pick_valid <= !walking && !pick_valid && !cfg_applied && eligible != '0;
         end
     end
 
@@ -168,6 +176,121 @@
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
@@ -33,7 +34,8 @@
     input  logic              book_done,
     input  logic              book_done_side,
     input  logic              book_done_bank,
-    output logic [31:0]       side_busy
+    output logic [31:0]       side_busy,
+    output logic [1:0][6:0]   fill_eta
 );
 
     // Ingress
@@ -116,6 +118,7 @@
         .mark_side      (mark_side),
         .cfg_applied    (cfg_applied),
         .cfg_exclude    (cfg_exclude),
+        .leg_hold       (leg_hold),
         .bank_release   (bank_release),
         .book_done      (book_done),
         .book_done_side (book_done_side),
@@ -126,7 +129,8 @@
         .read_bank      (read_bank),
         .read_exclude   (read_exclude),
         .bank_pair      (bank_pair),
-        .side_busy      (side_busy)
+        .side_busy      (side_busy),
+        .fill_eta       (fill_eta)
     );
 
     // Insertion arrays, bid then ask
@@ -154,6 +158,13 @@
 
         // Entry 0 is written at the end of the cycle in which the last level is at the array input
         assign fill_start[a] = level_last[a];
+
+        // The scheduler's count-down to this fill is exact
+        always_ff @(posedge clk) begin
+            fill_eta_exact: assert (!(rst_n === 1'b1 && clearing === 1'b0
+                                      && ((fill_start[a] === 1'b1 && (fill_eta[a] != 7'd0) === 1'b1)
+                                       || (fill_start[a] === 1'b0 && fill_eta[a] === 7'd0))));
+        end
         assign fill_bank[a]  = level_bank[a];
         assign fill_pair[a]  = bank_pair[a][level_bank[a]];
     end
--- a/rtl/dba_publish.sv
+++ b/rtl/dba_publish.sv
@@ -1,9 +1,12 @@
 // Publisher. Book headers from the sweep queue up in arrival order, and each book is
 // sent as header, body beats read from its result bank, and the two trailer beats of
 // the sweep. A pending cross ladder is taken at a message boundary once two books have
-// gone ahead of it, or at once when no book waits. Its levels are read from the
-// synthetic memory ahead of the stream into a two-word buffer, so a stalled stream
-// never tears a message.
+// gone ahead of it, or when no book waits and, with pub_ready high, the message ends
+// before the next book header comes. Its levels are read from the synthetic memory
+// ahead of the stream into a two-word buffer, so a stalled stream never tears a
+// message.
+// ECO 3: the look-ahead (header_eta) keeps cross messages from delaying books, so
+// book messages leave, and free their banks, in step with the rebuilds.
 
 module dba_publish #(
     parameter int DEPTH = 16
@@ -16,6 +19,7 @@
     input  logic                 header_bank,
     input  logic [3:0]           header_pair,
     input  logic                 header_publish,
+    input  logic [6:0]           header_eta,
 
     output logic                 trailer_side,
     output logic                 trailer_bank,
@@ -95,13 +99,51 @@
     logic            last_side;
 
     // Each side counts the books sent while it waits. A side that has seen two books
-    // goes next, and with no book queued any waiting side goes, alternating.
+    // goes next. With no book queued, a waiting side goes if its message fits: taken
+    // now, it would leave the stream idle in the cycle after the next header comes,
+    // which is cycle 3 + m after the take for m levels (PREPARE, the header, m body
+    // beats and the trailer), so header_eta must be at least m + 2. We compare a
+    // cycle ahead against the lowest pending cross of each side, and drop the result
+    // if the side's pending set has changed since. The look-ahead is built at DEPTH
+    // 12 only. At larger DEPTH a cross of up to 2 x DEPTH - 1 levels could wait idle
+    // so long that the 384-cycle bound of a lone cross-side would no longer follow,
+    // so there a waiting side goes whenever no book is queued.
+    localparam bit LOOK_AHEAD = DEPTH == 12;
+
+    logic [1:0]      fits;
+    logic [1:0]      fits_q;
+    logic [1:0][7:0] pending_q;
+
     for (genvar s = 0; s < 2; s++) begin : g_ready
+        logic [2:0] lowest;
+
+        always_comb begin
+            lowest = '0;
+            for (int c = 7; c >= 0; c--) begin
+                if (cross_pending[s * 8 + c]) begin
+                    lowest = 3'(c);
+                end
+            end
+        end
+
+        always_ff @(posedge clk) begin
+            fits_q[s]    <= 7'(syn_count[s][lowest]) + 7'd3 <= header_eta;
+            pending_q[s] <= cross_pending[s * 8 +: 8];
+        end
+
+        assign fits[s]        = !LOOK_AHEAD || (fits_q[s] && pending_q[s] == cross_pending[s * 8 +: 8]);
         assign cross_ready[s] = cross_pending[s * 8 +: 8] != '0;
-        assign cross_due[s]   = cross_ready[s] && (books_ahead[s] == 2'd2 || queue_count == '0);
+        assign cross_due[s]   = cross_ready[s]
+                             && (books_ahead[s] == 2'd2 || (queue_count == '0 && fits[s]));
     end
 
-    assign take_side       = (cross_due == 2'b11) ? !last_side : cross_due[1];
+    // Of two sides due, the one that has seen more books goes first, so an overdue
+    // side goes ahead; at equal counts the sides alternate
+    logic older_side;
+
+    assign older_side      = (books_ahead[0] == books_ahead[1]) ? !last_side
+                           : books_ahead[1] > books_ahead[0];
+    assign take_side       = (cross_due == 2'b11) ? older_side : cross_due[1];
     assign take_candidates = cross_pending[take_side * 8 +: 8];
     assign cross_begin     = mode == IDLE && cross_due != 2'b00;
     assign book_begin      = mode == IDLE && cross_due == 2'b00 && queue_count != '0 && load;
@@ -220,6 +262,20 @@
 
     assign sequence_step = book_begin || (mode == PREPARE && load);
 
+    // The look-ahead never promises a header later than it comes: it counts down
+    // by one a cycle once at 63 or below (a rebuild that starts later has its
+    // header at least 80 cycles away), and reaches 0 as the header comes.
+    logic [6:0] header_eta_q;
+
+    always_ff @(posedge clk) begin
+        header_eta_q <= header_eta;
+        header_eta_late: assert (!(rst_n === 1'b1 && header_valid === 1'b1
+                                   && (header_eta_q > 7'd1) === 1'b1));
+        header_eta_step: assert (!(rst_n === 1'b1 && header_valid === 1'b0
+                                   && (header_eta_q != 7'd0 && header_eta_q <= 7'd63
+                                       && header_eta + 7'd1 < header_eta_q) === 1'b1));
+    end
+
     always_ff @(posedge clk) begin
         sequence_following_stale: assert (!(rst_n === 1'b1 && sequence_step === 1'b1
                                             && sequence_following !== sequence_number + 16'd1));
--- a/rtl/dba_sched.sv
+++ b/rtl/dba_sched.sv
@@ -5,6 +5,9 @@
 // published (released) and written to the book memory (book done).
 // ECO 1: each array takes the live exclusion mask as a rebuild starts, and
 // marks each ladder read whose provider the mask leaves out.
+// ECO 3: a pair-side that the cross unit holds is passed over until the held
+// cross walk has started. Each array also tells how many cycles remain until
+// its next fill starts, for the publisher's look-ahead.
 
 module dba_sched (
     input  logic                 clk,
@@ -16,6 +19,7 @@
     input  logic [3:0][4:0]      mark_side,
     input  logic                 cfg_applied,
     input  logic [7:0]           cfg_exclude,
+    input  logic [31:0]          leg_hold,
 
     input  logic [1:0][1:0]      bank_release,
     input  logic                 book_done,
@@ -29,9 +33,15 @@
     output logic [1:0]           read_exclude,
 
     output logic [1:0][1:0][3:0] bank_pair,
-    output logic [31:0]          side_busy
+    output logic [31:0]          side_busy,
+    output logic [1:0][6:0]      fill_eta
 );
 
+    // The last level reaches the array input, and its fill starts, this many
+    // cycles after the read flagged last: the ladder memory's read, word and
+    // upper-half registers and the level register.
+    localparam int FILL_LAG = 4;
+
     // Lowest set bit of a pair vector
     function automatic logic [3:0] lowest(input logic [15:0] vector);
         logic [3:0] index;
@@ -61,7 +71,7 @@
         logic [1:0][3:0] owner;
 
         for (genvar p = 0; p < 16; p++) begin : g_pair
-            assign waiting[p] = dirty[2*p+a];
+            assign waiting[p] = dirty[2*p+a] & ~leg_hold[2*p+a];
         end
 
         // Round robin from the pair after the last one started
@@ -127,6 +137,31 @@
 
         assign read_exclude[a] = exclude[read_addr[a][2:0]];
 
+        // Cycles until this array's next fill starts, 127 when none is under
+        // way. A last read still in the ladder pipeline comes first; a running
+        // rebuild reads its last word at count 62.
+        logic [FILL_LAG-1:0] tail;
+
+        always_ff @(posedge clk) begin
+            if (!rst_n) begin
+                tail <= '0;
+            end else begin
+                tail <= {tail[FILL_LAG-2:0], read_last[a]};
+            end
+        end
+
+        always_comb begin
+            fill_eta[a] = 7'd127;
+            if (active && count <= 6'd62) begin
+                fill_eta[a] = 7'(62 + FILL_LAG) - 7'(count);
+            end
+            for (int j = 0; j < FILL_LAG; j++) begin
+                if (tail[j]) begin
+                    fill_eta[a] = 7'(FILL_LAG - 1 - j);
+                end
+            end
+        end
+
         for (genvar p = 0; p < 16; p++) begin : g_busy
             assign side_busy[2*p+a] = (busy[0] & (owner[0] == p[3:0]))
                                     | (busy[1] & (owner[1] == p[3:0]));
--- a/rtl/dba_sweep.sv
+++ b/rtl/dba_sweep.sv
@@ -4,6 +4,8 @@
 // the last level, a tail of nine steps runs the four sizes one a cycle through the same
 // notional multiplier (p*d + N) and then a 64x32 multiplier and shifter, and shifts the
 // results into the trailer registers of the bank.
+// ECO 3: from the state of the sweep and the arrays' fill count-downs we also
+// tell the publisher how many cycles remain until the next header.
 
 module dba_sweep #(
     parameter int DEPTH = 16
@@ -20,6 +22,8 @@
     input  logic [1:0]       fill_start,
     input  logic [1:0]       fill_bank,
     input  logic [1:0][3:0]  fill_pair,
+    input  logic [1:0][6:0]  fill_eta,
+    output logic [6:0]       header_eta,
 
     output logic [1:0]       sweep_bank,
     output logic [1:0][3:0]  sweep_index,
@@ -80,6 +84,25 @@
         end
     end
 
+    // Cycles until header_valid is next high, at most 127. A book being swept
+    // sends its header in step HEADER_STEP. Otherwise the next book starts once
+    // the sweep is free and a fill has come, and sends its header HEADER_STEP
+    // + 1 cycles after its start. A fill that has not come yet is counted from
+    // its array's count-down, so the figure is exact while the arrays run and
+    // never above the truth.
+    logic [6:0] free_in;
+    logic [6:0] request_in;
+    logic [6:0] start_in;
+    logic [7:0] start_header;
+
+    assign free_in      = busy ? 7'(LAST_STEP) - 7'(step) : 7'd0;
+    assign request_in   = pending != 2'b00 ? 7'd0
+                        : (fill_eta[0] < fill_eta[1] ? fill_eta[0] : fill_eta[1]);
+    assign start_in     = free_in > request_in ? free_in : request_in;
+    assign start_header = 8'(start_in) + 8'(HEADER_STEP + 1);
+    assign header_eta   = (busy && step <= 5'(HEADER_STEP)) ? 7'(HEADER_STEP) - 7'(step)
+                        : (start_header > 8'd127 ? 7'd127 : start_header[6:0]);
+
     // Clock gates
     logic            sweep_clk;
     logic [3:0]      price_clk;
