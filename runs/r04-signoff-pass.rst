R04: whole sign-off passes
==========================

The layout of commit ``4dee85e`` (the grid, clock-tree and floorplan fixes
that followed R03) was rebuilt by ``make gds`` and judged by one whole
``signoff run --record`` (26 minutes).

.. image:: r04-final.png
   :width: 640

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        36 of 36 items passed
   ...
   SIGNOFF PASS dba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since R03 and why:

- The worst drop sat at the top of the macro pin channels, where the hold
  buffers draw most and each 15 um channel had one M5 strap a net. M5 and M6
  now run at 5.4 um and M7 at 10.8 um, with wider M5 straps over the SRAMs.
- Stage 2 of the pass bus had its leaf clock buffers legalized out of its
  fence; leaf buffers whose registers sit in one fence now join it. The
  leaves that carry SRAM clock pins (25 fF each) get a strong buffer.
- Stacked macros stand 0.096 um apart, which clears the M4 spacing marker.
- Hold repair keeps 15 ps after the tree and 20 ps after global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - R03
     - R04
   * - static drop, worst rail
     - 6.05% (VDD)
     - 1.54% (9.7 mV)
   * - clock slew at register pins, TT
     - 83.0 ps
     - 41.2 ps
   * - router markers
     - 1
     - 0
   * - setup, func SS
     - +31.3 ps
     - +52.4 ps
   * - hold, FF
     - +5.7 ps
     - +11.8 ps
   * - clock skew, port skew
     - 62.8 ps, 44.5 ps
     - 50.8 ps, 29.9 ps
   * - placed cells, cell area, utilization
     - 78,633, 11,604 um2, 48.5%
     - 84,292, 12,092 um2, 49.6%
   * - power at SS on the workload
     - 72.5 mW
     - 73.2 mW

The hold margin costs about 4,400 buffers, which is most of the growth in
cells. The global-route overflow is 0 over the die, each array and the pass
bus. The scan shift simulation and the four-state reset check pass on this
final netlist. ``make targets`` passes utilization (45.1%), aspect (1.500),
SLVT share (12.9%) and overflow, and misses the project's own clock-tree
targets: skew 86.4 ps (clk) and 55.2 ps (hclk) against 40 ps, insertion
325 ps and 331 ps against 314 ps, counted by the tree step at every sink,
the SRAM clock pins included, with the slow corner's derates. The sign-off's
own clock checks, which hold port registers to 5% of the period, pass. Those
two rows stand in ``signoff/pending``.
