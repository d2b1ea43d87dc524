R38: ECO 3, books and rebuilds no longer wait for cross messages
=================================================================

The miss
--------

In R37 ``dba_1200_eco3`` failed one goal: its bench's workload run read
``side_rebuild_cycles`` 64.15 at 0.833 ns, against at most 64. The figure is
the mean spacing of each side's book headers in a 3,100-cycle window. The
arrays rebuilt every 64 cycles, but a book whose header came while a cross
message was being sent waited for it, by 1 to 22 cycles, and the window's
last ask header had waited 7 cycles more than its first. At ``DEPTH`` 12 the
book swept second has about 16 cycles between freeing its result bank and the
next rebuild into that bank, so a long wait also delayed one bid rebuild by 2
cycles. R37's other layouts read 64.00 only because their windows' first and
last headers happened to wait alike.

The mend
--------

``eco/eco3_rtl.patch`` now keeps books and rebuilds from waiting for cross
messages at ``DEPTH`` 12:

- Look-ahead. Each array gives the cycles to its next fill (``fill_eta``,
  from its rebuild count and a four-stage tail for the ladder pipeline), and
  the sweep turns them and its own step and pending fills into
  ``header_eta``, the cycles to the next ``header_valid``. With no book
  queued, the publisher takes a cross message of ``m`` levels only if
  ``header_eta`` is at least ``m`` + 2, so it ends before that book could
  start. After two books it goes next whatever the look-ahead says, as the
  interface specification's message order asks, and of two sides due the one
  that has waited behind more books goes first. 26 registers.
- One cross message at a time. With the look-ahead alone, two messages (one
  per side) often waited through the same frame. Only one fitted in the 34
  cycles after the frame's second book, and the other, having waited behind
  two books, went after the next frame's first book and held the second one
  back. The cross unit now starts no walk while a cross message of either
  side waits, so at most one waits and at ``DEPTH`` 12 any message (up to 23
  levels, 26 cycles) fits in that space.

The look-ahead is built only at ``DEPTH`` 12. At 13 to 16 a cross of up to
31 levels could wait idle long enough to break the 384-cycle bound of a lone
cross-side, so there a message goes whenever no book is queued.

.. list-table:: workload run at ``DEPTH`` 12, the simulator, monitors bound into the publisher and scheduler of a scratch copy
   :header-rows: 1

   * - RTL
     - period
     - ``side_rebuild_cycles``
     - books that waited for a cross message
     - rebuild starts 64 cycles apart
     - cross messages
   * - R37
     - 0.833 ns
     - 64.17
     - 61 of 160, up to 22 cycles
     - all
     - 133
   * - R37
     - 0.943 ns
     - 64.00
     - 60 of 162, up to 20 cycles
     - all
     - 133
   * - look-ahead only
     - 0.833 ns
     - 64.00
     - 8 of 162, up to 9 cycles
     - all
     - 128
   * - final
     - 0.833 ns
     - 64.00
     - none of 161
     - all
     - 108
   * - final
     - 0.943 ns
     - 64.00
     - none of 161
     - all
     - 110

(These runs are the workload alone; the sign-off's run adds
``exclude_provider``, and read 64.15 on R37's RTL.) A scratch bench with the
same monitors on R37's RTL, in another simulator, showed 55 of 160 books
waiting, up to 21 cycles, and one bid rebuild starting 66 cycles after the
one before. Cross messages fall by about a sixth under full load, and the
longest wait from a rewrite to the walk with 15 other cross-sides enabled
rose from 387 to 1,100 cycles, against 3,968 allowed.

Checks
------

Three assertions in the RTL check the look-ahead in every simulation:
``fill_eta_exact`` (a fill comes exactly when the count-down reaches 0),
``header_eta_late`` (a header never comes while the registered estimate is
above 1) and ``header_eta_step`` (below 64 the estimate falls by at most one
a cycle). Each was seen to fail on a scratch copy of the RTL in the latency
run: with ``FILL_LAG`` set to 5, ``fill_eta_exact`` failed 112 times, and with
every estimate of a sweep not yet started 2 cycles high, ``header_eta_step``
failed 56 times. The first form of the assertions also fired in
``reset_both`` on unknown values, in cycles in which the design was still
unknown with ``rst_n`` high, so they now fire only on known values.

``make eco3-walk-bound``, 15 of 15 runs:

.. code-block:: text

   walk bound: d12-workload      497 checked, 16 skipped, lone longest 18 of 256, with others longest 1100 (m 15) of 3968
   walk bound: d12-crosses       914 checked, 258 skipped, lone longest 197 of 256, with others longest 865 (m 15) of 3968
   walk bound: d12-reset_fabric  293 checked, 192 skipped, with others longest 1003 (m 15) of 3968
   walk bound: d16-crosses       928 checked, 252 skipped, lone longest 211 of 256, with others longest 436 (m 15) of 4480
   walk bound: pass, 15 of 15 runs

The longest delay from a leg book's header to its cross message's was 241
cycles at ``DEPTH`` 12 (``cross_busy_pair``, limit 864) and 249 at 16 (limit
960), and 233 and 257 in the lone runs (limit 384). The workload reads 64.00
at ``DEPTH`` 16 too.

A review of ECO 3 by a reviewer who had not written it (E3-1 in the design
review) found that the plan's lone-cross-side bound left out a leg sweep's
wait for the other side's book, up to ``DEPTH`` + 8 cycles. The walk still
starts within the 256 stated (within 240 at ``DEPTH`` 12 by the corrected
table, 233 in the reviewer's scratch run), and with one cross message waiting
at most the header bound comes to 365 cycles, against 384.

The layouts
-----------

The four layouts were built again from synthesis on the final RTL, with
R37's settings, about 5 minutes each at 8 threads, two at a time. The flow's
own figures at the end of the run:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup SS
     - hold SS
     - hold FF
   * - ``dba_eco3``
     - +64.2 ps
     - +24.8 ps
     - +7.3 ps
   * - ``dba_1200_eco3``
     - +39.1 ps
     - +24.7 ps
     - +8.8 ps
   * - ``dba_compact_eco3``
     - +65.5 ps
     - +26.0 ps
     - +7.7 ps
   * - ``dba_compact_lp_eco3``
     - +52.0 ps
     - +17.5 ps
     - +9.8 ps

Sign-off
--------

Each configuration was judged alone with ``make CONFIG=... signoff-config
SIGNOFF_ARGS=--record`` at 8 threads at ``56f9b0a``, on layouts built from
``715b460``'s RTL with R37's flow and settings (nothing that the layouts read
changed after them). Two earlier judges, of ``dba_1200_eco3`` on the
look-ahead alone, were stopped when the one-message walk start was made.

.. code-block:: text

   SIGNOFF PASS dba_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63527 die_area_um2=46063
            power_mw=72.169 period_ns=0.943 setup_slack_ns=0.075 hold_slack_ns=0.0066
   mutants: 30 of 30 caught (1 set aside); control 20 of 20
   scan_shift: pass, 1846 bits checked / xcheck: XCHECK PASS / equivalence: 1436 of 1436, 0 undecided
   clk_skew_ss 35.7 ps; sram_clock_ss 37.6 to 53.0 ps ahead; activity: pass, 12 of 12 runs

   SIGNOFF PASS dba_1200_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=65593 die_area_um2=46063
            power_mw=79.252 period_ns=0.833 setup_slack_ns=0.046896 hold_slack_ns=0.008347
   mutants: 30 of 30 caught (1 set aside); control 20 of 20
   scan_shift: pass, 1846 bits checked / xcheck: XCHECK PASS / equivalence: 1436 of 1436, 0 undecided
   clk_skew_ss 31.3 ps; sram_clock_ss 25.3 to 48.4 ps ahead; activity: pass, 12 of 12 runs

   SIGNOFF PASS dba_compact_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63527 die_area_um2=38738
            power_mw=72.705 period_ns=0.943 setup_slack_ns=0.0745 hold_slack_ns=0.0076
   mutants: 30 of 30 caught (1 set aside); control 20 of 20
   clk_skew_ss 36.3 ps; sram_clock_ss 32.4 to 57.4 ps ahead
   the same 762 spare and tie cells by name and kind as build/dba_compact/final/dba.def

   SIGNOFF PASS dba_compact_lp_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63744 die_area_um2=38738
            power_mw=54.368 period_ns=0.943 setup_slack_ns=0.0567 hold_slack_ns=0.0091
   mutants: 29 of 30 (survivor: u_book_mem.walk_grant stuck at 1, power only, as in dba_compact_lp); control 20 of 20
   clk_skew_ss 22.7 ps; sram_clock_ss 24.1 to 42.9 ps ahead; check_macro_gates: PASS, 8 macros each clocked by their own gate

Each judge peaked at 19.9 to 24.6 GB and took 34 to 39 minutes, with a
hand-off or a review draw of mutants at 4 threads beside it
(``signoff/judge_memory.csv``). ``runs/signoff.csv`` holds the four judges'
figures.

Later bench test
----------------

The review draws of mutants on ``dba_eco3`` (``signoff run ... --only
mutants --seed 2`` and ``--seed 3``, 4 threads) caught 29 of 30 and 19 of 20
(seed 2), and 27 of 30 and 19 of 20 (seed 3). Three survivors are release
1.0.1's (leg B's end guard, the price divider's bit 11 and ``CNT_BOOKS`` bit
22). Three are in ECO 3's logic:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - answer
   * - ``u_cross.tick_count[4]`` inverted (seed 2)
     - the phase of the 64-cycle age tick
     - none at the ports: the specification leaves the overdue point free
       within 64 to 128 cycles
   * - the reset of a fill tail stuck off (seed 3)
     - stale tail bits after a compute reset
     - none at the ports: the memory clear that follows every compute
       reset lasts 256 cycles and flushes the four-stage tail
   * - ``u_cross.age[25]`` stuck at 0 in ``!age[k][1]`` (seed 3, control)
     - cross-side 12's age wraps from 3 to 0, so it loses its overdue state
       while it waits to be served
     - ``cross_busy_many`` (below)

``cross_busy_many``, written from the interface specification by an
engineer who did not write the RTL, enables crosses 1 to 5 (legs 9 and 2,
9 and 6, 2 and 2, 2 and 9, 1 and 2), drives pairs 2 and 9 with a new best
price every 48 cycles, and keeps the five ask cross-sides and then all ten
dirty together. Each leg book must be reflected within 144 + 11 x ``W``
cycles (2,784 at ``DEPTH`` 12, 3,136 at 16). It runs in the crosses run
(``6c2d9db``), after the judges:

.. code-block:: text

   design, DEPTH 12:   worst delay 390 (ask only) and 1172 cycles, limit 2784, 0 violations       PASS
   design, DEPTH 16:   worst delay 425 and 1176 cycles, limit 3136, 0 violations                  PASS
   age[12] wraps, 12:  cross 4 ask 4107 cycles, 21 of 143 leg books late in each of two scenarios FAIL
   age[12] wraps, 16:  cross 4 ask 3287 and 3341 cycles                                            FAIL
   every age wraps:    3536 cycles at 12, 4911 at 16                                               FAIL

It catches the mutants only at some beat phases (9 of 16 tried at
``DEPTH`` 12 for cross-side 12's wrap), because a serve takes 64 to 100
cycles, far inside ``W``, so a failure needs several skipped turns in a row.
``signoff run ... --only design,bench`` passes for ``dba_1200_eco3`` and
``dba_compact_lp_eco3`` with it (16 of 16 bench items), ``--only gatesim``
for ``dba_eco3`` (24 of 24, every run on both netlists), and ``make
eco3-walk-bound`` passes 15 of 15 runs (with others at most 1,078 of 2,528
cycles at ``DEPTH`` 12 and 1,129 of 2,848 at 16 in the crosses run). With
it the seed 3 draw catches 27 of 30 and 20 of 20: the age survivor is
caught in the crosses run.

.. code-block:: text

   95,control,caught,"test=crosses,exclude_crosses,cross_busy_legs,cross_busy_sides,cross_busy_many",
      dba_cross.sv:221: u_cross.age[25] stuck at 0 in '!age[k][1]'

Hand-off
--------

``make CONFIG=... handoff-config`` for the four, each after its judge.
Every pin order file equals its reference and every LEF equals it in size,
961 pins and layers:

.. code-block:: text

   dba_eco3             model SS: most optimistic 0.9 ps; model FF: 0.9 ps (1 ps setup and clock-to-output margin)
   dba_1200_eco3        model SS: 0.9 ps; model FF: 0.9 ps (the same margins)
   dba_compact_eco3     model SS: 0.4 ps; model FF: 0.5 ps (1 ps hold margin)
   dba_compact_lp_eco3  model SS: 0.2 ps; model FF: 0.2 ps (1 ps hold margin)

.. list-table:: Pictures of the final layouts, cells coloured by unit
   :header-rows: 1

   * - configuration
     - picture
   * - ``dba_eco3``
     - ``runs/r38-eco3-final.png``
   * - ``dba_1200_eco3``
     - ``runs/r38-eco3-1200-final.png``
   * - ``dba_compact_eco3``
     - ``runs/r38-compact-eco3-final.png``
   * - ``dba_compact_lp_eco3``
     - ``runs/r38-lp-eco3-final.png``

Not run
-------

No release run of the eight configurations. No whole judge with
``cross_busy_many``, and seed 2's draw was not rerun with it. No proof of the low-power ECO 3 RTL against ECO 3's RTL. The
look-ahead is not built at ``DEPTH`` 13 to 16, and no layout exists there.
The bench checks the book timing only through the workload's spacing
figure with one rebuild of tolerance: R37's RTL, without the look-ahead,
passed the bench at 64.15 (its own limit is about 65.3) and failed only the
goal, so a mutant that disables the look-ahead would likely survive the
bench.
