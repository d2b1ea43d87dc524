R23: spare cells in both ECO 1 revisions, signed off with the record
====================================================================

Both ECO 1 revisions were built again with the spare step (commit
``ed93bde``, whose ECO step equals ``c14a386``'s) in the working copy at 8
threads, the two grades side by side, and judged by a whole ``make
signoff-config SIGNOFF_ARGS=--record`` each, side by side (about 40 minutes).
Both gave SIGNOFF PASS and wrote their figures to ``runs/signoff.csv``;
the scan shift through all 16 chains, the four-state check, the equivalence
proof of the final netlist against the patched RTL and the targets script
passed on both final layouts. Each layout was built three times from the
same inputs at 8 threads (R23's runs, and two rebuilds after edits that were
undone) with the same final DEF: sha256 ``815f8de8da58`` (``dba_eco1``) and
``4fffe1ae229f`` (``dba_1200_eco1``). Their function is release 1.2's.

.. code-block:: text

   SIGNOFF PASS dba_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: 16 chains of 836 to 878 flops, 974 shift cycles, 2078 bits to check; pass
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven
   check_targets: pass

   SIGNOFF PASS dba_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: 16 chains of 837 to 876 flops, 972 shift cycles, 2052 bits to check; pass
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven
   check_targets: pass

The structure check passed with no allowance for the spares (MO-5), and the
frozen check kept ports, pins, pin order, outline, placement and the clock
tree against release 1.1's DEF with ``spare_*``, the removed cells and the
added flops excepted (7 of 7 items in both).

The trial of ECO 2
------------------

The ECO 1 step maps ECO 2 onto its own netlist before any spare is placed
(``build/CONFIG/eco/trial.json``): 38 endpoints change, all in the CSR and
AHB slave, and one register is added.

.. list-table::
   :header-rows: 1

   * - grade
     - NAND2
     - NOR2
     - INV
     - AOI22
     - OAI22
     - XOR2, BUF
     - flop
     - gates
   * - ``dba``
     - 33
     - 29
     - 37
     - 5
     - 8
     - 0
     - 1
     - 112
   * - ``dba_1200``
     - 43
     - 23
     - 39
     - 6
     - 5
     - 0
     - 1
     - 116

The mix against the synthesis onto the spare kinds of ECO 1's cones and the
trial (``make CONFIG=... spare-mix``; no other kind is needed, so the mix's
kinds stand, and OAI22 comes as often as NOR2, so a group holds two):

.. code-block:: text

   dba
   kind          eco1eco2_trial   share   mix
   flop            46         1   10.9%     2
   nand            50        33   19.2%     2
   nor             68        29   22.4%     2
   inv             36        37   16.9%     2
   aoi             16         5    4.8%     1
   oai            104         8   25.9%     2
   xor              0         0    0.0%     1
   buf              0         0    0.0%     1

   dba_1200
   kind          eco1eco2_trial   share   mix
   flop            46         1   10.6%     2
   nand            49        43   20.7%     2
   nor             71        23   21.1%     2
   inv             45        39   18.9%     2
   aoi             15         6    4.7%     1
   oai            102         5   24.0%     2
   xor              0         0    0.0%     1
   buf              0         0    0.0%     1

The stock
---------

Groups of NAND2, NOR2, INV, AOI22, OAI22, XOR2, BUFx4f, scan flops and a tie
cell pair. By the CSR, each of the 12 groups (14 in the grade) holds its
share of twice the trial's count of each kind and one flop; elsewhere a
group holds two flops, two NAND2, two NOR2, two INV, one AOI22, two OAI22,
one XOR2 and one buffer. ``scripts/spare_stock.py`` on the final DEF:

.. code-block:: text

   dba_1200_eco1, 46 groups
   region       flop     nand      nor      inv      aoi      oai      xor      buf   cells  used
   array          10       10       10       10        5       10        5        5      65     0
   cross          14       14       14       14        7       14        7        7      91     0
   csr            14       98       56       84       14       28       14       14     322     0
   ctrl           12       12       12       12        6       12        6        6      78     0
   front          20       20       20       20       10       20       10       10     130     0
   sweep           8        8        8        8        4        8        4        4      52     0
   all            78      162      120      148       46       92       46       46     738     0
   spare cells 738, tie cells 92, used 0; A/B reads A free of B placed

   dba_eco1, 42 groups
   region       flop     nand      nor      inv      aoi      oai      xor      buf   cells  used
   array          12       12       12       12        6       12        6        6      78     0
   cross          14       14       14       14        7       14        7        7      91     0
   csr            12       72       60       84       12       24       12       12     288     0
   ctrl           10       10       10       10        5       10        5        5      65     0
   front          16       16       16       16        8       16        8        8     104     0
   sweep           8        8        8        8        4        8        4        4      52     0
   all            72      132      120      144       42       84       42       42     678     0
   spare cells 678, tie cells 84, used 0; A/B reads A free of B placed

Spares are 1.1% of the placed cells: 830 of 73,048 in the grade (738 spare
and 92 tie cells) and 762 of 71,552 in ``dba`` (678 and 84). The clk chains
are 836 to 851 flops in the grade and 837 to 853 in ``dba``, within 2%;
the hclk chain holds 878 and 876.

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dba_eco1``
     - ``dba_1200_eco1``
   * - cells added (goal: twice the patch's estimate and the spares' count)
     - 1,035: 762 spare and tie cells, 46 registers, 160 copied gates, 67
       from repair (at most 1,174 = 412 + 762)
     - 1,116: 830, 46, 163, 77 from repair (at most 1,248 = 418 + 830)
   * - start cells removed, resized, moved
     - 90, 0, 0
     - 82, 0, 0
   * - nets rerouted (goal: twice the estimate and the spares' nets)
     - 1,347 (at most 1,429 = 1,194 + 235)
     - 1,298 (at most 1,461 = 1,202 + 259)
   * - worst setup, SS
     - +88.4 ps (R21: +88.7)
     - +23.4 ps (R21: +51.2)
   * - worst hold, FF
     - +6.6 ps
     - +7.6 ps
   * - worst clock slew, TT (limit 60 ps)
     - 46.2 ps at the array mask ``u_front.u_sched.g_array[0].exclude[4]``
       (R21: 39.1 ps)
     - 39.7 ps at ``spare_ctrl_4_flop1`` (R21: 31.4 ps)
   * - clock skew SS / FF, ``clk`` and ``hclk``
     - 38.6 / 28.2 ps, 5.2 / 3.5 ps
     - 29.2 / 22.4 ps, 8.8 / 8.3 ps
   * - insertion SS, SRAM lead
     - 253.2 ps, 33.7 to 54.7 ps
     - 232.1 ps, 29.5 to 41.1 ps
   * - drop, power
     - 1.36% (8.5 mV), 73.6 mW
     - 1.47% (9.2 mV), 80.1 mW
   * - placed cells, SLVT share
     - 71,552, 18.5%
     - 73,048, 25.3%

In the grade the level-valid read path (``rd_out[54]`` to
``level_valid[1]``) keeps +23.4 ps: the ECO step's swap to SLVT, held to
20 ps on the step's own extraction, moved no cell this time, where R21's
moved six.

Clock slew
----------

Release 1.2 put the cause of ``dba_eco1``'s 39.1 ps at two array masks
that stood on an insertion cell's leaf. The masks now pass over registers in
a fence when they pick their leaf, and stand on leaves outside the arrays,
but the cause was not the fence: on the routed start the legalizer keeps
clear of the wires, and where the rows by the chosen register are full it
takes the new register far off (``exclude[4]`` 36.7 um, and
``spare_ctrl_4_flop1`` 40.9 um in the grade), and the leaf's wire reaches
it. Three further attempts, each built and measured at the ECO step, were
undone: taking each spare flop's leaf by the nearest leaf buffer after
legalization left flops up to 57.6 um from their buffer; a room test (at most
70% of a 4 um bin filled, three spare sinks a leaf) left flops 50 um from any
sink of their leaf and ``dba_eco1``'s global route with overflow; and moving
a far register to its group's leaf nearest to where it stood changed four
masks' leaves but left one 31.4 um from any sink of an ungated leaf. Both
layouts meet the 60 ps limit, and the miss of the plan's fix stays open in
the README.

Pictures
--------

Cells added by the ECO in red, spare cells in green, removed start cells in
blue (``scripts/eco_picture.py``).

.. image:: r23-spares-1200.png

.. image:: r23-spares.png
