R26: release 1.3, a clean run of six configurations
===================================================

A clean clone of commit ``e0801a3`` with an empty ``build/``, at 8 threads:
``make signoff SIGNOFF_ARGS=--release``, which built both grades' chains side
by side (release 1.1 layout, ECO 1 revision with spares, ECO 2 revision)
and judged the six configurations two at a time, then ``make handoff``.
Started 14:01:47; sign-off ended 16:03:57 (122 minutes) and hand-off 16:07:21 (3.4 minutes) (UTC).

Layouts
-------

Every final DEF equals the working copy's (sha256, first 12 digits):

.. code-block:: text

   dba            9ea04a18cb45   (R18, R19, R22)
   dba_1200       33f5d7fd56d3   (R19, R20, R22)
   dba_eco1       815f8de8da5a   (R23)
   dba_1200_eco1  4fffe1ae229f   (R23)
   dba_eco2       74b3481db57e   (R24, R25)
   dba_1200_eco2  1e6745a77372   (R24, R25)

So the figures of R19 (release 1.1 layouts), R23 (ECO 1 revisions with
spares), R24 and R25 (ECO 2 revisions), and those in ``runs/signoff.csv``,
are this release's.

Sign-off and the project's scripts on each final layout
-------------------------------------------------------

.. code-block:: text

   dba_1200: PASS  record       17 of 17 items passed, 0 s
   dba_1200: SIGNOFF PASS dba_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dba_1200: scan_shift: pass, 1722 bits checked
   dba_1200: xcheck: XCHECK PASS
   dba_1200: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_1200: check_targets: pass
   dba_1200_eco1: PASS  record       17 of 17 items passed, 0 s
   dba_1200_eco1: SIGNOFF PASS dba_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_1200_eco1: scan_shift: pass, 2078 bits checked
   dba_1200_eco1: xcheck: XCHECK PASS
   dba_1200_eco1: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_1200_eco1: check_targets: pass
   dba_1200_eco2: PASS  record       17 of 17 items passed, 0 s
   dba_1200_eco2: SIGNOFF PASS dba_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_1200_eco2: scan_shift: pass, 2078 bits checked
   dba_1200_eco2: xcheck: XCHECK PASS
   dba_1200_eco2: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_1200_eco2: check_targets: pass
   dba: PASS  record       17 of 17 items passed, 0 s
   dba: SIGNOFF PASS dba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   dba: scan_shift: pass, 1722 bits checked
   dba: xcheck: XCHECK PASS
   dba: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba: check_targets: pass
   dba_eco1: PASS  record       17 of 17 items passed, 0 s
   dba_eco1: SIGNOFF PASS dba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_eco1: scan_shift: pass, 2052 bits checked
   dba_eco1: xcheck: XCHECK PASS
   dba_eco1: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_eco1: check_targets: pass
   dba_eco2: PASS  record       17 of 17 items passed, 0 s
   dba_eco2: SIGNOFF PASS dba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   dba_eco2: scan_shift: pass, 2052 bits checked
   dba_eco2: xcheck: XCHECK PASS
   dba_eco2: equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins)
   dba_eco2: check_targets: pass

The ``record`` check held each configuration's figures to its row set in
``runs/signoff.csv`` by its own ``--record`` run.

Hand-off
--------

.. code-block:: text

   make handoff: exit 0, the two grades side by side, each ECO 1 revision and then its ECO 2 revision
   check_abstract: pass (4 of 4); pin order equal to 1.1's, 959 pins (4 of 4)
   LEF of dba_eco2 equal to dba_eco1's, of dba_1200_eco2 to dba_1200_eco1's (cmp)
   models, most optimistic / most pessimistic at SS and FF:
     dba_eco1       0.5 ps (pass_in_data[245] hold) / 7.6 ps, 6.0 ps (ahb_hrdata clock-to-output min)
     dba_1200_eco1  0.3 ps (pass_in_data[248] hold) / 7.2 ps, 4.5 ps
     dba_eco2       0.5 ps                          / 1.7 ps, 5.1 ps
     dba_1200_eco2  0.3 ps                          / 1.2 ps, 0.5 ps
   handoff_timing: pass (4 of 4)

Path classes across the ECO 2 step
----------------------------------

ECO 2 is metal-only, on spare cells beside the CSR and the AHB slave, so only
the hclk paths were expected to move. To check this, the worst path of each
class that the release review asked for was taken from this run's own
sign-off tables, before the step (ECO 1 revision) and after it (ECO 2
revision), in both grades: setup at SS from
``build/signoff/CONFIG/timing/func/SS/sta.tsv`` and hold
at FF from ``.../FF/sta.tsv``, for ``dba_eco1``, ``dba_eco2``,
``dba_1200_eco1`` and ``dba_1200_eco2``. All eight tables were complete, and
each timer log ends normally. Setup was classed by the project's script:

.. code-block:: text

   python3 scripts/path_classes.py build/signoff/CONFIG/timing/func/SS/sta.tsv --rst /tmp/CONFIG.rst

The script reads setup rows only. The FF tables hold their hold rows in the
same form, so the script's own classes were applied to them, the script
itself unchanged:

.. code-block:: text

   python3 - build/signoff/CONFIG/timing/func/FF/sta.tsv <<'EOF'
   import sys
   sys.path.insert(0, "scripts")
   import path_classes as p
   rows = []
   for line in open(sys.argv[1]):
       f = line.rstrip("\n").split("\t")
       if f[:2] == ["slack", "min"]:
           rows.append((float(f[4]) * 1000, f[5], f[6]))
   table = p.classify(rows)
   for name, _ in p.CLASSES:
       print(name, len(table[name]), min(table[name], default="-"))
   EOF

A class holds the endpoints whose worst path matches its rule. Changes are
taken from the unrounded slacks. The crossings have no hold endpoints, because
the SDC cuts every crossing for hold. Every other class in the tables has
endpoints in all eight. The ECO 2 revision has one setup endpoint more, the
spare flop that now holds ``bus_error`` (``spare_csr_6_flop1`` in dba,
``spare_csr_11_flop1`` in dba_1200), which falls in the AHB class.

.. list-table:: dba_eco1 to dba_eco2 (1.06 GHz), ps
   :header-rows: 1

   * - class
     - setup before
     - setup after
     - change
     - endpoint of the worst setup path after
     - hold before
     - hold after
     - change
   * - update port paths
     - 177.8
     - 176.5
     - -1.21
     - ``u_front.u_ingress.upd_ready``
     - 23.2
     - 24.0
     - +0.77
   * - pub_ready to the publish registers
     - 115.0
     - 113.7
     - -1.21
     - ``u_publish.pub_data[5]``
     - 24.9
     - 25.6
     - +0.77
   * - publish outputs
     - 189.4
     - 190.6
     - +1.21
     - ``pub_data[118]``
     - 72.6
     - 71.8
     - -0.77
   * - pass bus
     - 142.7
     - 141.5
     - -1.21
     - ``u_pass.stage1_data[37]``
     - 16.0
     - 16.0
     - 0.00
   * - insertion cell neighbor link
     - 129.6
     - 129.6
     - 0.00
     - ``u_front.g_array[1].u_array.g_cell[9].u_cell.out_size[18]``
     - 6.6
     - 6.6
     - 0.00
   * - array feed (ladder to first cell)
     - 191.6
     - 191.6
     - 0.00
     - ``u_front.g_array[0].u_array.g_cell[0].u_cell.g_entry[0].entry_size[4]``
     - 15.1
     - 15.1
     - 0.00
   * - sweep products and dividers
     - 96.3
     - 96.4
     - +0.03
     - ``u_sweep.recip_high[55]``
     - 11.8
     - 11.8
     - -0.01
   * - cross products and dividers
     - 88.4
     - 88.4
     - 0.00
     - ``u_cross.u_queue_b.entry[44]``
     - 11.4
     - 11.4
     - 0.00
   * - AHB and fabric ports
     - 408.3
     - 272.6
     - -135.75
     - ``ahb_hrdata[22]``
     - 11.7
     - 10.4
     - -1.22
   * - configuration and counters
     - 153.6
     - 153.1
     - -0.55
     - ``u_cfg.count[31]``
     - 12.0
     - 11.5
     - -0.53
   * - crossings
     - 188.3
     - 187.1
     - -1.18
     - ``u_reset_sync.sync_first``
     - none
     - none
     -

.. list-table:: dba_1200_eco1 to dba_1200_eco2 (1.2 GHz), ps
   :header-rows: 1

   * - class
     - setup before
     - setup after
     - change
     - endpoint of the worst setup path after
     - hold before
     - hold after
     - change
   * - update port paths
     - 67.1
     - 66.3
     - -0.78
     - ``u_front.u_ingress.upd_ready``
     - 22.5
     - 21.1
     - -1.35
   * - pub_ready to the publish registers
     - 50.2
     - 49.4
     - -0.78
     - ``u_publish.pub_data[8]``
     - 22.1
     - 20.7
     - -1.40
   * - publish outputs
     - 124.0
     - 124.7
     - +0.78
     - ``pub_data[61]``
     - 64.2
     - 65.6
     - +1.40
   * - pass bus
     - 71.0
     - 70.2
     - -0.78
     - ``u_pass.stage1_data[53]``
     - 12.4
     - 12.4
     - 0.00
   * - insertion cell neighbor link
     - 71.4
     - 71.4
     - 0.00
     - ``u_front.g_array[1].u_array.g_cell[5].u_cell.g_entry[0].entry_size[19]``
     - 8.0
     - 8.0
     - 0.00
   * - array feed (ladder to first cell)
     - 111.1
     - 111.1
     - 0.00
     - ``u_front.g_array[1].u_array.g_cell[0].u_cell.g_entry[1].entry_size[15]``
     - 14.7
     - 14.7
     - 0.00
   * - sweep products and dividers
     - 66.0
     - 66.0
     - 0.00
     - ``u_sweep.partial_high[39]``
     - 9.3
     - 9.3
     - 0.00
   * - cross products and dividers
     - 68.6
     - 68.6
     - 0.00
     - ``u_cross.u_price_div.product_mid[30]``
     - 10.4
     - 10.4
     - 0.00
   * - AHB and fabric ports
     - 531.3
     - 294.1
     - -237.21
     - ``ahb_hrdata[9]``
     - 7.6
     - 6.7
     - -0.94
   * - configuration and counters
     - 78.5
     - 78.5
     - -0.03
     - ``u_cfg.count[63]``
     - 11.7
     - 11.6
     - -0.09
   * - crossings
     - 233.4
     - 232.6
     - -0.77
     - ``u_reset_sync.sync_first``
     - none
     - none
     -

Of these classes, only the AHB and fabric ports moved by much. The read paths
to ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` now pass through the
patch on the CSR spares, and the class lost 135.75 ps (dba) and 237.21 ps
(dba_1200) of setup, keeping 272.6 and 294.1 ps. Its hold fell by 1.22 and
0.94 ps, to 10.4 and 6.7 ps, on ``ahb_haddr[7]`` into ``u_csr.data_bad``,
which is the worst hold of ``dba_1200_eco2`` as a whole. The configuration and
counters class is led by the compute-side counters (``u_cfg.count``), so its
worst path hardly moved. Its hclk endpoints (``u_csr``) moved by -66 to +35 ps
(dba) and -87 to +23 ps (dba_1200), and none has less than 2170 ps. The worst
crossings proper stayed at 382.0 and 384.6 ps (``u_csr.hold_cross[30]``),
although the ``apply_req`` handshake in dba lost 32 ps (548 ps left).

Two changes outside the hclk domain are not what we expected. First, every clk
port path moved by about the same amount, 1.21 ps in dba and 0.78 ps in
dba_1200 at SS, inputs worse and outputs better. The crossings' worst path,
``rst_n`` into its synchronizer, is one of them. This comes from the
constraints, not from the layout. Each port budget is taken against the
register nearest the layout's mean clock arrival, and on the ECO 2 revision
sign-off picked another register (``u_pass.stage1_data[55]`` in place of
``u_cfg.cfg_recip[68]`` in dba). Its midway latency is 0.01 ps away, but its
late arrival is 1.2 ps later (240.8 against 239.6 ps in ``setup.rpt``). The
reference register changed at FF as well, which gives the hold changes of
about 0.8 and 1.4 ps on the port classes. A few publish outputs moved by more
(up to 3.29 ps in dba and 5.93 ps in dba_1200), in dba on a heavier wire after
``rebuffer2848``.

Second, the wires that the patch rerouted add coupling to nets they pass. The
worst sweep path moved by 0.03 ps, but 265 sweep endpoints in dba moved by up
to 3.52 ps. ``u_sweep.step[1]`` to ``u_sweep.recip_selected[20]`` fell from
446.0 to 442.5 ps, because the net after ``_54025_`` now runs beside
``net5000``, which the patch extended to ``spare_csr_9_nand5`` (0.5 fF more on
the net). In dba_1200, 324 sweep endpoints moved by up to 4.02 ps. The largest
loss, 2.19 ps from ``u_sweep.step[0]`` to ``u_sweep.recip_selected[25]``, is
on the net after ``rebuffer5601``, which now runs beside ``eco2_net_65``,
``eco2_net_69`` and ``eco2_net_70``. The configuration class's worst path in
dba (``u_front.u_ingress.beat[27]`` to ``u_cfg.count[31]``) lost 0.55 ps the
same way. Its data arrived 0.88 ps later, and a capture clock 0.30 ps later
gave some of it back. The arrays and the pass bus's internal paths moved by at
most 0.19 ps, the cross products and dividers by at most 0.20 ps (0.43 ps in
dba_1200). The sweep path of each grade and the counter path of dba were timed
again on their layouts' SPEF, agreeing with the tables to 0.01 ps, and
``parasitics/SS.spef`` and ``layout/final.v`` of the same folders gave the
nets.

Outside the review's classes, the scan and reset ports lost 0.8 ps at worst
(dba), and the spare scan chain by the CSR up to 111 ps with more than 2270 ps
left. The worst setup of each configuration did not change, 88.4 ps in dba
(cross) and 23.4 ps in dba_1200 (macro reads, a class outside the list).

Pictures
--------

The layouts are those of R23 (``r23-spares-1200.png``, ``r23-spares.png``,
spares marked) and R24 (``r24-eco2-1200.png``, ``r24-eco2.png``, the spares
that ECO 2 used in magenta).
