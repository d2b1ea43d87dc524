Petrolina-DBA plan
==================

Petrolina-DBA is the depth-of-book aggregator of the FX trading ASIC. It sits
between the feed decoder in the west and the trigger engines in the east.
Provider level updates arrive on the update stream, every provider's ladder is
kept in SRAM, and each pair-side's consolidated book is rebuilt by one of two
systolic insertion arrays. A sweep derives cumulative notionals and four VWAPs
per book, a cross unit builds eight synthetic cross books from pairs of leg
books, and a publisher sends both kinds of message on the publish stream. The
decoder's raw feed also crosses the block on the pass-through bus, in exactly
two register stages.

The block is one level, ``dba``, closed flat on ASAP7 at 1.06 GHz with eight
SRAM macros and about 63,000 synthesized standard cells (R01). A faster bin
of the chip takes the same block with the compute clock at 1.2 GHz, as the
speed grade ``dba_1200`` (see `Speed grade: 1.2 GHz`_), and a second chip of
the family takes a smaller derivative, ``dba_compact`` (see
`Derivative: dba_compact`_). The layout swaps in scan flops and adds clock
trees and hold and repair buffers, and the record of the final run gives the
placed count. What is seen at the ports and
registers is given in the interface specification. This document is the design
behind it, with its clocking and floorplan.

Eight providers quote eight levels a side on 16 pairs, which gives 32
pair-sides (``ps = pair * 2 + side``, side 0 bid and 1 ask) of 64 provider
levels each. The number of consolidated levels kept per book is the build
parameter ``DEPTH`` (even, 12 to 16), and the block is built at 12 (see
`Sizing`_). The figures below are worked at ``DEPTH`` 12 unless they say
otherwise. Where a limit must hold over the whole range, the figure at 16 is
given as well.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - drives
   * - ``clk``
     - 0.943 ns (1.06 GHz), 0.833 ns (1.2 GHz) in ``dba_1200``
     - 10 ns
     - everything except the AHB slave and its registers
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns
     - ``dba_csr``

The block is timed in two modes. In ``func`` the scan enable is held at 0 by
case analysis. In ``shift`` the tester drives the shift clock on both clock
ports, the constraints create ``clk`` and ``hclk`` on them at 10 ns, and
``scan_en`` is a timed input. There is no capture mode.

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5%
OCV derates on cells and nets. The SRAM models are typical-only, so the macros
get a 10% derate and every figure that rests on them is an estimate. A
``clk`` cycle leaves 943 - 28 = 915 ps for clock-to-output, logic and setup.
Around a macro the clock-to-output is 218 ps (240 ps derated) and the setup
50 ps (55 ps derated). A path from a macro's output back to a macro input
keeps about 915 - 240 - 55 = 620 ps for logic and wire. Elsewhere we plan 12
to 14 gate levels (about 450 ps of logic) between flops.

Clock trees
-----------

Each clock has one tree from its port on the north edge, built of SLVT
buffers (``BUFx4`` to ``BUFx16f``) for a skew of at most 40 ps and a slew
of 40 ps at the registers. Branches behind clock gates are balanced against
the free ones by the tree builder. The clock ports stand in the middle of the
north edge, above the centroid of the registers, which lies at (118.5,
108.3) um in R12. The root buffer stands at the port, and the trunk runs
south to the tree's first branching point near that centroid, at (122.7,
117.7) um in R12. The trunks are routed on M5 to M7 only, the layers on which
the tree builder prices them; left to the router, the long trunks to the
eastern branches went onto faster layers and those branches came out up to
22 ps early (R09, R10). Three parts are placed by the flow rather
than by the builder:

- The SRAM clock pins. Each macro gets a buffer of its own, driven from the
  branch above its nearest register leaf, at the tap that brings it closest
  to 50 ps before the registers' mean arrival at SS.
- The ``hclk`` root. In scan shift the tester drives one clock on both ports
  and ``scan_en`` is timed against both trees, so a short chain of buffers
  at the ``hclk`` root brings its mean arrival at SS up to that of ``clk``.
  Without it ``scan_en`` would need hold buffers at every compute register.
- The scan chains. Once the tree stands, each chain is reordered so that the
  flops of one leaf follow each other, because a chain link has no logic and
  its hold is set by the skew between the two flops' leaves.

The macros are clocked ahead on purpose. A macro input needs 50 ps of hold
(55 ps derated, plus 8 ps of uncertainty), while the writes into the macros
had over 100 ps of setup and the reads from them over 150 ps. With the macros
on register leaves, R04 needed 1,883 hold buffers at macro inputs. Clocked
50 ps ahead, a write gives up 50 ps of its setup and a read gains them, and
R09 needed 66.

The project's clock targets are measured by ``make targets`` on the final
layout, with extracted wires, at every clock sink, one corner at a time.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - counted over
   * - skew of each clock
     - 40 ps at SS and FF
     - register clock pins, behind gates or not
   * - insertion of each clock
     - a third of the ``clk`` period at SS: 314 ps, 278 ps in ``dba_1200``
     - every sink, the SRAM clock pins included
   * - SRAM clock lead
     - 20 to 70 ps at SS
     - each SRAM clock pin against the mean of the ``clk`` registers

The figures are arrivals without the 5% OCV derates. Every timing check of
the sign-off applies those derates to the clock paths already, early on one
side and late on the other, so on a tree of 250 ps a derated spread counts
about 25 ps of OCV a second time. The skew limit is the one the tree is built
to, which keeps every port register inside the sign-off's window of 5% of
the period round the mean (47.2 ps at 1.06 GHz, 41.7 ps at 1.2 GHz, where a
register at the edge of the 40 ps spread would be 1.7 ps inside it; the port
registers sat within 21.7 ps of the mean in R15 and 16.5 ps in R16). Insertion is held to a third of the ``clk``
period, so that the OCV on the tree stays under 16 ps on each side. The SRAM
lead is the planned 50 ps within the steps that the taps of the tree give,
and the record of each run shows the setup and hold at the macro pins.

Resets
------

``rst_n`` resets the compute domain. It is asynchronous at the pin and enters
through a two-flop synchronizer (``dba_reset_sync``), whose output is the
synchronous reset of every ``clk`` register that has one. All registers reset
synchronously or not at all, because the ASAP7 scan flops have no asynchronous
reset. Data-path registers that need no reset have none, for example the
pass-bus stages and the configuration hold registers.

The minimum length of ``rst_n`` is 8 ``clk`` cycles in both grades (7.54 ns,
and 6.66 ns at 1.2 GHz). Three cycles
would be enough for the internal reset to be asserted on two edges whatever
the pin's phase, but not for a SNAPSHOT handshake in flight. The compute side
must not sample the request after its reset until the fabric side's copy of
the held counters is done and its falling request has arrived, or it reloads
the held counters while they are being copied. The interface specification
derives the length under *Resets*.

While the internal reset is asserted and for 256 cycles after it ends,
``dba_init`` holds ``clearing`` high and counts ``clear_addr`` from 0 to 255.
The four ladder and two book memories write zero at ``clear_addr`` in every
one of those cycles, so no macro keeps its power-up contents (DR-8).
``upd_ready`` and ``pub_valid`` stay low until the clear is done. The
synthetic memories are not cleared, because each cross-side's level count is a
register that resets to 0 and nothing past the count is ever read.

``hresetn`` resets the fabric domain. It is synchronous to ``hclk``, as AMBA
has the system give it, and is used directly without a synchronizer. The AHB
slave therefore leaves reset on the same edge as its master and takes the
first transfer (DR-7). Its minimum length is 4 ``hclk`` cycles. The
derivation is in `Clock crossings`_, because the length is set by the APPLY
handshake.

A reset of one domain alone leaves the other running. A compute reset empties
the dirty bits, arrays, result banks, queues and the cross unit, clears the
memories and returns the live configuration to its reset values. A fabric
reset returns the shadow set, busy flags and counter registers to their reset
values and leaves the compute domain on its last applied configuration.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - ingress
     - ``dba_ingress``
     - clk
     - checks beats and read-modify-writes the ladder words
   * - ladder memory
     - ``dba_ladder_mem``
     - clk
     - four ``fakeram_256x128`` holding every provider's ladder
   * - scheduler
     - ``dba_sched``
     - clk
     - dirty bits and the rebuild reads
   * - insertion arrays
     - ``dba_insert_array`` (x2), ``dba_insert_cell``
     - clk
     - sort and merge 64 levels into ``DEPTH``, with the result banks
   * - sweep
     - ``dba_sweep``
     - clk
     - notionals, VWAPs and the book memory writes
   * - book memory
     - ``dba_book_mem``
     - clk
     - two ``fakeram_256x128``, bid and ask
   * - cross unit
     - ``dba_cross``
     - clk
     - cross walks into the synthetic ladders
   * - synthetic memory
     - ``dba_syn_mem``
     - clk
     - two ``fakeram_256x64``, bid and ask
   * - publisher
     - ``dba_publish``
     - clk
     - book and cross messages on the publish stream
   * - configuration
     - ``dba_csr``, ``dba_cfg``
     - hclk, clk
     - AHB-Lite registers, live configuration, counters
   * - pass-through
     - ``dba_pass``
     - clk
     - two stages of the pass-through bus

``dba_front`` holds the ingress, the ladder memory, the scheduler and the two
arrays. Every macro is reached through ``dba_sram_256x128`` or
``dba_sram_256x64``, every clock gate through ``dba_clock_gate`` and every
synchronizer through ``dba_sync``. A macro's read data is registered inside it
and valid in the cycle after a cycle with ``ce`` high.

Ingress
~~~~~~~

The ingress takes a beat when it has room for it and checks it. A beat of an
unknown type or with a reserved bit set is dropped and counted
(``cnt_drop_inc``). An accepted beat is counted (``cnt_accept_inc``) and held
for the ladder macro that its word lives in. One pending beat per macro is
enough to take 24 beats in 64 cycles on a burst to one macro, so ``upd_ready``
falls only when the beat at the input has no room yet. Beats for one macro keep
their arrival order. After its write edge, a beat marks its pair-side dirty.

The beat's word is found as in `Ladder memory`_. For example, a beat for pair
5 ask (``ps`` 11), provider 6, level 3 has ``k = 1``. It goes to macro
(6 + 1) mod 4 = 3 at address 11 * 8 + 6 = 94, in the upper half of the word.

Ladder memory
~~~~~~~~~~~~~

A ladder word holds two adjacent levels of one provider of one pair-side.

.. list-table::
   :header-rows: 1

   * - memory
     - word
     - macro
     - address
     - bits
   * - ladder, 4 x ``fakeram_256x128``
     - provider ``p``, levels ``2k`` and ``2k + 1`` of pair-side ``ps``
     - ``(p + k) mod 4``
     - ``ps * 8 + p``
     - [31:0] price of ``2k``, [63:32] its size, [95:64] price of ``2k + 1``,
       [127:96] its size

Each pair-side has 8 providers of 4 words, one word in each macro, so each
macro holds 32 x 8 = 256 words and is exactly full. Rotating the macro with
``k`` spreads top-of-book updates, which mostly hit level 0 and 1, over all
four macros (DR-13).

The ports are shared by fixed slots. A free-running 3-bit frame counter ``f``
(reset 0) gives macro ``m`` the slot ``s = (f - 2m) mod 8`` on the clock edge
at the end of each cycle.

.. list-table::
   :header-rows: 1

   * - slot ``s``
     - use
   * - 0
     - bid rebuild read
   * - 1
     - ask rebuild read
   * - 2, 4, 6
     - ingress read
   * - 3, 5, 7
     - ingress write of the word read on the edge before

The offsets put exactly one rebuild read on each edge. B is a bid read, A an
ask read, R and W the two halves of a read-modify-write:

=====  =====  =====  =====  =====
``f``  m 0    m 1    m 2    m 3
=====  =====  =====  =====  =====
0      B      R      R      R
1      A      W      W      W
2      R      B      R      R
3      W      A      W      W
4      R      R      B      R
5      W      W      A      W
6      R      R      R      B
7      W      W      W      A
=====  =====  =====  =====  =====

In 64 cycles each macro gives 8 bid reads, 8 ask reads and 24
read-modify-writes. A rebuild reads its pair-side's 32 words one every two
cycles, rotating over the macros, and each word carries two levels. So each
array gets one level a cycle and a pair-side takes 64 cycles. The rebuild
reads never wait. Updates get 24 slots a macro in 64 cycles, 96 over the four or
1.5 a cycle, which is more than the one beat a cycle that the stream can bring.

A read-modify-write reads on one edge and writes on the next. The write data
is the macro's read data merged with the beat's level, formed combinationally
in the cycle between. The next access of that macro is two edges after the
read, so every later read of the macro sees the write. Two beats for levels
``2k`` and ``2k + 1`` in consecutive cycles go to the same word, and the second
one's read comes after the first one's write. This replaces the forwarding
from the in-flight read-modify-write of the earlier plan (DR-9). There the
read and write of one update sat in separate slots, another read of the same
word could fall between them, and a compare and forwarding mux were needed to
give it the pending value. The cost is the macro-to-macro path through the
merge, which has the 620 ps given in `Clocks and modes`_. Its buffers and
muxes sit in the pin channels, next to both ends.

During ``clearing`` all four macros write zero at ``clear_addr``.

Scheduler
~~~~~~~~~

The scheduler keeps 32 dirty bits, one per pair-side. The bid array takes
dirty bid pair-sides round-robin and the ask array dirty ask pair-sides. A
dirty bit clears when its rebuild starts, and a set in the same cycle wins, so
an update during a rebuild causes one more rebuild.

A rebuild starts when the array's input is free, its target result bank has
been released and the memories are not clearing. A dirty pair-side that the
cross unit holds (``leg_hold``) is passed over, and the array takes the next
dirty one of its side. Back-to-back rebuilds of one array start 64 cycles
apart with no gap. A rebuild may begin with whichever
macro's slot comes first, because the order of levels into the array does not
matter.

``side_busy[ps]`` is high from the start of a rebuild of ``ps`` until the
cycle after its book is written (``book_done``). The first book write of a
rebuild comes at least 66 cycles after its start, which the cross unit relies
on (see `Book memory`_).

When an APPLY completes (``cfg_applied``), the scheduler marks all 32
pair-sides dirty. Every book is then republished with the new VWAP settings
and every cross follows its legs (SR-3). A full republish takes 16 rebuilds of
64 cycles per side, about 0.97 us.

Insertion arrays
~~~~~~~~~~~~~~~~

Each array is a chain of ``DEPTH`` cells (``dba_insert_cell``), one for bid and
one for ask. One level enters cell 0 each cycle with its valid bit (size not
0), price, size, last flag and bank. Each cell compares the arriving level
with the one it holds, keeps the better (bid the higher price, ask the lower),
adds the sizes with 32-bit saturation when the prices are equal, and passes
the other level on, all in one cycle. The neighbor link from one cell to the
next is the critical path of the array, so each array's cells are placed as a
chain in a region of their own.

The last flag travels with the 64th level, or with the bubble in its place.
The cell that sees it stores its updated level into its own entry of the
flag's result bank and empties itself in the same cycle, so the next
pair-side's first level follows with no gap (DR-1). From the first ladder read
to cell 0 takes 2 cycles.

For example, a bid array receives 1.1000000 x 5, then 1.0999000 x 3, then
1.1000000 x 2. Cell 0 takes the first level. On the second it keeps
1.1000000 x 5 and passes 1.0999000 x 3 to cell 1. On the third the prices are
equal, cell 0 merges to 1.1000000 x 7 and passes a bubble. Cell 1 ends with
1.0999000 x 3.

The held and result registers sit behind clock gates.

Result banks
~~~~~~~~~~~~

Each array has two result banks, used alternately, of ``DEPTH`` entries of
price and size. The rebuild of a pair-side must start before the previous
one's results exist, so with one bank a publish stall could let the next flag
overwrite results that had not been read (DR-2). With two, the scheduler never
starts a rebuild whose last flag would fill a bank that has not been released
since its previous fill.

``fill_start`` marks cycle ``T``, in which the rebuild reaches the result
stage. Entry ``k`` (0 is best) is written at the end of cycle ``T + k`` and
readable from ``T + 1 + k``. All ``DEPTH`` entries are written, empty levels as
price 0 and size 0. The sweep reads one entry a cycle and the publisher reads
two entries as one body beat, both combinationally. The publisher releases a
bank after its last body beat has moved, or at once if the book is not to be
published.

The banks hold 2 arrays x 2 banks x 12 entries x 64 bits = 3,072 flops (4,096
at ``DEPTH`` 16).

Sweep
~~~~~

One sweep serves both arrays, one bank at a time. It follows the fill, reading
entry 0 from ``T + 1``, best level first, one level a cycle. For each level it
computes the notional (price times size, exact in 64 bits), the cumulative
notional (saturating at 64 bits) and the cumulative size (exact, 36 bits), and
writes the book word. The sweep's write never waits. It writes ``DEPTH`` words
in every 64 cycles for each array, 24 of 64 cycles in all at ``DEPTH`` 12 (32
at 16). With its VWAP tail a book holds the sweep for ``DEPTH + 9`` cycles, so
the books of both arrays keep it busy 42 of every 64 cycles (50 at 16).

The sweep takes ``Q``, ``R``, ``t`` and ``PUBLISH_BOOKS`` from the live
configuration when a book starts (DR-5) and computes the four VWAPs, their
valid flags and the level count as the interface specification gives them. The
32 x 32 bit notional and the 64 x 32 bit VWAP product do not fit one cycle at
this clock, so both are split into registered partial products.

``header_valid`` is pulsed in step max(``DEPTH`` - 1, ``DEPTH``/2 + 7) of a
bank's sweep, where step 0 is the read of entry 0. That is never before the
last level is read, and late enough for the trailer to be ready when the body
beats have gone. At ``DEPTH`` 12 it is step 13, set by the VWAP tail, and at 16
step 15, set by the last read. ``book_done`` is pulsed when the sweep writes
the last book word. The trailer beats of that bank are valid no later than
cycle ``H + DEPTH/2 + 2`` (``H`` is the cycle of ``header_valid``) and stay
valid until the bank is refilled.

Book memory
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - word
     - address
     - bits
   * - book, 2 x ``fakeram_256x128`` (bid, ask)
     - level ``k`` of the book of ``pair``
     - ``pair * 16 + k``
     - [31:0] price, [63:32] size, [127:64] cumulative notional

Each pair has 16 words, enough for the largest ``DEPTH``, and 16 pairs fill
the 256 words exactly. At ``DEPTH`` 12 words 12 to 15 of each pair keep the zero
of the clear, so 192 of the 256 words are in use. Empty levels are written as
zero.

The sweep's write always wins the port. A walk's read is granted when the
memory is not clearing and the sweep is not writing that side in the same
cycle, and its data is valid in the next cycle.

The budget per side and 64 cycles is one book of ``DEPTH`` sweep writes. A
walk reads at most 2 x ``DEPTH`` words and loses at most ``DEPTH + 2`` cycles
to sweep writes of its side, so it finishes its reads within
3 x 12 + 2 = 38 cycles, 26 inside the 64-cycle limit (50 cycles at ``DEPTH``
16). A walk starts only when neither leg's ``side_busy`` is high, and the next
book write of either leg is then at least 66 cycles away. So a walk never reads
a half-written book and never delays the sweep (DR-10). A leg that is rebuilt
back to back keeps its ``side_busy`` high, so the cross unit holds such a leg's
next rebuild once a walk has waited long enough (see `Cross unit`_).

Cross unit
~~~~~~~~~~

The cross unit keeps 16 dirty bits, one per cross-side (``s * 8 + c``). On
``book_done`` it sets the bit of every cross on that side whose leg A or leg
B is the book's pair. On ``cfg_applied`` it sets both sides of each cross whose
legs or enable changed (DR-5).

It takes a dirty cross-side round-robin, when neither leg is ``side_busy``,
no cross message of either side waits for the publisher, and no message of
its side is being sent (see `Synthetic memory`_ and `Publisher`_). The dirty bit
clears when the walk starts, and the walk takes leg A, leg B, the enable and
``PUBLISH_CROSSES`` at that moment. A disabled cross has its bit cleared and
gets no walk and no message, and its count stays as it was.

With two result banks, the next rebuild of a pair-side starts 64 cycles
after the last one, about ``DEPTH`` + 11 cycles before that one's ``book_done``. A
leg that is marked dirty again within about 64 + ``DEPTH`` + 9 cycles of its
last rebuild start therefore never drops ``side_busy``. Other cross-sides can
shut a cross-side out as well: a pick is made only while no walk runs, and a
cross-side whose legs are free for a few cycles between rebuilds loses those
cycles whenever another walk covers them. So each cross-side has an age: a
free-running counter ticks once every 64 cycles, and each tick that finds the
cross-side dirty adds one, up to 2. The age returns to 0 when the walk starts
or the bit clears. At age 2 the cross-side is overdue.

Overdue cross-sides are served one at a time. ``serve_index`` takes the first
overdue cross-side after the last one served, in index order, and keeps it
until its walk starts. The unit raises ``leg_hold`` (a register) for both of
its legs' pair-sides, so the scheduler starts no new rebuild of them. While it
is served, it is picked as soon as it is a candidate, no other cross-side of
its side is picked, and a cross-side of the other side is picked only in a
cycle in which the served one is no candidate. The rebuilds in flight end, the
legs drop ``side_busy``, the side's waiting message leaves, the walk starts,
and the next overdue cross-side is served. In the cycle in which a cross-side
becomes overdue and none is served, no pick is made, so no other walk slips in
ahead of the serve. The walk's start rule is unchanged, so a rebuild that
starts after the hold falls still writes its first book word at least 66
cycles after the leg check.

Walks of the other side keep the walker busy while the served cross-side
waits for its legs. Without them the walker stood idle for up to a rebuild's
length (R37). Since no walk starts while a cross message waits, walks also
wait for the publisher, which places one cross message in each 64-cycle
frame under full load, so in the workload run the longest wait from a
rewrite to the walk is 1,100 cycles, against the 3,968 allowed with 15 other
cross-sides enabled (``make eco3-walk-bound``, R38).

The bound for a lone cross-side, counted from the cycle ``t`` in which the
dirty bit is set, with ``pub_ready`` high and no other cross-side dirty:

.. list-table::
   :header-rows: 1

   * - step
     - cycles after ``t``
   * - second tick that finds the bit set, age 2
     - at most 128
   * - ``serve_index`` taken
     - 129
   * - ``leg_hold`` registered; a leg rebuild may start up to this cycle
     - 130
   * - that rebuild's ``book_done`` (start + 64 + ``DEPTH`` + 11, and up to
       ``DEPTH`` + 8 more while its sweep waits for the other side's) and
       ``side_busy`` low
     - 214 + 2 x ``DEPTH``
   * - ``leg_busy_q``, the pick and the walk start
     - 216 + 2 x ``DEPTH``, 240 at ``DEPTH`` 12 and 248 at 16

The interface specification gives 256 cycles. No cross message waits by
then, because each leaves within 160 cycles of its walk's start (the waits
below), every other walk started before ``t``, and the cross-side's own
earlier walk at least 76 + ``DEPTH`` cycles before ``t``. The walk then reads for at most 3 x ``DEPTH`` + 2
cycles and its pipeline ends within 8 more. At ``DEPTH`` 13 to 16 the
message waits behind the message in progress and at most two books
(`Publisher`_), so its header moves within 3 x ``DEPTH`` + 10 + 37 = 95
cycles of the walk start at ``DEPTH`` 16. The leg book's header moves in the
cycle ``t`` or later, which gives at most 343 cycles from the leg book's
header to the cross message's header at ``DEPTH`` 16, inside the 384 of the
specification.

At ``DEPTH`` 12 the publisher's look-ahead can keep the message waiting with
the stream idle, but only until a book that it would delay has gone, and
once two books have gone it goes next. It is the only cross message waiting,
and none is in progress, since its walk took longer than any message. With
``m`` at most 23 levels, the wait from the message turning pending to its
header is at most: the book in progress (9 cycles), an idle wait of at most
``m`` + 1 = 24 cycles for the header that stopped it, that book (10), a
second idle wait (24), the second book (10), and 2 cycles from the take to
the header: 79 cycles, against 31 without the look-ahead. So the header
moves within 46 + 79 = 125 cycles of the walk start, and at most 365 cycles
after the leg book's header, inside the 384.

With ``m`` other cross-sides enabled, a cross-side ``k`` becomes overdue at
``T`` <= ``t`` + 128 and stays overdue until it is served. Each serve takes
the first overdue cross-side after the last, so every one that is served
before ``k`` lies between the last one served and ``k`` in index order, and
none is served twice before ``k``. A served cross-side's walk starts at most
``W`` cycles after the walk before it. Two waits run side by side, and one
walk of the other side may come on top:

- Its legs. The serve is taken in the cycle after the walk before it starts,
  the hold is registered a cycle later, and a rebuild in flight ends
  84 + 2 x ``DEPTH`` cycles after that (the table above), so the walk can
  start 88 + 2 x ``DEPTH`` cycles after the walk before, 112 at ``DEPTH`` 12
  and 120 at 16.
- The publisher. A cross message that still waits comes from the walk
  before it, since no walk starts while one waits. That walk's pipeline ends
  within 3 x ``DEPTH`` + 10 cycles. Its message then waits behind the book
  in progress and at most two books, and it has at most 34 beats itself.
  With a few cycles between messages and three for the pick, the walk can
  start within 3 x ``DEPTH`` + 10 + 3 x (``DEPTH`` / 2 + 3) + 34 + 16 + 3
  cycles, 144 at ``DEPTH`` 16. At ``DEPTH`` 12, with the look-ahead's idle
  waits, the message is taken within 77 cycles of its pipeline's end (above)
  and takes at most 26 cycles itself, so the walk can start within
  46 + 77 + 26 + 3 = 152 cycles.
- A walk of the other side, picked in a cycle in which the served one was no
  candidate, may still run when it becomes one, for at most
  3 x ``DEPTH`` + 10 cycles and two more for the pick. There is only one,
  because from then on the served one is the only cross-side picked.

That is at most 200 cycles at ``DEPTH`` 12 and 204 at 16. The specification's
``W`` = 8 x ``DEPTH`` + 144 (240 and 272) covers it with a margin for the
gaps between messages. A walk may be running at ``T``, and the first serve
comes at most ``W`` after that walk's start, so ``k``'s walk starts within
``T`` + (``m`` + 1) x ``W``, which is ``t`` + 128 + (``m`` + 1) x ``W``. Its
message's header moves within ``W`` of its walk, and ``t`` is at most 16
cycles after the leg book's header, which gives the specification's
144 + (``m`` + 2) x ``W``.

Only the served cross-side holds, so at most two pair-sides are held at a
time, each for at most ``W`` cycles. The array meanwhile rebuilds the other
dirty pair-sides of its side, so its rate holds unless every dirty pair-side
of the side is a held leg. In the workload run at ``DEPTH`` 12, with every
pair-side dirty, the arrays started a rebuild every 64 cycles and the book
headers left 64.00 cycles apart at both clock periods (R38).

A walk reads both legs' words from the side's book memory with two words of
read-ahead per leg, so the merge never waits on the memory. It merges the legs
as the interface specification's walk gives it. The price is
round-half-up(pA x pB / 10^7), saturated at 2^32 - 1, and the size is
floor(cut / 10^7) - floor(prev / 10^7), saturated at 32 bits. Segments of size
0 are skipped and at most 32 levels are kept. Each division by 10^7 of a
64-bit value is an exact multiply by a reciprocal, pipelined
(floor(x / 10^7) = (x * 0xD6BF94D5E57A42BD) >> 87 for every 64-bit ``x``).
The walk writes the synthetic memory, then the level count register, and then
sets ``cross_pending`` if ``PUBLISH_CROSSES`` was set.

A walk has at most 2 x ``DEPTH`` - 1 segments, 23 at ``DEPTH`` 12 and 31 at 16,
so the cap of 32 levels is never reached in the allowed range. A price that
reaches 2^32 - 1 (1.2700000 x 370.0000000 gives 470) is saturated and flagged
as overflow (DR-16).

The cross unit's registers sit behind clock gates.

Synthetic memory
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - word
     - address
     - bits
   * - synthetic, 2 x ``fakeram_256x64`` (bid, ask)
     - level ``k`` of cross ``c``
     - ``c * 32 + k``
     - [31:0] price, [63:32] size

8 crosses of 32 words fill the 256 words exactly. A cross uses at most
2 x ``DEPTH`` - 1 of its words, so at ``DEPTH`` 12 no more than 8 x 23 = 184
words hold levels. The overflow flag is not stored, because it is set exactly
when the price reads 2^32 - 1. The level counts (``syn_count``, 0 to 32) are
registers in the cross unit.

A walk writes at most 23 words (31 at ``DEPTH`` 16) and the publisher reads
one level a cycle. The two may act in one cycle on different sides. Each
side's memory has one port, and it is shared by all eight crosses of that
side. So the exclusion between walk and publisher holds for the whole side
(SR-1):

- No walk starts on a side while any cross message of that side is pending
  (``cross_pending``) or being sent (``cross_busy_side``).
- No cross message of a side is taken while a walk of that side runs.

The second rule holds by construction, because a walk sets its pending bit
only after its last write. In ECO 3 no walk starts while a message of the
other side is pending either, so at most one cross message waits at a time
(`Publisher`_). The earlier rule excluded only the same
cross-side, which let the publisher read cross 1 bid while a walk of cross 2
bid wrote the same macro. The wider rule costs cross refresh time under load,
and the rebuild rate is not affected.

Publisher
~~~~~~~~~

The publisher queues the sweep's ``header_valid`` events in arrival order, at
most four, one per bank. Book messages go first, but a cross message that
waits at a message boundary goes after at most two books (DR-14). Once a
header has moved, ``pub_valid`` stays high until the message's last beat has
moved.

A book message frees its result bank when its second trailer beat is loaded,
and the next rebuild into that bank starts 128 cycles after the last one. At
``DEPTH`` 12 the book swept second has about 16 cycles to spare, so a cross
message in progress when its header comes (up to 26 cycles) could hold it
back long enough to delay the next rebuild, and any such wait moves that
book's header, which the bench's spacing figure reads.
So at ``DEPTH`` 12 a cross message is taken, with no book queued, only if it
ends before the next header comes: ``header_eta`` counts the cycles to the
next ``header_valid`` from the sweep's step and pending fills and from each
array's count-down to its fill (``fill_eta``: 62 + 4 - ``count`` while it
reads, then the four-stage ladder pipeline), and a message of ``m`` levels
fits if ``header_eta`` is at least ``m`` + 2. The count-down is exact while
the arrays run and never above the truth, which three assertions check in
every simulation (``fill_eta_exact``, ``header_eta_late`` and
``header_eta_step``). A cross message that has waited behind two books goes
next whatever the look-ahead says, and of two sides due the one that has
waited behind more books goes first, alternating at equal counts.

In the steady state the two books of each 64-cycle frame come ``DEPTH`` + 9
= 21 cycles apart, so the stream is free for 11 cycles between them and for
34 after the second. Since no walk starts while a cross message waits, at
most one waits. A message of up to 8 levels fits between the books, and any
message of up to 23 levels (26 cycles) fits in the 34. One that turns
pending too late for a space waits behind at most the two books before the
next 34-cycle space, where it fits, so no book waits for it. Two waiting
messages often would not both fit there, and the second would go after the
next frame's first book and hold its second book back by up to 14 cycles,
which is why no walk starts while one waits. At ``DEPTH`` 13 to 16 the
look-ahead is left out, because a cross of up to 31 levels could then wait
idle long enough to break the 384-cycle bound of `Cross unit`_.

A book message is read from its result bank (body) and from the sweep
(trailer). A cross message is read from the synthetic memory with read-ahead,
so that back-pressure on ``pub_ready`` never leaves a gap. The publisher
pulses ``cross_take`` when it commits to a cross message, and the cross unit
clears that pending bit in the next cycle. One 16-bit sequence number counts
all messages from 0 after a compute reset. The book and cross counters are
pulsed when a header beat of their kind moves.

Configuration
~~~~~~~~~~~~~

``dba_csr`` is the AHB-Lite slave on ``hclk``. It holds the shadow set
(``CONTROL``, four ``VWAP_SIZE``, ``VWAP_RECIP`` and ``VWAP_SHIFT``, eight
``CROSS``), the APPLY and SNAPSHOT handshakes and the counter registers.
``dba_cfg`` on ``clk`` holds the live set and the four counters.

The shadow set is 2 + 4 x (32 + 32 + 6) + 8 x 9 = 354 bits. It exists three
times: shadow (``hclk``, reset), hold (``hclk``, no reset) and live (``clk``,
reset). The counter snapshot is 4 x 32 = 128 bits, held in ``dba_cfg`` without
reset and copied into the counter registers in ``dba_csr``. Shadow and live
registers sit behind clock gates. The register map is in the interface
specification.

Pass-through bus
~~~~~~~~~~~~~~~~

``dba_pass`` registers ``pass_in_data`` and ``pass_in_sb`` (288 bits) twice on
``clk`` and drives ``pass_out_data`` and ``pass_out_sb``. The stages have no
reset and no clock gate, and take 576 flops. The path must stay at exactly two
cycles, so no stage can be added for timing. The testbench asserts the
two-cycle delay on every cycle.

Message timing
--------------

.. list-table::
   :header-rows: 1

   * - message
     - beats
     - at ``DEPTH`` 12
     - at ``DEPTH`` 16
   * - book
     - header, ``DEPTH / 2`` body, two trailer (DR-3)
     - 9
     - 11
   * - cross with ``m`` levels
     - header, ``m`` body, one trailer
     - at most 25
     - at most 33

The header of a book waits until its trailer will be ready in time, so the
message leaves without gaps. The publisher queues ``header_valid`` and sends
the header two cycles later at the earliest, at ``H + 2``. Trailer beat 0 then
goes at ``H + DEPTH/2 + 3``, one cycle after the sweep guarantees it.

With ``pub_ready`` high, one bid book, one ask book and one cross message
take 9 + 9 + 25 = 43 beats of each 64 cycles, and 11 + 11 + 33 = 55 at
``DEPTH`` 16.

Latency
-------

From the cycle in which an update beat moves to the cycle in which the header
of its pair-side's book moves, with the array idle and the stream free:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - ingress and read-modify-write, to the dirty mark
     - 2
   * - dirty bit and scheduler, to the rebuild start
     - 2
   * - first ladder read to cell 0
     - 2
   * - 64 levels, the last flag with the 64th
     - 64
   * - sweep from ``fill_start`` to ``header_valid`` (step 13)
     - 14
   * - header queued and sent
     - 2
   * - total
     - 86, against the cap of 96

The first row takes the beat's macro to have a free read-modify-write slot.
Waiting for one adds at most 3 cycles (from slot 7 to the next slot 2), and
the rebuild's first read waits at most 1 cycle for a slot of its side. The
worst uncontended case is then 90 cycles, 6 inside the cap, and the bench's
latency run measures 90 cycles at worst (R04). At ``DEPTH`` 16 the header
comes two sweep steps later, so the worst case would be 92 cycles. No unit may
add a stage without this table being redone.

Throughput
----------

Each array starts a new pair-side every 64 cycles while dirty pair-sides of
its side wait and ``pub_ready`` is high, whatever ``DEPTH`` is. All 16
pair-sides of one side are rebuilt in 16 x 64 = 1,024 cycles, about 0.97 us.

A low ``pub_ready`` holds the result banks unreleased, so the scheduler
waits. Back-pressure delays rebuilds and loses nothing, because updates keep
landing in the ladders and setting dirty bits. The cross unit shares the book
memory ports and one unit serves both sides, so under full load cross refresh
slows while the rebuild rate holds. A cross never stops while its legs are
rebuilt back to back or other walks take its free cycles, because overdue
cross-sides are served in turn and the one served holds its legs' next
rebuilds (see `Cross unit`_).

Clock crossings
---------------

Configuration crosses from ``hclk`` to ``clk`` by a four-phase handshake.
Writing 1 to ``APPLY`` copies the shadow set into the hold registers and
raises ``apply_req``. The compute side takes the request through a two-flop
synchronizer, copies the hold registers into the live set on one edge, pulses
``cfg_applied`` and raises ``apply_ack``. The acknowledge crosses back, the
request falls, and then the acknowledge falls. ``APPLY`` reads busy from the
write until the acknowledge has fallen, and the shadow set cannot be written
while busy. The counters cross the other way in the same manner on a snapshot
request. ``dba_cfg`` copies its counters into ``snap_hold`` on one edge, and
``dba_csr`` copies those into the counter registers before busy falls.

The handshake flops of each side reset in their own domain, so a reset of
either side alone neither replays nor loses an APPLY (DR-6). The hold
registers have no reset and change only on an APPLY write. A fabric reset
during an APPLY therefore cannot change the bits that the compute side is
copying, and the live set ends on either the old or the new set, never a mix
(SR-2).

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - ``hold_control``, ``hold_size``, ``hold_recip``, ``hold_shift``,
       ``hold_cross``
     - ``dba_csr`` to ``dba_cfg``
     - qualified by ``apply_req``
   * - ``apply_req``, ``snap_req``
     - ``dba_csr`` to ``dba_cfg``
     - synchronizer
   * - ``apply_ack``, ``snap_ack``
     - ``dba_cfg`` to ``dba_csr``
     - synchronizer
   * - ``snap_hold``
     - ``dba_cfg`` to ``dba_csr``
     - qualified by ``snap_ack``
   * - ``rst_n``
     - pin to ``dba_reset_sync``
     - reset synchronizer

Every crossing path has ``set_max_delay`` of 750 ps in the functional mode,
in both grades, with the hold check removed. A qualified bus changes no later
than its qualifier and is sampled at least two receiving edges after the
qualifier reaches the first synchronizer flop. Bounding both paths to less
than one ``clk`` period keeps the bus settled with more than a full ``clk``
period to spare when it is sampled. The bound is absolute rather than one
period because the minimum compute reset rests on it: at one period of the
1.2 GHz grade the 8-cycle reset would sample the fabric's falling request
2 ps too early, and at 750 ps it has 164 ps to spare (interface
specification, *Minimum compute reset*). In scan shift the crossings are
bound at the shift period.

The minimum ``hresetn`` length of 4 ``hclk`` cycles (10 ns) comes from this
handshake. A fabric reset drops ``apply_req`` on its first edge and holds the
fabric's acknowledge synchronizer at 0 while it lasts. The compute side may be
copying at that moment, and it finishes the copy from the hold registers,
which the reset leaves alone. The falling request reaches the compute
synchronizer within the 750 ps bound, the acknowledge follows it on the third
``clk`` edge after that, and its fall reaches the fabric's synchronizer within
another 750 ps. That is 2 x 0.75 + 3 x 0.943 = 4.33 ns (4.00 ns at 1.2 GHz),
well before the synchronizer is released at 10 ns. The fabric side therefore
leaves reset with the acknowledge low in both domains, and the first APPLY
after it starts a clean handshake. The snapshot works the same way in the
other direction.

Test structures
---------------

Every register except the synchronizer flops (``sync_first``,
``sync_second``) is swapped to a scan flop (``SDFHx1``) after the floorplan
and stitched by location after global placement. There are 16 chains. 15 are
on ``clk`` and balanced within 10%, and one is on ``hclk``, so no chain
crosses a domain and no lockup latch is needed. The ``hclk`` chain holds about
354 + 354 + 128 flops of shadow, hold and counter registers plus the AHB
slave's few dozen, roughly 900 in all, and is shorter than the ``clk`` chains.
The chain lengths and shift time are given in the run records.

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are ports of the RTL,
with the outputs tied low there and rewired when the chains are stitched.
``scan_en`` gets a buffer tree and is timed in ``shift`` (DR-15).

Clock gates are ICG cells behind one wrapper, ``dba_clock_gate``, whose SE pin
is ``scan_en`` so that every gated clock runs during shift. They gate the
array cells' held and result registers, the sweep, the cross unit, the ladder
read and write registers and every configuration register.

Floorplan
---------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - size (um)
     - area (um²)
   * - ``fakeram_256x128``
     - ladder (4), book (2)
     - 6
     - 16.72 x 84.0
     - 6 x 1,404.5 = 8,426.9
   * - ``fakeram_256x64``
     - synthetic (2)
     - 2
     - 16.72 x 42.0
     - 2 x 702.2 = 1,404.5
   * - total
     -
     - 8
     -
     - 9,831.4

The die is a rectangle at 1.5:1, long side east-west, and the core inside its
2.7 um margin holds the cells that placement starts from at 46%. Those are the
synthesized cells with every register at its scan size, and the macros. The
scan swap adds 0.0729 um² per flop (``SDFHx1`` is 0.3645 um² against
0.2916 um² for ``DFFHQNx1``). Buffers that the layout adds later get no
budget.

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
   * - synthesized standard cells (R01 netlist)
     - 9,280.9
   * - scan swap, 13,382 flops
     - 975.5
   * - macros
     - 9,831.4
   * - starting cells
     - 20,087.8
   * - core at 46%
     - 43,669

With the die height ``h`` and the margin ``m``, the core area is
``(1.5 h - 2m) (h - 2m)``, which gives ``h`` = 175.2 um. Rounded to whole
rows and sites, the core is 257.472 x 169.830 um (45.9%) and the die
262.872 x 175.230 um, 46,063 um² at 1.5002:1, under the 46,200 um² that the
outline allows.

Hold at the fast corner was the large cost of the first layouts. A macro input
needs 50 ps of hold (55 ps derated, and 8 ps of uncertainty on top), which
with the macros clocked with their registers took about five buffers on each
of the 976 macro inputs. The macros are therefore clocked ahead of the
registers (see `Clock trees`_), and in R09 66 hold buffers stood at macro
inputs. The other large share was the scan chains, whose links from one flop
to the next have no logic, and the chains are ordered by clock leaf once the
tree is built.

Macro row
~~~~~~~~~

A 256x128 macro is 84 um tall, more than half the core height, and the macros
are more than half the placed area. All eight macros therefore stand in one
row along the south edge in data-flow order. The four ladder macros are in the
west, the two book macros in the middle, and the two synthetic macros stacked
in one column (2 x 42 = 84 um) in the east. The row is as tall as one 256x128
macro, which leaves a logic band of 169.8 - 84 = 86 um north of it.

The two synthetic macros stand 0.096 um (two M4 pitches) apart rather than
abutting. The lowest pin of the upper macro is 0.048 um above its edge, and
against the lower macro's M4 obstruction that breaks the 0.072 um M4 spacing.
Two pitches keep the pins on their tracks.

All macro pins are on one edge, on M4. Every other macro is mirrored so that
the pins of the ladder pairs (0, 1) and (2, 3) and of the book pair face each
other across channels of 15 to 20 um, where the address, data and hold buffers
sit. Ladder 1 and ladder 2, and ladder 3 and book 0, stand back to back. The
synthetic column stands with its back against book 1's and faces east into
a channel of its own. The row is then 7 x 16.72 = 117 um of macros and four channels of
17 um, and it ends at x = 187.7 um, which leaves 72.4 um of core east of the
synthetic column.

Logic band
~~~~~~~~~~

The logic band runs west to east in the data-flow order: ingress, scheduler,
bid array above the ask array, sweep, cross unit, publisher. Each array has a
region of its own, so every neighbor link is a few micrometres. The AHB slave,
the configuration registers and the synchronizers sit at the north edge.

Pass-bus route and stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The pass bus runs straight east on M6 over the macro row, where no cell wants
the tracks, with M4 and M7 for jogs. The macros block M1 to M4 only. 288 wires
at the M6 pitch of 0.064 um take 18.4 um, about a fifth of the M6 tracks over
the 84 um row.

The two stages are compact groups placed by the floorplan (DR-11). Stage 1 is
north of the row, between the array regions and the sweep, above the joint
where ladder 3 and book 0 stand back to back, so that no pin channel comes up
beneath it. In ``dba``'s layouts, since release 1.1, the arrays at 60% do not
fit beside that joint, so stage 1 stands on the joint of book 1 and the
synthetic column (x = 154.02 um) instead. Stage 2 is east of the synthetic
column. Neither region overlaps an array region or a macro pin channel. The global-route overflow over the
arrays and the pass bus must reach zero before detailed routing, and each run
record reports it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``upd_*``, ``pass_in_*``
     - 130 + 288 = 418
   * - east
     - ``pub_*``, ``pass_out_*``
     - 130 + 288 = 418
   * - north
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     - 86 + 4 + 33 = 123

The pass-bus pins are on M6 level with the macro row, so the bus runs
straight. At four M6 tracks (0.256 um) apart, 288 pins take 74 um of the row's
84 um. The stream pins are on M4 or M6 in the logic band, next to the ingress
in the west and the publisher in the east.

Power and IR drop
-----------------

Power comes from bumps onto an M8 and M9 mesh. M5 straps over the macros
reach their M4 supply pins, and the cell rails are fed by the fewest lower
straps that the drop limit allows. Signals use M1 to M7.

The static drop limit is 3% per rail, 18.9 mV at 0.63 V, and we design for
2.5%. The macros take 4 mW per 256x128 macro and 2.5 mW per 256x64 macro at
the slow corner:

  6 x 4 + 2 x 2.5 = 29 mW, or 46 mA at 0.63 V

That is 6.3 mA for each 256x128 macro and 4.0 mA for each 256x64 macro through
its M5 straps. Their Liberty power comes on top, so a 256x128 macro draws up to
13 mA. The first workload run gave 72.5 mW in all, 115 mA a rail (R03).

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch a net (um)
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
   * - M5
     - straps over the logic
     - 0.12
     - 5.4
   * - M5
     - straps over the macros
     - 0.216
     - 4.32
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8, M9
     - mesh and supply pins
     - 1.6
     - 25

The lower straps set the drop. The densest logic, the hold buffers at the top
of the macro channels, draws about 8 uA/um² at the slow corner. An M5 strap
(3.9 ohm/um) at pitch ``p5`` between M6 straps at pitch ``p6`` then drops
``J * p5 * 3.9 * p6² / 8``, which is 4.9 mV with both at 10.8 um and 0.6 mV
with both at 5.4 um. At 10.8 um a 15 um channel also had one strap of each
net, so its rows were fed from one end only. The first grid, with M5 and M6
at 10.8 um and M7 at 21.6 um, dropped 6.0% (VDD) and 3.8% (VSS), worst at the
top of the ladder channels (R03).

The drop is judged with each rail fed along its M9 straps, which are the
block's supply pins and which the bump layer above joins over their length.
A bump touching a strap at one point only, every 50 um on each rail, drops
about 3.6% (VDD) and 7% (VSS) on the same grid, so such a bump plan would need
a denser M8 and M9 mesh.

Threshold voltage
-----------------

Flops and clock gates are LVT, as is the logic by default. The clock tree's
buffers are SLVT (see `Clock trees`_), and SLVT is otherwise kept for timing
repair. It must stay under 32% of the placed cells, and in R12 it was 15.5%.

Sizing
------

``DEPTH`` sets the size more than anything else. A cell holds one level and
registers the one it passes on, about 130 flops, with a 32-bit compare and a
saturating 32-bit adder. Each step of 2 adds two cells to each array and two
entries of 64 bits to each of the four result banks, 4 x 130 + 8 x 64 = about
1,000 flops. The throughput does not depend on ``DEPTH``, and each step of 2
moves the latency by one cycle, through the step of ``header_valid`` (see
`Sweep`_).

We take the even ``DEPTH`` from 12 to 16 whose placed cell count, with scan
flops and hold buffers, comes nearest to 50,000, and the larger on a tie.

The first synthesis gave 70,671 cells at ``DEPTH`` 16, 66,785 at 14 and
63,291 at 12 (R01), so the block is built at ``DEPTH`` 12. Each array cell
came out at about 890 cells (260 of them flops), so a step of 2 moves the
total by about 3,600 cells. Even at 12 the count is well over the 50,000 of
the first plan, and the planned size of the block is now about 63,000
synthesized cells. Most of the excess is the arithmetic that the number
formats need (two exact divisions by 10^7 and five wide products) and the
second result bank of each array. R01 gives the split by unit, from a run at
``DEPTH`` 16.

The layout adds to the synthesized cells. Scan flops take the place of the
plain ones, and the clock trees, hold buffers, repair buffers and port buffers
come on top. After placement, before the clock trees and hold repair, the
design held 67,281 cells (R02). The final run, R12, placed 70,533 cells, under
the ceiling of 100,000. Of those, 62,258 come from synthesis, 917 are clock
buffers, 2,392 hold buffers, 4,775 repair buffers and 191 port buffers and tie
cells, as its record gives them.

Speed grade: 1.2 GHz
--------------------

The faster bin of the chip takes the same block with ``clk`` at 1.2 GHz
(0.833 ns). It is the same block at its ports, cycle for cycle, in the same
outline and place on the chip, with the same ``hclk``, scan shift, port
budgets in absolute time and every other limit. It is built from the same RTL
by the same flow, as the configuration ``dba_1200`` (``signoff/dba_1200.toml``)
in ``build/dba_1200/``, and the testbench that judged release 1.0.1 judges it
unchanged. The period comes from the configuration, and so does every figure
that follows it: the 30% port budgets of the scan and reset ports, and the
insertion target of a third of the period (278 ps).

Budget
~~~~~~

A cycle leaves 833 - 28 = 805 ps, against 915 ps at 1.06 GHz, so every path
with less than 110 ps of slack at 1.0.1 fails unless the layout or the logic
changes. In release 1.0.1 (R15) the worst path, a product of the cross unit's
price multiplier, took 838 ps of the 915 (+76.9 ps), so it would miss by
about 33 ps as it was laid out.

The classes below go by the endpoints of the functional mode at SS, each taken
with the startpoint of its worst path (``scripts/path_classes.py`` on the
sign-off's timing table). "At 0.833 ns" is R15's slack less 110 ps, the
budget before any change. R16 is the grade's first layout, 1.0.1's RTL and
flow with ``clk`` at 0.833 ns, and R17 the grade as it is built now.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 32

   * - class
     - R15, 0.943 ns
     - at 0.833 ns
     - R16
     - R17
     - closed by
   * - cross unit products and dividers
     - +76.9
     - -33.1
     - +44.0
     - +58.5
     - Vt and sizing: the repair takes SLVT from 15% to about 24% of cells
   * - sweep products and dividers
     - +78.6
     - -31.4
     - +52.8
     - +64.3
     - Vt and sizing, no retiming needed
   * - ``pub_ready`` to the publish registers
     - +91.8
     - -18.2
     - +9.4
     - +51.5
     - RTL: the sequence number steps to a register (see below)
   * - insertion cell neighbor link
     - +110.7
     - +0.7
     - +54.0
     - +69.7
     - Vt and sizing, still one cycle
   * - array feed, ladder to cell 0
     - +157.3
     - +47.3
     - +106.2
     - +122.0
     - met
   * - macro writes
     - +193.8
     - +83.8
     - +181.2
     - +149.9
     - met
   * - macro reads
     - +518.8
     - +408.8
     - +215.7
     - +233.7
     - met
   * - pass bus, port to stage 1 and stage 1 to 2
     - +162.2
     - +52.2
     - +89.5
     - +90.0
     - met, still two stages
   * - update port paths (380 ps)
     - +186.1
     - +76.1
     - +72.5
     - +55.2
     - met
   * - publish outputs (420 ps)
     - +175.4
     - +65.4
     - +136.1
     - +126.6
     - met
   * - AHB ports (1.25 ns on ``hclk``)
     - +616.6
     - +616.6
     - +649.4
     - +612.7
     - met, ``hclk`` is unchanged
   * - clock-domain crossings
     - +394.0
     - +234.0
     - +427.1
     - +236.1
     - met at the 750 ps bound, R16 at 943 ps. The estimate takes the
       bound's 193 ps and gives back the 33 ps by which ``rst_n``'s budget
       falls
   * - configuration and counters
     - +148.6
     - +38.6
     - +97.1
     - +80.9
     - met
   * - other publish registers
     - +191.3
     - +81.3
     - +105.9
     - +89.8
     - met

The worst paths of the three classes under 110 ps at 1.0.1 did not fail at
0.833 ns, because the repair works harder against the shorter period: in R16
it took SLVT from 15.1% to 23.9% of the cells, within the 32% allowed, and
left no class under +9 ps. The sweep therefore needs no retiming. Its tail
sets the header step at ``DEPTH`` 12, so one more register there would put
books ``DEPTH`` + 10 cycles apart, which the locked latency run fails. The
cross unit keeps its stages too.

The ``pub_ready`` class was the one that the layout closed by the least. Its
worst path ran from the pin through ``load`` into the sequence number's 16-bit
adder, where synthesis had made the late ``load`` the adder's carry-in, so
the pin's arrival rippled through every bit. The sequence number now steps to
a register that holds it plus one, and ``pub_ready`` reaches it through one
select. Two messages start at least two cycles apart, because a book
message has 9 beats and a cross message passes ``PREPARE`` first, so that
register is current at every step, and an assertion checks it. The port sees
the same numbers in the same cycles. The rest of the class, the 128
``pub_data`` enables and the synthetic read buffer, is a fan-out of ``load``
that the port buffer and the repair drive in a tree of two to three levels.

Macros keep their clock lead of about 50 ps. A read has 805 - 240 = 565 ps
for logic, wire and setup into a register, and a path from a macro to a
macro keeps 805 - 240 - 55 = 510 ps. The pass bus's input stage keeps
805 - 470 = 335 ps less the flop's setup from port to flop, about 310 ps. The
update and publish ports keep 425 and 385 ps for our side.

The clock trees are the same. Insertion is held to a third of the period,
278 ps, and the port registers must sit within 5% of the period (41.7 ps) of
the mean arrival. In R17 the ``clk`` tree's insertion at SS was 232.2 ps and
its skew 29.4 ps.

The outline is fixed in the settings at the one that 46% starting
utilization gave the frozen RTL at 1.06 GHz (262.872 x 175.230 um), and both
grades use it, so the grade's pins stand where ``dba``'s do. Sized from its
own synthesis, which takes 1.5 to 2% more area at 0.833 ns, the grade's die
came out at up to 46,485 um2, over the 46,200 um2 limit, with 668 of the 961
pins moved (R16). On the fixed outline the grade starts at 46.3%.

Two routing settings changed, in both grades. The ask array's fence starts
twenty rows above the macro row instead of ten, and M4 keeps a twentieth of
its tracks back from global routing instead of a tenth. At the grade's
density the fresh global route left one gcell one track over at a channel's
mouth after each of the previous settings (R16, R17), where the wires that
leave the macro channels northward turn, as 1.0's layouts did before
(R08, R10).

Power and drop
~~~~~~~~~~~~~~

Dynamic power rises with the clock, by about an eighth, the macros' own
switching power with it, while the fixed budget that the limits give the
macros (29 mW in all) does not. R17 gave 80.5 mW at SS on the workload
(73.6 mW in R15) and a static drop of 1.47%. Both are estimates, since the
SRAM views are typical-only. More SLVT adds leakage and makes the fast corner
faster, so hold at FF fell from +9.6 ps in R15 to +7.5 ps in R16, although
no hold path depends on the period.

ECO 1: provider exclusion
-------------------------

The trading desk needs to take a provider out of every book at once when its
feed goes stale, and to put it back by software alone, without losing its
ladders. The change came after release 1.1 was signed off and handed off in
both grades, so it is made as a functional ECO on each grade's final
database. The frozen design's RTL, testbench, constraints and flow scripts
stay as they are, and ``make`` still rebuilds release 1.1's databases. Every
RTL, model and test change is a patch in ``eco/``, which ``make eco1-src``
applies to a copy in ``build/eco1/src/``. Both grades take the same patch by
the same step, since the grade is the same block at its ports. The function
is given in the interface specification's section *ECO 1 revision*.

Start databases
~~~~~~~~~~~~~~~

An ECO must start from the database that was handed off. Release 1.1 said
that the grade's tree step does not rebuild exactly, comparing R17 with R19,
but those runs used different tree-step scripts, since the scan-reorder fix
landed between them. Rebuilt twice from ``f25c152`` at 8 threads, on a new
machine, the grade's final DEF came out equal both times, and equal to R19's
(sha256 ``33f5d7fd56d3``); ``dba``'s came out equal to R19's
(``9ea04a18cb45``) (R20). So both start databases are the released ones,
and ``make`` builds them.

Logic
~~~~~

About 46 flops and 160 gates, under 0.5% of the block.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - reset
     - role
   * - ``u_csr.shadow_exclude[7:0]``
     - ``hclk``, the shadow set's gate
     - ``hresetn``, to 0
     - ``CONTROL[15:8]`` as written
   * - ``u_csr.hold_exclude[7:0]``
     - ``hclk``, the holding set's gate
     - none
     - copied on APPLY, like every holding register, so that a fabric reset
       during an APPLY cannot change what the compute side copies (EC-1); the
       name keeps it under the qualified crossing of ``u_csr.hold_*``
   * - ``u_cfg.cfg_exclude[7:0]``
     - ``clk``, the live set's gate
     - compute reset, to 0
     - the live mask
   * - ``u_front.u_sched.g_array[a].exclude[7:0]``
     - ``clk``
     - compute reset, to 0
     - array ``a``'s mask, taken from the live mask as its rebuild starts
   * - ``u_front.u_ladder_mem.g_feed[a].read_sent_excluded``,
       ``word_excluded``, ``upper_excluded``
     - ``clk``; ``upper_excluded`` behind the feed's upper-half gate
     - none, like the feed registers beside them
     - whether the word on its way to array ``a`` is of an excluded provider

Word ``j`` of a rebuild is provider ``j / 4``'s, the low three bits of its
ladder address, so the scheduler marks each ladder read with its provider's
bit of the array's mask, and the mark travels with the word through the two
read stages and the upper half. The feed's ``level_valid`` register, which
already clears a level of size 0, clears a level of an excluded provider
too, so the level enters cell 0 as empty. The mask stands still for a whole
rebuild: a rebuild can start in the last cycle of the one before, while that
one's last two words are still on their way, and a mark taken at the read
keeps them on their own rebuild's mask. The neighbor link and the array
feed keep their logic depth; the gate sits in the stage that already
registers the ladder read.

Clocks and scan
~~~~~~~~~~~~~~~

Each new flop stands on a leaf of its own clock, behind the gate of the
group that it joins, and is placed by the register of that group, on that
leaf, nearest to its logic. The shadow and holding flops are on the ``hclk``
tree by the CSR, the live, mask and feed flops on ``clk`` leaves, so the
only new crossing is the holding set's, under its old entry. Every new flop
is a scan flop and enters a chain of its own clock, in front of the chain
flop of that clock nearest to it, so no chain crosses a domain: the ``hclk``
chain gains 16 flops, and the ``clk`` chains 30 between them. The tree's
cells stay as they are; only their leaves gain sinks, and the project's
targets script measures skew, insertion and SRAM lead again on the ECO's
layout.

The ECO step
~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it:

- The patched RTL is synthesized as the base was (``tools/synth.tcl``), and
  its netlist is the ECO's ``files.synth``.
- Both netlists are simulated on the same random patterns of every
  register, port and macro output, a third of them at each of the
  probabilities 1/16, 15/16 and 1/2 so that wide ANDs and ORs move too. An
  endpoint (register input, clock-gate enable, macro input or output port)
  whose values differ, or that the start lacks, has changed: in both grades
  the 46 new registers, ``ahb_hrdata`` bits 0, 1 and 8 to 15, and the two
  ``level_valid`` registers.
- Each changed cone is copied from the patched netlist backwards until a net
  whose values some start net has too, which is then taken instead. Among
  start nets with the same values (a net and its buffered copies), the ECO
  step takes the one whose driver is nearest. Constant values match only
  tie cells.
- Start cells whose outputs then reach no endpoint are the old cones, and
  are removed.

The values are evidence, not proof: the flow's equivalence proof of the
final netlist against the patched RTL, and sign-off's ``equiv`` against the
patched synthesis and ``rtl`` against the patched RTL, decide.

``flow/eco.tcl`` then works on the start's final database:

1. Removes the fill, adds the new registers on their leaves and in their
   chains, and the copied cells, connects them by the patch, moves the
   changed endpoints onto their new cones and removes the old cones. Output
   ports keep their port buffers, whose inputs move.
2. Places each copied cell at the middle of what it connects to and
   legalizes the new cells with every start cell locked.
3. Repairs slew, load, setup and hold with the route step's margins, with
   every start cell dont_touch, so only new cells are sized and only nets
   that the patch made or joined get buffers.
4. Routes every net globally with the route step's layer adjustments, held
   to no overflow, and then in detail from the start's wires, which the
   router keeps where they are sound.
5. On the extracted layout, moves the logic cells of any missed setup path
   to the SLVT flavor of the same size, which keeps footprint and pins, so
   no wire changes. The changed endpoints' paths are held to 20 ps, the
   route step's setup margin less what extraction gave back on the release
   layouts. In the 1.2 GHz grade the new ``level_valid`` logic follows the
   start's OR tree over the word's size, which the repair could not touch:
   in the first layout it read -30.1 ps, and with the start locked through
   the repair +12.3 ps; six cells moved to SLVT gave +40.2 ps at the step
   and +51.2 ps for the whole grade at sign-off (R21).
6. Fills, and writes ``build/CONFIG_eco1/final/``.

``scripts/eco_frozen.py`` writes each configuration's ``[frozen]`` table
from the step's record: it keeps ports, pin shapes, pin order, outline,
placement and the clock tree against the start's DEF, and lists every
removed cell, by the old cone that it belonged to, and every added flop, by
its group, under ``except``.

The ECO's own targets, in each configuration: no start cell moved; cells
added and nets rerouted within twice the patch's own estimate, which
``eco_patch.py`` prints before the layout step (the copied cells and new
registers; the nets whose pins the patch changes and one scan link for each
new register); and the final netlist proved equal to the patched RTL.

Spare cells and ECO 2: a metal-only change
------------------------------------------

The chip team freezes the base layers of the ECO 1 revision, its cells and
their places with the fill, so that a later change can be made in the metal
layers alone. Release 1.3 therefore places spare cells in the ECO 1 step and
hands both ECO 1 revisions off again; their views supersede release 1.2's,
and their function, ``eco/eco1_*.patch``, is release 1.2's. ECO 2, a change
that chip integration asked for after the freeze, is then made on both
handed-off ECO 1 revisions in metal only. Release 1.1's databases are
untouched. The function is given in the interface specification's section
*ECO 2 revision*.

The trial
~~~~~~~~~

Before any spare is placed, the ECO 1 step maps ECO 2 onto its own netlist:
``tools/synth_spare.tcl`` synthesizes the twice-patched RTL with only the
spare kinds allowed, and ``scripts/eco_patch.py`` finds the changed cones
against the ECO 1 netlist as for ECO 1, reusing start nets of equal
function. Two changes to the finder made the trial small and sound:

- The released read multiplexer gives its default item to the counters, so
  ``STATUS`` at 0x090 changes all 32 read-data bits (MO-2). Written as a new
  multiplexer, the trial copied 552 cells. The ECO 2 patch keeps the
  released read word whole and gates it at 0x090, and the finder reaches a
  net whose complement the start has through one inverter; the word's bits
  then come from the start, and each output bit costs one or two gates.
- Random patterns over the 16 address and size bits rarely show a decode of
  one address: the first ECO 2 layouts left ``data_bad`` on a start net that
  differs from the new function only at 0x090 and at writes to read-only
  registers, and sign-off's ``rtl`` check caught it. The finder now draws
  12,288 patterns, and in a quarter of them the AHB address takes every
  word address of the map in turn.

The trial's gates are all in the CSR and AHB slave. The stock there is at
least twice the trial's count of each kind.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl``, sourced by the ECO 1 step once ECO 1's own cells are
legalized:

- A group holds two scan flops, two NAND2, two NOR2, two inverters, one
  AOI22, two OAI22, one XOR2, one 4x buffer, and a tie-low and a tie-high
  cell, all LVT. The mix was checked against the synthesis onto the spare
  kinds of ECO 1's cones and of ECO 2's (``make spare-mix``,
  ``scripts/spare_mix.py``): no other kind was needed, and OAI22 came as
  often as NOR2, so a group has two.
- Groups stand on a grid of 9 um over the standard-cell rows where a
  window of 18 um holds at least 40 placed cells, each in the region of
  the registers around it. The CSR and AHB slave take every point of it;
  the configuration, scheduler, publisher and counters every point of an
  18 um grid; the front end every other one; and the insertion arrays,
  the sweep's products and the cross unit's dividers every fourth. A group
  in a fence joins the fence's group, so no fence is broken.
- By the CSR each group holds its share of twice the trial's count of each
  kind, and one flop, since ``hclk`` has only three or four ungated leaves
  outside the fences.
- Every logic input is tied, NAND and AOI inputs high and the others low,
  so each output rests at one level; outputs are left open. Spare flops
  have their ``D`` tied low.
- Each spare flop stands on the ungated leaf of its region's clock (``hclk``
  by the CSR, ``clk`` elsewhere) whose nearest sink outside a fence is
  nearest to its group, placed by that sink, with at most four new sinks on
  a leaf, ECO 1's counted. The leaf's arrival is inside the clock's spread.
  It takes that sink's scan enable and joins a chain of its own clock in
  front of the nearest chain flop, in a chain at most 5% longer than the
  shortest of that clock, so the ``clk`` chains stay within 10%. The
  chains are traced back from each ``scan_out``, which is unique where a
  flop's output also feeds logic.
- The spares are legalized with every other cell locked, then locked and
  set dont_touch, so that ECO 1's repair neither moves nor resizes them; its
  hold repair covers their scan links.
- Names are ``spare_<region>_<group>_<kind><n>``, so each ECO 1
  configuration's ``[frozen]`` table lists ``spare_*`` under ``except``. No
  structure allowance is written (MO-5).

Release 1.2 put the cause of the slow clock edge in ``dba_eco1`` (39.1 ps)
at two array masks that took the leaf of an insertion cell's register,
inside a fence. A new register now passes over registers in a fence when it
picks its leaf, but that was not the whole cause: on the routed start the
legalizer keeps clear of the wires and, where the rows by the chosen
register are full, takes the new flop up to 40.9 um away, and the leaf's
wire reaches it. The worst slew is 46.2 ps in ``dba_eco1`` and 39.7 ps in
``dba_1200_eco1`` (limit 60 ps, R23); the attempts that were built and undone
are in R23, and the miss stays open in the README.

The ECO 1 configurations' goals on cells added and nets rerouted each gain
the spare step's own count: the spare and tie cells, and for nets the two
tie nets of each group, the link that each spare flop splits and its own
output, and the clock leaves and scan-enable nets that the flops join,
counted once each (MO-6). ``scripts/spare_stock.py`` writes the stock by
region and kind from the final DEF.

The ECO 2 step
~~~~~~~~~~~~~~

``flow/eco2.tcl``, on each handed-off ECO 1 revision's final database:

1. Takes the patch of ``scripts/eco_patch.py`` from the ECO 1 revision's
   final netlist and ECO 2's synthesis onto the spare kinds. The ECO 2
   configurations' ``files.synth`` is the ordinary synthesis of the same
   RTL, whose structure is the layout's: against the spare-kind netlist,
   sign-off's equiv left 780 registers of the cross unit's divider
   undecided.
2. Puts the new register, ``u_csr.bus_error``, on the free spare flop of an
   ungated ``hclk`` leaf nearest to the CSR's endpoints. Its clock, scan
   enable and chain links stay as the ECO 1 step made them; only ``D`` leaves
   its tie.
3. Maps each gate onto the free spare of its kind nearest to the middle of
   the endpoints that it serves and the start nets that it takes, those with
   the most endpoints first, and connects it by the patch. A gate that finds
   no free spare of its kind stops the step: it never adds a cell.
4. Moves the changed endpoints onto their new cones. The cells that the
   change replaces stay in their places, each input on the nearest tie
   cell, low or high, that has fewer than four inputs on it, and their
   outputs open.
5. Times the edit on estimates, takes the wires off every net whose pins
   changed, routes globally (held to no overflow) and in detail from the
   wires around, and writes ``build/CONFIG_eco2/final/``. Timing is repaired
   only by rewiring and spare buffers: a new net of more than eight loads
   goes behind free spare buffers (five in each grade), and the step stops
   on a slew, load, fanout, setup or hold miss on its own extraction. The
   ``hclk`` paths that ECO 2 touches have nanoseconds to spare.

The ECO 2 configurations' ``[frozen]`` tables keep ports, pin shapes, pin
order, outline, base layers and the clock tree against the ECO 1 revision's
handed-off DEF, with nothing excepted. Their goals: no cell added, removed,
resized or moved, nets rerouted within twice the finder's estimate, and the
final netlist proved equal to the twice-patched RTL. For that proof the
project's copy of the netlist gives the spare flop that holds ``bus_error``
the register's synthesized name, from the step's list of used spares; the
proof takes registers free, so the name guides its search and proves
nothing by itself (R25).

Derivative: dba_compact
-----------------------

A second chip of the family takes the ECO 2 revision's function in a smaller,
squarer outline. We build it again from synthesis at 1.06 GHz, with spare
cells designed in, as the configuration ``dba_compact``, from the
twice-patched RTL, bench and model that ``make`` writes into
``build/eco2/src/`` (``ID`` reads 0x0DBA0003). It is a new implementation,
not an ECO, so it has no ``[frozen]`` table. Every limit of ``dba`` holds
except the die, at most 39,000 um².

Synthesis gives 9,277.0 um² of cells, 980.1 um² more for 13,445 registers at
scan size, and 9,831.4 um² of macros, 20,088.5 um² in all. At 55% and 1.25:1
inside the 2.7 um margin the core would be 36,524 um² (214.1 x 170.4 um).
Rounded up to whole rows and sites it is 214.650 x 170.640 um (632 rows,
3,975 sites), and the die 220.050 x 176.040 um, 38,737.6 um² at 1.2500:1.
Placement starts at 54.8%, on a die 16% smaller than ``dba``'s 46,063.1 um².

The macro row is exactly ``dba``'s, at the same distances from the core's
west edge and with 17 um channels. It ends at x = 187.74 um and the band
starts at y = 88.02 um, so the strip east of the synthetic column is 29.6 um
wide (to x = 217.35 um) against 72.4 um. The joint of ladder 3 and book 0,
which stage 1 stands on, stays 100.9 um from the core's west edge (x = 103.58
um). The core is 42.8 um (17%) narrower, all of it east of the joint, so the
band and strip there lose about 37% of their area (CD-1). With the arrays at
60% and the rest left to the placer, the sweep, cross unit, publisher and
control registers would take that loss alone. Every unit therefore gets a
region sized from its synthesized area, all at one density. Note that
``dba`` stands stage 1 on the joint of book 1 and the synthetic column (see
`Pass-bus route and stages`_), and ``dba_compact`` on the joint of ladder 3
and book 0, as that section asks.

A cell named in the hierarchy takes the unit of its prefix. Synthesis leaves
most logic flat (``_12345_``), and ``scripts/unit_areas.py`` gives a flat
cell the unit of most of its neighbours on small nets, until nothing changes
(7 rounds). 20 tie and unconnected cells have no unit.
``flow/unit_regions.tcl``, run only for ``dba_compact`` before global
placement, lays out the boxes. Stage 1 is a square at 60%, ``dba``'s stage
density, on the joint at the band's south edge, and stage 2 another east of
the synthetic column at the strip's south end. The ask array, with the bid
array above it, stands over stage 1 and a pocket of the front end (ingress,
ladders, scheduler, book wrappers, memory clear), which also has a 4 um
column along the west edge for the update pins. East of the arrays the sweep
and the cross unit share the band under the control registers (CSR,
configuration, reset synchronizer) at the north edge, and the cross unit also
takes the strip above stage 2. The publisher is a box on the east edge, level
with the middle of its pins and twice as tall as wide. The one density is
the lowest at which the cross unit, which takes the remaining room, is no
denser: 51.7% (reported 0.517).

============  ==============  ==========  =======  ======
unit          starting (um²)  room (um²)  density  fenced
============  ==============  ==========  =======  ======
cross unit    2,245.5         4,424.2     50.8%    no
sweep         2,043.0         3,947.8     51.7%    no
ask array     1,989.0         3,906.0     50.9%    yes
bid array     1,972.3         3,843.5     51.3%    yes
control       831.4           1,588.9     52.3%    no
front end     684.4           1,764.9     38.8%    no
publisher     249.7           486.5       51.3%    no
pass stage 1  117.6           196.5       59.8%    yes
pass stage 2  121.8           203.9       59.7%    yes
============  ==============  ==========  =======  ======

The floorplan check (``make check``) recomputes each density from the
scan-swap DEF and fails a region over its cap, 55% for a unit and 60% for a
stage. It also holds the aspect ratio within 1% and reports the starting
utilization.

We judged three placements by worst setup after placement (R27). With every
unit fenced at a first set of boxes it was -221.9 ps, on the publisher's beat
select across a column 7 um wide and 69 um tall and on cross unit paths.
Fenced at the boxes above, with the cross unit's share split between the band
and both parts of the strip, it was -426.2 ps, from the sweep to the cross
dirty bits across a cross region 155 um tall. With only the arrays and stages
fenced, as in ``dba``, and the timing-driven placer free inside the room that
the other boxes define, it was +14.7 ps, TNS 0 (``dba`` +44.6 ps). This is
the floorplan. The east units' boxes are the plan's accounting of room and
the source of the spare grid, and they are not fences.

The pins are ``dba``'s by edge and layer (see `Pins`_), spread by
``flow/io.tcl`` in proportion to the die: the pass bus on M6 level with the
macro row, the streams on M4 above it, scan over the west 40% of the north
edge, clocks and resets in its middle, and AHB-Lite from 60% of the width to
10 um from the east corner. The power grid keeps all of ``dba``'s widths and
pitches. Its static drop on the worse rail is 1.35% (8.5 mV), the same as
``dba``'s, at the upper synthetic macro (R28).

The clock trees are built as in ``dba``. The skew of ``clk`` at the
registers is 44.6 ps at SS, over our 40 ps target, and 30.5 ps at FF,
between gated leaves of the two arrays (R28). The tree builder reported the
placed tree 30.9 ps wide, but that is its own estimate: our clock report
read 43.0 ps on the placed tree, so routing added 1.6 ps, not the 14 ps that
R28 assumed, and the spread lies between leaves (R31). Of the three attempts
in R28, the first, a tighter bound on the tree, built the same tree and so
was no attempt of its own. The other two evened the tree to 22 ps and 30 ps
and stopped on one or two tracks of global-route overflow at the east edge
of stage 1, which was not treated at its cause: the pass bus turns south
there beside the sweep's pocket. The miss stays open for ``dba_compact``,
whose layout is released; ``signoff/target_misses.csv`` lists it with the
released figure, and the targets script prints it as a miss and fails a
worse figure. The low-power revision takes the cause (see
`Low-power revision: dba_compact_lp`_). Setup, hold and sign-off's port skew
check (22.6 ps of a 47.2 ps window) are met with it.

Spares designed in
~~~~~~~~~~~~~~~~~~

``flow/spares_fixed.tcl`` repeats ``dba_eco1``'s spares group for group, in
regions, kinds, stock and names (``spare_<region>_<group>_<kind><n>``): 42
groups, 762 cells, 678 spares (72 flops) and 84 ties. ``dba_eco1``'s grid
and the same stock cannot both fit the smaller area (CD-3), so each region's
pitch starts at the square root of its boxes' area per group and shrinks by
5% steps until the boxes hold a point for every group.

======  ======  ===============  =======  =====================
region  groups  cells per group  pitch    unit boxes
======  ======  ===============  =======  =====================
csr     12      26               8.0 um   control
ctrl    5       15               20.4 um  control and publisher
front   8       15               14.9 um  front end
array   6       15               35.9 um  bid and ask arrays
sweep   4       15               26.9 um  sweep
cross   7       15               25.1 um  cross unit
======  ======  ===============  =======  =====================

A group goes into free sites of one to three rows at its point, fixed
(LOCKED) before global placement. It is kept from repair (dont_touch), which
the scan stitch and the tree step lift only while they rewire ``scan_en`` and
the scan links. Ties take every input except a flop's clock, scan input and
scan enable, at the levels of `Spare cells`_. Spare flops hang on their
clock's root net (``hclk`` in csr groups), so the tree builder makes them
sinks of ungated leaves, and the stitch puts them into chains of their clock:
842 to 843 flops on each ``clk`` chain, 877 on ``hclk``.
``scripts/spare_stock.py --same-as`` checks that the stock is ``dba_eco1``'s
by name and kind.

Released builds
~~~~~~~~~~~~~~~

Release 1.1's two configurations (``dba``, ``dba_1200``) and release 1.3's
four ECO revisions stay buildable to their released DEFs, and ``make
signoff`` signs off all seven (CD-2, CD-4).
``signoff/released_defs.csv`` holds the sha256 of release 1.3's six final
DEFs (``e0801a3``, R26) and, since release 1.5, of ``dba_compact``'s release
1.4 DEF (``000b6c5``, R29). ``make signoff`` compares each rebuilt one, and each
ECO step checks its start's DEF first and stops before it changes anything.
The derivative's settings and steps are files of its own, and the shared
scripts change only where ``dba`` does nothing different.

Low-power revision: dba_compact_lp
----------------------------------

The second chip's power budget is tighter than the first's. ``dba_compact``
draws 74.0 mW at SS on the workload (R28), and the revision
``dba_compact_lp`` must draw at most 66.6 mW, 10% less, with the same
function (``ID`` 0x0DBA0003), outline, pins, pin order, layers and spare
stock, and every other limit of ``dba_compact``. It also meets our ``clk``
skew target of 40 ps at SS, which ``dba_compact`` missed.

``make`` builds its RTL as a further copy, ``build/lp/src/``, with
``eco/lp_rtl.patch`` applied after ECO 1's and ECO 2's patches, so ``rtl/``
and the patches stay as they build the released configurations. The
configuration is ``signoff/dba_compact_lp.toml`` with the locked
``signoff/dba_compact_lp.limits.toml``, its settings
``flow/settings_dba_compact_lp.tcl``, read after ``dba_compact``'s, and its
build folder ``build/dba_compact_lp/``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_table.py`` splits the sign-off's power report of a final
layout by unit and by kind, and holds its sums to the report's totals. For
``dba_compact`` (R30):

==================================  =======
kind                                mW
==================================  =======
macros, fixed figure of the limits  29.0
macro clock pins                    22.8
macro leakage and other pins        1.4
register internal power             6.2
clock trees                         3.9
logic switching                     9.4
leakage of the cells                1.3
total                               74.0
==================================  =======

The view charges a macro 1.345 pJ on each edge of its clock, 2.85 mW at
1.06 GHz, in every cycle. On the workload a macro's ``ce_in`` is high in only
26% (ladders) to 32% (books) of the cycles, so a clock that runs only in
selected cycles saves 16.45 mW, against the 7.4 mW that the goal needs. The
pass bus stages take 3.3 mW of the logic's switching, which the function
needs in every cycle, and the sweep 2.2 mW.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving
     - measured, R30 to R32
   * - macro clock gates
     - 16.45 mW less the gates' own
     - macro clock pins 22.8 to 6.3 mW
   * - operands held in the sweep and the cross unit
     - about 0.5 mW
     - left out (see below)
   * - recovery, SLVT to LVT
     - a sixth of the cells' leakage
     - cell leakage 1.33 to 0.84 mW
   * - clock trees
     - no added cells
     - 3.9 to 3.8 mW, gates included

1. Each SRAM wrapper clocks its macro through its own ICG, an
   ``ICGx4_ASAP7_75t_L`` strong enough for the 25 fF clock pin (LP-1). The
   gate's enable is the wrapper's ``ce``, the signal that drives ``ce_in``,
   so no access can fall in a closed cycle. Every consumer takes read data
   in the cycle after its read, and the ladder's read-modify-write uses two
   consecutive open edges, so read data that holds changes no output.
2. The multiplier operands in the sweep and the cross unit were to hold their
   value in the cycles whose products nothing reads, each held operand
   transparent in every cycle in which its product's register loads, so that
   the proof still matches every register. In the sweep each multiplier's
   operands and product registers sit on one gated clock, and the products
   load in every cycle of it, so a hold that is transparent there saves
   nothing. Versions that save power (held copies of the reciprocal and of
   F, a gated product register) left the equivalence checker undecided, and
   the cross unit's operands change only on merge steps whose products are
   read. The lever is left out. The macros' own inputs draw about 0.4 mW in
   all and are left as they are.
3. ``flow/recover.tcl`` runs on the routed layout and moves SLVT cells to
   their LVT twins, which have the same footprint and pins, so no wire
   changes. Every path through a changed cell keeps 47 ps (5% of the period)
   of setup at SS, which the step holds at 52 ps by its own timer, because
   the sign-off's timer read 1 ps less on the first recovered layout. The
   worst hold at FF never falls below the routed layout's own.
4. The clock trees are evened by the threshold of their buffers, which adds
   no cells (see below). The power table gives the trees by clock and level.

Macro clock gates
~~~~~~~~~~~~~~~~~

The macros are in no scan chain and there is no capture mode, so the gate's
SE is tied low and the gate follows ``ce`` in shift too. In shift the
registers that drive ``ce`` hold scan data, so the macros see a clock in some
shift cycles and their contents change, which no test reads. The enable path
from those registers to each gate's ENA is timed in both modes.

A gate balanced with the registers would add its own delay at the macro pin
and lose the macros' lead of 20 to 70 ps at SS (LP-1). So the tree step takes
each gate's clock pin off the net before the tree is built, as it does for
the plain SRAM clock pins, and the gate is no balanced sink. Once the tree
stands, the gate stands beside the macro's clock pin and a ``BUFx12`` buffer
stands at the driver of an early tap, from where it drives the wire to the
gate. The tap is one of the ancestors of the macro's nearest register leaf,
never the clock port's net, chosen for the arrival at the macro pin nearest
the registers' mean less the lead. Hung directly on a tap, a gate took up to
100 ps on the wire, with the buffer at the gate the far macros came 20 ps
off their target, and a long wire on the port's net made every register
70 ps later. The buffers load the upper tree and move the registers' mean,
so the taps are chosen twice. Routing brings the gated macros' clocks up to
30 ps earlier than the placement estimate, so the step aims at a lead of
20 ps, and the targets script measures the lead at the macro pins: 37.7 to 55.8 ps
at SS.

Clock skew
~~~~~~~~~~

On ``dba_compact`` our own clock report (``flow/clock_report.tcl``, every
sink, no derates) read 43.0 ps on the placed tree and 44.6 ps when routed.
The tree builder's own figure for the placed tree, 30.9 ps, was its
estimate, so routing did not add the 14 ps that we had assumed. Each leaf's
registers lie within 2 ps of each other, and the spread is between leaves:
the builder balances the branches behind clock gates against the rest only
coarsely.

The revision evens the leaves of ``clk`` by the threshold of the tree's
buffers (``flow/clock_even.tcl``), from the fastest to the slowest flavor,
SLVT, LVT, RVT. Top down, a branch whose leaves all lie early gets a slower
buffer and one that lies past the latest leaf a faster one, and each step is
counted at the delay that the last round gave. The cells keep their size and
place, so nothing is legalized again and the global routes stand. It runs
after the tree, to a window of 16 ps on the placement estimate, and again on
the global routes, to 12 ps, before their repair. Delay buffers in front of
early branches came in steps of 22 to 36 ps at SS, too coarse for the
window, and overshot the latest leaf. A stronger driver for the latest leaves
loaded the net above them and made their siblings later.

The two evening passes of release 1.4 moved 113 and 131 clock cells and
tipped the gcells at the east edge of stage 1 into overflow. That edge was
the tightest spot of the global routes (115% of what detailed routing can
fill) before any change to the tree: the pass bus leaves stage 1 there and
turns south over the macro row, with the sweep's pocket 2 um away. The
revision keeps a channel of 6 um east of stage 1 free of cells (a placement
blockage, which goes before fill), and the sweep's pocket starts east of it.
The tightest spot then moved into the arrays, and overflow stayed zero over
the die, the arrays and the pass bus.

The skew budget from placed to routed:

============================  =========================  =================
stage                         ``dba_compact`` (R28)      ``dba_compact_lp``
============================  =========================  =================
placed tree, our report       43.0 ps                    19.8 ps
routed, targets script        44.6 ps                    23.8 ps (R32)
============================  =========================  =================

The recovery step and the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/recover.tcl`` runs between the route and finish steps of
``dba_compact_lp`` only. It reads the routed layout with extracted
parasitics, moves SLVT cells to LVT in batches, most slack first, and sends
back every changed cell on a path that misses a limit: 52 ps of setup at SS
in both modes by its own timer (5% of the period and 5 ps for the sign-off's
timer), and the routed layout's own worst hold at FF. It leaves the clock
network, the port buffers, the SRAM clock buffers and gates, and the spares
alone, changes no wire, and reports the cells changed by kind and the
leakage and worst slacks before and after. On R32 it moved 7,693 cells, and
the sign-off read +50.8 ps of setup and +8.0 ps of hold at FF.

``make check`` and the targets script hold the revision to
``dba_compact``'s outline and starting utilization, and the hand-off
compares its pin order file and its LEF with ``dba_compact``'s. Its sign-off
configuration also runs the power table by unit and kind with each macro's
selected and clock-running share and the clock trees by level, the placement
of each unit against its room (``make unit-rooms``), the spare stock against
``dba_eco1``'s, and the macro gate check (``make lp-gate-check``, on the
synthesized and final netlists). ``make lp-equiv`` proves the synthesis of
the low-power RTL equal to ECO 2's RTL at every port and macro pin, with
every macro's clock pin tied in both copies, and equal to its own RTL with
the clock pins in place.

The release run
~~~~~~~~~~~~~~~

The release run has eight configurations. Two sign-off runs of the 1.2 GHz
grade side by side were killed for want of memory in release 1.4's run, and
each configuration's sign-off, measured alone at 8 cores, peaks at 20.4 to
27.0 GB (``signoff/judge_memory.csv``). ``make signoff`` therefore judges
with ``scripts/judge_schedule.py``: largest first, at ``SIGNOFF_THREADS``
cores, and a judge starts only while its measured peak and those of the
running judges fit the machine's memory less ``SIGNOFF_RESERVE_GB`` (6 GB).
With the peaks measured so far no two judges fit together, so they run one
at a time, about 30 minutes each. At 4 cores two judges side by side peaked
at 34.6 and 36.7 GB and took 42 to 49 minutes (R33), so once every
configuration is measured at 4 cores the run can judge in pairs. The
scheduler writes each judge's own peak to ``build/signoff-memory.csv``.
Release 1.5's run (R34) judged the eight one at a time in 201 minutes, each
peaking at 20.5 to 26.1 GB and taking 21 to 29 minutes, and exited 0; its
peaks now stand in the table for the four configurations that R33 had not
measured.

ECO 3: cross walks under back-to-back rebuilds
----------------------------------------------

ECO 3 goes into every layout that ships. Its RTL and bench are patches
(``eco/eco3_rtl.patch``, ``eco/eco3_tb.patch``) that ``make eco3-src`` applies
after ECO 2's to a copy in ``build/eco3/src/``, and ``make lp3-src`` after the
low-power patch in ``build/lp3/src/``. The logic is the age, the serve and
the leg hold of `Cross unit`_ and the scheduler's pass-over of held
pair-sides (`Scheduler`_): 75 registers (the 6-bit tick, 16 two-bit ages, the
serve's valid bit and 4-bit index, and 32 hold bits) and their cones, about
1% of the cells. The publisher's look-ahead (`Publisher`_) adds 26 registers
(two four-stage fill tails, two fit bits and the two 8-bit pending sets) and
the count-down adders, and the cross unit starts no walk while a cross
message waits.

Each layout is built again from synthesis, with the flow and settings of the
layout that it replaces: ``dba_eco3`` as ``dba``, ``dba_1200_eco3`` as
``dba_1200``, ``dba_compact_eco3`` as ``dba_compact`` and
``dba_compact_lp_eco3`` as ``dba_compact_lp``. Each has its own sign-off
configuration with the limits of the layout that it replaces. A functional
ECO on the released databases does not fit: it has to rebuild the
scheduler's start and pick logic downstream of the masked dirty bits, about
1,200 cells round a few anchors by the scheduler, and the ECO step's global
route of them kept overflow on every layout (R36). The serve replaced the
first ECO 3 revision's age logic before any of its layouts was released, so
the four layouts were built again from synthesis (R37), and again for the
publisher's look-ahead and the one-message walk start (R38).

The grades' ECO 3 revisions are built in release 1.1's outline with its pin
placement, so the hand-off checks their pin order and their LEF (size, pins
and layers) against release 1.1's, which the ECO 1 and ECO 2 revisions kept.
They have no spare cells: the grades' spares came with the ECO 1 step, which
places them on a routed layout.

No layout that ships needs the ECO 1 and ECO 2 steps any more, so ``make
signoff``, ``make handoff`` and ``make ci`` leave out ``dba_eco1``,
``dba_1200_eco1``, ``dba_eco2`` and ``dba_1200_eco2``, their steps
(``flow/eco.tcl``, ``flow/eco2.tcl``, ``flow/spares.tcl``,
``tools/eco.mk``, ``tools/synth_spare.tcl``), their scripts
(``scripts/eco_patch.py``, ``scripts/eco_frozen.py``,
``scripts/spare_mix.py``, ``scripts/eco_picture.py``) and those scripts'
tests. They stay in the tree; release 1.5's commit ``abfff3e`` is where they
last ran whole (R34). ECO 1's and ECO 2's RTL, model and bench patches stay
in the build, since ECO 3's copies start from them. ``dba_compact``'s spares
were held to ``dba_eco1``'s in R28 and R34; its final DEF is now held to its
release 1.4 digest, and the other derivatives' spares to ``dba_compact``'s.

``dba_compact_eco3`` starts from ``dba_compact``'s settings. With the served
walks, that netlist's global route overflowed by one track at stage 1's east
edge, where the pass bus turns, and the low-power revision's cell-free
channel there removed it. The channel left ``clk`` 56.6 ps wide at SS, so
the leaves are evened after the tree as in the low-power revision, and the
SRAM taps are chosen again after the evening (``sram_retap_after_even`` in
``flow/cts.tcl``, off everywhere else). The first ECO 3 revision's builds
had shown why: the evened leaves took the registers' mean 17 to 42 ps later
than the estimate at which the taps were chosen, with the taps one tree level
(35 to 40 ps) apart, and the leads came out 56.1 to 87.5 ps or 19.7 to
36.0 ps against 20 to 70 ps (R36). Chosen again and aimed at 40 ps, the
leads came out 47.8 to 81.4 ps, each 15 to 22 ps over the tree step's
estimate, because routing brought the SRAM taps about 13 ps earlier and the
registers 7 ps later. Aimed at 25 ps, the middle of the window less that
drift, they came out 28.3 to 61.2 ps, with ``clk`` 35.1 ps wide at SS (R37),
and on the layout that ships 32.4 to 57.4 ps with ``clk`` 36.3 ps wide (R38). The
leaves are not evened again on the global routes, which would move the
registers once more after the taps are set.
In ``dba_compact_lp_eco3``, whose gated macros hang on early taps, aimed at
the low-power revision's 20 ps the leads came out 45.4 to 72.3 ps, and aimed
at 8 ps 32.6 to 59.2 ps (R36). It keeps the aim of 8 ps, and the layout that
ships has leads of 24.1 to 42.9 ps (R38). The derivatives' ECO 3 revisions
keep their designed-in spares, which ``make spare-stock`` holds to
``dba_compact``'s.

The bench checks the message bounds with ``cross_busy_legs`` (one leg of
cross 0 bid every 64 cycles, then both legs in turn every 150 cycles),
``cross_busy_sides`` (every cross-side in turn, one leg rebuilt back to
back), which also fails when a rebuild that is due within 64 cycles of the
cross-side turning dirty is held, ``cross_busy_pair`` (cross 0 bid and
cross 1 ask dirty together, at each of the 64 start edges) and
``cross_busy_many`` (crosses 1 to 5, ten cross-sides dirty together on legs
rebuilt back to back, allowed 144 + 11 x ``W``). The longest delay from a
leg book's header to the cross message's was 241 cycles at ``DEPTH`` 12
(``cross_busy_pair``; 233 in the lone runs), inside the 365 derived above
for a lone cross-side and the 864 for two, 1,172 in ``cross_busy_many``
(2,784 allowed), and 257, 249 and 1,176 at ``DEPTH`` 16. ``make
eco3-walk-bound`` binds a monitor of both walk-start bounds into the RTL
over every bench run at ``DEPTH`` 12 and the cross runs and the workload at
``DEPTH`` 16. The longest lone wait was 197 cycles at 12 and 211 at 16,
against 256, and the longest with others enabled 1,100 cycles against 3,968
(R38). The grades' ECO 3 timing models carry 1 ps of margin on setup and
clock-to-output, since their FF models were up to 1.1 ps optimistic without
it. Each ECO 3 configuration was signed off alone (R38); the README gives
the figures.
