R19: release 1.1, both grades signed off from a clean checkout
==============================================================

Commit ``f25c152`` was cloned into an empty folder with an empty ``build/``,
and both grades were built and judged there at 8 threads:
``make CONFIG=dba_1200 signoff`` and ``make signoff``, each with
``SIGNOFF_ARGS=--release``, one sign-off after the other, then ``make
handoff`` of each. Each record check held the run's figures to
``runs/signoff.csv`` as R17 and R18 wrote it.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: pass, 1722 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided
   check_targets: pass
   check_abstract: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.3 ps (pass_in_data[248] hold), most pessimistic 0.9 ps
   handoff_timing: model FF: 1908 port checks, most optimistic 0.3 ps (pass_in_data[248] hold), most pessimistic 5.8 ps
   handoff_timing: pass

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: pass, 1722 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided
   check_targets: pass
   check_abstract: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.5 ps (pass_in_data[245] hold), most pessimistic 7.4 ps
   handoff_timing: model FF: 1908 port checks, most optimistic 0.5 ps (pass_in_data[245] hold), most pessimistic 4.5 ps
   handoff_timing: pass

Layouts
-------

``dba``'s final DEF (sha256 ``9ea04a18cb45``) equals R18's. The grade's
(``33f5d7fd56d3``) does not equal R17's (``993834528427``): placement is the
same, but the tree step's timing repair ended 0.07 ps apart (+16.36 against
+16.29 ps at SS) and the layouts differ from there on, with 72,014 cells
against 72,331. The scan chain ends, the only part of the tree step that
changed between the two commits, came out the same. So the repair of the
grade's tree step does not repeat exactly at a fixed thread count, and a
rebuild of the grade gives a layout near R17's rather than equal to it. Its
figures were within the record's bounds. A separate whole sign-off with
``--record`` on this layout in the same checkout then passed too (SIGNOFF
PASS, 28 checks) and wrote its figures to ``runs/signoff.csv``, which now
holds both release layouts' figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dba_1200`` R17
     - ``dba_1200`` R19
     - ``dba`` R15 (1.0.1)
     - ``dba`` R19
   * - setup, func SS
     - +51.5 ps
     - +51.8 ps
     - +76.9 ps
     - +88.7 ps
   * - hold, func FF / SS
     - +7.4 / +22.9 ps
     - +7.8 / +28.7 ps
     - +9.6 / +22.2 ps
     - +6.6 / +25.5 ps
   * - ``clk`` skew SS / FF, insertion SS
     - 29.4 / 22.4, 232.2 ps
     - 29.1 / 22.2, 231.9 ps
     - 37.7 / 27.7, 240.2 ps
     - 37.7 / 27.8, 252.2 ps
   * - SRAM clock lead at SS
     - 30.0 to 41.3 ps
     - 29.6 to 40.8 ps
     - 41.3 to 56.8 ps
     - 34.2 to 54.5 ps
   * - port registers from the mean
     - 15.4 ps
     - 14.1 ps
     - 21.7 ps
     - 24.7 ps
   * - placed cells, SLVT
     - 72,331, 24.4%
     - 72,014, 25.7%
     - 70,574, 15.1%
     - 70,607, 18.8%
   * - static drop, worse rail
     - 1.47%
     - 1.47% (9.3 mV)
     - 1.35% (8.5 mV)
     - 1.35% (8.5 mV)
   * - power on the workload at SS (estimate)
     - 80.5 mW
     - 80.5 mW
     - 73.6 mW
     - 73.9 mW
   * - models, most optimistic / pessimistic
     - 0.3 / 6.0 ps
     - 0.3 / 5.8 ps
     - 0.3 / 4.1 ps
     - 0.5 / 7.4 ps

The grade's worst path classes in R19 at SS: ``pub_ready`` to the
``pub_data`` enables +51.8 ps, update ports +68.2 ps, cross unit +68.6 ps,
sweep +66.0 ps, neighbor link +72.0 ps, pass bus +73.6 ps, crossings
+234.7 ps against 750 ps. The pin order files of both grades equal 1.0.1's.

Both pictures are drawn from the release layouts.

.. image:: r19-final-1200.png

.. image:: r19-final.png
