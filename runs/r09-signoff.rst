R09: routed on the 46% outline, whole sign-off
==============================================

The ask array now stands ten rows above the macro row, so that the wires that
leave the macro channels northward turn in rows of their own. With that the
fresh global route had no overflow and detailed routing was clean. The layout
(flow of commit ``545b9b7``) was judged by one whole ``signoff run``, without
``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       15 of 17 items passed
           fail cell_area_um2: 10982, recorded as 12092 (within 242)
           fail setup_slack_ns: 0.078055, recorded as 0.052439 (within 0.0189)
   SIGNOFF FAIL dba (not signed off): 28 passed; failed: record

Every check of the design passed. The record check failed because the
figures moved away from those recorded for R04, in the right direction:
9% less cell area and 26 ps more setup.

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R09
   * - setup, func SS
     - +52.4 ps
     - +78.1 ps
   * - hold, func FF
     - +11.8 ps
     - +7.5 ps
   * - static drop, worst rail
     - 1.54%
     - 1.36% (VSS, 8.6 mV)
   * - clock slew at register pins, TT
     - 41.2 ps
     - 31.3 ps
   * - port skew, func SS (at most 47.2 ps)
     - 16.8 ps
     - 20.7 ps
   * - placed cells, cell area
     - 84,292, 12,092 um²
     - 70,801, 10,982 um²
   * - hold buffers at macro inputs / elsewhere / on scan links only
     - 1,883 / 14,461 / 11,805
     - 66 / 2,292 / 1,046
   * - power at SS on the workload
     - 73.2 mW
     - 73.4 mW

Hold at FF is 7.5 ps against R04's 11.8 ps. R04's margin came from a round
20 ps of repair margin, and the margin is now the measured loss from repair
to sign-off and 4 ps (R07). The 8 ps hold uncertainty of the specification
is in every check on top.

Worst setup path, func at SS (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: u_sweep.recip_selected[19]$_DFF_P_
   Endpoint: u_sweep.recip_high[58]$_DFF_P_
       0.2342 ^ u_sweep.recip_selected[19]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
       1.0432   data arrival time
       1.1451 ^ u_sweep.recip_high[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -0.0280   clock uncertainty
       0.0289   clock reconvergence pessimism
      -0.0247   library setup time
       0.0781   slack (MET)

Worst hold path, func at FF (``timing/func/FF/hold.rpt``), a scan link
between two array cells on different gated branches, 27 ps apart:

.. code-block:: text

   Startpoint: u_front.g_array[1].u_array.g_cell[6].u_cell.g_entry[1].entry_size[23]$_DFF_P_
   Endpoint: u_front.g_array[1].u_array.g_cell[4].u_cell.g_entry[0].entry_size[3]$_DFF_P_
     0.1358 ^ ...g_cell[6].u_cell.g_entry[1].entry_size[23]$_DFF_P_/CLK
     0.1721 v ...g_cell[4].u_cell.g_entry[0].entry_size[3]$_DFF_P_/SI
     0.1627 ^ ...g_cell[4].u_cell.g_entry[0].entry_size[3]$_DFF_P_/CLK
     0.0080   clock uncertainty
    -0.0128   clock reconvergence pessimism
     0.0066   library hold time
     0.0075   slack (MET)

Next to try for hold: order the leaves of each chain by arrival, latest
first, so that every link between leaves launches after it captures.

``make targets`` passed every target but one: ``clk`` skew at SS was 41.2 ps
(211.2 to 252.4 ps) against 40 ps. The earliest registers were the cross
unit's, whose branches came out up to 22 ps earlier than the tree step had
priced them, while the arrays' came out as priced; R10 and R11 follow that.
