R12: closure run from a clean checkout
======================================

Commit ``3894cdf`` was cloned into an empty folder with an empty ``build/``
and built by one ``make signoff handoff THREADS=8 SIGNOFF_ARGS=--record``
(30 minutes: the flow from synthesis to GDS in 5, the whole sign-off in 23).
The sign-off command gave SIGNOFF PASS, and the scan shift simulation, the
four-state reset check and the targets script passed on the final netlist.
The figures went to ``runs/signoff.csv``.

.. image:: r12-final.png
   :width: 640

.. code-block:: text

   PASS  slack        36 of 36 items passed, 556 s
   PASS  drc          3 of 3 items passed, 687 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  clocks       16 of 16 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: pass, 1738 bits checked
   xcheck: XCHECK PASS
   check_targets: pass

``make handoff`` then stopped on its own check of the hand-off SDCs: at 13
AHB read-data outputs the hand-off constraints gave 1 to 3 ps less hold slack
than the check expected. The check took the reconvergence credit of the
layout's worst path to each output, while a constraint that counts from a
number gives the least slack over all paths, each less its own credit. The
check now takes that least value over ten paths a port (commit ``af9f280``),
and it still reports 288 faults when 5 ps are taken off every pass-bus
input. The views of this layout then passed every check.

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R12
   * - die
     - 263.844 x 177.660 um, 46,875 um²
     - 262.872 x 175.230 um, 46,063 um²
   * - setup, func SS
     - +52.4 ps
     - +72.9 ps
   * - hold, func FF
     - +11.8 ps
     - +8.2 ps
   * - setup and hold, shift
     - +5,117 ps, +11.8 ps
     - +5,416 ps, +8.2 ps
   * - port skew, func SS (at most 47.2 ps)
     - 16.8 ps
     - 14.3 ps
   * - clock slew at register pins, TT (at most 60 ps)
     - 41.2 ps
     - 31.9 ps
   * - static drop, worst rail (at most 3%)
     - 1.54%
     - 1.36% (VSS, 8.5 mV)
   * - ``clk`` skew / insertion at SS, project targets
     - 86.4 / 325 ps (derated, tree step)
     - 36.4 / 239.2 ps
   * - ``hclk`` skew / insertion at SS
     - 55.2 / 331 ps (derated, tree step)
     - 3.6 / 214.1 ps
   * - SRAM clock lead at SS (20 to 70 ps)
     - none planned
     - 43.1 to 49.8 ps
   * - placed cells, cell area
     - 84,292, 12,092 um²
     - 70,533, 10,997 um²
   * - SLVT share
     - 12.9%
     - 15.5%
   * - power at SS on the workload
     - 73.2 mW
     - 73.3 mW (53.2 mW in the SRAMs)

At the SRAM pins (``build/dba/sram_timing_final_*.rpt``) the writes keep
over 170 ps of setup at SS and the reads over 200 ps; hold at the macro
inputs is the tightest there at FF, about 14 ps. These rest on the macros'
typical-only views and are estimates.

Placed cells by origin (``scripts/cell_origins.py``):

.. list-table::
   :header-rows: 1

   * - origin
     - R04
     - R12
   * - logic from synthesis (13,382 scan flops among them)
     - 62,334
     - 62,258
   * - clock tree, ``hclk`` root delay, SRAM clock buffers
     - 769, 8, 0
     - 904, 5, 8
   * - hold buffers at macro inputs
     - 1,883
     - 75
   * - other hold buffers (on scan links only)
     - 14,461 (11,805)
     - 2,317 (1,049)
   * - repair buffers
     - 4,640
     - 4,775
   * - port buffers, tie cells
     - 193, 4
     - 187, 4
   * - placed cells
     - 84,292
     - 70,533

Worst setup path, func at SS, the VWAP reciprocal product in the sweep
(``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_sweep.recip_selected[19]$_DFF_P_
   Endpoint: u_sweep.recip_high[66]$_DFF_P_
       0.2173 ^ u_sweep.recip_selected[19]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       1.0295   data arrival time
       1.1329 ^ u_sweep.recip_high[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -0.0280   clock uncertainty
       0.0221   clock reconvergence pessimism
      -0.0246   library setup time
       0.0729   slack (MET)

Worst hold path, func at FF, a scan link between two bid-array cells on
different gated branches (``timing/func/FF/hold.rpt``):

.. code-block:: text

   Startpoint: u_front.g_array[0].u_array.g_cell[7].u_cell.held_price[22]$_DFF_P_
   Endpoint: u_front.g_array[0].u_array.g_cell[6].u_cell.out_price[17]$_DFF_P_
     0.1217 ^ ...g_cell[7].u_cell.held_price[22]$_DFF_P_/CLK
     0.1580 v ...g_cell[6].u_cell.out_price[17]$_DFF_P_/SI
     0.1434 ^ ...g_cell[6].u_cell.out_price[17]$_DFF_P_/CLK
     0.0080   clock uncertainty
    -0.0081   clock reconvergence pessimism
     0.0066   library hold time
     0.0082   slack (MET)

Hold at FF is 8.2 ps against R04's 11.8 ps, by choice: the repair margin is
now the measured loss from repair to sign-off and 4 ps (R07), and on this
tree a round 20 ps took about 7,500 more hold buffers (R06 against R09).
Next to try for hold, if a larger margin is wanted: order the leaves of each
chain by arrival, latest first, so that every link between leaves launches
after it captures. For setup, the reciprocal product would be the path to
split further.
