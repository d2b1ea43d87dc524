R22: release 1.2, all four configurations signed off from a clean checkout
=========================================================================

Commit ``4ada800`` was cloned into an empty folder with an empty ``build/``.
``make eco1-src`` wrote the patched sources, then ``make CONFIG=dba_1200_eco1
gds`` and ``make CONFIG=dba_eco1 gds`` ran side by side at 8 threads (each
builds its grade's release 1.1 database and then the ECO step; about 13
minutes). ``make signoff SIGNOFF_ARGS=--release`` then judged ``dba_1200``,
``dba_1200_eco1``, ``dba`` and ``dba_eco1`` one after the other, with ``make
handoff`` of both ECO revisions beside it. Each record check held the run's
figures to ``runs/signoff.csv``: R19's for the grades, R21's for the ECO
revisions.

A first attempt of the same run started both ECO builds at once, and the two
makes wrote the patched copy of the sources together, so one build stopped
in ``make eco1-src``; it was stopped and started again in a new clone with
``make eco1-src`` first.

Layouts
-------

.. code-block:: text

   configuration    final DEF sha256   equal to
   dba_1200         33f5d7fd56d3       R19, R20
   dba_1200_eco1    137972f726ea       R21
   dba              9ea04a18cb45       R19, R20
   dba_eco1         5b633fbfcc4b       R21

Sign-off
--------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

After each sign-off the scan shift through all 16 chains (1,722 bits in
the grades, 1,932 in the ECO revisions), the four-state check, the
equivalence proof of the final netlist (1,436 of 1,436 outputs and SRAM
pins, against the patched RTL for the ECO revisions) and the targets script
passed.

Hand-off of the ECO revisions
-----------------------------

.. code-block:: text

   dba_eco1
   check_abstract: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.5 ps (pass_in_data[245] hold), most pessimistic 6.5 ps (ahb_hrdata[25] clock-to-output min)
   handoff_timing: model FF: 1908 port checks, most optimistic 0.5 ps (pass_in_data[245] hold), most pessimistic 0.6 ps (ahb_hrdata[1] clock-to-output max)
   handoff_timing: pass
   dba_1200_eco1
   check_abstract: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.3 ps (pass_in_data[248] hold), most pessimistic 1.1 ps (ahb_hrdata[0] clock-to-output max)
   handoff_timing: model FF: 1908 port checks, most optimistic 0.3 ps (pass_in_data[248] hold), most pessimistic 0.5 ps (ahb_hrdata[4] clock-to-output max)
   handoff_timing: pass

Each ECO revision's pin order file equals the one written from its start's
final DEF, which is release 1.1's layout (``cmp`` in ``make handoff``).

The four sign-offs took about two hours in all, from 01:15 to 03:10 on the
machine's clock, and ``make signoff`` ended with status 0.
