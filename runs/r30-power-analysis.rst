R30: dba_compact's power by unit and kind, before the low-power revision
========================================================================

Before any change for ``dba_compact_lp`` we took ``dba_compact``'s sign-off
power report of its final layout (R28, the release 1.4 layout, final DEF
``9f816d3b6734``) apart with ``make CONFIG=dba_compact power-table``
(``scripts/power_table.py``, commit ``a965599``). The sign-off runs the
workload on the final netlist at SS with extracted parasitics and gives
74.029 mW. The script groups every instance of ``power/instances.tsv`` by
unit (``scripts/cell_origins.py``: the hierarchy for named cells, the nearest
registers for the flat logic and the tree and repair buffers) and by kind,
and adds the fixed figure that the limits give each macro. Its totals are
held to the report's ``power_mw``, ``macro_power_mw``, ``clock_power_mw``
and ``sequential_power_mw``, and all four agree.

.. code-block:: text

   Power by unit in mW, dba_compact at sign-off
                 macro     macro     macro     macro               clock
   unit          fixed     clock     other   leakage registers      tree     logic   leakage     total
   bid           0.000     0.000     0.000     0.000     1.061     1.094     0.824     0.228     3.207
   ask           0.000     0.000     0.000     0.000     1.067     0.915     0.854     0.216     3.053
   stage1        0.000     0.000     0.000     0.000     0.475     0.166     1.125     0.014     1.781
   stage2        0.000     0.000     0.000     0.000     0.476     0.185     2.137     0.015     2.813
   sweep         0.000     0.000     0.000     0.000     0.759     0.288     2.151     0.358     3.557
   cross         5.000     5.699     0.019     0.258     1.212     0.501     1.154     0.264    14.107
   publish       0.000     0.000     0.000     0.000     0.425     0.247     0.307     0.082     1.062
   control       0.000     0.000     0.000     0.000     0.157     0.117     0.004     0.076     0.355
   front        24.000    17.097     0.332     0.773     0.475     0.363     0.865     0.069    43.975
   spare         0.000     0.000     0.000     0.000     0.071     0.041     0.001     0.009     0.121
   total        29.000    22.797     0.351     1.031     6.178     3.918     9.422     1.333    74.029
   

The macros take 53.2 mW. 29.0 mW of it is the fixed figure of the limits, and
22.8 mW the eight clock pins: the view charges 1.345 pJ on each edge of
``clk``, 2.85 mW a macro at 1.06 GHz, in every cycle. The logic's own
switching is 9.4 mW, of which the pass bus stages take 3.3 mW (their 576
registers and port buffers move with the raw feed in every cycle, which the
function needs) and the sweep 2.2 mW.

Each macro's ``ce_in`` is high in 26% to 32% of the workload's cycles, far
below the 60% and 50% that the plan had assumed, so a gate on ``ce_in``
would stop the clock in about 72% of the cycles:

.. code-block:: text

   macro                                           unit    clock   selected  running  clock mW  gate saves
   u_book_mem.g_side[0].u_macro.u_macro            front   clk        0.322   0.9989     2.850       1.933
   u_book_mem.g_side[1].u_macro.u_macro            front   clk        0.320   0.9989     2.850       1.938
   u_front.u_ladder_mem.g_macro[0].u_sram.u_macro  front   clk        0.262   0.9989     2.850       2.103
   u_front.u_ladder_mem.g_macro[1].u_sram.u_macro  front   clk        0.259   0.9989     2.850       2.111
   u_front.u_ladder_mem.g_macro[2].u_sram.u_macro  front   clk        0.260   0.9989     2.850       2.108
   u_front.u_ladder_mem.g_macro[3].u_sram.u_macro  front   clk        0.260   0.9989     2.850       2.109
   u_syn_mem.g_side[0].u_macro.u_macro             cross   clk        0.274   0.9989     2.850       2.070
   u_syn_mem.g_side[1].u_macro.u_macro             cross   clk        0.271   0.9989     2.850       2.078
   total                                                                                22.797      16.450

The gates would save 16.45 mW, less what the gates themselves draw, from a
goal that needs 7.4 mW (74.0 mW to 66.6 mW). The clock trees take 3.9 mW, most
of it at the leaves:

.. code-block:: text

   clock   level  gates  buffers  inverters       mW
   clk         1      0        1          0    0.020
   clk         2      0        3          0    0.055
   clk         3      2       11          0    0.192
   clk         4      8       85          0    0.761
   clk         5     85       56          0    0.555
   clk         6     34      548          0    2.146
   clk         7      0      314          0    0.146
   clk       all    129     1018          0    3.873

What was not done: the split of a register's internal power between its clock
and data pins is not in the report, so the registers column holds both. The
buffers high in the tree go to the unit with the most registers below them
(0.27 mW at levels 1 to 3), so the tree's split by unit is approximate.
