Petrolina-DBA integration notes
===============================

Petrolina-DBA is delivered as one hard block, ``dba``, on ASAP7. It sits
between the feed decoder, which abuts its west edge, and the trigger engines,
one block to the east. It runs on the compute clock ``clk`` at 1.06 GHz and
has an AHB-Lite configuration port on the fabric clock ``hclk``. Its behaviour
at the ports and registers is given in the interface specification, and its
design, floorplan and clocking in the plan. These notes cover what the chip
must provide and what it gets.

Hand-off views
--------------

The Makefile builds every view from a clean checkout of the block.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block
   * - LEF
     - outline, signal pins, supply pins on the M9 straps, and obstructions
       over the whole die on every layer up to M9
   * - netlist
     - Verilog of the routed block, with scan chains, clock tree and hold
       buffers
   * - Liberty
     - timing model of the routed block at the slow corner (SS, 0.63 V,
       100 C) and the fast corner (FF, 0.77 V, 0 C)
   * - SPEF
     - parasitics extracted from the routed block, one file for both corners
   * - SDC
     - one file per mode, ``func`` and ``shift``
   * - pin order
     - every port with its edge, layer and position, in order along each edge

The SRAM macros of the kit are abstract views, with a LEF and a typical-only
timing model and no layout of their own. Every timing figure at a macro is
therefore an estimate, and the block was closed with a 10% derate on them.

How the views are made
----------------------

``make handoff`` writes the views into ``build/dba/handoff/`` from the final
database and the GDS. Like the layout steps, it runs again only when the
content of one of its inputs changes (the final layout, the constraints or
the scripts).

.. list-table::
   :header-rows: 1

   * - file
     - how it is made
   * - ``dba.gds``
     - copy of the streamed layout
   * - ``dba.lef``
     - abstract of the final database, with every layer that the block uses
       blocked over the whole die
   * - ``dba.v``
     - netlist of the final database, without the filler cells
   * - ``dba.spef``
     - extraction with the kit's rules, coupling capacitances included
   * - ``dba_SS.lib``, ``dba_FF.lib``
     - timing model of the functional mode at one corner (libraries
       ``dba_SS`` and ``dba_FF``, cell ``dba``), timed on ``dba.spef``
   * - ``dba_func.sdc``, ``dba_shift.sdc``
     - copies of the block's constraints
   * - ``dba_pins.csv``
     - pin order, from the final DEF

ASAP7 has one set of extraction rules, so a single SPEF serves both corners.
The abstract, the netlist and the SPEF come from one session with the slow
libraries loaded.

Each timing model is written in a session of its own, with only the
libraries of its corner loaded. With both corners in one session the fast
model would get the slow clock-to-output and hide hold misses at the chip.
The SRAMs have a typical model only, which both sessions read and which the
SDC derates.

The models are timed from a copy of ``dba_func.sdc`` without its
``set_driving_cell`` line and its path exceptions. With a driving cell the
model adds the buffer's delay to every arc from a port, the clock ports
included, and the chip puts its own drivers on the pins. The model writer
cannot keep exceptions with ``-to``, and without them the Liberty file came
out the same. They bound the crossings inside the block and the path from
``rst_n`` to its synchronizer. ``rst_n`` therefore has a setup and hold check
against ``clk`` in the models, which the chip should set false, because the
reset is synchronized inside the block. The models cover the functional mode
only.

Both SDC files source the sign-off's ``sdc.tcl`` for
``at_mean_arrival``, which places the port budgets on the mean clock arrival
at the registers, so the chip needs that file at the same path.

The pin order file has a row per signal pin with its edge, its order along
that edge, direction, layer and the centre of the pin shape in um from the
lower left corner of the die. The edges follow each other as north, east,
south and west. Pins run from west to east along the north and south edges
and from south to north along the east and west edges. The supply pins are
straps across the whole die, so they are in the LEF only. For example:

.. code-block:: text

   edge,order,pin,direction,layer,x_um,y_um
   north,1,scan_en,input,M5,14.124,177.560
   west,1,pass_in_data[0],input,M6,0.100,4.816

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
     - M4 or M6
   * - west
     - pass bus in
     - ``pass_in_data[255:0]``, ``pass_in_sb[31:0]``
     - M6
   * - east
     - publish stream
     - ``pub_valid``, ``pub_ready``, ``pub_data[127:0]``
     - M4 or M6
   * - east
     - pass bus out
     - ``pass_out_data[255:0]``, ``pass_out_sb[31:0]``
     - M6
   * - north
     - AHB-Lite
     - ``ahb_*``
     - M5 or M7
   * - north
     - clocks, resets, scan
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5 or M7

The pass-bus pins sit level with the macro row at the south of the west and
east edges, so the bus crosses the block in a straight line. The stream pins
sit north of them, next to the ingress in the west and the publisher in the
east. The exact positions are in the pin order file, and the decoder and the
trigger engines should take their pins in the same order to avoid crossings
in the abutment.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so no
chip signal can cross it. The pass bus is the route across it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what the chip provides
   * - ``clk``
     - 0.943 ns (1.06 GHz) in function, the 10 ns shift clock in scan shift
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``, the 10 ns shift clock in
       scan shift
   * - ``rst_n``
     - active low, asynchronous, at least 3 ``clk`` cycles
   * - ``hresetn``
     - active low, synchronous to ``hclk`` (asserted and released on ``hclk``
       edges, as AMBA gives it), at least 4 ``hclk`` cycles

Both minimum lengths count edges of a running clock, so each clock must run
while its reset is asserted. ``rst_n`` may fall and rise at any time, because
it is synchronized inside the block. ``hresetn`` is used without a
synchronizer, so it must meet the input budget below like any other ``hclk``
input.

After ``rst_n`` rises the block clears its memories for 256 ``clk`` cycles,
with ``upd_ready`` and ``pub_valid`` low. The two resets are independent. They
can be used alone or together, with the results that the interface
specification gives.

The port budgets count from the mean clock arrival at the block's registers.
The chip's clock trees must therefore be balanced to the block's insertion
delay, which is in its Liberty model. The insertion delay and skew of both
clocks are to be measured in the first full layout run.

Port budgets
------------

An input budget is the latest arrival at the pin after the clock edge, and an
output budget is the time that the receiver needs after the pin before the
next edge. The earliest arrival and requirement are 0 ns. Every input was
timed driven by ``BUFx2_ASAP7_75t_L`` and every output into a 10 fF load.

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
   * - fabric reset
     - ``hresetn``
     - func
     - 750 (30% of ``hclk``)
     -
   * - scan enable
     - ``scan_en``
     - func
     - held at 0
     -
   * - every port
     - all
     - shift
     - 3,000 (30% of 10 ns)
     - 3,000

The ready signals take their stream's budget in the other direction.
``rst_n`` has no budget to meet, since its path inside the block is
constrained to one compute period up to the synchronizer. No input reaches an
output without passing a register.

Pass-through bus
----------------

``pass_out_data`` and ``pass_out_sb`` carry ``pass_in_data`` and
``pass_in_sb`` exactly two ``clk`` cycles later, in every cycle. The two
stages have no reset and no clock gate. The bus carries on through either
reset, and its output is unknown for the first two cycles after power-up.

The stage flops are on the scan chains, so during scan shift the outputs
carry scan data. The trigger engines must ignore the bus while ``scan_en`` is
high.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. 15 are
on ``clk`` and one is on ``hclk``, and no chain crosses a clock domain. In
scan shift the tester drives the shift clock (10 ns) on both ``clk`` and
``hclk`` and holds ``scan_en`` high. ``scan_en`` drives the scan enable of
every scan flop and the SE pin of every clock gate, so every gated clock runs
while shifting. In function ``scan_en`` must be held at 0.

The block is timed in the ``func`` and ``shift`` modes and has no capture
mode. The synchronizer flops are not on the chains. The length of each chain
and which index carries ``hclk`` are to be measured in the first full layout
run.

Configuration
-------------

The configuration registers are a shadow set in the ``hclk`` domain. Nothing
in the compute domain sees them until APPLY. To configure the block:

1. Write the shadow set: ``CONTROL``, ``VWAP_SIZE[q]``, ``VWAP_RECIP[q]``,
   ``VWAP_SHIFT[q]`` and ``CROSS[c]``.
2. Write 1 to ``APPLY``.
3. Read ``APPLY`` until bit 0 reads 0, which takes 4 to 8 ``hclk`` cycles.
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

The block is fed from bumps onto its M8 and M9 mesh. Its static IR-drop limit
is 3% per rail, 18.9 mV at 0.63 V, from its M9 supply pins to the cell rails.

In a hierarchy the static drops of the levels add, so the limit is shared out
between them. This block takes its 3% from the chip's budget. The chip must
hold the drop from its supply to the block's M9 supply pins, on each rail and
at the block's current, within the chip's total budget less these 3%. With a
chip budget of 5%, for example, 2% (12.6 mV) is left for the chip above the
block. The block's analysis assumes supply at every M9 supply pin of its mesh,
so the chip must connect every one of them.

The block's current is the sum of the macros and the logic. The macros are
taken at 4 mW per 256x128 macro and 2.5 mW per 256x64 macro, 29 mW or 46 mA
at 0.63 V.

Figures still open
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline (first estimate 243 x 162 um)
     - to be measured in the first full layout run
   * - logic power and total current
     - to be measured in the first full layout run
   * - worst static IR drop
     - to be measured in the first full layout run
   * - clock insertion delay and skew, ``clk`` and ``hclk``
     - to be measured in the first full layout run
   * - scan chain lengths
     - to be measured in the first full layout run
   * - worst setup and hold slack at both corners
     - to be measured in the first full layout run
