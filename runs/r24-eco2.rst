R24: ECO 2 in metal only on both ECO 1 revisions
================================================

Both ECO 2 revisions were built in the working copy at 8 threads from R23's
ECO 1 layouts. The first layouts (commit ``e223cfd``'s step and before) were
judged by a whole ``make signoff-config SIGNOFF_ARGS=--record`` each, side by
side: SIGNOFF FAIL in both, 28 checks passed and ``electrical`` failed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 21 pins over; worst spare_sweep_4_nand1/A 0.3492 ns (at most 0.32)   (dba_eco2)
         fail slew/func/SS: 25 pins over; worst spare_csr_8_nand2/A 0.392 ns (at most 0.32)      (dba_1200_eco2)
   SIGNOFF FAIL dba_eco2 (not signed off): 28 passed; failed: electrical
   SIGNOFF FAIL dba_1200_eco2 (not signed off): 28 passed; failed: electrical

Every other check passed on those layouts, among them frozen (ports, pins,
pin order, outline, base layers and clock tree against the ECO 1 revision's
DEF with nothing excepted), equiv, rtl, bench, coverage, mutants, goals, and
the project's scan shift and four-state checks. Their figures were not
committed.

Causes and fixes
----------------

- The violating pins lay on ``eco2_net_17``: synthesis onto the spare kinds
  put a select of the read word on one inverter with 23 loads (401 ps at SS
  on the step's own extraction). Commit ``9c6714e``: a new net with more
  than eight loads goes behind free spare BUFx4f buffers, up to eight loads
  each; five buffers in each grade.
- The replaced cells' inputs had all gone to the nearest group's tie-low.
  Commit ``e223cfd``: each input takes the nearest tie cell, low or high,
  with fewer than four of them.
- The step now checks slew, load and fanout at SS and FF on extracted wires
  and stops on a violation; it found none on the layouts of ``9c6714e``
  (DEF sha256 ``74b3481db57e``, ``dba_eco2``, and ``1e6745a77372``,
  ``dba_1200_eco2``).

Those layouts were judged by a whole ``make signoff-config
SIGNOFF_ARGS=--record`` each, side by side:

.. code-block:: text

   SIGNOFF PASS dba_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: pass, 2078 bits checked
   xcheck: XCHECK PASS
   check_targets: 1 failures
     outline  FAIL  floorplan DEF build/dba_1200_eco1/floorplan.def is missing
     (every clock, SLVT and overflow target PASS: clk skew 29.2 / 22.4 ps,
      hclk 8.8 / 8.4 ps, insertion 232.1 ps, SRAM lead 29.5 to 41.1 ps)

   dba_eco2: the sign-off process was killed for want of memory (two judges
   side by side); scan shift (2052 bits) and four-state passed; not judged.

``dba_1200_eco2``'s figures are in ``runs/signoff.csv``: setup +23.4 ps,
hold FF +6.7 ps, clock slew 39.7 ps, 0 cells added, removed, resized or
moved, 281 nets rerouted (at most 558). The targets script looked for the
floorplan in the ECO 1 revision's folder, which has none; the Makefile now
names the grade's (``build/dba_1200/``), and the script has not been run
again. The flow's own equivalence proof of the final netlist against the
twice-patched RTL (``make equivalence-final``) failed: INCONCLUSIVE (exit 2),
0 of 1436 outputs and SRAM pins proven, "no relation between the registers
was found", with the read-data outputs differing where registers are paired
by name. The new ``bus_error`` register is the spare flop
``spare_csr_11_flop1``, whose name the RTL does not have; sign-off's equiv
and rtl checks, which pass, match it, and this proof does not. It stays a
listed miss until the proof is given the pairing.

Earlier findings on the way, each caught by a check: the finder on random
patterns alone twice left ``data_bad`` on a start net that differs from its
new function only at a few addresses (sign-off's ``rtl``); with the
spare-kind netlist as ``files.synth``, sign-off's ``equiv`` left 780 divider
registers undecided.

The step on the layouts of ``9c6714e``
------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - ``dba_eco2``
     - ``dba_1200_eco2``
   * - gates mapped onto spares, and the register
     - 112, ``bus_error`` on ``spare_csr_6_flop1`` (``clknet_leaf_4_hclk``)
     - 116, on ``spare_csr_11_flop1`` (``clknet_leaf_4_hclk``)
   * - spare buffers for fanout
     - 5
     - 5
   * - replaced cells left in place, inputs tied, outputs open
     - 26
     - 25
   * - changed endpoints on the step's extraction, setup SS / hold FF
     - +238.7 ps / +11.1 ps
     - +270.6 ps / +7.6 ps
   * - cells added, removed, resized, moved
     - 0
     - 0

Spares used and the stock left (``scripts/spare_stock.py``, A/B: A free of
B placed):

.. code-block:: text

   dba_1200_eco2
   region       flop     nand      nor      inv      aoi      oai      xor      buf   cells  used
   array          10       10       10       10        5       10        5        5      65     0
   cross          14       14       14       14        7       14        7        7      91     0
   csr         13/14    55/98    33/56    45/84     8/14    23/28       14     9/14     322   122
   ctrl           12       12       12       12        6       12        6        6      78     0
   front          20       20       20       20       10       20       10       10     130     0
   sweep           8        8        8        8        4        8        4        4      52     0
   all         77/78  119/162   97/120  109/148    40/46    87/92       46    41/46     738   122
   spare cells 738, tie cells 92, used 122; A/B reads A free of B placed

   dba_eco2
   region       flop     nand      nor      inv      aoi      oai      xor      buf   cells  used
   array          12       12       12       12        6       12        6        6      78     0
   cross          14       14       14       14        7       14        7        7      91     0
   csr         11/12    41/72    32/60    49/84     7/12    16/24       12     8/12     288   112
   ctrl           10       10       10       10        5       10        5        5      65     0
   front          16       16       16       16        8       16        8        8     104     0
   sweep           8      6/8      7/8      6/8        4        8        4      3/4      52     6
   all         71/72   99/132   91/120  107/144    37/42    76/84       42    37/42     678   118
   spare cells 678, tie cells 84, used 118; A/B reads A free of B placed

Pictures
--------

Spares taken into use in magenta (``scripts/eco_picture.py``).

.. image:: r24-eco2-1200.png

.. image:: r24-eco2.png
