Petrolina-DBA integration notes
===============================

Petrolina-DBA is delivered as one hard block, ``dba``, on ASAP7. It sits
between the feed decoder, which abuts its west edge, and the trigger engines,
one block to the east. It runs on the compute clock ``clk`` at 1.06 GHz and
has an AHB-Lite configuration port on the fabric clock ``hclk`` at 400 MHz,
asynchronous to ``clk``. Its behaviour at the ports and registers is given in
the interface specification, and its design, floorplan and clocking in the
plan. A second chip of the family takes a smaller derivative of the block,
``dba_compact`` (see `The compact derivative`_). These notes give what the
chip must provide and what it gets, for a team that has only the hand-off.

Hand-off views
--------------

The block is 262.872 x 175.230 um in every configuration except the compact
derivative, which is 220.050 x 176.040 um. Every view is built from the
signed-off layout by ``make handoff`` into ``build/dba/handoff/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dba.gds``
     - the routed block with the kit's cell layouts. The SRAM macros are
       abstracts in the kit and stay empty cells named ``fakeram_256x128``
       and ``fakeram_256x64``.
   * - ``dba.lef``
     - outline, signal pins, the supply pins on the M9 straps, and
       obstructions over the whole die on M1 to M9
   * - ``dba.v``
     - netlist of the routed block, with scan chains, clock trees and hold
       buffers. Taps and fill are left out, because they have neither logic
       nor a timing model.
   * - ``dba.spef``
     - parasitics of the routed block, coupling included, one file for both
       corners because ASAP7 has one set of extraction rules
   * - ``dba_SS.lib``, ``dba_FF.lib``
     - timing model of the functional mode at the slow corner (SS, 0.63 V,
       100 C) and the fast corner (FF, 0.77 V, 0 C), libraries ``dba_SS``
       and ``dba_FF`` with the cell ``dba``
   * - ``dba_func_SS.sdc``, ``dba_func_FF.sdc``, ``dba_shift_SS.sdc``,
       ``dba_shift_FF.sdc``
     - constraints of each mode at each corner, with the port delays as
       numbers
   * - ``dba_pins.csv``
     - pin order: every signal pin with its edge, layer and position
   * - ``dba_figures.csv``
     - the figures of the layout that these notes refer to, such as clock
       insertion and scan chain lengths

Each Liberty model is written in a session that has only its own corner's
libraries loaded. With both corners in one session the fast model would get
the slow clock-to-output and hide hold misses at the chip. The SRAMs have a
typical model only, which both sessions read and which the constraints derate
by 10%. No port path of the block passes an SRAM, so the port timing in the
models and constraints does not rest on those views. Paths inside the block
that do are estimates.

``make handoff`` also checks the views, and fails if a check fails:

- Each hand-off SDC is read in a fresh session with nothing but the hand-off
  netlist, SPEF and SDC and the kit's libraries. Every port's setup and hold
  slack must equal that of the block's own constraints on the same netlist,
  as described under `Port budgets`_.
- Each Liberty model is read with the LEF into a fresh session as one
  instance in a chip-level wrapper and timed against the hand-off SDC of its
  corner. Every port must meet its budget, and the model's setup, hold and
  clock-to-output at every port must lie within 15 ps of the flat timing.
- The abstract is held to the GDS and the DEF. The supply pins must be the
  M9 straps of the GDS with the right use, every signal pin of the pin order
  must sit on its edge and layer in the LEF and in the GDS, the pin order
  must match the DEF, and the LEF size must be the GDS's die.

The run record R19 gives the results on the layouts of release 1.1, R15 on
that of release 1.0.1, and R12 on that of release 1.0.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - layer
   * - west
     - update stream
     - ``upd_valid``, ``upd_ready``, ``upd_data[127:0]``
     - M4
   * - west
     - pass bus in
     - ``pass_in_data[255:0]``, ``pass_in_sb[31:0]``
     - M6
   * - east
     - publish stream
     - ``pub_valid``, ``pub_ready``, ``pub_data[127:0]``
     - M4
   * - east
     - pass bus out
     - ``pass_out_data[255:0]``, ``pass_out_sb[31:0]``
     - M6
   * - north
     - scan, clocks and resets, AHB-Lite, from west to east
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``rst_n``,
       ``clk``, ``hclk``, ``hresetn``, ``ahb_*``
     - M5

Pins are 0.2 um deep and as wide as the layer's minimum width, on the layer's
tracks. The pass-bus pins sit level with the macro row at the south of the
west and east edges, so the bus crosses the block in a straight line. The
stream pins sit north of them. The decoder and the trigger engines should take
their pins in the same order to avoid crossings in the abutment.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The LEF
blocks every one of these layers over the whole die, pins included, so no
chip wire can cross the block and every pin is reached from outside its edge.
The pass bus is the route across it.

Pin order file
~~~~~~~~~~~~~~

``dba_pins.csv`` has one row per signal pin with these columns:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``, the die edge nearest the
       pin's centre
   * - ``order``
     - place along that edge, from 1
   * - ``pin``
     - port name
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the lower left corner of the die

The edges follow each other as north, east, south and west. Pins run from
west to east along the north and south edges and from south to north along
the east and west edges. The south edge has no pins. The supply pins are not
listed, because they are straps across the whole die (see `Power and IR
drop`_). For example:

.. code-block:: text

   edge,order,pin,direction,layer,x_um,y_um
   north,1,scan_en,input,M5,14.124,177.560
   east,1,pass_out_data[0],output,M6,263.744,4.816
   west,289,upd_valid,input,M4,0.100,90.012

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - scan shift
   * - ``clk``
     - 0.943 ns (1.06 GHz), 0.833 ns (1.2 GHz) in ``dba_1200``
     - 10 ns
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns

Each clock has its own tree inside the block, from its port to the registers.
The port budgets count from the mean arrival of that tree at the registers,
so the chip should balance its trees to the block's insertion. The figures
file gives each tree's insertion at each corner, in ps from the clock's edge
at the block's port, derates included:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``clk_insertion_mean``, ``hclk_insertion_mean``
     - mean arrival at the registers, midway between early and late. This is
       what the budgets count from.
   * - ``*_insertion_earliest``, ``*_insertion_latest``
     - earliest early and latest late arrival at any register
   * - ``*_reference_early``, ``*_reference_late``
     - early and late arrival at the reference register of the hand-off
       constraints (see `Port budgets`_)
   * - ``*_registers``
     - registers on the tree, the SRAMs not counted

On the released layout (R19) the mean insertion was 220.9 ps (``clk``) and
208.9 ps (``hclk``) at SS, and 144.6 ps and 124.3 ps at FF. The Liberty models
carry the insertion as clock-tree-path arcs, which a tree builder can balance
against.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - minimum length
     - clears
   * - ``rst_n``
     - active low, asynchronous at the pin, two-flop synchronizer inside
     - as the interface specification gives under *Resets*
     - the compute domain: dirty marks, arrays, result banks, queues, cross
       unit, sequence number, counters and the live configuration. The
       ladder and book memories are cleared in the 256 ``clk`` cycles after
       it ends.
   * - ``hresetn``
     - active low, synchronous to ``hclk`` (asserted and released on ``hclk``
       edges), no synchronizer
     - 4 ``hclk`` cycles
     - the fabric domain: shadow set, busy flags and counter registers

Both minimum lengths count edges of a running clock, so each clock must run
while its reset is asserted. ``rst_n`` may fall and rise at any time. The
block's constraints bound its path to the synchronizer to 750 ps in both
grades and set its hold false. ``hresetn`` is used directly, so it meets the input
budget below like any other ``hclk`` input.

While ``rst_n`` is low and for the 256 cycles of the memory clear,
``upd_ready`` and ``pub_valid`` stay low. From the first ``hclk`` edge at
which ``hresetn`` is low until it rises, ``ahb_hreadyout`` is high and
``ahb_hresp`` OKAY. The two resets are independent, and the pass
bus runs through both. The interface specification gives what each reset does
alone and together.

Port budgets
------------

An input budget is the latest arrival at the pin after the clock edge, and an
output budget is the time that the receiver needs after the pin before the
next edge. The earliest arrival and requirement are 0. Both count from the
mean arrival of the block's clock at its registers. Every input is timed
driven by ``BUFx2_ASAP7_75t_L`` and every output into a 10 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - mode
     - input (ps)
     - output (ps)
   * - update stream
     - ``upd_*``
     - func
     - 380
     - 380
   * - publish stream
     - ``pub_*``
     - func
     - 420
     - 420
   * - pass bus
     - ``pass_*``
     - func
     - 470
     - 470
   * - AHB-Lite
     - ``ahb_*``
     - func
     - 1,250
     - 1,250
   * - compute reset, scan ports of chains 0 to 14, ``scan_en``
     - ``rst_n``, ``scan_*``
     - func
     - 283 (30% of ``clk``), 250 in ``dba_1200``
     - 283, 250 in ``dba_1200``
   * - fabric reset, scan ports of chain 15
     - ``hresetn``, ``scan_in[15]``, ``scan_out[15]``
     - func
     - 750 (30% of ``hclk``)
     - 750
   * - every port
     - all
     - shift
     - 3,000 (30% of 10 ns)
     - 3,000

The ready signals take their stream's budget in the other direction. In the
functional mode ``scan_en`` is held at 0 by case analysis, so its budget
binds in scan shift only. No input reaches an output without passing a
register.

In the hand-off SDCs every port delay is a number against the clock's edge at
its port. Each one is the budget moved by the clock's arrival at a reference
register, the register whose arrival lies nearest the mean at that corner:

.. list-table::
   :header-rows: 1

   * - delay
     - number
   * - input, ``-max``
     - budget plus the reference register's late arrival
   * - input, ``-min``
     - 0 plus its early arrival
   * - output, ``-max``
     - budget less its early arrival
   * - output, ``-min``
     - 0 less its late arrival

For example, on the released layout (R15) the reference register of ``clk``
at SS sees the edge 194.4 ps (early) to 229.9 ps (late) after the port, so
``upd_data`` has ``-max 609.9`` and ``-min 194.4`` and ``upd_ready`` has
``-max 185.6`` and ``-min -229.9``. The head of each SDC names its reference
registers and their arrivals.

These numbers are the times that the block's own constraints reach through
the sign-off's ``sdc.tcl``, whose ``at_mean_arrival`` places each delay on
the clock's arrival at that register. Timed with the hand-off SDC, every
input has exactly the slack that the block's own constraints give on the same
netlist and SPEF. An output has less, by the reconvergence credit of the
clock path that its launching register shares with the reference register,
at most 18.3 ps at SS and 17.2 ps at FF (R15). We keep the smaller figure,
because a receiver outside the block shares no part of the block's tree with
the launching register.

Timing models
-------------

The Liberty models cover the functional mode. Their inputs have setup and
hold checks against ``clk`` or ``hclk`` that hold the block's own derates,
and their outputs have clock-to-output arcs without derates. The chip therefore sets its own clock uncertainty and puts
its usual 5% early and late derate on the ``dba`` instance as on any cell.
The models were written without driving cells, because the model writer adds
a port's driver to every arc from it, the clock ports included, and the
chip puts its own drivers on the pins.

The models cannot keep path exceptions. ``rst_n`` therefore has a setup and
hold check against ``clk`` in them, where the block bounds the path to its
synchronizer to 750 ps. The chip should set the hold false from
``rst_n`` at the block's pin. The setup check in the model is looser than the
block's bound by about the clock insertion, and the block's own sign-off
covers that bound.

Every data port has a buffer of its own at its pin, so the wire between pin
and first cell is short and the model's lumped pin capacitance holds little
of it. Timed so, the models follow the flat timing of the netlist with the
SPEF at every port. On the released layout (R19) no model is optimistic by
more than 0.5 ps at either corner (``pass_in_data[245]`` hold): nowhere does
it ask the chip for less setup or hold, or give a later earliest or an
earlier latest output, than flat timing by more than that. Where the models
differ, they are pessimistic, by at most 7.4 ps at SS and 4.5 ps at FF (both
at ``ahb_hrdata`` clock-to-output min). The hand-off check fails on any
optimism beyond 1 ps.

The largest optimism and pessimism over the ports of each interface, in ps,
on the layout of release 1.0.1 (R15, from ``build/dba/handoff_work/model.rst``).
The layout of release 1.1 stays within the bounds above:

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

Pass-through bus
----------------

``pass_out_data`` and ``pass_out_sb`` carry ``pass_in_data`` and
``pass_in_sb`` exactly two ``clk`` cycles later, in every cycle. The two
stages have no reset and no clock gate, so the bus carries on through either
reset, and its output is unknown for the first two cycles after power-up. The
first stage takes the bus at the west pins with the 470 ps input budget, and
the second drives the east pins with the 470 ps output budget.

The stage flops are on the scan chains, so during scan shift the outputs
carry scan data. The trigger engines must ignore the bus while ``scan_en`` is
high.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 14 are on ``clk`` and chain 15 is on ``hclk``, and no chain crosses a
clock domain. In scan shift the tester drives the 10 ns shift clock (100 MHz)
on both ``clk`` and ``hclk`` and holds ``scan_en`` high. ``scan_en`` drives
the scan enable of every scan flop and the SE pin of every clock gate, so
every gated clock runs while shifting. In function ``scan_en`` must be held at
0. The block is timed in the ``func`` and ``shift`` modes and has no capture
mode. The synchronizer flops are not on the chains.

The figures file gives each chain's length and clock (``scan_chain_N_length``,
``scan_chain_N_clock``), the longest chain and the time to load it at the
shift rate. On the released layout chains 0 to 14 hold 835 or 836 flops and
chain 15 holds 848, so one load takes 848 cycles, 8.48 us (R15). The scan flops
have an inverted output only, so a chain may deliver its data inverted at
``scan_out``. ``scan_chain_N_inverted`` tells which chains do.

Configuration
-------------

The configuration registers are a shadow set in the ``hclk`` domain. Nothing
in the compute domain sees them until APPLY. To configure the block:

1. Write the shadow set: ``CONTROL``, ``VWAP_SIZE[q]``, ``VWAP_RECIP[q]``,
   ``VWAP_SHIFT[q]`` and ``CROSS[c]``.
2. Write 1 to ``APPLY``.
3. Read ``APPLY`` until bit 0 reads 0. Without a compute reset, that is 4 to
   8 ``hclk`` cycles after the edge that ends the write's data phase.
   A write to the shadow set or to ``APPLY`` while it reads busy is answered
   with ERROR and changes nothing.

Every APPLY marks every pair-side dirty, so all books are republished with the
new settings and the crosses follow. Expect a burst of messages for about
1,024 ``clk`` cycles per side.

A reciprocal and shift for a size ``Q`` can be taken as
``t = 31 + ceil(log2 Q)`` and ``R = round(2^t / Q)``. ``R`` then has its top
bit set and ``R / 2^t`` is within 2^-32 of ``1 / Q``.

.. list-table::
   :header-rows: 1

   * - ``Q``
     - ``t``
     - ``R``
   * - 1
     - 31
     - 0x80000000
   * - 10
     - 35
     - 0xCCCCCCCD
   * - 1,000,000
     - 51
     - 0x8637BD06
   * - 10,000,000
     - 55
     - 0xD6BF94D6

A compute reset returns the live set to its reset values and leaves the
shadow set as it was. After every ``rst_n``, write 1 to ``APPLY`` again and
wait for it to read 0. This also settles an APPLY that was in flight when
``rst_n`` fell.

A fabric reset returns the shadow set to its reset values while the compute
domain keeps its live set. Write the whole shadow set again before the next
APPLY, or that APPLY loads the defaults.

To read the counters, write 1 to ``SNAPSHOT``, wait for it to read 0, and read
the four counter registers. They were all taken on one ``clk`` edge.

Power and IR drop
-----------------

The block has one supply, ``VDD`` and ``VSS`` at 0.63 V (SS) to 0.77 V (FF).
Its supply pins are the M9 straps of its mesh, 1.6 um wide and running from
y = 2.691 um to 174.969 um, 11 of ``VDD`` and 10 of ``VSS``. They alternate 12.5 um
apart, so each net repeats every 25 um. The LEF and the GDS give their exact
places. The chip must connect every strap, and along its length, because the
block's drop analysis feeds each rail along all of its M9 straps. A bump that
touches a strap at one point only, every 50 um, gave about 3.6% (``VDD``) and
7% (``VSS``) on the block's first grid.

The chip's static drop limit is 3% per rail, 18.9 mV at 0.63 V, from its
supply to every cell rail. The block's share of it is its own drop from its
M9 supply pins to its cell rails: 1.35% (8.5 mV) on the worse rail (VSS) in
the sign-off of R19. The rest, 1.65% (10.4 mV), is left for the chip from its
supply to the block's M9 pins, on each rail at the block's current. The
block's sign-off holds its own drop to 3%, which does not bound its share, so
the share is the measured drop of the release's sign-off.

The block's current is the sum of the macros and the logic. The macros are
taken at 4 mW per 256x128 macro and 2.5 mW per 256x64 macro, 29 mW or 46 mA
at 0.63 V. The whole block drew 73.9 mW at SS on the workload of R19, about
117 mA per rail, of which about 53 mW in the SRAMs rests on their typical-only
views and is an estimate.

1.2 GHz grade
-------------

The speed grade ``dba_1200`` is the same block with ``clk`` at 0.833 ns
(1.2 GHz). It has the same outline, pins, supply straps and port budgets in
absolute time, so it drops into ``dba``'s place on the chip: its pin order
file is identical to that of release 1.0.1. It is built by ``make
flow-1200`` and its views by ``make handoff-1200``, into
``build/dba_1200/handoff/`` under the same file names. What the chip takes
differently:

- The Liberty models and the hand-off SDCs have ``clk`` at 833 ps. The
  compute reset and the scan ports of chains 0 to 14 take 30% of it, 250 ps.
  Every other budget is as in the tables above.
- ``rst_n`` must be low for 8 ``clk`` cycles, 6.7 ns at 1.2 GHz. The
  derivation in the interface specification holds in both grades because
  the block bounds every crossing at 750 ps.
- The netlist, SPEF and GDS are the grade's own. Its cells are faster and
  leakier (25.7% SLVT against 18.8% in ``dba``), so the chip must time it with its own
  views at both corners.
- Mean clock insertion at the registers is 209.7 ps (``clk``) and 200.4 ps
  (``hclk``) at SS, and 138.2 ps and 123.1 ps at FF.
- The models are optimistic by at most 0.3 ps at either corner and
  pessimistic by at most 0.9 ps at SS (``ahb_hreadyout`` clock-to-output
  max) and 5.8 ps at FF (``ahb_hrdata`` clock-to-output min).
- The block draws 80.5 mW at SS on the workload (estimate, typical-only SRAM
  views), about 128 mA per rail. Its own static drop is 1.47% (9.3 mV) on the
  worse rail, which leaves 1.53% (9.6 mV) for the chip.

ECO 1 revision
--------------

Release 1.2 hands off the ECO 1 revision of both grades, made by a
functional ECO on each grade's release 1.1 layout (interface specification,
*ECO 1 revision*). ``make handoff`` writes its views into
``build/dba_eco1/handoff/`` and ``build/dba_1200_eco1/handoff/`` under the
same file names as before, and the views of the base revision stay where
``make handoff-config CONFIG=dba`` (or ``dba_1200``) writes them. What the
chip takes differently:

- Register map: ``CONTROL[15:8]`` is ``EXCLUDE``, reset 0, in the shadow
  set; a bit set leaves that provider out of every book after the next
  APPLY. ``CONTROL`` reads back through the mask 0xFF03, so software that
  writes ones to reserved bits of ``CONTROL`` now excludes providers.
- ``ID`` reads 0x0DBA0002. Software tells the revisions apart by it.
- The ports, pin shapes, pin order file, outline, supply straps, clocks,
  resets, port budgets and cycle timing are those of release 1.1: the ECO
  step compares the pin order file with the start's, and sign-off's frozen
  check the pins, order and outline.
- The netlist, SPEF, GDS, Liberty and figures file are the revision's own,
  and the chip must time each grade with them. The scan chains are longer:
  the ``hclk`` chain by 16 flops and the ``clk`` chains by 30 between them,
  which the figures file lists chain by chain.
- Mean clock insertion, port slacks, drop and power are within a few
  picoseconds, hundredths of a percent and a milliwatt of release 1.1's
  (R21); the README's table gives the ECO revisions' figures.
- The models are optimistic by at most 0.5 ps (``dba_eco1``) and 0.3 ps
  (``dba_1200_eco1``) at either corner (R22).

Spare cells and ECO 2
---------------------

Release 1.3 hands off both ECO 1 revisions again, now with spare cells, as
the base whose layers the chip freezes, and the ECO 2 revision of both
grades, made in metal only on those bases (interface specification, *ECO 2
revision*). ``make handoff`` writes the views of all four revisions into
``build/CONFIG/handoff/`` (``dba_eco1``, ``dba_1200_eco1``, ``dba_eco2``,
``dba_1200_eco2``). What the chip takes differently:

- The ECO 1 revisions' views (GDS, LEF, netlist, SPEF, Liberty, SDC, pins
  and figures) supersede release 1.2's. Their function is release 1.2's;
  their netlists hold the spare cells, named ``spare_<region>_<group>_<kind><n>``,
  with every input tied to the group's tie cells and every output open.
  Spare flops are scan flops on ungated leaves of ``clk`` and, by the CSR,
  ``hclk``, and lie in the chains of their clock: the chains are longer by
  the spare flops, which the figures file lists chain by chain.
  The stock, by region and kind, is in record R23 (``scripts/spare_stock.py``
  writes it from a final DEF): 762 spare and tie cells in ``dba_eco1`` and 830
  in ``dba_1200_eco1``, of which 288 and 322 logic spares and flops stand by
  the CSR and AHB slave, twice ECO 2's trial of each kind or more.
- The ECO 2 revisions change metal only: their LEF equals the ECO 1
  revision's (``make handoff`` compares them), and their cells, places and
  fill equal the ECO 1 revision's (sign-off's frozen check of the base
  layers). Their netlist, SPEF, Liberty and figures are their own.
- Register map of the ECO 2 revision: ``ID`` reads 0x0DBA0003; writes to
  ``ID`` and the counters complete OKAY and change nothing; ``STATUS`` at
  0x090 holds ``BUS_ERROR`` (RW1C, reset by ``hresetn``). Software tells the
  three revisions apart by ``ID``.
- Ports, pin shapes, pin order, outline, supply straps, clocks, resets, port
  budgets and cycle timing are release 1.1's in all four revisions.
- The ECO 2 revisions' models are optimistic by at most 0.5 ps
  (``dba_eco2``) and 0.3 ps (``dba_1200_eco2``) at either corner, and each
  corner's model is written in a session of its own (R25).
- Spare stock left after ECO 2 (R24, ``scripts/spare_stock.py``): ECO 2
  took 118 spares in ``dba_eco2`` (112 gates, the flop that holds
  ``BUS_ERROR`` and 5 buffers for fanout; 112 by the CSR, 6 from the sweep's
  group nearest to the read-data outputs) and 122 in ``dba_1200_eco2`` (116
  gates, the flop and 5 buffers), all by the CSR. Left by the CSR in
  ``dba_eco2``: 11 flops, 41 NAND2, 32 NOR2, 49 INV, 7 AOI22, 16 OAI22, 12
  XOR2 and 8 buffers; in ``dba_1200_eco2``: 13, 55, 33, 45, 8, 23, 14 and 9.
  Elsewhere every group is whole. A later fix maps onto what is left, so it
  starts from the ECO 2 revision's database.

The compact derivative
----------------------

The second chip takes ``dba_compact``, the ECO 2 revision's function and
register map (``ID`` reads 0x0DBA0003) at 1.06 GHz, laid out again from
synthesis in a smaller outline with spare cells designed in. Its clocks,
resets, port budgets and cycle timing are those of ``dba``, and its views are
checked by the same steps. ``make handoff`` writes them into
``build/dba_compact/handoff/`` with those of the ECO revisions, and ``make
handoff-config CONFIG=dba_compact`` writes them alone. What the second chip
takes differently:

- The outline is 220.050 x 176.040 um (38,737.6 um²).
- The pins have the names, edges and layers of `Pins`_ and are spread over
  each edge by the same rules, in proportion to its length, so the north
  pins close up on the narrower die. The pass-bus pins stand level with the
  macro row as in ``dba``, and the stream pins above them. On the north edge
  the scan pins take the west 40%, the clocks and resets the middle, and the
  AHB-Lite pins run from 60% of the width to 10 um from the east corner. The
  derivative has its own pin order file, ``dba_pins.csv`` in
  ``build/dba_compact/handoff/``, which gives every pin's place.
- The views are the derivative's own, under the file names of `Hand-off
  views`_: GDS, LEF, netlist, SPEF, Liberty at SS and FF, the SDCs of both
  modes at both corners, pin order and figures.
- The M9 supply straps keep their width and pitch over the narrower die, and
  the LEF gives their number and places.
- Chains 0 to 14 hold 842 or 843 flops and chain 15 holds 877, spare flops
  included, so one scan load takes 877 cycles, 8.77 us.

The figures of the derivative come from its sign-off, R28:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup slack inside the block, ``func``
     - +86.2 ps
     - +247.4 ps
   * - worst hold slack inside the block, ``func``
     - +22.1 ps
     - +8.4 ps
   * - mean clock insertion at the registers, ``clk`` and ``hclk``
     - 217.9 ps, 206.9 ps
     - 137.3 ps, 125.9 ps
   * - largest optimism of the Liberty models
     - 0.7 ps
     - 0.9 ps
   * - static drop, worse rail
     - 1.35% (8.5 mV)
     -
   * - power on the workload
     - 74.0 mW (estimate, typical-only SRAM views)
     -

The models are written from the layout of R28 by ``make handoff-config
CONFIG=dba_compact``. The skew of ``clk`` at the registers is 44.6 ps at SS,
over the block's own target of 40 ps (R28); the chip sees it only through
the port budgets, which sign-off's port skew check holds (22.6 ps of a
47.2 ps window).

Every spare cell is free at hand-off, with its inputs tied and its outputs
open. The groups, kinds and names are those of ``dba_eco1``
(``spare_<region>_<group>_<kind><n>``), 762 cells in all, 678 spares and 84
ties, placed on the derivative's own grid. The csr and ctrl groups stand by
the configuration registers at the north edge, the ctrl groups also by the
publisher on the east edge, the front groups by the front end in the west,
the array groups in the array regions, and the sweep and cross groups east
of the arrays and in the east strip. Spare flops are scan flops on ungated
leaves of ``hclk`` (csr) or ``clk`` (the others), in the chains of their
clock.

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - flops
     - NAND2
     - NOR2
     - INV
     - AOI22
     - OAI22
     - XOR2
     - BUFx4f
     - ties
   * - csr
     - 12
     - 12
     - 72
     - 60
     - 84
     - 12
     - 24
     - 12
     - 12
     - 24
   * - ctrl
     - 5
     - 10
     - 10
     - 10
     - 10
     - 5
     - 10
     - 5
     - 5
     - 10
   * - front
     - 8
     - 16
     - 16
     - 16
     - 16
     - 8
     - 16
     - 8
     - 8
     - 16
   * - array
     - 6
     - 12
     - 12
     - 12
     - 12
     - 6
     - 12
     - 6
     - 6
     - 12
   * - sweep
     - 4
     - 8
     - 8
     - 8
     - 8
     - 4
     - 8
     - 4
     - 4
     - 8
   * - cross
     - 7
     - 14
     - 14
     - 14
     - 14
     - 7
     - 14
     - 7
     - 7
     - 14
   * - total
     - 42
     - 72
     - 132
     - 120
     - 144
     - 42
     - 84
     - 42
     - 42
     - 84

The low-power revision
----------------------

The second chip can take ``dba_compact_lp`` in place of ``dba_compact``. It
is the same function and register map (``ID`` reads 0x0DBA0003) with each
SRAM macro's clock gated by the macro's own select, and it drops into the
same slot: its outline (220.050 x 176.040 um), pins, pin order and layers
are ``dba_compact``'s, which ``make handoff`` checks by comparing its pin
order file and its LEF (size, pins and layers) with ``dba_compact``'s. Its
clocks, resets, port budgets and cycle timing are unchanged. Its views are
its own, under the file names of `Hand-off views`_, in
``build/dba_compact_lp/handoff/``. What changes for the chip is power:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dba_compact`` (R28)
     - ``dba_compact_lp`` (R32)
   * - worst setup slack inside the block, ``func``, SS / FF
     - +86.2 / +247.4 ps
     - +50.8 / +244.0 ps
   * - worst hold slack inside the block, ``func``, SS / FF
     - +22.1 / +8.4 ps
     - +17.3 / +8.0 ps
   * - mean clock insertion at the registers at SS, ``clk`` and ``hclk``
     - 217.9 ps, 206.9 ps
     - 239.3 ps, 212.5 ps
   * - mean clock insertion at the registers at FF, ``clk`` and ``hclk``
     - 137.3 ps, 125.9 ps
     - 152.5 ps, 125.7 ps
   * - largest optimism of the Liberty models, SS / FF
     - 0.7 / 0.9 ps
     - 0.2 / 0.2 ps, with 1 ps of margin on its hold constraints
   * - power on the workload at SS
     - 74.0 mW, 53.2 mW of it in the macros
     - 55.8 mW, 36.6 mW of it in the macros
   * - rail current at SS (0.63 V)
     - 117.5 mA
     - 88.6 mA
   * - static drop, worse rail
     - 1.35% (8.5 mV)
     - 1.13% (7.1 mV)

The power is the sign-off's estimate at SS on the workload, with extracted
parasitics, and the SRAMs' part rests on their typical-only views and the
fixed figure of the limits (4 mW for each 256x128 macro and 2.5 mW for each
256x64). The rail current is the power over the supply at SS, and the
static drop of the worse rail is the sign-off's. The SRAM macros no longer
see a clock in cycles without ``ce``, so their contents change in shift only
where scan data selects them, and no test reads them there. Scan shift,
``scan_en`` and the chains are as in ``dba_compact``.

Every hold constraint of the revision's Liberty models carries 1 ps of
margin over its layout's, which the models' header says. Without it the
models asked 1.0 to 1.1 ps less hold than flat timing at four scan inputs,
from the interpolation of their tables, where the hand-off allows 1 ps. With
it they are at most 0.2 ps optimistic and 1.3 ps pessimistic against flat
timing (R32).

The ECO 3 revisions
-------------------

The layouts that ship carry ECO 3, which walks every enabled cross within a
stated bound, however often its legs are rebuilt and whatever the other
crosses do (interface specification, *What a message reflects* and *ECO 3
revision*).
``dba_eco3`` and ``dba_1200_eco3`` take the place of the grades' ECO 2
revisions, and ``dba_compact_eco3`` and ``dba_compact_lp_eco3`` that of
``dba_compact`` and ``dba_compact_lp``. Each was built again from synthesis
with the flow and settings of the layout that it replaces, so its netlist,
placement and routing are new, but its outline, pins, pin order and layers
are those of the layout it replaces. ``make handoff`` checks this by
comparing each pin order file and LEF (size, pins and layers) with release
1.1's for the grades and with ``dba_compact``'s for the derivatives. The
register map, ``ID`` (0x0DBA0003), clocks, resets, port budgets and cycle
timing at the ports are unchanged. Each revision's views are its own, in
``build/CONFIG/handoff/``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dba_eco3``
     - ``dba_1200_eco3``
     - ``dba_compact_eco3``
     - ``dba_compact_lp_eco3``
   * - worst setup slack inside the block, ``func``, SS / FF
     - +75.2 / +247.0 ps
     - +46.9 / +170.6 ps
     - +74.5 / +248.6 ps
     - +56.7 / +240.1 ps
   * - worst hold slack inside the block, ``func``, SS / FF
     - +23.5 / +6.6 ps
     - +24.9 / +8.3 ps
     - +24.8 / +7.6 ps
     - +18.4 / +9.1 ps
   * - largest optimism of the Liberty models, SS / FF
     - 0.9 / 0.9 ps
     - 0.9 / 0.9 ps
     - 0.4 / 0.5 ps
     - 0.2 / 0.2 ps
   * - power on the workload at SS
     - 72.2 mW
     - 79.3 mW
     - 72.7 mW
     - 54.4 mW
   * - rail current at SS (0.63 V)
     - 114.6 mA
     - 125.8 mA
     - 115.4 mA
     - 86.3 mA
   * - static drop, worse rail
     - 1.35% (8.5 mV)
     - 1.45% (9.1 mV)
     - 1.34% (8.5 mV)
     - 1.10% (6.9 mV)

The figures come from each revision's own sign-off and views (R38). In the
ECO 3 revisions, with ``pub_ready`` high and every pair-side dirty, cross
messages do not hold books back, so book messages leave at a fixed distance
from their rebuilds. Cross messages come less often than before
under full load, within the bounds of the interface specification.

The grades' ECO 3 models carry 1 ps of margin on every setup constraint and
clock-to-output delay, and the derivatives' ECO 3 models 1 ps on every hold
constraint, which each model's header says. Without it the grades' FF models
asked up to 1.1 ps less setup, and gave their earliest outputs up to 1.1 ps
later, than flat timing (R36), and ``dba_compact_eco3``'s asked 1.4 ps less
hold (R37). The grades' ECO 3 layouts have no spare
cells. The derivatives' ECO 3 layouts keep ``dba_compact``'s spares.

Figures of the release
----------------------

The figures above come from the ``dba`` layout of release 1.1, whose whole
sign-off and views are record R19, and the sections of the 1.2 GHz grade
the compact derivative and its low-power revision give their own. Each ``make
handoff`` writes them again into ``dba_figures.csv`` and
``build/dba/handoff_work/model.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup slack inside the block, ``func``
     - +88.7 ps
     - +266.2 ps
   * - worst hold slack inside the block, ``func``
     - +25.5 ps
     - +6.6 ps
   * - mean clock insertion at the registers, ``clk`` and ``hclk``
     - 220.9 ps, 208.9 ps
     - 144.6 ps, 124.3 ps
   * - static drop, worse rail
     - 1.35% (8.5 mV)
     -
   * - power on the workload
     - 73.9 mW (estimate, typical-only SRAM views)
     -

Apart from the compact derivative's skew of ``clk`` (R28), which its
low-power revision meets (R32), and ``dba_compact_eco3``'s (40.7 ps against
40 ps, R36), nothing in these notes is open. The block's known weaknesses
are listed in the README of the repository.
