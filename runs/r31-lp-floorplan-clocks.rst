R31: channel at stage 1, evened clock leaves and macro gates, judged before sign-off
====================================================================================

These runs were made in a second working copy with 8 threads, on
``dba_compact``'s netlist for the floorplan and the tree, and then on
``dba_compact_lp``'s with the macro clock gates. Their scripts landed in
``7c1fbc7`` and ``77c8b5a``. Each idea was judged at placement, at global
route or by the targets script on the routed layout, and only the last of
each line went on.

The channel east of stage 1
---------------------------

Before any change the global routes of ``dba_compact`` (R28) had their
tightest spot right at stage 1's east edge, in the 2 um gap to the sweep's
pocket, where the pass bus leaves the stage and turns south over the macro
row:

.. code-block:: text

   R28   [INFO GRT-9011] Tightest area (110.6, 96.9) (112.9, 99.2) um: 115% of what detailed routing can fill; 1.1% of the die is above 100%.

A cut across x = 111.7 um between y = 86 and 106 um carried 796 horizontal
wires on M2, M4 and M6 of the routed layout, against 687 a micron to either
side. With a placement blockage 6 um wide from the stage's east edge, from
the band's south edge to the arrays, and the pocket moved east of it, the
tightest spot left stage 1:

.. code-block:: text

   channel   [INFO GRT-9038] Overflow of the first routes: 32476 tracks on 7895 gcell edges (R28: 40873 on 10563)
   channel   [INFO GRT-9011] Tightest area (104.9, 137.9) (107.2, 140.2) um: 112% of what detailed routing can fill; 0.5% of the die is above 100%.

Setup on the repaired global routes was +63.0 ps. The first finish step
then stopped with "60 rows are not filled", since fill keeps out of a
placement blockage; the finish step now removes blockages before fill.

Evening the clock leaves
------------------------

On ``dba_compact``'s placed tree every leaf's registers lie within 2 ps of
each other (90% within 2.1 ps), and the leaves' means spread from 197.3 to
240.5 ps: the spread is between leaves. ``repair_clock_tree -max_skew 18
-judge_by skew`` changed 570 clock cells in its round and undid it, with the
skew 47.5 ps by its own count against 46.4 ps before.

.. list-table:: Ways of evening the leaves after the tree (placement estimate, SS)
   :header-rows: 1

   * - way
     - leaves before
     - leaves after
     - cells
   * - delay buffers in front of early branches, counted at 14 ps
     - 240.9 to 265.4 ps
     - 302.9 to 354.5 ps
     - 932 buffers, 111 stronger drivers
   * - the same without stronger drivers, SL/R/L counted at 13/18/23 ps
     - 240.9 to 265.4 ps
     - 243.7 to 297.4 ps
     - 272 buffers
   * - the same counted at the measured medians, 22/29/36 ps
     - 240.9 to 265.4 ps
     - 242.1 to 270.3 ps
     - 39 buffers
   * - threshold swaps of the tree buffers (SLVT, LVT, RVT)
     - 240.9 to 265.4 ps
     - 249.5 to 265.6 ps
     - 100 swaps, no cell added

The delay buffers came in steps too coarse for the window (BUFx2 at SS:
SLVT 17.9 to 33.0 ps, LVT 22.1 to 36.8 ps, RVT 32.1 to 52.5 ps), and the
stronger drivers loaded the nets above the latest leaves and made their
siblings later. The threshold swaps went on. With the channel and the swaps,
``dba_compact`` routed at a ``clk`` skew of 29.6 ps at SS (R28: 44.6 ps).

The macro clock gates
---------------------

``dba_compact_lp``'s gates, placed by the tree step and judged by the
targets script on the routed layout (insertion limit 314 ps, SRAM lead 20
to 70 ps at SS):

.. list-table::
   :header-rows: 1

   * - run
     - step
     - ``clk`` skew SS
     - insertion SS
     - SRAM lead SS
   * - LP1
     - gate hung directly on a tap
     - stopped at the tree: up to 100 ps late at the pins
     -
     -
   * - LP2
     - buffer at the macro, gate beside it
     - 39.7 ps
     - 323.6 ps
     - 66.9 to 132.5 ps
   * - LP4
     - buffer at the tap's driver, never the port's net, lead 40 ps
     - 34.9 ps
     - 256.8 ps
     - 53.5 to 84.4 ps
   * - LP6
     - and evened again on the global routes, lead 28 ps
     - 26.5 ps
     - 256.2 ps
     - 40.3 to 74.1 ps
   * - LP7
     - lead 20 ps
     - 23.8 ps (FF 19.0)
     - 257.9 ps
     - 37.7 to 55.8 ps

In LP2 two macros took the clock port's net as their tap, and the long wire
there made every register 70 ps later. In LP4 the taps were chosen a second
time once the buffers loaded the upper tree, and chose the same taps. From
the placement estimate to the routed layout a register's arrival moved by
-17.4 to +4.0 ps (median -8.3 ps), and the gated macros' by up to -30 ps,
which set the evening on the global routes and the lead of 20 ps.

On LP7 a sign-off run of the power and timing groups alone read:

.. code-block:: text

   figures: power_mw=55.799 period_ns=0.943 setup_slack_ns=0.045963 hold_slack_ns=0.008026

The recovery step had left +47.0 ps by its own timer, so it now keeps
52 ps. A trial of held multiplier operands in the sweep (LP8, RTL that the
equivalence proof could not decide and that was left out) routed at 26.6 ps
of skew and a lead of 27.3 to 65.1 ps.
