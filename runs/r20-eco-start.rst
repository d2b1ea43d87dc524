R20: ECO 1's start databases rebuilt from release 1.1
=====================================================

ECO 1 must start from the databases that were handed off. Release 1.1's
README said that the 1.2 GHz grade's tree step does not rebuild exactly,
comparing R17 with R19, but those runs used different tree-step scripts,
since the scan-reorder fix landed between them (EC-6).

On a new machine, commit ``f25c152`` was cloned three times into empty
folders, each with an empty ``build/``, and built to GDS at 8 threads:
``make CONFIG=dba_1200 gds`` twice, the second started after the first had
ended, and ``make gds`` once, beside the first grade build. Each build took
about 10 minutes.

.. code-block:: text

   build                    final DEF sha256   as released (R19)
   dba_1200, first build    33f5d7fd56d3       33f5d7fd56d3
   dba_1200, second build   33f5d7fd56d3       33f5d7fd56d3
   dba                      9ea04a18cb45       9ea04a18cb45

Both grades rebuild exactly at a fixed thread count, and equal the layouts
that release 1.1 signed off and handed off, so the README's claim is
corrected and the ECO starts from ``build/dba/final/`` and
``build/dba_1200/final/`` as ``make`` builds them. R17's grade layout
differs because the tree step's scripts differed, not because the repair is
unrepeatable.

The same run made each ECO's first patch and layout step on these
databases. ``scripts/eco_patch.py`` printed the patch and its estimate,
which the ECO configurations' goals take at twice their value:

.. code-block:: text

   dba:      58 endpoints changed, 46 registers added, 160 cells copied, 88 start cells left without a load; estimate 206 cells added, 597 nets rerouted
   dba_1200: 58 endpoints changed, 46 registers added, 163 cells copied, 82 start cells left without a load; estimate 209 cells added, 601 nets rerouted
