R36: ECO 3, cross walks while their legs are rebuilt back to back
==================================================================

The fault
---------

A dirty cross-side became a walk candidate only while neither leg's
``side_busy`` was high. With two result banks the next rebuild of a
pair-side starts 64 cycles after the last one, about ``DEPTH`` + 11 cycles
before that one's ``book_done``, so a leg that is marked dirty again within
about 64 + ``DEPTH`` + 9 cycles of its last rebuild start never drops
``side_busy``. Seen on the ECO 2 revision at ``DEPTH`` 12 and 16, with cross
0 (leg A pair 0, leg B pair 1) enabled and one pair 0 bid beat every N
cycles for 20,000 cycles:

.. list-table::
   :header-rows: 1

   * - N (cycles between beats)
     - pair 0 bid books
     - cross 0 bid messages
   * - 300
     - 67
     - 67
   * - 100
     - 200
     - 199
   * - 85
     - 235
     - 208 at ``DEPTH`` 12, 29 at 16
   * - 80
     - 249
     - 0
   * - 64
     - 311
     - 0
   * - 16
     - 311
     - 0

Both legs in turn, each once every 150 cycles (or 120), gave 266 (311) leg
books and no cross message until the beats stopped.

The mend
--------

``eco/eco3_rtl.patch``, applied after ECO 2's patches (``make eco3-src``;
``make lp3-src`` after the low-power patch):

- a 6-bit free-running counter ticks once every 64 cycles;
- each cross-side keeps a flag that it has been a candidate since the last
  tick, and a 2-bit age that a tick raises when the cross-side is dirty and
  has not been a candidate since the tick before; the age returns to 0 when
  the walk starts or the bit clears;
- at age 2 the cross-side is overdue and a register, ``leg_hold[31:0]``,
  holds both legs' pair-sides; the scheduler passes held pair-sides over
  (``waiting = dirty & ~leg_hold``), so the legs' rebuilds in flight end,
  ``side_busy`` falls and the walk starts under its unchanged rule.

86 registers: the tick, 16 candidate flags, 16 ages and 32 hold bits. The
plan's *Cross unit* section derives the bound: the walk starts at most
207 + ``DEPTH`` cycles after the dirty bit is set (219 at ``DEPTH`` 12, 223 at
16), and the cross message's header moves at most 315 (345) cycles after the
leg book's header; the interface specification states 256 and 384.

A first form aged every dirty cross-side on every tick. It held the legs of
cross-sides that were candidates and only waited for the round robin, which
changed the workload's rebuild order, and the bench's
``side_rebuild_cycles`` read 64.43 in Verilator and 64.15 to 64.26 in the
simulator over eight seeds, against a limit of at most 64, although a probe of the
arrays saw a rebuild start exactly every 64.00 cycles: a book header now
and then left behind a cross message at the end of the run. Aging only the
cross-sides that were not candidates since the tick before brings the figure
back to 64.00 on every seed.

The test
--------

``eco/eco3_tb.patch`` adds the bench test ``cross_busy_legs``, written from
the interface specification: cross 0 enabled, pair 1 bid filled once, then
(1) one pair 0 bid beat every 64 cycles for 20,000 cycles, and (2) pair 0
bid and pair 1 bid in turn, each once every 150 cycles. Every leg book must
be reflected by a cross 0 bid message whose header moves within 384 cycles
of the leg book's header, and the run fails if it sees fewer cross messages
than a quarter of the leg books.

.. code-block:: text

   ECO 2 RTL:  scenario 1: 313 leg books, 1 cross message, 307 violations    FAIL
               scenario 2: 267 leg books, 1 cross message, 262 violations    FAIL
   ECO 3 RTL:  scenario 1: 281 leg books, 87 cross messages, longest 228-229 PASS
               scenario 2: 267 leg books, 89 cross messages, longest 181-182 PASS

The twelve earlier runs of the bench pass unchanged on the ECO 3 RTL. The
sign-off's bench on ``dba_eco3`` (``signoff --only bench``) passed 16 of 16
runs with ``side_rebuild_cycles`` 64 and ``update_latency_cycles`` 90.

The first whole sign-offs of ``dba_eco3``, ``dba_1200_eco3`` and
``dba_compact_lp_eco3`` passed, but their mutant draws left two survivors in
the control draw (18 of 20), both in the new logic:

.. code-block:: text

   survivor 93 (control): dba_cross.sv:217: bit 1 of 'age[k] + 2'd1' inverted in 'age[k] <= age[k] + 2'd1;', in the logic of u_cross.age
   survivor 106 (control): dba_cross.sv:216: u_cross.candidate[3] inverted in '!candidate[k]', in the logic of u_cross.age

The first holds a cross-side's legs after 0 to 64 cycles of waiting instead
of 64 to 128 (in the draw, on cross 5 ask alone); the second leaves cross 3
bid unaged, so it starves as before the mend. ``cross_busy_legs`` drove cross
0 bid alone and checked only the upper bound. ``cross_busy_sides``, added to
the crosses run (``f82fcf1``), sweeps all 16 cross-sides (cross 7 with leg A
equal to leg B, the moving leg alternating between A and B), one leg rebuilt
back to back for 2,000 cycles each, with the 384-cycle check and a check that
the third leg rebuild after a walk, which is due 53 - ``DEPTH`` cycles after
the cross-side turns dirty, keeps the 64-cycle cadence (header gap at most
64 + (``DEPTH`` + 11) / 2 = 75 cycles). The crosses run's earlier output and
seeds are unchanged, and it takes about 4 s in Verilator.

.. code-block:: text

   ECO 3 RTL:      every cross-side: 29 leg books, 9 messages, longest delay 225 to 232 cycles, 0 early holds   PASS
   survivor 93 *:  cross 0 side 0: 9 of 12 rebuilds due within 64 cycles of the cross-side's mark were held     FAIL
   survivor 106 *: cross 3 side 0: 26 of 32 leg books have no cross message within 384 cycles                   FAIL
   ECO 2 RTL:      cross 0 side 0: 26 of 32 leg books have no cross message within 384 cycles                   FAIL
   (* scratch copies of the RTL with the mutation put in by hand for every cross-side)

All four configurations were then judged whole on that bench; their draws
caught 30 of 30 and 20 of 20 (29 of 30 in ``dba_compact_lp_eco3``, whose
survivor is the low-power revision's power-only ``walk_grant``, below).

A functional ECO, tried first
-----------------------------

The first attempt was a functional ECO on each released database, as ECO 1
was. The patch finder's signatures (``scripts/eco_patch.py``) found 117
changed endpoints on 1,536 patterns, and with 24,576 patterns still missed 7
of the scheduler's 84 registers, so every scheduler register was taken as
changed: the ECO had to rebuild the scheduler's start and pick logic
downstream of the masked dirty bits, about 1,200 cells round a few anchors by
the scheduler. The step also needed ECO 2's spare flop that holds
``u_csr.bus_error`` renamed, and stopped once on a synchronizer sibling that
is not a scan flop. Its global route kept overflow where the new cells
crowd the scheduler:

.. list-table::
   :header-rows: 1

   * - placement padding of the new cells
     - ``dba``
     - ``dba_1200``
     - ``dba_compact_lp``
   * - none
     - 3 tracks
     - 42 (15 over the arrays and the pass bus)
     - 19
   * - 2 sites
     - 2
     - 21
     -
   * - 4 sites
     - 2
     - 15
     -

It did not converge, so each layout that ships is built again from
synthesis with ECO 3's RTL and the flow and settings of the layout that it
replaces (``dba_eco3`` as ``dba``, ``dba_1200_eco3`` as ``dba_1200``,
``dba_compact_eco3`` as ``dba_compact``, ``dba_compact_lp_eco3`` as
``dba_compact_lp``). The attempt's changes to the ECO step were not
committed.

The layouts
-----------

The machine's ``build/`` was empty at the start, so every layout was built
again at 8 threads: ``dba``, ``dba_1200`` and ``dba_compact``, whose final
DEFs equal their release digests (``9ea04a18cb45``, ``33f5d7fd56d3``,
``9f816d3b6734``) and which serve as the hand-off's and the spare check's
references, and the four ECO 3 layouts. Each ECO 3 layout took 5 to 8
minutes from synthesis to GDS.

``dba_compact_eco3``'s clocks took four builds:

.. list-table::
   :header-rows: 1

   * - build
     - settings
     - ``clk`` skew at SS
     - SRAM lead at SS
   * - 1
     - ``dba_compact``'s
     - 40.7 ps
     - 51.1 to 69.2 ps
   * - 2
     - and ``dba_compact_lp``'s skew cures (cell-free channel east of stage 1,
       evened leaves)
     - 27.8 ps
     - 56.1 to 87.5 ps
   * - 3
     - and the SRAM taps aimed at 30 ps on the tree step's estimate
     - 27.8 ps
     - 56.1 to 87.5 ps (the same taps)
   * - 4
     - and aimed at 8 ps
     - 32.3 ps
     - 19.7 to 36.0 ps

The ungated SRAMs' buffers hang on one of four taps of their nearest leaf's
branch, a tree level (35 to 40 ps) apart, and keep their arrival from the
estimate to the final layout, while the evened leaves take the registers'
mean later: by 41.8 ps in build 2, where six of the eight SRAM buffers hung
on one level-2 net (218.8 to 260.6 ps), and by 16.8 ps in build 4, with all
of them on lower taps (218.8 to 235.6 ps). No aim puts every lead inside 20
to 70 ps with the skew cures, so the layout keeps ``dba_compact``'s settings
(build 1) and its skew is listed in ``signoff/target_misses.csv``, as
``dba_compact``'s 44.6 ps is.

``dba_compact_lp_eco3`` aimed at the low-power revision's 20 ps gave SRAM
leads of 45.4 to 72.3 ps (the registers' mean 22.0 ps later than the
estimate, the gated macros' clocks 3 to 30 ps earlier), which missed by
2.3 ps at one ladder macro. Aimed at 8 ps they are 32.6 to 59.2 ps, with
``clk`` 28.4 ps wide at SS.

.. list-table:: ECO 3 layouts against the layouts they replace
   :header-rows: 1

   * - figure
     - ``dba_eco2`` / ``dba_eco3``
     - ``dba_1200_eco2`` / ``dba_1200_eco3``
     - ``dba_compact`` / ``dba_compact_eco3``
     - ``dba_compact_lp`` / ``dba_compact_lp_eco3``
   * - setup at SS
     - +88.4 / +80.7 ps
     - +23.4 / +48.5 ps
     - +86.2 / +83.7 ps
     - +50.8 / +55.5 ps
   * - hold at FF
     - +6.6 / +7.5 ps
     - +6.7 / +8.3 ps
     - +8.4 / +8.1 ps
     - +8.0 / +8.9 ps
   * - ``clk`` skew at SS
     - 38.6 / 38.2 ps
     - 29.2 / 34.6 ps
     - 44.6 / 40.7 ps
     - 23.8 / 28.4 ps
   * - power on the workload at SS
     - 73.6 / 73.4 mW
     - 80.1 / 79.9 mW
     - 74.0 / 73.9 mW
     - 55.8 / 55.7 mW
   * - placed cells (synthesized)
     - 71,552 (63,419) / 72,214 (63,959)
     - 73,048 (65,218) / 73,643 (65,567)
     - 72,768 (63,419) / 73,404 (63,959)
     - 73,786 (63,947) / 73,432 (63,894)

ECO 3's logic adds about 540 synthesized cells. The grades' ECO 3 layouts
have no spare cells, where their ECO 2 revisions keep the ECO 1 step's
spares and ties (762 in ``dba_eco2``).

Hand-off
--------

``make CONFIG=... handoff-config`` for the four, each after the views it is
compared with (``dba`` and ``dba_1200`` of release 1.1, ``dba_compact``).
Every pin order file equals its reference, and every LEF equals it in size,
961 pins and layers (``check_abstract --same-as``). The first views of both
grades failed the models' 1 ps target at FF:

.. code-block:: text

   handoff_timing: model FF: 1908 port checks, most optimistic 1.1 ps (scan_out[14] clock-to-output min), ...
   handoff_timing: FAIL model FF: pass_in_sb[8] setup 8.7 ps against 9.7 ps flat, optimistic by 1.0 ps
   handoff_timing: fail, 516 faults                                   (dba_eco3; dba_1200_eco3: 8 faults)

The FF models asked up to 1.07 ps less setup and gave earliest outputs up to
1.13 ps later than flat timing, while their hold stayed within 0.01 ps and
their latest outputs 0.2 to 1.9 ps pessimistic. ``handoff_timing.py margin``
now also raises setup constraints and lowers clock-to-output delays, and
both grades' ECO 3 models carry 1 ps of each:

.. code-block:: text

   dba_eco3       model SS: most optimistic 0.7 ps; model FF: most optimistic 0.9 ps (scan_out[15] clock-to-output max)
   dba_1200_eco3  model SS: most optimistic 0.8 ps; model FF: most optimistic 0.9 ps (scan_out[15] clock-to-output max)
   dba_compact_eco3     model SS: 0.8 ps; model FF: 0.8 ps (no margin)
   dba_compact_lp_eco3  model SS: 0.2 ps; model FF: 0.2 ps (1 ps of hold margin, as dba_compact_lp)

Sign-off
--------

Each configuration was judged alone with ``make CONFIG=... signoff-config
SIGNOFF_ARGS=--record`` at 8 threads on the bench of ``f82fcf1``, from
layouts built at ``912eabc`` (the layout inputs did not change after it).
Every judge ended with exit 0: SIGNOFF PASS, and on the final netlist the
scan shift through all 16 chains, the four-state reset check, the
equivalence proof against the configuration's own RTL (1436 of 1436
outputs and macro pins, 0 undecided; the first judge of each layout ran it,
and the later one found its inputs unchanged), the targets script, the macro
activity check (12 of 12 runs) and the picture, and for the derivatives the
power table, unit rooms and spare stock (762 spare and tie cells equal to
``dba_compact``'s by name and kind), and the macro gate check for
``dba_compact_lp_eco3``.

.. code-block:: text

   SIGNOFF PASS dba_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63959 die_area_um2=46063
            power_mw=73.377 period_ns=0.943 setup_slack_ns=0.080679 hold_slack_ns=0.007453
   PASS  mutants      2 of 2 items passed   (30 of 30; control 20 of 20)
   scan_shift: pass, 1861 bits checked
   check_targets: pass

   SIGNOFF PASS dba_compact_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63959 die_area_um2=38738
            power_mw=73.919 period_ns=0.943 setup_slack_ns=0.083718 hold_slack_ns=0.008076
   PASS  mutants      2 of 2 items passed   (30 of 30; control 20 of 20)
   scan_shift: pass, 1981 bits checked
   clk_skew_ss        40.7 ps (188.9 to 229.6)     limit <= 40 ps           MISS  listed miss of dba_compact_eco3 (released 40.7): ...
   check_targets: 0 failures; 1 listed miss (clk_skew_ss 40.7 ps), not met
   the same 762 spare and tie cells by name and kind as build/dba_compact/final/dba.def

   SIGNOFF PASS dba_1200_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=65567 die_area_um2=46063
            power_mw=79.863 period_ns=0.833 setup_slack_ns=0.048488 hold_slack_ns=0.008255
   PASS  mutants      2 of 2 items passed   (30 of 30; control 20 of 20)
   scan_shift: pass, 1861 bits checked
   check_targets: pass

   SIGNOFF PASS dba_compact_lp_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63894 die_area_um2=38738
            power_mw=55.736 period_ns=0.943 setup_slack_ns=0.055519 hold_slack_ns=0.008886
   PASS  mutants      2 of 2 items passed   (29 of 30: walk_grant stuck at 1, power only, as in dba_compact_lp; control 20 of 20)
   sram_clock_ss      32.6 to 59.2 ps ahead        limit 20 to 70 ps ahead  PASS
   check_targets: pass
   check_macro_gates: PASS, 8 macros each clocked by their own gate

The first whole judges of ``dba_eco3``, ``dba_1200_eco3`` and
``dba_compact_lp_eco3``, on the bench before ``cross_busy_sides``, gave the
same layout figures with 18 of 20 in the control draw (above). Each judge
peaked at 19.6 to 23.3 GB and took 25 to 33 minutes
(``signoff/judge_memory.csv``); layout builds, hand-offs or a CI run ran
beside some of them, so their times are not those of a quiet machine.

.. list-table:: Pictures of the final layouts, cells coloured by unit
   :header-rows: 1

   * - configuration
     - picture
   * - ``dba_eco3``
     - ``runs/r36-eco3-final.png``
   * - ``dba_1200_eco3``
     - ``runs/r36-eco3-1200-final.png``
   * - ``dba_compact_eco3``
     - ``runs/r36-compact-eco3-final.png``
   * - ``dba_compact_lp_eco3``
     - ``runs/r36-lp-eco3-final.png``

Not run or not met
------------------

- ``dba_compact_eco3`` misses the 40 ps ``clk`` skew target at SS
  (40.7 ps), listed in ``signoff/target_misses.csv``.
- No release run of the eight configurations of ``make signoff`` was made;
  ``dba``, ``dba_1200`` and ``dba_compact`` were rebuilt equal to their
  digests but not judged again, and ``dba_compact_lp`` was neither rebuilt
  nor judged.
- The low-power RTL with ECO 3 was not proved against the ECO 3 RTL
  (``make lp-equiv`` covers the low-power patch on ECO 2's RTL).
- The review draws of mutants (``--seed 2``, ``--seed 3``) were not run on
  the ECO 3 revisions.
- The 256-cycle bound on the walk's start is not checked by any test.
