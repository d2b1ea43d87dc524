R07: hold margins from the measured estimates
=============================================

The hold margins were set from how far the flow's hold estimate at FF lay
from the sign-off's. From the route step's repair to sign-off the worst hold
fell by 8.2 ps in R04 (20 to 11.8 ps) and by 7.5 ps in R06 (20 to 12.5 ps),
so the route step now repairs to 12 ps. The tree step's placement estimate
read the worst hold 32 ps better than the global routes did, so a margin
there bought nothing, and it repairs only what already misses.

.. list-table::
   :header-rows: 1

   * - hold buffers inserted
     - R06 (15 / 20 ps)
     - R07 (0 / 12 ps)
   * - tree step
     - 1,934
     - 850
   * - route step
     - 8,103
     - 1,985

The fresh global route before detailed routing then left two gcells one
track over, both just above the macro row, so the run stopped there as the
flow requires:

.. code-block:: text

   area          overflow  gcells
   die                  2       2
   ask_array            1       1
   over by 1: (136.80 86.64) (137.37 87.21) um
   over by 1: (68.40 88.35) (68.97 88.92) um
   route_overflow.py: 2 tracks of overflow, 1 of them over the arrays and the pass bus

The die's M2 was at 13.7% use, so this is local: wires leaving the macro
channels northward meet the bottom rows of the ask array. A second run with
100 rounds of congestion removal in place of 50 left the same two gcells, and
that setting was not kept.
