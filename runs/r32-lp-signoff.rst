R32: dba_compact_lp signed off with the record
==============================================

The low-power revision was built from synthesis to GDS in the working copy at
commit ``dbe851e`` (the recovery step's margin of ``77c8b5a``, the scripts of
``7c1fbc7``), 8 threads, and judged by a whole ``make CONFIG=dba_compact_lp
signoff-config SIGNOFF_ARGS=--record``. Its final DEF has sha256
``3a80bbcbde92``. The figures went to ``runs/signoff.csv``. The macro gate
check then failed on the final netlist, where repair had put a buffer between
one ladder's ``ce_in`` and its gate's enable; the check now follows buffers
and inverter pairs (``d4c29b5``) and passes, and it was seen to fail on a
copy with one gate's enable moved to the next macro's select.

.. code-block:: text

   SIGNOFF PASS dba_compact_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=55.821 period_ns=0.943 setup_slack_ns=0.050811 hold_slack_ns=0.008026 ...
            clock_slew_ps=34.997 ir_drop_pct=1.129 mutants_percent=96.67 control_mutants_percent=100
   scan_shift: pass, 2067 bits checked (16 chains of 842 to 877 flops)
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided
   check_targets: pass
   check_macro_gates: PASS, 8 macros each clocked by their own gate
   the same 762 spare and tie cells by name and kind as build/dba_eco1/final/dba.def

The whole judge peaked at 25.2 GB (sign-off at its default of every core,
``scripts/peak_memory.py``).

Targets
-------

.. code-block:: text

   utilization        55.0 %                       limit 54 to 56 %         PASS
   aspect_ratio       1.250                        limit 1.25 within 1%     PASS
   die                220.050 x 176.040 um         limit 220.050 x 176.040 um PASS
   slvt_share         2.4 % (1756 of 73786)        limit <= 32 %            PASS
   clk_skew_ss        23.8 ps (234.1 to 257.9)     limit <= 40 ps           PASS
   clk_insertion_ss   257.9 ps                     limit <= 314 ps          PASS
   sram_clock_ss      37.7 to 55.8 ps ahead        limit 20 to 70 ps ahead  PASS
   hclk_skew_ss       7.6 ps (213.2 to 220.8)      limit <= 40 ps           PASS
   hclk_insertion_ss  220.8 ps                     limit <= 314 ps          PASS
   clk_skew_ff        19.0 ps (147.2 to 166.2)     limit <= 40 ps           PASS
   hclk_skew_ff       6.1 ps (125.0 to 131.1)      limit <= 40 ps           PASS
   overflow_arrays    0                            limit 0                  PASS
   overflow_pass_bus  0                            limit 0                  PASS

Our clock report read the placed ``clk`` tree, after the tree step's
repair, at 232.0 to 251.8 ps, 19.8 ps wide (``dba_compact``: 43.2 ps), and the
routed one at 23.8 ps. The evening made 67 threshold swaps of tree buffers
after the tree and 313 on the global routes, and added no cell.

.. list-table:: Sign-off of dba_compact_lp against dba_compact (R28)
   :header-rows: 1

   * - figure
     - ``dba_compact``
     - ``dba_compact_lp``
   * - setup at SS / TT / FF
     - +86.2 / +197.9 / +247.4 ps
     - +50.8 / +185.8 / +244.0 ps
   * - hold at FF / SS / TT
     - +8.4 / +22.1 / +14.4 ps
     - +8.0 / +17.3 / +11.5 ps
   * - clock slew at register pins (TT)
     - 30.8 ps
     - 35.0 ps
   * - static drop, worse rail
     - 1.35% (8.5 mV)
     - 1.13% (7.1 mV)
   * - placed cells, SLVT share
     - 72,768, 14.9%
     - 73,786, 2.4%
   * - power on the workload at SS
     - 74.029 mW
     - 55.821 mW

Power
-----

.. code-block:: text

   Power by unit in mW, dba_compact_lp at sign-off
                 macro     macro     macro     macro               clock
   unit          fixed     clock     other   leakage registers      tree     logic   leakage     total
   bid           0.000     0.000     0.000     0.000     1.065     1.084     0.807     0.158     3.115
   ask           0.000     0.000     0.000     0.000     1.070     0.767     0.805     0.154     2.796
   stage1        0.000     0.000     0.000     0.000     0.476     0.184     1.063     0.014     1.737
   stage2        0.000     0.000     0.000     0.000     0.475     0.156     1.826     0.013     2.470
   sweep         0.000     0.000     0.000     0.000     0.744     0.291     1.924     0.178     3.137
   cross         5.000     1.551     0.016     0.258     1.203     0.527     1.105     0.159     9.818
   publish       0.000     0.000     0.000     0.000     0.425     0.287     0.273     0.034     1.019
   control       0.000     0.000     0.000     0.000     0.157     0.086     0.004     0.067     0.314
   front        24.000     4.795     0.170     0.773     0.464     0.356     0.699     0.052    31.309
   spare         0.000     0.000     0.000     0.000     0.071     0.025     0.000     0.008     0.105
   total        29.000     6.346     0.186     1.031     6.149     3.764     8.506     0.838    55.821
   

Against R30, the macros' clock pins fell from 22.8 to 6.3 mW, the cells'
leakage from 1.33 to 0.84 mW (the recovery step and the threshold swaps of
the tree), the logic's switching from 9.4 to 8.5 mW and the clock trees from
3.9 to 3.8 mW, with the eight gates and their buffers in them. In all the
revision draws 18.2 mW (24.6%) less, against a goal of 7.4 mW. Each macro's
clock now runs in exactly its selected cycles:

.. code-block:: text

   macro                                           unit    clock   selected  running  clock mW  gate saves
   u_book_mem.g_side[0].u_macro.u_macro            front   clk        0.322   0.3214     0.917       0.622
   u_book_mem.g_side[1].u_macro.u_macro            front   clk        0.320   0.3197     0.912       0.620
   u_front.u_ladder_mem.g_macro[0].u_sram.u_macro  front   clk        0.262   0.2616     0.746       0.551
   u_front.u_ladder_mem.g_macro[1].u_sram.u_macro  front   clk        0.259   0.2588     0.738       0.547
   u_front.u_ladder_mem.g_macro[2].u_sram.u_macro  front   clk        0.260   0.2599     0.741       0.548
   u_front.u_ladder_mem.g_macro[3].u_sram.u_macro  front   clk        0.260   0.2596     0.741       0.548
   u_syn_mem.g_side[0].u_macro.u_macro             cross   clk        0.274   0.2732     0.779       0.566
   u_syn_mem.g_side[1].u_macro.u_macro             cross   clk        0.271   0.2705     0.772       0.563
   total                                                                                 6.346       4.565

.. code-block:: text

   clock   level  gates  buffers  inverters       mW
   clk         1      0        1          0    0.016
   clk         2      0        1          0    0.030
   clk         3      1        8          0    0.088
   clk         4      2       25          0    0.288
   clk         5     20       64          0    0.672
   clk         6     99       99          0    0.837
   clk         7     15      573          0    1.533
   clk         8      0       84          0    0.265
   clk       all    137      855          0    3.728

The recovery step moved 7,693 cells from SLVT to LVT in 73 s and sent 58
back in its final check:

.. code-block:: text

   recover: swapped 7693 cells, leakage 2.1281 -> 1.8170 mW, setup SS 68.03 -> 52.00 ps, hold FF 8.31 -> 8.31 ps

(its own power report, with the timer's default activity, not the workload).

Where the units ended up
------------------------

``make unit-rooms`` on the final DEF (a cell counts in a room when its centre
lies in one of the unit's boxes):

.. code-block:: text

                                           own room     other rooms      largest other       no room
   unit      fenced   cells       um2 cells%  area%   cells%  area%        room cells% cells%  area%
   bid          yes   12612    2144.2   96.0   97.0      0.6    0.4     control    0.3    3.4    2.6
   ask          yes   12472    2124.7   96.6   97.5      1.5    1.1       front    1.4    1.8    1.3
   stage1       yes    1117     162.7   27.4   65.8     38.4   14.4       front   38.4   34.2   19.8
   stage2       yes    1773     204.1   33.2   59.6     52.9   33.9       cross   31.9   13.9    6.5
   sweep         no   14659    2134.9   76.5   76.9     21.1   19.9       cross   17.7    2.5    3.2
   cross         no   17741    2387.5   26.1   24.3     16.4   16.1       sweep   10.3   57.5   59.6
   publish       no    2901     382.0    3.1    1.7     83.0   84.6       sweep   65.4   13.9   13.7
   control       no    4343     810.9   64.4   59.3     35.3   40.6       sweep   33.8    0.3    0.2
   front         no    5371     812.3   39.7   37.8      5.2    3.4       sweep    5.2   55.2   58.8
   

.. code-block:: text

                                extent                     5-95%                             room
   unit          x1    y1     x2    y2     x1    y1     x2    y2  held%     x1    y1     x2    y2  boxes
   bid          4.2 103.7  133.3 173.3   27.3 141.1  110.7 171.0   80.9    6.7 140.1  121.3 173.3      1
   ask          5.8  95.0  127.4 139.9   26.1 105.7  109.5 136.2   80.9    6.7 104.2  121.3 138.0      1
   stage1       2.8   4.9  109.3 173.3   20.7  18.5  106.3  98.7   81.0   96.6  88.0  110.6 102.1      1
   stage2      95.7   4.6  216.7 102.6  108.5   9.0  216.5  96.8   86.0  189.7   4.9  204.1  19.4      1
   sweep       33.0  48.6  195.3 159.0  107.9  98.1  187.3 145.9   81.4  116.6  88.0  177.7 156.9      2
   cross        5.8   2.7  215.1 173.3  122.3   9.9  206.4 153.8   80.4  177.7   2.7  217.3 156.9      5
   publish     32.1  45.1  216.9 170.4   73.7  92.2  208.7 141.6   83.5  201.6 112.3  217.3 143.9      1
   control      3.8  95.8  209.9 173.3  133.8 145.7  176.3 171.3   82.8  121.3 156.9  217.3 173.3      1
   front        2.8   2.7  177.1 173.1    3.5  23.4  119.5 139.5   83.4    2.7  88.0   94.6 173.3      2

Only the arrays and the stages are fenced. The cross unit stands on both
sides of the synthetic column: 57.5% of its cells lie in no unit's room,
most in the channel between the book macros and along the east strip, and
the publisher sits almost wholly in the sweep's room. Of the stages' cells
outside their fences, the port and repair buffers make up the most; every
member of the fence groups lies inside its fence.

Hand-off
--------

``make CONFIG=dba_compact_lp handoff-config`` wrote GDS, LEF, netlist, SPEF,
Liberty at SS and FF, the SDCs of both modes at both corners, pin order and
figures, after rebuilding ``dba_compact``'s views, which it compares with.
The pin order file equals ``dba_compact``'s and the LEF equals it in size,
pins and layers (``scripts/check_abstract.py --same-as``, seen to fail on a
copy with one pin moved by 8 nm). The first models were 1.0 to 1.1 ps
optimistic at four scan inputs:

.. code-block:: text

   handoff_timing: FAIL model SS: scan_in[11] hold -8.8 ps against -7.8 ps flat, optimistic by 1.0 ps
   handoff_timing: FAIL model SS: scan_in[12] hold 59.0 ps against 60.0 ps flat, optimistic by 1.0 ps
   handoff_timing: FAIL model SS: scan_in[15] hold 114.7 ps against 115.8 ps flat, optimistic by 1.1 ps
   handoff_timing: FAIL model FF: scan_in[15] hold 77.6 ps against 78.7 ps flat, optimistic by 1.1 ps

A hold constraint of the model is a table over the input and clock slews,
and the chip's slews fall between its points. The revision's models now
carry 1 ps of margin on every hold constraint (``effbf58``):

.. code-block:: text

   check_abstract: size, 961 pins and layers compared with build/dba_compact/handoff/dba.lef
   check_abstract: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.2 ps (scan_out[0] clock-to-output max), most pessimistic 1.2 ps (upd_data[62] hold)
   handoff_timing: model FF: 1908 port checks, most optimistic 0.2 ps (upd_valid setup), most pessimistic 1.3 ps (scan_in[11] setup)
   handoff_timing: pass

The revision's layout was built a second time in the working copy after the
tree and route steps took ``flow/clock_even.tcl`` as an input: both steps
reran and the final DEF came out the same (``3a80bbcbde92``).

What was not done
-----------------

- The operands of the sweep's multipliers were not held: the equivalence
  checker could not decide any version that saves power (each product
  register loads in every cycle of its gated clock, so a hold that is
  transparent there saves nothing), and the cross unit's operands change
  only on merge steps whose products are read. The revision has the macro
  gates and the recovery step.
- One mutant of the general draw survived (29 of 30): ``walk_grant`` stuck
  at 1 in the book memory, which adds macro reads that nothing uses and so
  changes power alone. The locked bench cannot see it; the sign-off's power
  figure would.
- The DRC deck read a sample of the die's windows, as in R28.
