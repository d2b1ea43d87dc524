Petrolina-DBA documents
=======================

Petrolina-DBA is the depth-of-book aggregator of the FX trading ASIC, one flat
block on ASAP7 at 1.06 GHz. Its documents are:

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - Petrolina-DBA interface
     - ports, formats, messages, registers, resets and shared resources, as
       seen from outside the block
   * - Petrolina-DBA plan
     - the design: units and pipeline, memory maps, budgets, clocking, test
       structures, floorplan, power and sizing
   * - Petrolina-DBA design review
     - the failing cases found in the plan, their fixes and the runs that
       cover them
   * - Petrolina-DBA integration notes
     - hand-off views, pins, clocks and resets, port budgets, scan,
       configuration and the IR-drop share

Measured results are kept with the runs, in the run table and one record per
run that decided something.
