ECO 3 bench patch: cross_busy_legs updates one leg of cross 0 every 64 cycles,
then both legs in turn, and cross_busy_sides updates one leg of each of the 16
cross-sides in turn. Both fail unless every leg book is reflected by a cross
message within 384 cycles of its header, and cross_busy_sides also fails when a
leg rebuild due within 64 cycles of the cross-side's mark is held. The README
describes the tests. Apply with patch -p1 to a copy of the ECO 2 sources.

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -158,7 +158,7 @@
 Provider exclusion
 ------------------
 
-This copy of the bench is the one for ECO 2, which is made on top of ECO 1.
+This copy of the bench is the one for ECO 3, made on top of ECO 1 and ECO 2.
 ECO 1 adds ``CONTROL.EXCLUDE`` in bits [15:8] and leaves the base runs
 otherwise unchanged. The model leaves the levels of every provider whose bit is
 set out of each book and reads ``CONTROL`` through the mask 0xFF03. Sign-off
@@ -338,6 +338,53 @@
        ends, clear it
      -
 
+Crosses on busy legs
+--------------------
+
+ECO 3 bounds the time from the rewrite of a leg's book to the walk of each
+enabled cross-side that uses it, however often the leg is rebuilt. With
+``pub_ready`` high and no other cross-side dirty, a message of the cross-side
+that reflects the rewritten book, or a later book of the same leg, must have
+its header move no later than 384 cycles after the header of that book's own
+message, and it may come first. A cross-side is held only after it has
+waited 64 cycles, so a leg rebuild that is due within 64 cycles of the mark
+keeps the 64-cycle cadence. Both tests start each of their scenarios with a
+compute reset, so they can run alone or after any other test.
+
+.. list-table::
+   :header-rows: 1
+
+   * - test
+     - stimulus and checks
+   * - ``cross_busy_legs``
+     - two scenarios, each after a compute reset and an APPLY that enables
+       cross 0 alone (leg A pair 0, leg B pair 1). Pair 1 bid gets sixteen
+       levels at 15.0000000 plus k x 0.0001000 with size 5 + k, and the block
+       settles. Then for 20,000 cycles pair 0 bid gets one beat every 64
+       cycles, or in the second scenario pairs 0 and 1 bid get one in turn
+       every 75 cycles. Every beat sets a new best price of its leg, so each
+       leg book gives a cross book of its own. Each message of cross 0 bid is
+       matched to the newest leg books whose walk it equals, and every leg
+       book from the first beat on needs a message that reflects it or a later
+       book of the leg within 384 cycles of its header. There must be at least
+       one message for every four leg books, and the run ends with the settle
+       checks. It prints the leg books, the messages, the longest delay and
+       the violations of each scenario
+   * - ``cross_busy_sides``
+     - sixteen scenarios, one per cross-side, each after a compute reset and
+       an APPLY that enables that cross alone with the workload's legs (leg A
+       equal to leg B in cross 7). The other leg gets the sixteen levels
+       above and the block settles. Then for 2,000 cycles leg A (where cross
+       plus side is even) or leg B gets a beat with a new best price every 64
+       cycles, and the checks of ``cross_busy_legs`` apply. A walk is taken to
+       have read the newest book r of the moving leg that its message equals
+       and whose header came first. Book r + 1 marks the cross-side dirty, and rebuild
+       r + 3 is due 53 - ``DEPTH`` cycles later. So where books r + 1 and
+       r + 2 are under 64 + ``DEPTH`` + 11 cycles apart, the header of book
+       r + 3 must follow r + 2's within 64 + (``DEPTH`` + 11) / 2 cycles (75
+       at ``DEPTH`` 12). A held rebuild comes at least 64 + ``DEPTH`` + 11
+       cycles after the one before it
+
 Building
 --------
 
@@ -348,6 +395,9 @@
 simulator copies a task's body into every place that calls it. For the same
 reason each exclusion test is a process of its own, and their APPLY, register
 and reset steps go through one more. The ECO 2 tests share one process.
+``cross_busy_legs`` and ``cross_busy_sides`` share one, declared last,
+because a process declared earlier would change the random seeds of the
+processes after it.
 
 Known gaps
 ----------
@@ -389,6 +439,12 @@
   ``BUS_ERROR`` on the same edge, so a clear that is not qualified by the
   accept changes nothing at the ports while the set takes priority. The
   flag-kept checks of ``status_clear`` catch it only where the clear wins.
+- ``cross_busy_sides`` drives every cross-side alone, with one leg rebuilt
+  back to back. Other cross-sides dirty at the same time are not driven.
+  The 256-cycle bound on the start of the walk cannot be seen at the ports,
+  so only the bound on the message is checked. A hold that comes early is
+  seen only as the late third rebuild after a walk, and one that comes late
+  only through the 384-cycle bound.
 - Three mutants of the sign-off's review draws have no effect at the ports
   that the specification defines, and no run catches them:
 
diff -ruN a/tb/dba_tb.sv b/tb/dba_tb.sv
--- a/tb/dba_tb.sv
+++ b/tb/dba_tb.sv
@@ -162,6 +162,19 @@
 
     cross_seen_t pending_cross [$];
 
+    // Book and cross messages of one cross-side and its legs, kept while watched
+    typedef struct packed {
+        logic [4:0]  pair_side;
+        logic [15:0] index;
+        longint      header_at;
+    } leg_book_t;
+
+    bit          legs_watched = 0;
+    int          watched_cross = 0;
+    int          watched_legs [2] = '{0, 1};
+    leg_book_t   watched_books [$];
+    cross_seen_t watched_crosses [$];
+
     // Provider exclusion checks. While the ladders are still, each book's
     // levels are matched to one whole mask, and the counts are kept per side.
     bit       ladders_still = 0;
@@ -520,6 +533,8 @@
 
         cnt_books++;
         book_hist[ps].push_back(b);
+        if (legs_watched && (ps == watched_legs[0] || ps == watched_legs[1]))
+            watched_books.push_back('{5'(ps), 16'(book_hist[ps].size() - 1), header_edge});
         last_book[ps] = b;
         have_book[ps] = 1;
         if (probe_armed && ps == probe_pair_side && probe_move_edge >= 0) begin
@@ -615,6 +630,7 @@
             seen.header_at = header_edge;
             for (int pair = 0; pair < 16; pair++) seen.seen[pair] = 16'(book_hist[side * 16 + pair].size());
             pending_cross.push_back(seen);
+            if (legs_watched && cs == watched_cross) watched_crosses.push_back(seen);
         end
     endfunction
 
@@ -3037,6 +3053,296 @@
         eco2_run = -1;
     end
 
+    // Crosses on legs that are rebuilt back to back
+
+    localparam int BUSY_TRAFFIC_CYCLES = 20_000;
+    localparam int BUSY_CROSS_LIMIT = 384;
+
+    // Newest book of each leg whose walk with some book of the other leg gives
+    // the message, or -1. The books are searched from 16 before the counts at
+    // the message's header to 4 after them.
+    function automatic void cross_reach(cross_seen_t p, output int reach_a, output int reach_b);
+        int low [2];
+        int high [2];
+        int count;
+        int size;
+
+        foreach (watched_legs[leg]) begin
+            count = int'(p.seen[watched_legs[leg] % 16]);
+            size = book_hist[watched_legs[leg]].size();
+            low[leg] = count - 16 < 0 ? 0 : count - 16;
+            high[leg] = count + 4 < size ? count + 4 : size - 1;
+        end
+        reach_a = -1;
+        reach_b = -1;
+        for (int ia = low[0]; ia <= high[0]; ia++)
+            for (int ib = low[1]; ib <= high[1]; ib++)
+                if (cross_walk(book_hist[watched_legs[0]][ia], book_hist[watched_legs[1]][ib]) == p.levels) begin
+                    if (ia > reach_a) reach_a = ia;
+                    if (ib > reach_b) reach_b = ib;
+                end
+    endfunction
+
+    // Every leg book needs a cross message of the watched cross-side that
+    // reflects it or a later book of the same leg, with its header no later
+    // than the limit after the book's header. The message may come first.
+    function automatic void check_busy_legs(string where);
+        int reach [2][$];
+        int reach_a;
+        int reach_b;
+        int leg;
+        int found;
+        int violations;
+        int reached;
+        longint delay;
+        longint longest;
+        string first;
+
+        foreach (watched_crosses[m]) begin
+            cross_reach(watched_crosses[m], reach_a, reach_b);
+            reach[0].push_back(reach_a);
+            reach[1].push_back(reach_b);
+        end
+
+        violations = 0;
+        reached = 0;
+        longest = 0;
+        foreach (watched_books[k]) begin
+            leg = int'(watched_books[k].pair_side) == watched_legs[0] ? 0 : 1;
+            found = -1;
+            foreach (watched_crosses[m])
+                if (reach[leg][m] >= int'(watched_books[k].index)) begin
+                    found = m;
+                    break;
+                end
+            delay = found < 0 ? 0 : watched_crosses[found].header_at - watched_books[k].header_at;
+            if (found >= 0 && (reached == 0 || delay > longest)) longest = delay;
+            if (found >= 0) reached++;
+            if (found < 0 || delay > BUSY_CROSS_LIMIT) begin
+                if (violations == 0)
+                    first = found < 0
+                        ? $sformatf("no cross message reflects the book of pair %0d side %0d with its header at edge %0d",
+                                    watched_books[k].pair_side % 16, watched_books[k].pair_side / 16, watched_books[k].header_at)
+                        : $sformatf("the book of pair %0d side %0d with its header at edge %0d is first reflected by a cross message %0d cycles later",
+                                    watched_books[k].pair_side % 16, watched_books[k].pair_side / 16, watched_books[k].header_at, delay);
+                violations++;
+            end
+        end
+
+        $display("%s: %0d leg books, %0d messages of cross %0d side %0d, longest delay %s, %0d violations",
+                 where, watched_books.size(), watched_crosses.size(), watched_cross % 8, watched_cross / 8,
+                 reached == 0 ? "none" : $sformatf("%0d cycles", longest), violations);
+        if (violations != 0)
+            fail($sformatf("%s: %0d of %0d leg books have no cross message within %0d cycles, first: %s",
+                           where, violations, watched_books.size(), BUSY_CROSS_LIMIT, first));
+        if (watched_crosses.size() * 4 < watched_books.size())
+            fail($sformatf("%s: %0d cross messages for %0d leg books, fewer than one in four",
+                           where, watched_crosses.size(), watched_books.size()));
+    endfunction
+
+    // Every traffic beat sets a new best price of its leg, so that each leg
+    // book gives a cross book of its own and a message shows which books it reflects
+    task automatic run_cross_busy_legs();
+        config_t c;
+        string name;
+        int period;
+        int sent [2];
+        int leg;
+        int k;
+
+        c = with_cross(reset_config(), 0, 0, 1, 1);
+        watched_cross = 0;
+        watched_legs = '{0, 1};
+        for (int both = 0; both < 2; both++) begin
+            name = both ? "cross_busy_legs: both legs" : "cross_busy_legs: one leg";
+            ready_mode = READY_HIGH;
+            step(STEP_COMPUTE_RESET);
+            wait_clear_done();
+            step(STEP_APPLY, c);
+
+            // Leg B
+            for (int beat = 0; beat < 16; beat++)
+                update_queue.push_back(update_beat(1, 0, beat % 8, beat / 8, 32'(150_000_000 + 1000 * beat), 32'(5 + beat)));
+            settle({name, ", leg B filled"});
+
+            // One leg, or both in turn
+            watched_books.delete();
+            watched_crosses.delete();
+            legs_watched = 1;
+            period = both ? 75 : 64;
+            sent = '{0, 0};
+            for (int i = 0; i * period < BUSY_TRAFFIC_CYCLES; i++) begin
+                leg = both ? i % 2 : 0;
+                k = sent[leg];
+                sent[leg]++;
+                update_queue.push_back(update_beat(leg, 0, k % 8, (k / 8) % 8,
+                                                   leg == 0 ? 32'(10_000_000 + 10 * k) : 32'(150_016_000 + 10 * k),
+                                                   32'($urandom_range(1, 100))));
+                wait_clk(period);
+            end
+            settle(name);
+            legs_watched = 0;
+            check_busy_legs(name);
+        end
+    endtask
+
+    // Every cross-side in turn, with one leg rebuilt back to back
+
+    localparam int SWEEP_TRAFFIC_CYCLES = 2_000;
+
+    // The walk that read leg book r leaves the cross-side clean until the
+    // book_done of book r + 1, the first whose rebuild started after the walk
+    // (about 6 cycles after that book's header). Rebuild r + 2 started 64
+    // cycles after r + 1, before that mark, and rebuild r + 3 is due 64 cycles
+    // after r + 2, which is 53 - DEPTH cycles after the mark (41 at DEPTH 12).
+    // A cross-side is held only once it has waited 64 cycles, so r + 3 must
+    // keep the cadence. A held r + 3 could start only after r + 2's book_done,
+    // 64 + DEPTH + 11 cycles after r + 2's start, so the limit on the header
+    // gap lies halfway between.
+    localparam int EARLY_GAP_LIMIT = 64 + (DEPTH + 11) / 2;
+
+    // Header edge of a watched leg book, or -1 for a book from before the watch
+    function automatic longint watched_header(int pair_side, int index);
+        foreach (watched_books[k])
+            if (int'(watched_books[k].pair_side) == pair_side && int'(watched_books[k].index) == index)
+                return watched_books[k].header_at;
+        return -1;
+    endfunction
+
+    // Newest book of the moving leg that a message's walk can have read. Two
+    // books in a row can be equal, since a rebuild may read the beat that
+    // marked its pair-side again, and a walk reads a book only after that
+    // book's header has moved.
+    function automatic int walked_book(cross_seen_t p, int moving);
+        int low [2];
+        int high [2];
+        int count;
+        int size;
+        int index;
+        int found;
+
+        foreach (watched_legs[leg]) begin
+            count = int'(p.seen[watched_legs[leg] % 16]);
+            size = book_hist[watched_legs[leg]].size();
+            low[leg] = count - 16 < 0 ? 0 : count - 16;
+            high[leg] = count + 4 < size ? count + 4 : size - 1;
+        end
+        found = -1;
+        for (int ia = low[0]; ia <= high[0]; ia++)
+            for (int ib = low[1]; ib <= high[1]; ib++)
+                if (cross_walk(book_hist[watched_legs[0]][ia], book_hist[watched_legs[1]][ib]) == p.levels) begin
+                    index = moving == watched_legs[0] ? ia : ib;
+                    if (index > found && watched_header(moving, index) < p.header_at) found = index;
+                end
+        return found;
+    endfunction
+
+    function automatic void check_early_holds(string where, int moving, int last_walked);
+        longint header_at [int];
+        bit     done [int];
+        int     walked [$];
+        int     r;
+        int     checked;
+        int     early;
+        longint gap;
+        longint longest;
+        string  first;
+
+        foreach (watched_books[k])
+            if (int'(watched_books[k].pair_side) == moving)
+                header_at[int'(watched_books[k].index)] = watched_books[k].header_at;
+        walked.push_back(last_walked);
+        foreach (watched_crosses[m]) walked.push_back(walked_book(watched_crosses[m], moving));
+
+        checked = 0;
+        early = 0;
+        longest = 0;
+        foreach (walked[w]) begin
+            r = walked[w];
+            if (r < 0 || done.exists(r)) continue;
+            done[r] = 1;
+            if (!header_at.exists(r + 1) || !header_at.exists(r + 2) || !header_at.exists(r + 3)) continue;
+
+            // Rebuild r + 2 must have started before r + 1's book_done
+            if (header_at[r + 2] - header_at[r + 1] >= 64 + DEPTH + 11) continue;
+            checked++;
+            gap = header_at[r + 3] - header_at[r + 2];
+            if (gap > longest) longest = gap;
+            if (gap > EARLY_GAP_LIMIT) begin
+                if (early == 0)
+                    first = $sformatf("book %0d of pair %0d side %0d, the third after the walk of book %0d, has its header %0d cycles after the one before (edge %0d)",
+                                      r + 3, moving % 16, moving / 16, r, gap, header_at[r + 3]);
+                early++;
+            end
+        end
+
+        $display("%s: %0d walks followed by three leg books, longest gap to the third %0d cycles, %0d early holds",
+                 where, checked, longest, early);
+        if (checked == 0)
+            fail($sformatf("%s: no walk was followed by three leg books back to back", where));
+        if (early != 0)
+            fail($sformatf("%s: %0d of %0d rebuilds due within 64 cycles of the cross-side's mark were held, first: %s",
+                           where, early, checked, first));
+    endfunction
+
+    // Each cross takes the legs of the workload's set, leg A equal to leg B in
+    // cross 7, and the moving leg alternates between A and B
+    task automatic run_cross_busy_sides();
+        config_t legs;
+        config_t c;
+        string name;
+        int x;
+        int side;
+        int leg_a;
+        int leg_b;
+        int moving;
+        int still;
+        int last_walked;
+
+        legs = workload_config();
+        for (int cs = 0; cs < 16; cs++) begin
+            x = cs % 8;
+            side = cs / 8;
+            leg_a = cross_leg_a(legs, x);
+            leg_b = cross_leg_b(legs, x);
+            moving = (x + side) % 2 == 0 ? leg_a : leg_b;
+            still = (x + side) % 2 == 0 ? leg_b : leg_a;
+            name = $sformatf("cross_busy_sides: cross %0d side %0d", x, side);
+            c = with_cross(reset_config(), x, leg_a, leg_b, 1);
+            watched_cross = cs;
+            watched_legs = '{side * 16 + leg_a, side * 16 + leg_b};
+            ready_mode = READY_HIGH;
+            step(STEP_COMPUTE_RESET);
+            wait_clear_done();
+            step(STEP_APPLY, c);
+
+            // Still leg
+            if (still != moving)
+                for (int beat = 0; beat < 16; beat++)
+                    update_queue.push_back(update_beat(still, side, beat % 8, beat / 8, 32'(150_000_000 + 1000 * beat), 32'(5 + beat)));
+            settle({name, ", still leg filled"});
+
+            // Moving leg, a new best price every 64 cycles
+            watched_books.delete();
+            watched_crosses.delete();
+            last_walked = book_hist[side * 16 + moving].size() - 1;
+            legs_watched = 1;
+            for (int k = 0; k * 64 < SWEEP_TRAFFIC_CYCLES; k++) begin
+                update_queue.push_back(update_beat(moving, side, k % 8, (k / 8) % 8,
+                                                   side == 0 ? 32'(10_000_000 + 10 * k) : 32'(20_000_000 - 10 * k),
+                                                   32'($urandom_range(1, 100))));
+                wait_clk(64);
+            end
+            settle(name);
+            legs_watched = 0;
+            check_busy_legs(name);
+            check_early_holds(name, side * 16 + moving, last_walked);
+        end
+    endtask
+
+    string busy_test;
+    bit cross_busy_pending = 0;
+
     // A run is one test or several, named with commas between them
     function automatic void split_tests(string text, ref string names [$]);
         int from;
@@ -3116,9 +3422,24 @@
                               run_exclusion(tests[t]);
             "readonly_writes", "readonly_busy", "status_errors", "status_clear", "status_reset":
                               run_eco2(tests[t]);
+            "cross_busy_legs", "cross_busy_sides": begin
+                busy_test = tests[t];
+                cross_busy_pending = 1;
+                wait (!cross_busy_pending);
+            end
             default:          fail($sformatf("unknown test %s", tests[t]));
         endcase
         finish_run();
     end
 
+    // This process comes last, so that every other process keeps its random seed
+    initial forever begin
+        wait (cross_busy_pending);
+        if (busy_test == "cross_busy_sides")
+            run_cross_busy_sides();
+        else
+            run_cross_busy_legs();
+        cross_busy_pending = 0;
+    end
+
 endmodule
