R03: first routed layout and the first whole sign-off
======================================================

The flow of commit ``5b1b9b7`` took the placed design through the clock
trees, routing, fill and the GDS, and one whole ``signoff run`` judged it
(21 minutes, 8 corners of mode and corner together).

.. image:: r03-final.png
   :width: 640

Result: 23 checks passed and six failed. The lines of the report:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  crossings    6 of 7 items passed
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.sync_first (clk)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.0467 % (at most 3), 38.1 mV at _47924_ (71.253, 86.13)
           fail drop/VSS: 3.7584 % (at most 3), 23.7 mV at _45783_ (20.952, 87.48)
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 1 ... _07351_ and inst:u_syn_mem.g_side[0].u_macro.u_macro at 170.728 44.760 um
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 82.983 ps (at most 60), u_pass.stage2_data[110]$_DFF_P_/CLK; 77 of 13392 pins over
   ERROR record       runs/signoff.csv has no row for dba
   PASS  slack        36 of 36 items passed
   PASS  drc, lvs, equiv, rtl, gatesim, coverage, mutants, bench, design, lock,
         size, placement, macros, grid, power, electrical, parasitics, corners,
         constrained, exceptions, sdc, goals

Causes and fixes:

- ``ahb_htrans[0]`` is unread by design (the slave treats SEQ and NONSEQ
  alike). It is now listed under ``[[allow]]`` with that reason.
- The compute reset's crossing entry was limited to the functional mode. Its
  synchronizer stays out of the chains, so the entry now covers both modes.
  ``--only structure,crossings`` then passed both (commit ``96bae4f``).
- The static drop peaks inside the insertion-array fences, the densest cells
  of the die, fed only over the block's M9 pins. The grid is being redesigned.
- The two stacked 256x64 memories abut: the upper one's ``rd_out[0]`` pin lies
  0.048 um from the lower one's M4 obstruction, against 0.072 um. They need a
  gap of two M4 pitches.
- The 77 clock pins over 60 ps are all in pass-bus stage 2, whose leaf buffers
  sit outside its fence.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func SS / TT / FF
     - +31.3 / +179.1 / +242.3 ps
   * - hold, func SS / TT / FF
     - +16.4 / +11.5 / +5.7 ps
   * - clock latency, skew, port skew
     - 251 ps (hclk, SS), 62.8 ps, 44.5 ps
   * - global-route overflow (die, arrays, pass bus)
     - 0, 0, 0
   * - router markers, DRC markers
     - 1, 0 (43,665 markers in rules that stock blocks break too)
   * - placed cells, cell area, utilization
     - 78,633, 11,604 um2, 48.5%
   * - power at SS on the workload
     - 72.5 mW, of which 53.2 mW in the SRAMs
   * - bench figures
     - 64 cycles a side rebuild, 90 cycles worst latency
   * - coverage, mutants
     - 100% lines, 100% branches; 100% and 95% caught

The scan shift simulation passes on the routed netlist (16 chains, 1,738
bits), and so does the four-state reset check.

Not judged yet: a run with ``--record``; IR and clock slew after the fixes.
