R21: ECO 1 on both grades, signed off with the record
=====================================================

Both ECO configurations were built from R20's start databases in the
working copy at 8 threads (``make CONFIG=dba_1200_eco1 frozen`` and
``make CONFIG=dba_eco1 frozen``, about 3 minutes each), and judged by a
whole ``make signoff-config SIGNOFF_ARGS=--record`` each, one after the
other (30 and 26 minutes). Both gave SIGNOFF PASS and wrote their figures to
``runs/signoff.csv``; the scan shift, four-state, equivalence and targets
scripts passed on both final layouts. The layouts are those of commit
``a57f3f7``'s ECO step with the bench of ``b8ea2a6``.

.. code-block:: text

   SIGNOFF PASS dba_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: pass, 1932 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided
   check_targets: pass

   SIGNOFF PASS dba_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: pass, 1932 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided
   check_targets: pass

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree against the start's DEF, with the removed cells and added flops
of each ``signoff/CONFIG_frozen.toml`` excepted (7 of 7 items in both), and
equiv proved the final netlist against the patched synthesis.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dba_eco1``
     - ``dba_1200_eco1``
   * - endpoints changed
     - 58: 46 new registers, ``ahb_hrdata`` 0, 1, 8 to 15, two ``level_valid``
     - the same
   * - cells added (goal: at most twice the estimate)
     - 259: 46 registers, 160 copied gates, 53 from repair (at most 412)
     - 274: 46 registers, 163 copied gates, 65 from repair (at most 418)
   * - start cells removed
     - 90 (the old cones)
     - 82
   * - start cells resized
     - 0
     - 6, to SLVT on the level-valid paths
   * - start cells moved
     - 0
     - 0
   * - nets rerouted (goal: at most twice the estimate)
     - 1,019 (at most 1,194)
     - 943 (at most 1,202)
   * - placed cells, SLVT share
     - 70,776, 18.7%
     - 72,206, 25.6%

Nets rerouted counts every net whose wires differ from the start's, so it
includes the neighbours that the detailed router moved to make way; the
ECO step itself routed 610 and 644 nets again.

Timing, clocks, power
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dba`` (start)
     - ``dba_eco1``
     - ``dba_1200`` (start)
     - ``dba_1200_eco1``
   * - setup, func SS
     - +88.7 ps
     - +88.7 ps
     - +51.8 ps
     - +51.2 ps
   * - hold, func FF / SS
     - +6.6 / +25.5 ps
     - +6.6 / +30.5 ps
     - +7.8 / +28.7 ps
     - +7.9 / +29.1 ps
   * - ``clk`` skew SS / FF, insertion SS
     - 37.7 / 27.8, 252.2 ps
     - 38.0 / 27.9, 252.5 ps
     - 29.1 / 22.2, 231.9 ps
     - 29.1 / 22.3, 231.9 ps
   * - ``hclk`` skew SS / FF
     - 3.7 / 3.5 ps
     - 4.4 / 3.6 ps
     - 3.8 / 5.5 ps
     - 3.5 / 5.3 ps
   * - SRAM clock lead at SS
     - 34.2 to 54.5 ps
     - 34.2 to 54.6 ps
     - 29.6 to 40.8 ps
     - 29.4 to 40.9 ps
   * - clock slew at register pins, TT
     - 30.3 ps
     - 39.1 ps
     - 30.2 ps
     - 31.4 ps
   * - static drop, worse rail
     - 1.35%
     - 1.36%
     - 1.47%
     - 1.46%
   * - power on the workload, SS (estimate)
     - 73.9 mW
     - 73.5 mW
     - 80.5 mW
     - 80.0 mW

In ``dba_eco1`` the slowest clock slew, 39.1 ps against 60 ps, is at an
insertion cell's register on the leaf that took two of the array masks:
the legalizer found no free site near that leaf's registers and moved the
masks up to 40 um from them, which lengthened the leaf.

New registers' clock arrivals against the start's spread of register
arrivals (``make targets`` files, SS):

.. code-block:: text

   dba       clk:  start 214.5 to 252.2, ECO 214.5 to 252.5, 30 new at 221.1 to 250.7 ps
   dba       hclk: start 212.6 to 216.3, ECO 213.1 to 217.5, 16 new at 214.8 to 217.0 ps
   dba_1200  clk:  start 202.8 to 231.9, ECO 202.8 to 231.9, 30 new at 210.0 to 228.7 ps
   dba_1200  hclk: start 204.3 to 208.2, ECO 204.8 to 208.3, 16 new at 205.8 to 207.5 ps

In ``dba`` the ``hclk`` tree as a whole arrives about 0.5 ps later with its
16 new sinks, and its latest new register is 0.7 ps past the start's latest
``hclk`` register (0.4 ps at FF), inside the ECO layout's own spread.

Worst path of each class
------------------------

From sign-off's timing table at SS, by ``scripts/path_classes.py``; the
start's from ``signoff run --only slack`` on the start layouts (R20) in the
same working copy. Start figures in the table above are R19's, whose
layouts R20 equals.

``dba_1200``:

.. code-block:: text

   class                                          ends  worst ps   ends  worst ps
                                                           start              ECO
   crossings                                       495     234.7    503     234.3
   pub_ready to the publish registers              316      51.8    316      51.2
   update port paths                               133      68.2    133      68.0
   publish outputs                                 129     127.5    129     128.0
   pass bus                                       1450      73.6   1450      72.6
   AHB and fabric ports                            535     605.1    543     551.3
   scan and reset ports                             32     235.7     32     234.5
   macro reads                                      48      92.2     48      90.2
   macro writes                                    968     156.4    968     156.9
   insertion cell neighbor link                  11704      72.0  11695      71.2
   array feed (ladder to first cell)               603     113.6    612     108.5
   sweep products and dividers                    3817      66.0   3817      66.0
   cross products and dividers                    3674      68.6   3674      68.6
   publish registers                               433      99.6    433      99.6
   front end (ingress, ladders, scheduler)        2063     159.7   2107      55.4
   configuration and counters                     2449      79.5   2489      78.8
   other                                            23     227.5     23     216.6

``dba``:

.. code-block:: text

   class                                          ends  worst ps   ends  worst ps
                                                           start              ECO
   crossings                                       495     187.3    503     189.8
   pub_ready to the publish registers              316     113.1    316     115.7
   update port paths                               133     174.2    133     177.1
   publish outputs                                 129     201.0    129     198.4
   pass bus                                       1448     143.7   1448     145.9
   AHB and fabric ports                            535     629.1    543     397.2
   scan and reset ports                             32     308.1     32     310.6
   macro reads                                      18     411.5     18     411.3
   macro writes                                    965     254.1    965     254.1
   insertion cell neighbor link                  11689     133.8  11681     127.3
   array feed (ladder to first cell)               619     191.8    627     191.7
   sweep products and dividers                    3818      96.3   3818      96.3
   cross products and dividers                    3703      88.7   3703      88.7
   publish registers                               434     156.7    434     156.4
   front end (ingress, ladders, scheduler)        2066     162.7   2110     138.1
   configuration and counters                     2449     153.3   2489     153.6
   other                                            23     340.5     23     316.2

The front end's worst path fell from +159.7 to +55.4 ps in the grade: the
synchronized compute reset to the array masks, whose registers stand on
array-cell leaves; it meets with room. The AHB class's worst path is the
read mux to ``ahb_hrdata[0]``, whose cone the ECO copied.

Pictures
--------

.. image:: r21-eco-final-1200.png

.. image:: r21-eco-final.png

Red marks the cells that the ECO added, blue the places of the start cells
that it removed.
