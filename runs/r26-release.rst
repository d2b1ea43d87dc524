R26: release 1.3, a clean run of six configurations
===================================================

A clean clone of commit ``e0801a3`` with an empty ``build/``, at 8 threads:
``make signoff SIGNOFF_ARGS=--release``, which built both grades' chains side
by side (release 1.1 layout, ECO 1 revision with spares, ECO 2 revision)
and judged the six configurations two at a time, then ``make handoff``.
Started 14:01:47; sign-off ended 16:03:57 (122 minutes) and hand-off 16:07:21 (3.4 minutes) (UTC).

Layouts
-------

Every final DEF equals the working copy's (sha256, first 12 digits):

.. code-block:: text

   dba            9ea04a18cb45   (R18, R19, R22)
   dba_1200       33f5d7fd56d3   (R19, R20, R22)
   dba_eco1       815f8de8da5a   (R23)
   dba_1200_eco1  4fffe1ae229f   (R23)
   dba_eco2       74b3481db57e   (R24, R25)
   dba_1200_eco2  1e6745a77372   (R24, R25)

So the figures of R19 (release 1.1 layouts), R23 (ECO 1 revisions with
spares), R24 and R25 (ECO 2 revisions), and those in ``runs/signoff.csv``,
are this release's.

Sign-off and the project's scripts on each final layout
-------------------------------------------------------

.. code-block:: text

   dba_1200: PASS  record       17 of 17 items passed, 0 s
   dba_1200: SIGNOFF PASS dba_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dba_1200: scan_shift: pass, 1722 bits checked
   dba_1200: xcheck: XCHECK PASS
   dba_1200: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_1200: check_targets: pass
   dba_1200_eco1: PASS  record       17 of 17 items passed, 0 s
   dba_1200_eco1: SIGNOFF PASS dba_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_1200_eco1: scan_shift: pass, 2078 bits checked
   dba_1200_eco1: xcheck: XCHECK PASS
   dba_1200_eco1: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_1200_eco1: check_targets: pass
   dba_1200_eco2: PASS  record       17 of 17 items passed, 0 s
   dba_1200_eco2: SIGNOFF PASS dba_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_1200_eco2: scan_shift: pass, 2078 bits checked
   dba_1200_eco2: xcheck: XCHECK PASS
   dba_1200_eco2: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_1200_eco2: check_targets: pass
   dba: PASS  record       17 of 17 items passed, 0 s
   dba: SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dba: scan_shift: pass, 1722 bits checked
   dba: xcheck: XCHECK PASS
   dba: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba: check_targets: pass
   dba_eco1: PASS  record       17 of 17 items passed, 0 s
   dba_eco1: SIGNOFF PASS dba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_eco1: scan_shift: pass, 2052 bits checked
   dba_eco1: xcheck: XCHECK PASS
   dba_eco1: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_eco1: check_targets: pass
   dba_eco2: PASS  record       17 of 17 items passed, 0 s
   dba_eco2: SIGNOFF PASS dba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_eco2: scan_shift: pass, 2052 bits checked
   dba_eco2: xcheck: XCHECK PASS
   dba_eco2: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_eco2: check_targets: pass

The ``record`` check held each configuration's figures to its row set in
``runs/signoff.csv`` by its own ``--record`` run.

Hand-off
--------

.. code-block:: text

   make handoff: exit 0, the two grades side by side, each ECO 1 revision and then its ECO 2 revision
   check_abstract: pass (4 of 4); pin order equal to 1.1's, 959 pins (4 of 4)
   LEF of dba_eco2 equal to dba_eco1's, of dba_1200_eco2 to dba_1200_eco1's (cmp)
   models, most optimistic / most pessimistic at SS and FF:
     dba_eco1       0.5 ps (pass_in_data[245] hold) / 7.6 ps, 6.0 ps (ahb_hrdata clock-to-output min)
     dba_1200_eco1  0.3 ps (pass_in_data[248] hold) / 7.2 ps, 4.5 ps
     dba_eco2       0.5 ps                          / 1.7 ps, 5.1 ps
     dba_1200_eco2  0.3 ps                          / 1.2 ps, 0.5 ps
   handoff_timing: pass (4 of 4)

Pictures
--------

The layouts are those of R23 (``r23-spares-1200.png``, ``r23-spares.png``,
spares marked) and R24 (``r24-eco2-1200.png``, ``r24-eco2.png``, the spares
that ECO 2 used in magenta).
