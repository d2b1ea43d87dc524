R28: dba_compact signed off with the record; released layouts held to their digests
===================================================================================

R27's floorplan (run c) was routed and finished in the working copy at
commit ``542e6b7``, 8 threads, and judged by a whole ``make CONFIG=dba_compact
signoff-config SIGNOFF_ARGS=--record``. Its final DEF has sha256
``9f816d3b6734``; the layout was built three times from the same inputs with
that DEF. The figures went to ``runs/signoff.csv`` (``155964d``).

.. code-block:: text

   SIGNOFF PASS dba_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_side_rebuild_cycles=64 bench_update_latency_cycles=90 synth_cells=63419 die_area_um2=38738
            core_area_um2=36628 cell_area_um2=11212 wire_length_um=6.3162e+05 power_mw=74.029 ...
   scan_shift: 16 chains of 842 to 877 flops, 973 shift cycles, 2067 bits to check
   scan_shift: pass, 2067 bits checked
   xcheck: XCHECK PASS
   equivalence: pass, EQUIVALENT (exit 0): 1436 of 1436 outputs and macro pins proven (452 outputs, 984 macro pins), 0 undecided

.. list-table:: Sign-off of dba_compact against dba (R19, the same layout in release 1.3)
   :header-rows: 1

   * - figure
     - ``dba``
     - ``dba_compact``
   * - setup at SS / TT / FF
     - +88.7 ps
     - +86.2 / +197.9 / +247.4 ps
   * - hold at FF / SS / TT
     - +6.6 ps
     - +8.4 / +22.1 / +14.4 ps
   * - scan shift setup, hold
     - +5,717 ps, +6.6 ps
     - +5,352 ps, +8.4 ps
   * - clock slew at register pins (TT)
     - 30.3 ps
     - 30.8 ps
   * - worst signal slew (SS)
     - not recorded in R19
     - 242.1 ps (``_50611_/A``)
   * - static IR drop, worse rail
     - 1.35% (8.5 mV)
     - 1.35% (8.5 mV, VSS at the upper synthetic macro); VDD 1.17%
   * - SLVT share
     - 18.8%
     - 14.9%
   * - placed cells (synthesized)
     - 70,607 (63,256)
     - 72,768 (63,419, with 762 spare and tie cells)
   * - cell area without macros, taps and fill
     - 10,987.7 um2
     - 11,212.4 um2
   * - wire
     - 619,343 um
     - 631,622 um
   * - power on the workload at SS
     - 73.9 mW
     - 74.0 mW

The final density over the band and the strip is about 54% (11,212 um2 of
cells in about 20,840 um2, channels left out), against the plan's 53%. The
port registers of ``clk`` lie within 22.6 ps of the mean at SS (limit
47.2 ps). The DRC deck ran on 83 of the die's 414 windows; the rest of the die
was not read by the deck, and the router's own check covers it.

Spares and chains
-----------------

``scripts/spare_stock.py build/dba_compact/final/dba.def --same-as
build/dba_eco1/final/dba.def`` gives the same 762 spare and tie cells as
``dba_eco1`` by name and kind, all free:

.. code-block:: text

   region       flop     nand      nor      inv      aoi      oai      xor      buf   cells  used
   array          12       12       12       12        6       12        6        6      78     0
   cross          14       14       14       14        7       14        7        7      91     0
   csr            12       72       60       84       12       24       12       12     288     0
   ctrl           10       10       10       10        5       10        5        5      65     0
   front          16       16       16       16        8       16        8        8     104     0
   sweep           8        8        8        8        4        8        4        4      52     0
   all            72      132      120      144       42       84       42       42     678     0
   spare cells 678, tie cells 84, used 0; A/B reads A free of B placed

The 72 spare flops are sinks of ungated leaves (the sign-off's clock check
reports ``spare_csr_5_flop1`` and ``spare_csr_7_flop1`` among the ``hclk``
port registers in shift mode, within 2.5 ps of the mean) and lie in the 16
chains, ``clk`` chains 842 to 843 flops, 2% apart, ``hclk`` 877. The scan
shift through every chain passes.

Targets
-------

.. code-block:: text

   utilization        54.8 %                       limit 54 to 56 %         PASS
   aspect_ratio       1.250                        limit 1.25 within 1%     PASS
   die                220.050 x 176.040 um         limit 220.050 x 176.040 um PASS
   slvt_share         14.9 % (10814 of 72768)      limit <= 32 %            PASS
   clk_skew_ss        44.6 ps (197.7 to 242.3)     limit <= 40 ps           FAIL
   clk_insertion_ss   242.3 ps                     limit <= 314 ps          PASS
   sram_clock_ss      47.3 to 59.6 ps ahead        limit 20 to 70 ps ahead  PASS
   hclk_skew_ss       6.6 ps (202.1 to 208.7)      limit <= 40 ps           PASS
   hclk_insertion_ss  208.7 ps                     limit <= 314 ps          PASS
   clk_skew_ff        30.5 ps (121.0 to 151.5)     limit <= 40 ps           PASS
   hclk_skew_ff       5.2 ps (123.3 to 128.4)      limit <= 40 ps           PASS
   overflow_arrays    0                            limit 0                  PASS
   overflow_pass_bus  0                            limit 0                  PASS

The first run of the script held the derivative to ``dba``'s outline (46%,
1.5:1, ``dba``'s die) and failed those three lines; it now takes the
configuration's aspect ratio and die from its settings and 55% from the
Makefile (``dfcbb9a``).

The project's skew target of 40 ps for ``clk`` at SS is missed by 4.6 ps.
Both ends are gated leaves of the arrays (bid cell 7 at 197.7 ps, ask cell 9
at 242.3 ps). The tree builder left the tree 30.9 ps wide on the placed
design, against 18.2 ps in ``dba``, and routing added about 14 ps, as it
adds 20 ps in ``dba`` (38.6 ps). Three attempts were made, each built
through global route and undone:

1. The tree's skew bound at 25 ps instead of 40 ps. The builder reserved its
   margin for routing against the bound and built the same tree (skew
   30.9 ps, the same final DEF).
2. A second pass after the tree that evens it out to 22 ps
   (``repair_clock_tree -max_skew 22 -judge_by skew``). It changed 113 clock
   cells, and the global route then left 2 tracks of overflow at x 111.7 um,
   y 87.2 and 95.2 um, at the east edge of stage 1 over the sweep's pocket,
   so detailed routing was not started.
3. The same pass to 30 ps. It changed 131 and then 92 clock cells, and the
   global route left 1 track of overflow at the same place (y 91.2 um).

The gcells east of stage 1 carry the pass bus's turn into the band and the
sweep's pocket, and a moved tree tips them over. The miss stays open with its
best figure, 44.6 ps, in the README. Hold, setup and the sign-off's port
skew check are met with it.

The released layouts
--------------------

The derivative's work changed four scripts that the released configurations
run (``flow/place.tcl``, ``flow/scan_stitch.tcl``, ``flow/cts.tcl``,
``flow/settings.tcl``), each so that ``dba`` does nothing different. All six
released layouts were then built again in the working copy with ``make
layouts`` at ``542e6b7`` and compared with ``signoff/released_defs.csv``:

.. code-block:: text

   def_digest: dba build/dba/final/dba.def equals release 1.3 (9ea04a18cb45)
   def_digest: dba_eco1 build/dba_eco1/final/dba.def equals release 1.3 (815f8de8da5a)
   def_digest: dba_eco2 build/dba_eco2/final/dba.def equals release 1.3 (74b3481db57e)
   def_digest: dba_1200 build/dba_1200/final/dba.def equals release 1.3 (33f5d7fd56d3)
   def_digest: dba_1200_eco1 build/dba_1200_eco1/final/dba.def equals release 1.3 (4fffe1ae229f)
   def_digest: dba_1200_eco2 build/dba_1200_eco2/final/dba.def equals release 1.3 (1e6745a77372)

Each comparison was seen to fail once on a changed DEF. Copies of ``dba``'s
and ``dba_eco1``'s final DEF had one digit of one placement changed
(``FILLER_0_1301`` at x 72954 made 72955), with the real databases linked
beside them, and the make targets were pointed at them:

.. code-block:: text

   $ make CONFIG=dba digest-check BUILD=/tmp/digest_demo/dba
   def_digest: FAIL dba /tmp/digest_demo/dba/final/dba.def is a074f4c89668, release 1.3 has 9ea04a18cb45
   [exit 2]
   $ make CONFIG=dba_eco1 finish START=/tmp/digest_demo/dba -o eco-start -o eco-trial
   def_digest: FAIL dba /tmp/digest_demo/dba/final/dba.def is a074f4c89668, release 1.3 has 9ea04a18cb45
   [exit 2]
   $ make CONFIG=dba_eco2 finish START=/tmp/digest_demo/dba_eco1 -o eco-start
   def_digest: FAIL dba_eco1 /tmp/digest_demo/dba_eco1/final/dba.def is 4f181e161700, release 1.3 has 815f8de8da5a
   [exit 2]

The final DEF and database of ``dba_eco1`` and ``dba_eco2`` had the same
sha256 before and after, so both ECO steps stopped before they changed
anything. A first try of the ECO 2 case without ``-o eco-start`` let the
start's own build take the changed copy and stop at the ECO 1 check instead,
and the ECO steps then printed the tail of an older log after the check
failed; the check now ends the step at once.

Hand-off
--------

``make CONFIG=dba_compact handoff-config`` wrote the derivative's views from
the same layout, and their checks passed:

.. code-block:: text

   pin_order: 959 pins, 123 north, 418 east, 0 south, 418 west
   check_abstract: SIZE 220.05 BY 176.04, 17 supply straps on M9, 959 signal pins, by edge 123 north, 418 east, 0 south, 418 west
   check_abstract: pass
   handoff_timing: model SS: 1908 port checks, most optimistic 0.7 ps (pass_out_data[136] clock-to-output min), most pessimistic 1.6 ps (pub_data[94] clock-to-output max), 0 resting on an SRAM
   handoff_timing: model FF: 1908 port checks, most optimistic 0.9 ps (pub_data[94] clock-to-output min), most pessimistic 5.9 ps (ahb_hrdata[5] clock-to-output min), 0 resting on an SRAM
   handoff_timing: pass

The models keep 0.1 ps of the 1 ps target at FF, against 0.5 ps of
optimism in ``dba``.

Pictures
--------

``r28-compact-final.png`` is the final layout, cells coloured by unit.
