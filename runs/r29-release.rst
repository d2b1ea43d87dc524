R29: release 1.4, seven configurations from a clean checkout
=============================================================

A clean clone of ``000b6c5`` with an empty ``build/`` ran ``make signoff
SIGNOFF_ARGS=--release`` (8 threads, two layout chains and then two judges at
a time) and then ``make handoff``. The layouts took about 21 minutes, the
judging the rest of 116.5 minutes, and the hand-off 7.5 minutes.

Every rebuilt layout of release 1.3 equals its digest, and the derivative's
final DEF equals the working copy's (R28), so the figures of R19 to R28 and
of ``runs/signoff.csv`` are the release's:

.. code-block:: text

   def_digest: dba build/dba/final/dba.def equals release 1.3 (9ea04a18cb45)
   def_digest: dba_1200 build/dba_1200/final/dba.def equals release 1.3 (33f5d7fd56d3)
   def_digest: dba_eco1 build/dba_eco1/final/dba.def equals release 1.3 (815f8de8da5a)
   def_digest: dba_1200_eco1 build/dba_1200_eco1/final/dba.def equals release 1.3 (4fffe1ae229f)
   def_digest: dba_eco2 build/dba_eco2/final/dba.def equals release 1.3 (74b3481db57e)
   def_digest: dba_1200_eco2 build/dba_1200_eco2/final/dba.def equals release 1.3 (1e6745a77372)
   dba_compact final DEF sha256 9f816d3b6734 (R28: 9f816d3b6734)

Judging
-------

In the run, the judges of ``dba_1200_eco1`` and ``dba_1200_eco2`` were
killed by the kernel for want of memory, each while it shared the machine
with ``dba_1200``'s judge (``Killed`` after the equiv check, 8 and 13 minutes
in), so ``make signoff`` ended with status 2. Nothing in the layouts changed:
both were judged again in the same clone with ``make CONFIG=... signoff-config
SIGNOFF_ARGS=--release``, two at a time after the run, with every layout step
up to date.

.. code-block:: text

   SIGNOFF PASS dba_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   (judged again)
   SIGNOFF PASS dba_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 17 of 17 in all seven. The project's scripts on the
final layouts ran in the run itself for all seven, the two killed judges
included, since ``signoff-config`` goes on after the sign-off command: the
scan shift through every chain, the four-state check and the equivalence
proof of the final netlist (1436 of 1436) passed everywhere, and the targets
script passed in all six released configurations.

The derivative misses one project target, as in R28:

.. code-block:: text

   clk_skew_ss        44.6 ps (197.7 to 242.3)     limit <= 40 ps           FAIL
   check_targets: 1 failures

Hand-off
--------

``make handoff`` wrote the views of the four ECO revisions and of
``dba_compact``, and every check passed (status 0): the pin order of each ECO
revision equals release 1.1's, each ECO 2 revision's LEF equals its ECO 1
revision's, and the derivative's abstract holds its own pins and outline.

.. code-block:: text

   dba_eco1, dba_eco2:            most optimistic 0.5 ps (SS and FF)
   dba_1200_eco1, dba_1200_eco2:  most optimistic 0.3 ps (SS and FF)
   dba_compact:                   most optimistic 0.7 ps (SS), 0.9 ps (FF)
   check_abstract: pass (five times); handoff_timing: pass (five times)

Not done in this run: the review draws of mutants, which only the ECO
records ran, and a judge of ``dba_1200_eco1`` and ``dba_1200_eco2`` inside
the ``make signoff`` run itself.
