R02: first placed design at DEPTH 12
=====================================

The first run of the whole flow through detailed placement, on commit
``48ae33e``: synthesis at the slow corner, the floorplan computed from the
synthesized area, scan flops swapped in after the floorplan, 16 chains
stitched by location after global placement, repair and legalization.

.. image:: r02-place.png
   :width: 640

The arrays (bid red, ask blue) sit in their fences above the macro row, with
the front end (orange) in the ladder pin channels and along the west edge,
the sweep (green) east of the arrays, and the cross unit (purple) in the book
channel and the south-east. Grey is arithmetic that synthesis flattened.
Pass-bus stage 1 (yellow) sits east of the arrays over the back-to-back edge
of the book and synthetic columns, stage 2 east of the synthetic column.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 258.44 x 172.26 um, aspect 1.500, starting utilization 46.0%
   * - placed cells (no taps)
     - 67,281, of them 13,392 scan flops, 132 clock gates, 17,462 buffers
       and inverters
   * - Vt share
     - LVT 40.7%, RVT 51.8%, SLVT 7.5%
   * - setup, func, SS, ideal clocks
     - +3.4 ps worst, 0 total
   * - setup, shift
     - clean
   * - hold before the clock tree
     - -7.0 ps (not yet repaired)
   * - scan chains
     - 15 on clk of 835 or 836 flops, one on hclk of 848
   * - equivalence of the placed netlist with the RTL
     - proved (scan_en held at 0)
   * - early sign-off on the placed DEF
     - lock, placement (taps), constrained, exceptions and sdc pass

The worst path runs from the cut register of the cross unit into the middle
partial products of its exact division by 10^7
(``u_cross.segment_cut`` to ``u_cross.u_cut_div.product_mid``), about 610 ps
of logic, and the next ones are the reciprocal partial products of the sweep.
These meet the period with little margin before the clock tree, so they are
the first place to look if the tree and the routed parasitics take it away.

Not run: clock tree, routing, parasitic extraction, the fast corner.
