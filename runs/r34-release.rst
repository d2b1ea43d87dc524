R34: release 1.5, eight configurations from a clean checkout in one command
============================================================================

A clean clone of ``abfff3e`` with an empty ``build/`` ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make handoff``, at 8 threads a step. The
layouts, two chains at a time, took about 25 minutes (from 04:02); the eight
judges ran one at a time, largest measured peak first, as
``scripts/judge_schedule.py`` allowed within the machine's 47 GB less 6 GB;
the whole command took 226.3 minutes and exited 0. The hand-off took
5.1 minutes and exited 0. Two CI checks (``.ci/run`` on clean clones of
``abfff3e`` and ``94d815d``) shared the machine from 04:06 to 04:34, with the
layouts and the first judge.

Digests
-------

All seven released DEFs came out equal to ``signoff/released_defs.csv``, and
``dba_compact_lp``'s final DEF equals R32's (it is not yet in the table):

.. code-block:: text

   def_digest: dba build/dba/final/dba.def equals release 1.3 (9ea04a18cb45)
   def_digest: dba_1200 build/dba_1200/final/dba.def equals release 1.3 (33f5d7fd56d3)
   def_digest: dba_eco1 build/dba_eco1/final/dba.def equals release 1.3 (815f8de8da5a)
   def_digest: dba_1200_eco1 build/dba_1200_eco1/final/dba.def equals release 1.3 (4fffe1ae229f)
   def_digest: dba_eco2 build/dba_eco2/final/dba.def equals release 1.3 (74b3481db57e)
   def_digest: dba_1200_eco2 build/dba_1200_eco2/final/dba.def equals release 1.3 (1e6745a77372)
   def_digest: dba_compact build/dba_compact/final/dba.def equals release 1.4 (9f816d3b6734)
   dba_compact_lp final DEF sha256 3a80bbcbde92 (R32: 3a80bbcbde92)

So the figures of R19 to R32 and of ``runs/signoff.csv`` are the release's.
``dba_compact_lp``'s placed DEF equals the working copy's and its final
picture is byte for byte R32's, so ``r32-lp-place.png`` and
``r32-lp-final.png`` show this run's layout.

Judging
-------

.. code-block:: text

   SIGNOFF PASS dba_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 17 of 17 in all eight, ``dba_compact_lp``'s against
R32's record among them. Each judge's peak memory and time, from
``build/signoff-memory.csv`` (the estimate is the table's figure, or its
largest where the configuration was not measured):

.. code-block:: text

   config          peak_gb  estimate_gb  wall_minutes  exit
   dba_1200_eco1   25.24    27.00        27.8          0
   dba_1200_eco2   25.03    27.00        27.9          0
   dba_compact_lp  22.73    27.00        24.1          0
   dba_eco1        26.13    27.00        25.5          0
   dba_eco2        23.70    27.00        28.5          0
   dba_compact     21.58    23.90        21.1          0
   dba_1200        20.90    22.30        22.4          0
   dba             20.48    20.40        23.5          0

``dba``'s peak came 0.08 GB over its estimate; the judges ran alone, so the
machine kept over 20 GB free throughout.

The project's scripts on every final layout, in the same run: the scan shift
through all 16 chains, the four-state check (XCHECK PASS) and the
equivalence proof of the final netlist against its RTL (1436 of 1436, 0
undecided) passed in all eight. The targets script passed in seven; in
``dba_compact`` it reports the listed miss:

.. code-block:: text

   clk_skew_ss        44.6 ps (197.7 to 242.3)     limit <= 40 ps           MISS  listed miss of dba_compact (released 44.6): ...
   check_targets: 0 failures; 1 listed miss (clk_skew_ss 44.6 ps), not met

and in ``dba_compact_lp``:

.. code-block:: text

   clk_skew_ss        23.8 ps (234.1 to 257.9)     limit <= 40 ps           PASS
   clk_insertion_ss   257.9 ps                     limit <= 314 ps          PASS
   sram_clock_ss      37.7 to 55.8 ps ahead        limit 20 to 70 ps ahead  PASS
   clk_skew_ff        19.0 ps (147.2 to 166.2)     limit <= 40 ps           PASS
   check_targets: pass
   check_macro_gates: PASS, 8 macros each clocked by their own gate
   the same 762 spare and tie cells by name and kind as build/dba_eco1/final/dba.def

   power table total   29.000 fixed, 6.346 macro clock, 0.186 other, 1.031 macro leakage,
                        6.149 registers, 3.764 tree, 8.506 logic, 0.838 leakage = 55.821 mW
   sign-off figures    setup +50.8 ps (SS), hold +8.0 ps (FF), power 55.821 mW

Hand-off
--------

``make handoff`` wrote the views of the four ECO revisions, ``dba_compact``
and ``dba_compact_lp``; every check passed:

.. code-block:: text

   check_abstract: pass (six times); handoff_timing: pass (six times)
   check_abstract: size, 961 pins and layers compared with build/dba_compact/handoff/dba.lef   (dba_compact_lp)
   dba_compact_lp  model SS most optimistic 0.2 ps, FF 0.2 ps (1 ps of hold margin in the models)
   dba_compact     model SS most optimistic 0.7 ps, FF 0.9 ps
   ECO revisions   0.3 to 0.5 ps

Not in this run: the macro activity check (``make activity``), which came
after ``abfff3e`` (R35), and the review draws of mutants, which only the ECO
records ran.
