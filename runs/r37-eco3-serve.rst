R37: ECO 3, overdue cross-sides served one at a time
=====================================================

The fault
---------

The first ECO 3 revision (R36) aged a dirty cross-side only in tick periods
in which it had never been a candidate, on the reasoning that a candidate
waits only for the round robin. But a pick is made only while no walk runs.
With cross 0 (pairs 0 and 1) and cross 1 (pairs 2 and 3) enabled, pair 1 bid
and pair 3 ask filled, one pair 0 bid beat every 96 cycles and one pair 2 ask
beat 80 cycles after each (71 at ``DEPTH`` 16), cross 0 bid's legs are both
free only in the few cycles between pair 0 bid's book write and its next
rebuild. Cross 1 ask's leg book is written a few cycles earlier, so cross 1
ask is picked and its walk covers exactly those cycles. Cross 0 bid is a
candidate in every tick period but never when a pick is made, so it never
ages, never holds its legs and is walked only by chance.

The mend
--------

``eco/eco3_rtl.patch`` now ages every dirty cross-side at every tick, and a
cross-side at age 2 is overdue. Overdue cross-sides are served one at a
time: ``serve_index`` takes the first overdue cross-side after the last one
served and keeps it until its walk starts. The one served holds its legs'
rebuild starts (``leg_hold``), is picked as soon as it is a candidate, no
other cross-side of its side is picked, and the other side is picked only
while the served one is no candidate. In the cycle in which a cross-side
becomes overdue and none is served, no pick is made. 75 registers (tick,
ages, the serve's valid bit and index, hold bits) where R36 had 86.

The bound, derived in the plan's *Cross unit*: with no other cross-side
dirty, the walk starts at most 208 + ``DEPTH`` cycles after the rewrite (220
and 224 cycles, against the stated 256), and the message header at most 316
and 346 cycles after the leg book's (384 stated). With ``m`` other
cross-sides enabled, each serve ahead takes at most 208 cycles at
``DEPTH`` 12 and 238 at 16, and the interface specification states
128 + (``m`` + 1) x ``W`` for the walk and 144 + (``m`` + 2) x ``W`` for the
header, with ``W`` = 8 x ``DEPTH`` + 144.

A first form of the mend walked nothing but the served cross-side while it
waited. It met the bound, but the walker stood idle while the served
cross-side's legs finished their rebuilds, and the longest wait from a
rewrite to a walk in the workload run rose from 464 cycles (R36's RTL) to
about 770. A scratch monitor measured it; the committed monitor below reads
one cycle more. Letting the other side walk in those cycles brought it to
387:

.. list-table:: longest wait from a rewrite to the walk, sign-off bench runs at ``DEPTH`` 12
   :header-rows: 1

   * - run
     - R36's RTL
     - serving, no other walks
     - serving, other side walks
   * - workload
     - 464
     - about 770
     - 387
   * - crosses (APPLYs and ``pub_ready`` low included)
     - about 2,530
     - about 1,300
     - about 920

The tests
---------

``eco/eco3_tb.patch`` adds ``cross_busy_pair``, written from the interface
specification apart from the RTL: the input above, at every start edge
modulo 64 after a compute reset, with every leg book of both cross-sides
needing a message within 144 + 3 x ``W`` cycles (864 at ``DEPTH`` 12, 960 at
16) and at least one message for every four leg books. ``DBA_TB_DEPTH``
builds the bench and the design at another ``DEPTH``.

.. code-block:: text

   R36's RTL, DEPTH 12:  worst delay 1584 cycles, 51 violations, 5 cross-sides with too few messages   FAIL
   R36's RTL, DEPTH 16:  worst delay 2068 cycles, 115 violations, 9 cross-sides with too few messages  FAIL
   mended RTL, DEPTH 12: worst delay 241 cycles over 64 start edges, limit 864, 0 violations          PASS
   mended RTL, DEPTH 16: worst delay 235 cycles, limit 960, 0 violations                              PASS

(Sign-off's simulator; the project's simulator gave 1771 and 2167 cycles on
R36's RTL and 228 and 235 on the mend.) The first failing runs were against
a limit of 384 + ``W`` cycles, before the bound was derived; the worst delays
were the same.

``make eco3-walk-bound`` binds ``eco/eco3_walk_bound.sv`` into the RTL and
checks both walk-start bounds on every bench run at ``DEPTH`` 12 and on
``cross_busy_pair``, the cross runs and the workload at ``DEPTH`` 16, leaving
out waits that ``pub_ready`` low, an APPLY or a compute reset met. It failed
R36's RTL in ``cross_busy_pair`` at both ``DEPTH`` values (waits of 1356 to
1740 and 1747 to 2129 cycles, limits 1088 and 1216 with three other
cross-sides enabled) and passes on the mend:

.. code-block:: text

   walk bound: d12-workload   562 checked, 16 skipped, lone longest 67 of 256, with others longest 387 (m 15) of 3968
   walk bound: d12-crosses    939 checked, 259 skipped, lone longest 197 of 256, with others longest 402 (m 15) of 3968
   walk bound: d12-malformed  2847 checked, 272 skipped, lone longest 47 of 256, with others longest 206 (m 3) of 1088
   walk bound: d12-reset_fabric  313 checked, 192 skipped, with others longest 583 (m 15) of 3968
   walk bound: d16-crosses    951 checked, 263 skipped, lone longest 211 of 256, with others longest 330 (m 15) of 4480
   walk bound: pass, 15 of 15 runs

The sign-off allows twelve bench runs, and the first whole judge of
``dba_eco3`` failed its design check with ``cross_busy_pair`` as a
thirteenth run (every other check passed). The test takes 275 us of the
bench's 400 us watchdog, so it runs after ``malformed`` (4 us).

The layouts
-----------

The serve changes the cross unit's pick logic and the scheduler's inputs, so
the four layouts were built again from synthesis (about 6 to 8 minutes each
at 8 threads), as in R36. ``dba_eco3``, ``dba_1200_eco3`` and
``dba_compact_lp_eco3`` kept their settings.

``dba_compact_eco3`` took three more builds:

.. list-table::
   :header-rows: 1

   * - build
     - settings
     - result
   * - 1
     - ``dba_compact``'s
     - global route left 1 track of overflow at (111.7, 93.5) um, 25 of 24
       horizontal tracks, where stage 1's pass bus outputs turn east, so
       detailed routing did not start
   * - 2
     - and the low-power revision's 6 um cell-free channel east of stage 1
     - routed; ``clk`` skew 56.6 ps at SS (196.7 to 253.4 ps)
   * - 3
     - and the leaves evened after the tree, the SRAM taps chosen again
       after the evening (``sram_retap_after_even``), aimed at 40 ps
     - skew 39.7 ps; SRAM leads 47.8 to 81.4 ps
   * - 4
     - aimed at 25 ps
     - skew 35.1 ps; SRAM leads 28.3 to 61.2 ps; setup +71.2 ps

In build 3 each routed lead came out 15 to 22 ps over the tree step's
estimate after the second choice (the SRAM taps about 13 ps earlier, the
registers 7 ps later), so build 4 aims at the middle of the window less
20 ps. Builds 1 to 3 were of the mend's first form (no other walks while
serving); build 4 is of the final RTL, and it is the layout that was judged.
The grades and ``dba_compact_lp_eco3`` were likewise built once on each
form, with their own settings. ``signoff/target_misses.csv`` no longer
lists ``dba_compact_eco3``'s skew.

The change to ``flow/cts.tcl`` is inert elsewhere: ``dba``, ``dba_1200``,
``dba_compact`` and ``dba_compact_lp`` were built again with it and equal
their release digests (9ea04a18cb45, 33f5d7fd56d3, 9f816d3b6734,
3a80bbcbde92).

Sign-off
--------

Each configuration was judged alone with ``make CONFIG=... signoff-config
SIGNOFF_ARGS=--record`` at 8 threads at ``f43819f``, on layouts built from
``d90b5e5``'s RTL and ``3f263ed``'s flow (nothing that the layouts read
changed after them). The first judge of ``dba_eco3``, at ``3f263ed``,
failed only the design check (13 bench runs, above); its layout was the same.

.. code-block:: text

   SIGNOFF PASS dba_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=64257 die_area_um2=46063
            power_mw=74.203 period_ns=0.943 setup_slack_ns=0.093388 hold_slack_ns=0.009913
   mutants: all 30 of 30 caught (1 set aside); control 20 of 20
   scan_shift: pass, 1872 bits checked / xcheck: XCHECK PASS / equivalence: 1436 of 1436, 0 undecided
   check_targets: pass (clk skew 32.8 ps SS, SRAM lead 36.7 to 47.2 ps)

   SIGNOFF PASS dba_compact_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=64257 die_area_um2=38738
            power_mw=73.740 period_ns=0.943 setup_slack_ns=0.081398 hold_slack_ns=0.007447
   mutants: all 30 of 30 caught (1 set aside); control 20 of 20
   scan_shift: pass, 1992 bits checked / xcheck: XCHECK PASS / equivalence: 1436 of 1436, 0 undecided
   clk_skew_ss        35.1 ps (204.4 to 239.5)     limit <= 40 ps           PASS
   sram_clock_ss      28.3 to 61.2 ps ahead        limit 20 to 70 ps ahead  PASS
   the same 762 spare and tie cells by name and kind as build/dba_compact/final/dba.def

   SIGNOFF PASS dba_compact_lp_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63925 die_area_um2=38738
            power_mw=56.036 period_ns=0.943 setup_slack_ns=0.057304 hold_slack_ns=0.008728
   mutants: all 29 of 30 (survivor: u_book_mem.walk_grant stuck at 1, power only, as in dba_compact_lp); control 20 of 20
   check_targets: pass (clk skew 26.4 ps SS, SRAM lead 21.4 to 58.4 ps)
   check_macro_gates: PASS, 8 macros each clocked by their own gate

   SIGNOFF FAIL dba_1200_eco3 (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  goals        2 of 3 items passed
           fail bench_side_rebuild_cycles: 64.15 (at most 64)
   figures: bench_side_rebuild_cycles=64.15 bench_update_latency_cycles=90 synth_cells=65314 die_area_um2=46063
            power_mw=80.439 period_ns=0.833 setup_slack_ns=0.038717 hold_slack_ns=0.009256
   mutants: all 30 of 30 caught (1 set aside); control 20 of 20
   check_targets: pass (clk skew 39.8 ps SS, SRAM lead 34.4 to 51.9 ps)

Every judge also ran, on the final netlist, the macro activity check (12 of
12 runs) and the picture, and for the derivatives the power table and unit
rooms. Each peaked at 20.6 to 22.2 GB and took 27 to 31 minutes, with no
other heavy run beside it (``signoff/judge_memory.csv``); the hand-offs and
the rebuilds of the released layouts ran beside the first, failed judge.
``runs/signoff.csv`` holds the three passing judges' figures;
``dba_1200_eco3``'s are above.

``dba_1200_eco3``'s miss
------------------------

The workload run's figure is the mean spacing of the book headers of each
side in a 3,100-cycle window. At 0.833 ns the ask side's 49 headers span
3,079 cycles, 7 more than 48 x 64; the bid side reads 64.00. Monitors bound
into the publisher and the scheduler of a scratch bench showed the ask array
starting its rebuilds exactly 64 cycles apart through the window, with the
headers 43 to 85 cycles apart because each waits behind cross messages by a
different amount. The window's last ask header waited 7 cycles more than
its first. R36's RTL gave 64.00 in the same run at both periods, and so does
the mend at 0.943 ns. The same monitor showed one bid rebuild that started
66 cycles after the one before: its bank's book message (header at cycle
3,656) waited behind a side-1 book and a cross message, so the bank was
released two cycles late. A cross message can therefore delay a rebuild,
although the interface specification's rate rule has no such exception.
Not tried yet: a publisher rule that keeps a book message, or the release
of its bank, from waiting behind a cross message while every pair-side is
dirty. That changes the publisher, and every layout would need another build
and judge.

Hand-off
--------

``make CONFIG=... handoff-config`` for the four, each after the views it is
compared with (``dba`` and ``dba_1200``, whose layouts equal release 1.3's
digests, and ``dba_compact``). Every pin order file equals its reference
and every LEF equals it in size, 961 pins and layers. ``dba_compact_eco3``'s
first models were 1.3 (SS) and 1.4 ps (FF) optimistic at ``scan_in[15]``
hold; with 1 ps of hold margin, as ``dba_compact_lp``'s, they pass:

.. code-block:: text

   dba_eco3             model SS: most optimistic 0.9 ps; model FF: 0.9 ps (1 ps setup and clock-to-output margin)
   dba_1200_eco3        model SS: 0.9 ps; model FF: 0.9 ps (the same margins)
   dba_compact_eco3     model SS: 0.5 ps; model FF: 0.6 ps (1 ps hold margin)
   dba_compact_lp_eco3  model SS: 0.3 ps; model FF: 0.3 ps (1 ps hold margin)

.. list-table:: Pictures of the final layouts, cells coloured by unit
   :header-rows: 1

   * - configuration
     - picture
   * - ``dba_eco3``
     - ``runs/r37-eco3-final.png``
   * - ``dba_1200_eco3``
     - ``runs/r37-eco3-1200-final.png``
   * - ``dba_compact_eco3``
     - ``runs/r37-compact-eco3-final.png``
   * - ``dba_compact_lp_eco3``
     - ``runs/r37-lp-eco3-final.png``

Not run
-------

No release run of the eight configurations; no review draws of mutants on
the ECO 3 revisions; no proof of the low-power RTL with ECO 3 against ECO
3's RTL. ``cross_busy_pair`` exposes R36's fault only at its input's lags
(80 cycles at ``DEPTH`` 12, 71 at 16); other lags tried showed none.
