R15: release 1.0.1, signed off at the release bars from a clean checkout
========================================================================

Commit ``e2bedf0`` was cloned into an empty folder with an empty
``build/``, and ``make signoff handoff THREADS=8`` ran on it with
``SIGNOFF_ARGS=--release``. The first attempt also gave ``--record``, which
the sign-off refuses at a release ("CI and releases compare figures with the
record; write it in a run of your own"), so the sign-off command ran a
second time on the same build; the layout, the scripts after it and the
hand-off were not rebuilt. The record check held the figures to
``runs/signoff.csv`` as R12 wrote it. The final DEF (sha256
``aff0e99270fb``) equals the kept variant of R14.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  slack        36 of 36 items passed, 744 s
   PASS  drc          3 of 3 items passed, 855 s
   PASS  ir           2 of 2 items passed, 1096 s
   PASS  sdc          21 of 21 items passed, 1468 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_shift: pass, 1738 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided, 0 different, 1832 of 1832 compare points compared, 19.2 s
   check_targets: pass
   check_abstract: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.3 ps (pass_in_data[246] hold), most pessimistic 1.2 ps (ahb_hrdata[11] clock-to-output max), 0 resting on an SRAM
   handoff_timing: model FF: 1908 port checks, most optimistic 0.3 ps (pass_in_data[246] hold), most pessimistic 4.1 ps (ahb_hrdata[23] clock-to-output min), 0 resting on an SRAM
   handoff_timing: pass

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R12)
     - 1.0.1 (R15)
   * - setup, func SS
     - +72.9 ps
     - +76.9 ps
   * - hold, func FF / SS
     - +8.2 / +20.8 ps
     - +9.6 / +22.2 ps
   * - ``clk`` skew SS / FF, insertion SS
     - 36.4 / 26.8 ps, 239.2 ps
     - 37.7 / 27.7 ps, 240.2 ps
   * - SRAM clock lead at SS
     - 43.1 to 49.8 ps
     - 41.3 to 56.8 ps
   * - port registers from the mean
     - 14.3 ps
     - 21.7 ps (window 47.2 ps)
   * - static drop, worse rail
     - 1.36%
     - 1.35%
   * - clock slew at register pins (TT)
     - 31.9 ps
     - 32.1 ps
   * - placed cells, SLVT share
     - 70,533, 15.5%
     - 70,574, 15.1%
   * - power on the workload at SS (estimate)
     - 73.3 mW
     - 73.6 mW
   * - model optimism, most
     - 10.0 ps
     - 0.3 ps
   * - sign-off equivalence, registers proved
     - all but 878 compare points
     - 13,392 of 13,392
   * - control mutants caught, default draw
     - 19 of 20
     - 20 of 20

Cells by unit
-------------

``make picture-final`` (``runs/r15-final.png``) gives every placed cell a
unit. Of the 33,236 cells with flat synthesis names, 32,698 took the unit of
the registers they drive and 538 that of the registers that drive them.

.. code-block:: text

   unit or kind      cells      %    area um2      %
   bid array        10,918   15.5     1,984.6   18.1
   ask array        10,866   15.4     1,982.1   18.0
   front end         3,727    5.3       663.4    6.0
   sweep            13,305   18.9     2,035.7   18.5
   cross unit       16,306   23.1     2,271.9   20.7
   publisher         2,018    2.9       307.4    2.8
   pass bus          1,153    1.6       239.5    2.2
   AHB slave         2,037    2.9       421.7    3.8
   configuration     1,571    2.2       313.1    2.8
   memory clear         40    0.1         5.8    0.1
   reset sync            3    0.0         0.6    0.0
   SRAM wrappers       301    0.4        25.4    0.2
   clock buffers       913    1.3       147.7    1.3
   hold buffers      1,934    2.7       156.5    1.4
   timing repair     4,526    6.4       345.9    3.1
   port buffers        956    1.4        88.1    0.8
   placed cells     70,574  100.0    10,989.7  100.0
   SRAM macros           8            9,831.4
   tap cells         5,206              151.8

Review draws
------------

``signoff run signoff/dba.toml --seed N --only mutants,drc`` ran on the same
build with its own ``--out`` for seeds 2 and 3.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
     - DRC windows
     - stock markers (judged: 0)
   * - default (the release run)
     - 30 of 30
     - 20 of 20
     - none
     - 98 of 486
     - 64,963
   * - seed 2
     - 30 of 30
     - 19 of 20
     - 106
     - 98 of 486
     - 66,738
   * - seed 3
     - 28 of 30
     - 20 of 20
     - 19, 29
     - 98 of 486
     - 64,103

The first draws of seeds 2 and 3, on the bench of release 1.0, left five
survivors. Two got tests: 92 (an APPLY in the cycle of a cross pick started
a walk of a cross that the new set disables) and 26 (a cross-side walked
again behind a stalled book lost its message), both now caught by
``crosses``. Three cannot be reached at the ports, and ``tb/README.rst``
gives the numbers:

- 106, leg B's end guard in the cross walk stuck open: up to two extra reads
  that nothing uses; no walk starts or ends in another cycle.
- 19, bit 11 of the price divider's high product stuck at 1: it changes a
  price only above 1.169 x 10^17, where the price has already saturated.
- 29, bit 22 of ``CNT_BOOKS`` stuck at 0: it needs 2^22 books, about 1,500 s
  of simulation.

Every DRC marker of the three draws lies in the 15 rules that stock blocks
break too. By rule, the draws' markers were led by V5.M6.AUX.2 (11,860 to
13,361), V4.M5.AUX.2 and V7.M8.AUX.2; GATE.S.1, V0.S.1, M4.S.3, M4.S.4,
V1.S.4 and GATE.ACTIVE.S.4 had under 120 each. Each draw read 98 of the
die's 486 windows; the rest of the die was not read by the deck.

Model against flat timing
-------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - ports
     - optimism, SS
     - pessimism, SS
     - optimism, FF
     - pessimism, FF
   * - ``upd_*``
     - setup
     - 129
     - 0.0
     - 0.0
     - 0.0
     - 0.2
   * - ``upd_*``
     - hold
     - 129
     - 0.0
     - 0.1
     - 0.0
     - 0.1
   * - ``upd_*``
     - clock-to-output max
     - 1
     - 0.0
     - 0.2
     - 0.0
     - 0.3
   * - ``upd_*``
     - clock-to-output min
     - 1
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``pub_*``
     - setup
     - 1
     - 0.0
     - 0.0
     - 0.1
     - 0.0
   * - ``pub_*``
     - hold
     - 1
     - 0.0
     - 0.0
     - 0.0
     - 0.1
   * - ``pub_*``
     - clock-to-output max
     - 129
     - 0.0
     - 0.6
     - 0.0
     - 0.4
   * - ``pub_*``
     - clock-to-output min
     - 129
     - 0.1
     - 0.3
     - 0.0
     - 0.3
   * - ``pass_*``
     - setup
     - 288
     - 0.0
     - 0.4
     - 0.1
     - 0.3
   * - ``pass_*``
     - hold
     - 288
     - 0.3
     - 0.1
     - 0.3
     - 0.1
   * - ``pass_*``
     - clock-to-output max
     - 288
     - 0.0
     - 0.6
     - 0.0
     - 0.4
   * - ``pass_*``
     - clock-to-output min
     - 288
     - 0.1
     - 0.0
     - 0.0
     - 0.0
   * - ``ahb_*``
     - setup
     - 51
     - 0.0
     - 0.1
     - 0.0
     - 0.1
   * - ``ahb_*``
     - hold
     - 51
     - 0.0
     - 0.1
     - 0.0
     - 0.0
   * - ``ahb_*``
     - clock-to-output max
     - 34
     - 0.0
     - 1.2
     - 0.0
     - 0.5
   * - ``ahb_*``
     - clock-to-output min
     - 34
     - 0.1
     - 0.2
     - 0.1
     - 4.1