ECO 3 bench patch: cross_busy_legs updates one leg of cross 0 every 64 cycles,
then both legs in turn, and cross_busy_sides updates one leg of each of the 16
cross-sides in turn. Both fail unless every leg book is reflected by a cross
message within 384 cycles of its header, and cross_busy_sides also fails when a
leg rebuild due within 64 cycles of the cross-side's mark is held.
cross_busy_pair keeps cross 0 bid and cross 1 ask dirty together, at each of
the 64 phases after a compute reset, and allows each leg book
144 + 3 x W cycles, W = 8 x DEPTH + 144, as the bound for one other enabled
cross-side. cross_busy_many enables crosses 1 to 5 and keeps their five ask
cross-sides, then all ten, dirty together on legs rebuilt back to back, and
allows each leg book 144 + 11 x W cycles, the bound for nine others. Defining
DBA_TB_DEPTH builds the bench and the design at that DEPTH instead of 12. The
README describes the tests. Apply with patch -p1 to a copy of the ECO 2
sources.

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
@@ -338,6 +338,90 @@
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
+keeps the 64-cycle cadence. With ``m`` other cross-sides enabled, the header
+must move within 144 + (``m`` + 2) x W cycles, where W = 8 x ``DEPTH`` + 144
+(240 at ``DEPTH`` 12, 272 at 16). Every test starts each of its scenarios
+with a compute reset, so it can run alone or after any other test.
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
+   * - ``cross_busy_pair``
+     - 64 scenarios, one for each start edge s from 0 to 63, each after a
+       compute reset and an APPLY that enables cross 0 (pairs 0 and 1) and
+       cross 1 (pairs 2 and 3). Pair 1 bid and pair 3 ask get the sixteen
+       levels above and the block settles. Then for 2,400 cycles pair 0 bid
+       gets a beat with a new best price every 96 cycles, the first on edge
+       1 + 64m + s, counting the first edge that samples ``rst_n`` high as
+       edge 1 and taking the first m that falls after the fill. Pair 2 ask
+       gets one 80 cycles after each (71 at ``DEPTH`` 16), so cross 0 bid
+       and cross 1 ask are dirty together. Every leg book of either
+       cross-side needs a message of that cross-side within 144 + 3 x W
+       cycles of its header (864 at ``DEPTH`` 12, 960 at 16), and the other
+       checks of ``cross_busy_legs`` apply. It prints the leg books, messages and
+       longest delay of each cross-side in each scenario, then the worst
+       delay and the violations over all 64
+   * - ``cross_busy_many``
+     - three scenarios, each after a compute reset and an APPLY that enables
+       crosses 1 to 5 with legs (9, 2), (9, 6), (2, 2), (2, 9) and (1, 2), so
+       ``m`` is 9 for each of the ten cross-sides. On each driven side,
+       pairs 1 and 6 get the sixteen levels above, pairs 2 and 9 get sixteen
+       levels just behind their first beats, and the block settles. Then
+       pairs 2 and 9 of each driven side get beats with a new best price in
+       turn, every pair-side one each 48 cycles, with the size taken from the
+       beat's count. Scenario 0 drives the ask side for 6,000 cycles, and
+       scenarios 1 and 2 drive both sides for 10,000 cycles. The first beat
+       moves on edge 1 + 64j, or 53 + 64j in scenario 2, for the first j
+       that falls after the fill, with edges counted as in
+       ``cross_busy_pair``. Every leg book of a driven cross-side needs a
+       message within 144 + 11 x W cycles of its header (2,784 at ``DEPTH``
+       12, 3,136 at 16), and the other checks of ``cross_busy_legs`` apply,
+       except that a cross-side whose leg books span S cycles needs at least
+       1 + S / (144 + 12 x W) messages, rounded down, since a message leads
+       a book that it reflects by less than W. It prints the leg books,
+       messages and longest delay of each cross-side, then the worst delay
+       of each scenario
+
 Building
 --------
 
@@ -348,6 +432,13 @@
 simulator copies a task's body into every place that calls it. For the same
 reason each exclusion test is a process of its own, and their APPLY, register
 and reset steps go through one more. The ECO 2 tests share one process.
+The four ``cross_busy`` tests share one, declared last, because a process
+declared earlier would change the random seeds of the processes after it.
+
+The package sets ``DEPTH`` to 12, the design's default. With the macro
+``DBA_TB_DEPTH`` defined (``-DDBA_TB_DEPTH=16``), the package and the design
+both take its value. At 16 every run still applies except ``vectors``, whose
+expected messages in ``tests/cases`` are the Python model's at ``DEPTH`` 12.
 
 Known gaps
 ----------
@@ -389,6 +480,21 @@
   ``BUS_ERROR`` on the same edge, so a clear that is not qualified by the
   accept changes nothing at the ports while the set takes priority. The
   flag-kept checks of ``status_clear`` catch it only where the clear wins.
+- ``cross_busy_sides`` drives every cross-side alone, with one leg rebuilt
+  back to back. Other cross-sides dirty at the same time are driven in
+  ``cross_busy_pair`` (two, ``m`` = 1) and ``cross_busy_many`` (five on one
+  side or ten on both, ``m`` = 9), so the bound is checked for those two
+  values of ``m`` only. With ``pub_ready`` high the walks of
+  ``cross_busy_many`` fall into a fixed order, and a cross-side is kept
+  waiting long enough to break the bound only at some phases of the beats.
+  An age that wraps from 3 to 0, which drops a waiting cross-side from the
+  overdue ones, was caught in scenario 1 or 2 at both depths, whether the
+  age of cross 4 ask alone or of every cross-side wraps, but in scenario 0
+  at neither.
+  The 256-cycle bound on the start of the walk cannot be seen at the ports,
+  so only the bound on the message is checked. A hold that comes early is
+  seen only as the late third rebuild after a walk, and one that comes late
+  only through the 384-cycle bound.
 - Three mutants of the sign-off's review draws have no effect at the ports
   that the specification defines, and no run catches them:
 
diff -ruN a/tb/dba_tb.sv b/tb/dba_tb.sv
--- a/tb/dba_tb.sv
+++ b/tb/dba_tb.sv
@@ -63,7 +63,11 @@
     bit hready_low = 1'b0;
     assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;
 
+`ifdef DBA_TB_DEPTH
+    dba #(.DEPTH (DEPTH)) dut (
+`else
     dba dut (
+`endif
         .clk           (clk),
         .rst_n         (rst_n),
         .hclk          (hclk),
@@ -162,6 +166,33 @@
 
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
+    // Both cross-sides of cross_busy_pair, cross 0 bid and cross 1 ask, with their legs
+    bit          pair_watched = 0;
+    int          pair_crosses [2] = '{0, 9};
+    int          pair_legs [2][2] = '{'{0, 1}, '{18, 19}};
+    leg_book_t   pair_books [2][$];
+    cross_seen_t pair_messages [2][$];
+
+    // Cross-sides of cross_busy_many, with their legs
+    bit          many_watched = 0;
+    bit [15:0]   many_driven = '0;
+    int          many_legs [16][2];
+    leg_book_t   many_books [16][$];
+    cross_seen_t many_messages [16][$];
+
     // Provider exclusion checks. While the ladders are still, each book's
     // levels are matched to one whole mask, and the counts are kept per side.
     bit       ladders_still = 0;
@@ -520,6 +551,16 @@
 
         cnt_books++;
         book_hist[ps].push_back(b);
+        if (legs_watched && (ps == watched_legs[0] || ps == watched_legs[1]))
+            watched_books.push_back('{5'(ps), 16'(book_hist[ps].size() - 1), header_edge});
+        if (pair_watched)
+            for (int j = 0; j < 2; j++)
+                if (ps == pair_legs[j][0] || ps == pair_legs[j][1])
+                    pair_books[j].push_back('{5'(ps), 16'(book_hist[ps].size() - 1), header_edge});
+        if (many_watched)
+            for (int cs = 0; cs < 16; cs++)
+                if (many_driven[cs] && (ps == many_legs[cs][0] || ps == many_legs[cs][1]))
+                    many_books[cs].push_back('{5'(ps), 16'(book_hist[ps].size() - 1), header_edge});
         last_book[ps] = b;
         have_book[ps] = 1;
         if (probe_armed && ps == probe_pair_side && probe_move_edge >= 0) begin
@@ -615,6 +656,11 @@
             seen.header_at = header_edge;
             for (int pair = 0; pair < 16; pair++) seen.seen[pair] = 16'(book_hist[side * 16 + pair].size());
             pending_cross.push_back(seen);
+            if (legs_watched && cs == watched_cross) watched_crosses.push_back(seen);
+            if (pair_watched)
+                for (int j = 0; j < 2; j++)
+                    if (cs == pair_crosses[j]) pair_messages[j].push_back(seen);
+            if (many_watched && many_driven[cs]) many_messages[cs].push_back(seen);
         end
     endfunction
 
@@ -3037,6 +3083,587 @@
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
+    // Two cross-sides dirty at once, cross 0 bid and cross 1 ask
+
+    localparam int PAIR_TRAFFIC_CYCLES = 2_400;
+    localparam int PAIR_BEAT_CYCLES = 96;
+    localparam int PAIR_OTHER_SIDES = 1;
+    localparam int PAIR_WALK_CYCLES = 8 * DEPTH + 144;
+    localparam int PAIR_CROSS_LIMIT = 144 + (PAIR_OTHER_SIDES + 2) * PAIR_WALK_CYCLES;
+
+    // The ask beat's lag puts each walk of cross 1 ask in the few cycles in
+    // which the bid leg is not being rebuilt, so cross 0 bid has to wait for
+    // it. Which lag does that depends on DEPTH.
+    localparam int PAIR_ASK_LAG = DEPTH == 16 ? 71 : 80;
+
+    // A beat queued between edges at - 2 and at - 1 is driven after edge
+    // at - 1 and moves on edge at, since upd_ready stays high between beats
+    task automatic push_update_on(longint at, logic [127:0] beat);
+        while (edges < at - 2) @(negedge clk);
+        update_queue.push_back(beat);
+    endtask
+
+    function automatic string cross_side_name(int cs);
+        return $sformatf("cross %0d %s", cs % 8, cs / 8 ? "ask" : "bid");
+    endfunction
+
+    // The checks of cross_busy_legs for one cross-side, with a given limit
+    function automatic void check_side_limit(string where, int cs, int legs [2], leg_book_t books [$],
+                                             cross_seen_t messages [$], int limit,
+                                             output longint longest, output int violations);
+        int          reach [2][$];
+        int          reach_a;
+        int          reach_b;
+        int          leg;
+        int          found;
+        int          reached;
+        longint      delay;
+        string       side_name;
+        string       first;
+
+        watched_cross = cs;
+        watched_legs = legs;
+        side_name = cross_side_name(cs);
+        foreach (messages[m]) begin
+            cross_reach(messages[m], reach_a, reach_b);
+            reach[0].push_back(reach_a);
+            reach[1].push_back(reach_b);
+        end
+
+        violations = 0;
+        reached = 0;
+        longest = 0;
+        foreach (books[k]) begin
+            leg = int'(books[k].pair_side) == watched_legs[0] ? 0 : 1;
+            found = -1;
+            foreach (messages[m])
+                if (reach[leg][m] >= int'(books[k].index)) begin
+                    found = m;
+                    break;
+                end
+            delay = found < 0 ? 0 : messages[found].header_at - books[k].header_at;
+            if (found >= 0 && (reached == 0 || delay > longest)) longest = delay;
+            if (found >= 0) reached++;
+            if (found < 0 || delay > limit) begin
+                if (violations == 0)
+                    first = found < 0
+                        ? $sformatf("no message reflects the book of pair %0d side %0d with its header at edge %0d",
+                                    books[k].pair_side % 16, books[k].pair_side / 16, books[k].header_at)
+                        : $sformatf("the book of pair %0d side %0d with its header at edge %0d is first reflected %0d cycles later",
+                                    books[k].pair_side % 16, books[k].pair_side / 16, books[k].header_at, delay);
+                violations++;
+            end
+        end
+
+        $display("%s: %s: %0d leg books, %0d messages, longest delay %s, %0d violations",
+                 where, side_name, books.size(), messages.size(),
+                 reached == 0 ? "none" : $sformatf("%0d cycles", longest), violations);
+        if (violations != 0)
+            fail($sformatf("%s: %s: %0d of %0d leg books have no message within %0d cycles, first: %s",
+                           where, side_name, violations, books.size(), limit, first));
+    endfunction
+
+    // One cross-side of the pair, with the limit of two dirty cross-sides
+    function automatic void check_pair_side(string where, int j, output longint longest, output int violations);
+        check_side_limit(where, pair_crosses[j], pair_legs[j], pair_books[j], pair_messages[j], PAIR_CROSS_LIMIT,
+                         longest, violations);
+        if (pair_messages[j].size() * 4 < pair_books[j].size())
+            fail($sformatf("%s: %s: %0d messages for %0d leg books, fewer than one in four",
+                           where, cross_side_name(pair_crosses[j]), pair_messages[j].size(), pair_books[j].size()));
+    endfunction
+
+    // Leg A of each cross gets a new best price every 96 cycles, the bid leg
+    // first, at each of the 64 phases of the first beat after the reset
+    task automatic run_cross_busy_pair();
+        config_t c;
+        string   name;
+        longint  first_move;
+        longint  bid_at;
+        int      late;
+        longint  longest;
+        int      violations;
+        longint  worst;
+        int      total;
+        int      thin;
+        int      bid_leg;
+        int      ask_leg;
+
+        bid_leg = pair_legs[0][0];
+        ask_leg = pair_legs[1][0];
+        c = with_cross(with_cross(reset_config(), 0, 0, 1, 1), 1, 2, 3, 1);
+        worst = 0;
+        total = 0;
+        thin = 0;
+        for (int start = 0; start < 64; start++) begin
+            name = $sformatf("cross_busy_pair: start edge %0d", start);
+            ready_mode = READY_HIGH;
+            step(STEP_COMPUTE_RESET);
+            wait_clear_done();
+            step(STEP_APPLY, c);
+
+            // Legs B
+            for (int beat = 0; beat < 16; beat++)
+                update_queue.push_back(update_beat(1, 0, beat % 8, beat / 8, 32'(150_000_000 + 1000 * beat), 32'(5 + beat)));
+            for (int beat = 0; beat < 16; beat++)
+                update_queue.push_back(update_beat(3, 1, beat % 8, beat / 8, 32'(150_000_000 + 1000 * beat), 32'(5 + beat)));
+            settle({name, ", legs B filled"});
+
+            // Legs A. The first edge that samples rst_n high is rise_edge + 1.
+            first_move = rise_edge + 1 + start;
+            while (first_move < edges + 3) first_move += 64;
+            for (int j = 0; j < 2; j++) begin
+                pair_books[j].delete();
+                pair_messages[j].delete();
+            end
+            pair_watched = 1;
+            late = 0;
+            for (int k = 0; k * PAIR_BEAT_CYCLES < PAIR_TRAFFIC_CYCLES; k++) begin
+                bid_at = first_move + k * PAIR_BEAT_CYCLES;
+                push_update_on(bid_at, update_beat(0, 0, k % 8, (k / 8) % 8, 32'(10_000_000 + 10 * k),
+                                                   32'($urandom_range(1, 100))));
+                if (k > 0 && update_move_at[ask_leg] != bid_at - PAIR_BEAT_CYCLES + PAIR_ASK_LAG) late++;
+                push_update_on(bid_at + PAIR_ASK_LAG, update_beat(2, 1, k % 8, (k / 8) % 8, 32'(10_000_000 - 10 * k),
+                                                                  32'($urandom_range(1, 100))));
+                if (update_move_at[bid_leg] != bid_at) late++;
+            end
+            settle(name);
+            pair_watched = 0;
+            if (update_move_at[ask_leg] != bid_at + PAIR_ASK_LAG) late++;
+            if (late != 0) fail($sformatf("%s: %0d beats did not move on their edge", name, late));
+
+            for (int j = 0; j < 2; j++) begin
+                check_pair_side(name, j, longest, violations);
+                if (longest > worst) worst = longest;
+                total += violations;
+                if (pair_messages[j].size() * 4 < pair_books[j].size()) thin++;
+            end
+        end
+        $display("cross_busy_pair: worst delay %0d cycles over 64 start edges, limit %0d, %0d violations, %0d cross-sides with too few messages",
+                 worst, PAIR_CROSS_LIMIT, total, thin);
+    endtask
+
+    // Many cross-sides dirty at once
+
+    localparam int MANY_SCENARIOS = 3;
+    localparam int MANY_BEAT_CYCLES = 48;
+    localparam int MANY_WALK_CYCLES = 8 * DEPTH + 144;
+
+    // Crosses 1 to 5, each with pair 2 or pair 9 or both as legs, leg A
+    // equal to leg B in cross 3. Pairs 2 and 9 move and pairs 1 and 6 stay.
+    localparam int MANY_LEGS [8][2] = '{'{0, 0}, '{9, 2}, '{9, 6}, '{2, 2}, '{2, 9}, '{1, 2}, '{0, 0}, '{0, 0}};
+    localparam bit [7:0]  MANY_CROSSES = 8'b0011_1110;
+    localparam bit [15:0] MANY_MOVING = 16'h0204;
+
+    // Scenario 0 drives the ask side alone, 1 and 2 both sides. The order
+    // of the walks settles into a pattern set by the phase of the beats to
+    // the compute reset, so scenarios 1 and 2 start at different phases.
+    localparam int MANY_SIDES [MANY_SCENARIOS] = '{2, 3, 3};
+    localparam int MANY_PHASE [MANY_SCENARIOS] = '{0, 0, 52};
+    localparam int MANY_TRAFFIC_CYCLES [MANY_SCENARIOS] = '{6_000, 10_000, 10_000};
+
+    // Every beat sets a new best price of its pair, in turn over the moving
+    // pair-sides, so each leg book gives a cross book of its own. Sizes
+    // follow from the beat's count so that the timing does not depend on the
+    // random state left by earlier tests.
+    task automatic run_cross_busy_many();
+        config_t   c;
+        string     name;
+        int        sides [$];
+        int        moving [$];
+        int        enabled;
+        int        limit;
+        int        side;
+        int        ps;
+        int        k;
+        int        gap;
+        int        sent [32];
+        bit [15:0] used;
+        longint    first_move;
+        longint    longest;
+        int        violations;
+        longint    span;
+        int        least;
+        longint    worst;
+        int        total;
+
+        c = reset_config();
+        for (int x = 0; x < 8; x++)
+            if (MANY_CROSSES[x]) c = with_cross(c, x, MANY_LEGS[x][0], MANY_LEGS[x][1], 1);
+        enabled = 2 * $countones(MANY_CROSSES);
+        limit = 144 + (enabled - 1 + 2) * MANY_WALK_CYCLES;
+        total = 0;
+        for (int scenario = 0; scenario < MANY_SCENARIOS; scenario++) begin
+            name = $sformatf("cross_busy_many: scenario %0d", scenario);
+            sides.delete();
+            for (int s = 0; s < 2; s++) if (MANY_SIDES[scenario] & (1 << s)) sides.push_back(s);
+            moving.delete();
+            foreach (sides[i])
+                for (int pair = 0; pair < 16; pair++)
+                    if (MANY_MOVING[pair]) moving.push_back(sides[i] * 16 + pair);
+            gap = MANY_BEAT_CYCLES / moving.size();
+
+            ready_mode = READY_HIGH;
+            step(STEP_COMPUTE_RESET);
+            wait_clear_done();
+            step(STEP_APPLY, c);
+
+            // Still legs at 15.0000000 and up, moving legs just behind their first beats
+            many_driven = '0;
+            foreach (sides[i]) begin
+                side = sides[i];
+                used = '0;
+                for (int x = 0; x < 8; x++) begin
+                    if (!MANY_CROSSES[x]) continue;
+                    many_driven[side * 8 + x] = 1;
+                    many_legs[side * 8 + x] = '{side * 16 + MANY_LEGS[x][0], side * 16 + MANY_LEGS[x][1]};
+                    used[MANY_LEGS[x][0]] = 1;
+                    used[MANY_LEGS[x][1]] = 1;
+                end
+                for (int pair = 0; pair < 16; pair++) begin
+                    if (!used[pair]) continue;
+                    for (int beat = 0; beat < 16; beat++)
+                        update_queue.push_back(update_beat(pair, side, beat % 8, beat / 8,
+                                                           !MANY_MOVING[pair] ? 32'(150_000_000 + 1000 * beat)
+                                                           : side == 0 ? 32'(9_900_000 - 1000 * beat) : 32'(10_100_000 + 1000 * beat),
+                                                           32'(5 + beat)));
+                end
+            end
+            settle({name, ", legs filled"});
+
+            // Moving legs in turn, each every MANY_BEAT_CYCLES
+            for (int cs = 0; cs < 16; cs++) begin
+                many_books[cs].delete();
+                many_messages[cs].delete();
+            end
+            many_watched = 1;
+            sent = '{default: 0};
+            first_move = rise_edge + 1 + MANY_PHASE[scenario];
+            while (first_move < edges + 3) first_move += 64;
+            for (int i = 0; i * gap < MANY_TRAFFIC_CYCLES[scenario]; i++) begin
+                ps = moving[i % moving.size()];
+                k = sent[ps];
+                sent[ps]++;
+                push_update_on(first_move + i * gap,
+                               update_beat(ps % 16, ps / 16, k % 8, (k / 8) % 8,
+                                           ps / 16 == 0 ? 32'(10_000_000 + 10 * k) : 32'(10_000_000 - 10 * k),
+                                           32'(1 + (37 * k + 11 * ps) % 100)));
+            end
+            settle(name);
+            many_watched = 0;
+
+            // Every driven cross-side against the bound for the others enabled
+            worst = 0;
+            for (int cs = 0; cs < 16; cs++) begin
+                if (!many_driven[cs]) continue;
+                check_side_limit(name, cs, many_legs[cs], many_books[cs], many_messages[cs], limit, longest, violations);
+                if (longest > worst) worst = longest;
+                total += violations;
+
+                // A message leads a leg book that it reflects by less than W, so
+                // leg books further apart than the limit and W need two messages
+                span = many_books[cs].size() < 2 ? 0
+                     : many_books[cs][many_books[cs].size() - 1].header_at - many_books[cs][0].header_at;
+                least = int'(span / (limit + MANY_WALK_CYCLES)) + 1;
+                if (many_messages[cs].size() < least)
+                    fail($sformatf("%s: %s: %0d messages over %0d cycles of leg books, fewer than %0d",
+                                   name, cross_side_name(cs), many_messages[cs].size(), span, least));
+            end
+            $display("%s: %0d cross-sides driven, %0d enabled, worst delay %0d cycles, limit %0d",
+                     name, $countones(many_driven), enabled, worst, limit);
+        end
+        $display("cross_busy_many: %0d violations over %0d scenarios", total, MANY_SCENARIOS);
+    endtask
+
+    string busy_test;
+    bit cross_busy_pending = 0;
+
     // A run is one test or several, named with commas between them
     function automatic void split_tests(string text, ref string names [$]);
         int from;
@@ -3116,9 +3743,28 @@
                               run_exclusion(tests[t]);
             "readonly_writes", "readonly_busy", "status_errors", "status_clear", "status_reset":
                               run_eco2(tests[t]);
+            "cross_busy_legs", "cross_busy_sides", "cross_busy_pair", "cross_busy_many": begin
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
+        else if (busy_test == "cross_busy_pair")
+            run_cross_busy_pair();
+        else if (busy_test == "cross_busy_many")
+            run_cross_busy_many();
+        else
+            run_cross_busy_legs();
+        cross_busy_pending = 0;
+    end
+
 endmodule
diff -ruN a/tb/dba_tb_pkg.sv b/tb/dba_tb_pkg.sv
--- a/tb/dba_tb_pkg.sv
+++ b/tb/dba_tb_pkg.sv
@@ -2,7 +2,11 @@
 
 package dba_tb_pkg;
 
+`ifdef DBA_TB_DEPTH
+    localparam int DEPTH = `DBA_TB_DEPTH;
+`else
     localparam int DEPTH = 12;
+`endif
     localparam int BOOK_FOLLOW = DEPTH / 2 + 2;
     localparam int CROSS_LEVELS = 32;
     localparam longint unsigned MAX32 = 64'h0000_0000_FFFF_FFFF;
