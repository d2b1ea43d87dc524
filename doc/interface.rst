Petrolina-DBA interface
=======================

Petrolina-DBA sits between the feed decoder and the trigger engines. It takes
provider level updates on the update stream, keeps every provider's ladder,
rebuilds the consolidated book of each pair-side, and publishes books with
their VWAPs and eight synthetic cross books on the publish stream. Software
configures it over AHB-Lite on the fabric clock. This page gives everything
that can be seen at the ports and registers, and is the reference for the
testbench and the reference model.

``DEPTH`` is the number of consolidated levels kept per book. It is a build
parameter of the RTL (even, 12 to 16), and this release builds it at the value
that the plan gives under *Sizing*. Formats below are written for any ``DEPTH``.

Ports
-----

All ports except ``hclk`` and the AHB ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - north
     - compute clock: 1.06 GHz (0.943 ns) in ``dba``, 1.2 GHz (0.833 ns) in
       the speed grade ``dba_1200``
   * - ``rst_n``
     - in
     - 1
     - north
     - compute reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     - north
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - fabric reset, active low, synchronous to ``hclk``
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1, 1
     - west
     - update stream handshake
   * - ``upd_data``
     - in
     - 128
     - west
     - update beat
   * - ``pass_in_data``, ``pass_in_sb``
     - in
     - 256, 32
     - west
     - pass-through bus from the decoder
   * - ``pub_valid``, ``pub_ready``
     - out, in
     - 1, 1
     - east
     - publish stream handshake
   * - ``pub_data``
     - out
     - 128
     - east
     - publish beat
   * - ``pass_out_data``, ``pass_out_sb``
     - out
     - 256, 32
     - east
     - pass-through bus to the trigger engines
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     -
     - north
     - AHB-Lite slave inputs, ``hclk`` domain
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - north
     - AHB-Lite slave outputs, ``hclk`` domain
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - north
     - scan chain ends; ``scan_out`` reads 0 in the RTL, the chains are stitched in the layout

Streams use the usual valid/ready rule: a beat moves on a rising ``clk`` edge
where both are high. A source keeps ``valid`` and its data steady until the beat
moves. The block never waits for ``upd_valid`` before raising ``upd_ready``, and
never waits for ``pub_ready`` before raising ``pub_valid``.

Pass-through bus
----------------

``pass_out_data`` and ``pass_out_sb`` equal ``pass_in_data`` and ``pass_in_sb``
two ``clk`` edges earlier, in every cycle, with no reset and no handshake. The
two stages keep running through both resets.

Update stream
-------------

One beat carries one provider level.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - type
     - 1 is a level update; every other value is unknown
   * - 7:4
     - pair
     - currency pair, 0 to 15
   * - 8
     - side
     - 0 bid, 1 ask
   * - 11:9
     - provider
     - 0 to 7
   * - 14:12
     - level
     - provider's level, 0 (its best) to 7
   * - 31:15
     - reserved
     - must be zero
   * - 63:32
     - price
     - unsigned, units of 1e-7
   * - 95:64
     - size
     - unsigned whole units; 0 empties the level
   * - 127:96
     - reserved
     - must be zero

A beat of type 1 with every reserved bit zero is *accepted*: it replaces the
price and size of that provider level, and counts in ``CNT_ACCEPTED``. Any
other beat is *dropped*: it changes nothing but ``CNT_DROPPED``. Both kinds are
taken with the handshake.

A provider's level order is its own business. The block treats the 64 provider
levels of a pair-side as a set, and a level with size 0 as absent, whatever its
price.

``upd_ready`` is low while the compute domain is in reset and while it clears
its memories after reset (see *Resets*). Otherwise it is low only while the
beat that the block took last still waits for its ladder memory. A burst to
one ladder memory is taken at 24 beats in 64 cycles, and beats that rotate
over the four memories at one a cycle. Each memory holds one beat waiting for
its slot, and a beat whose memory already holds one waits at the input, so
other mixes are taken more slowly. A provider level lives in memory
``(provider + level/2) mod 4``.

Consolidated book
-----------------

The book of a pair-side is built from its 64 provider levels:

1. Levels with size 0 are left out.
2. Levels at one price merge into one consolidated level, whose size is the
   sum of their sizes, saturated at 2^32 - 1.
3. Consolidated levels are ordered best first: highest price first on the bid
   side, lowest first on the ask side.
4. The first ``DEPTH`` are kept; the rest are dropped.

The *level count* ``n`` is the number of levels kept (0 to ``DEPTH``). For each
kept level ``k`` (0 is best), with price ``p_k`` and size ``s_k``:

- notional ``v_k = p_k * s_k``, exact in 64 bits;
- cumulative notional ``N_k = sat64(v_0 + ... + v_k)``, saturated at 2^64 - 1;
- cumulative size ``S_k = s_0 + ... + s_k``, exact (36 bits).

``S_-1 = 0`` and ``N_-1 = 0``.

VWAP
~~~~

Each book carries four VWAPs, one for each configured size ``Q_q``
(``VWAP_SIZE[q]``) with its reciprocal ``R_q`` and shift ``t_q``:

- If ``Q_q = 0`` or ``Q_q > S_(n-1)`` (the book is thinner than ``Q_q``), the
  VWAP is 0 and its valid flag is clear.
- Otherwise take the first level ``k`` with ``S_k >= Q_q``. The notional to
  fill ``Q_q`` is ``F = N_(k-1) + p_k * (Q_q - S_(k-1))``, and the VWAP is
  ``min(2^32 - 1, floor(F * R_q / 2^t_q))``, with its valid flag set.
  ``F * R_q`` is exact (96 bits). ``F`` needs no saturation: it is at most
  ``Q_q`` times the highest price, so it stays below 2^64.

Software chooses ``R_q`` with its top bit set and ``t_q`` from 31 to 63 so that
``R_q / 2^t_q`` is within 2^-31 of ``1 / Q_q``. The block uses the fields as
written, whatever their values.

The VWAPs of one book use one configuration: the live set at the moment the
sweep of that book starts.

Example, bid side, ``DEPTH`` 16: providers quote 1.1000000 x 5, 1.0999000 x 3
and 1.1000000 x 2. The book is level 0 at price 11000000 size 7, level 1 at
10999000 size 3, ``n = 2``. For ``Q = 8``, ``k = 1``,
``F = 77000000 + 10999000 * 1 = 87999000``. With ``R = 2^31`` and ``t = 34``
(exactly 1/8) the VWAP is 10999875.

Cross books
-----------

Cross ``c`` (0 to 7) has leg A (pair X/Y), leg B (pair Y/Z) and an enable,
set in ``CROSS[c]``. Its bid is made from the bid books of both legs, its ask
from their ask books. For one side, let leg A's book have ``nA`` levels with
prices ``pA_i`` and cumulative notionals ``NA_i`` (units of 1e-7 of Y), and
leg B's book ``nB`` levels with prices ``pB_j`` and cumulative sizes ``SB_j``
(whole units of Y). The breakpoints are ``a_i = NA_i`` and
``b_j = SB_j * 10^7``, both in 1e-7 of Y. The walk is::

    i = 0; j = 0; prev = 0; levels = []
    while i < nA and j < nB:
        cut = min(a_i, b_j)
        size = floor(cut / 10^7) - floor(prev / 10^7)
        if size > 0 and len(levels) < 32:
            raw = floor((pA_i * pB_j + 5000000) / 10^7)     # round half up
            levels.append((min(raw, 2^32 - 1), size, raw >= 2^32 - 1))
        prev = cut
        step_a = a_i <= b_j
        step_b = b_j <= a_i
        if step_a: i += 1
        if step_b: j += 1

Each entry of ``levels`` is (price, size, overflow flag). A segment lies
within one level of leg B, so its size is at most that level's size and fits
32 bits. The overflow flag is set when the rounded price is 2^32 - 1 or
more, so it reads exactly as "price is 2^32 - 1". We keep it that way because a
synthetic memory word holds only price and size. Segments of size 0 are not emitted, and at most 32 levels are
kept; with ``DEPTH`` at most 16 there are at most 31 segments. A cross with
either leg empty has no levels. Leg A may equal leg B.

A disabled cross is neither computed nor published.

Publish stream
--------------

A message is one header beat followed by its body and trailer beats, sent
back to back: once a header has moved, ``pub_valid`` stays high until the last
beat of the message has moved. Unused bits are zero.

Header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - type: 1 book, 2 cross
   * - 7:4
     - pair (book) or cross index (cross)
   * - 8
     - side: 0 bid, 1 ask
   * - 31:16
     - sequence number
   * - 39:32
     - beats that follow the header

The sequence number counts every message, books and crosses together, from 0
after a compute reset, and wraps at 2^16.

Book message, ``DEPTH / 2 + 3`` beats (11 at ``DEPTH`` 16):

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - body ``j`` (0 to ``DEPTH/2 - 1``)
     - 31:0, 63:32
     - price and size of level ``2j``
   * -
     - 95:64, 127:96
     - price and size of level ``2j + 1``
   * - trailer 0
     - 32q+31:32q
     - VWAP ``q``, for ``q`` 0 to 3
   * - trailer 1
     - 4:0
     - level count ``n``
   * -
     - 11:8
     - VWAP valid flags, bit ``8 + q`` for VWAP ``q``

Levels from ``n`` to ``DEPTH - 1`` are sent as price 0, size 0.

Cross message, ``m + 2`` beats for ``m`` levels:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - body ``k`` (0 to ``m - 1``)
     - 31:0
     - price
   * -
     - 63:32
     - size
   * -
     - 68:64
     - level index ``k``
   * -
     - 72
     - overflow flag
   * - trailer
     - 5:0
     - level count ``m``

Message order
~~~~~~~~~~~~~

Book messages leave in the order in which their sweeps finish, so the books of
one pair-side leave in the order of their rebuilds. A cross message that is
ready at a message boundary waits behind at most two book messages. Between
a book message and a cross message that uses the same book the order is free.

``CONTROL.PUBLISH_BOOKS`` and ``CONTROL.PUBLISH_CROSSES`` suppress the
messages of their kind. Books and cross books are still computed, and crosses
still follow their legs.

What a message reflects
~~~~~~~~~~~~~~~~~~~~~~~

The block coalesces updates. An accepted beat marks its pair-side dirty. A
rebuild takes a dirty pair-side, clears its mark, and reads the 64 provider
levels over 64 cycles. A level written while the rebuild runs may be read
before or after the write, and the write marks the pair-side dirty again, so a
further rebuild follows. So:

- Every book message is the consolidated book of 64 provider levels, each of
  which that level held at some moment between the rebuild's start and end.
  Its level count, VWAPs and flags follow from its own levels and one
  configuration, as given above.
- Each accepted beat is followed by a book message of its pair-side that
  reads it or a later value of the same level.
- Once updates stop, the last book message of each pair-side that was
  updated is the book of its final ladders.
- A cross message is the cross book of two leg books as the book memory held
  them when its walk started, with the cross's legs and enable as they were
  live then. Each leg book is one that its pair-side published, or will
  publish, as a book message (with ``PUBLISH_BOOKS`` set), unless a compute
  reset empties the queues first.
- An enabled cross-side is walked again whenever one of its legs' books has
  been rewritten, and when an APPLY changes its definition. Once updates stop,
  its last message is the cross book of its legs' final books.
- However often its legs are rebuilt, with ``pub_ready`` high and no other
  cross-side dirty, the walk starts within 256 cycles of the rewrite. A
  message of that cross-side that reflects the rewritten book, or a later
  book of the same leg, then has its header move at most 384 cycles after
  the header of that book's own message (with ``PUBLISH_BOOKS`` and
  ``PUBLISH_CROSSES`` set).
- With ``m`` other cross-sides enabled (1 to 15), whatever they and the legs
  do, the walk starts within 128 + (``m`` + 1) x ``W`` cycles of the rewrite,
  and such a message has its header move at most 144 + (``m`` + 2) x ``W``
  cycles after the header of that book's own message, where ``W`` is
  8 x ``DEPTH`` + 144 (240 cycles at ``DEPTH`` 12, 272 at 16). With one other
  cross-side enabled, at ``DEPTH`` 12, that is 608 and 864 cycles. Both
  bounds hold with ``pub_ready`` high, for leg A equal to leg B too.
- When an APPLY completes, every pair-side is marked dirty, so every book is
  republished with the new VWAP settings, and the crosses follow.

How many messages a pair-side or cross-side gets is free, as long as these
rules hold.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each side's array starts a new rebuild every 64 cycles while dirty pair-sides
of its side wait and ``pub_ready`` is high, unless every one of them is a leg
held for a cross walk (see *Shared resources*). With every pair-side dirty, the
bid books of successive rebuilds leave 64 cycles apart on average. From the
cycle in which an update moves on an idle block (no dirty pair-side or
cross-side, no rebuild, sweep or walk in flight, and no message waiting or
being sent; crosses may be enabled) to the cycle in which the
header of its pair-side's book moves, with ``pub_ready`` high, is at most 96
cycles.

Books are swept one at a time, each in ``DEPTH + 9`` cycles. A book whose
rebuild ends while the other side's book is being swept waits for it, and its
sweep starts in the cycle after the last cycle of that sweep. With
``pub_ready`` high and no cross message between them, the header of a book
that waited therefore moves exactly ``DEPTH + 9`` cycles after the header of
the book ahead of it (21 cycles at ``DEPTH`` 12), and every beat of both
messages moves in the cycle after the beat before it. On an idle block with no
cross enabled, an update for a bid pair-side and one for an ask pair-side that
move in consecutive cycles, in either order, give this case: both rebuilds end
within a few cycles, and the second book waits for the first. Which of the two
goes first is free, and the bound of 96 cycles above holds for the first only.
Beyond these rules and that bound, the cycles in which messages leave are
free.

A low ``pub_ready`` stalls the sweep, then the rebuilds. Nothing is lost:
updates keep landing in the ladders and marking pair-sides dirty.

Registers
---------

The registers sit on AHB-Lite, ``hclk`` domain, 32-bit words at byte addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DBA0001
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - [0] ``PUBLISH_BOOKS``, [1] ``PUBLISH_CROSSES``
   * - 0x008
     - ``APPLY``
     - RW
     - 0
     - write 1 to [0]: apply the shadow set; read [0]: busy
   * - 0x00C
     - ``SNAPSHOT``
     - RW
     - 0
     - write 1 to [0]: snapshot the counters; read [0]: busy
   * - 0x010 + 4q
     - ``VWAP_SIZE[q]``
     - RW
     - 0
     - [31:0] ``Q_q``
   * - 0x020 + 4q
     - ``VWAP_RECIP[q]``
     - RW
     - 0
     - [31:0] ``R_q``
   * - 0x030 + 4q
     - ``VWAP_SHIFT[q]``
     - RW
     - 0
     - [5:0] ``t_q``
   * - 0x040 + 4c
     - ``CROSS[c]``
     - RW
     - 0
     - [3:0] leg A pair, [11:8] leg B pair, [16] enable
   * - 0x080
     - ``CNT_ACCEPTED``
     - RO
     - 0
     - accepted update beats
   * - 0x084
     - ``CNT_DROPPED``
     - RO
     - 0
     - dropped update beats
   * - 0x088
     - ``CNT_BOOKS``
     - RO
     - 0
     - book messages sent
   * - 0x08C
     - ``CNT_CROSSES``
     - RO
     - 0
     - cross messages sent

``CONTROL``, ``VWAP_*`` and ``CROSS`` are the *shadow set*. Reads return what
was written, and unused bits read 0. Nothing in the compute domain sees a
shadow register until APPLY. The counters count in the compute domain, wrap at
2^32, and clear with a compute reset; the four registers show the values of the
last snapshot, all taken on one ``clk`` edge. A snapshot holds, for one
``clk`` edge, the number of update beats and of message headers that moved
before it.

Transfers
~~~~~~~~~

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. A good transfer completes with no wait state and an
OKAY response. A transfer is answered with the two-cycle ERROR response, and
changes nothing, when:

- ``ahb_hsize`` is not 2 (32 bits), or the address is not a register above, or
  is not word aligned;
- it writes ``ID`` or a counter;
- it writes a shadow register or ``APPLY`` while ``APPLY`` reads busy;
- it writes ``SNAPSHOT`` while ``SNAPSHOT`` reads busy.

Outside the data phases and ERROR responses of the transfers that it takes,
the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY.

Writing 0 to ``APPLY`` or ``SNAPSHOT`` while it is not busy does nothing and
is OKAY. The busy rules above apply whatever the data, and a ``SNAPSHOT``
write does not depend on ``APPLY`` being busy.

APPLY
~~~~~

Writing 1 to ``APPLY`` copies the shadow set, on that ``hclk`` edge, into
holding registers, and starts a four-phase handshake into the compute domain.
The compute domain copies the held set into its live registers on one ``clk``
edge, and from then on every new book sweep and cross walk uses it. ``APPLY``
reads busy from the ``hclk`` edge that ends the write's data phase, so a
transfer whose address phase is on that edge already finds it busy, until the
handshake has returned, 4 to 8 ``hclk`` cycles after that edge depending on
the clock ratio. A compute reset during the handshake can end it sooner, from
3 cycles, or hold it until after the reset. An APPLY that changes a
cross's legs or enable marks that cross's two sides dirty, and every APPLY
marks all 32 pair-sides dirty.

SNAPSHOT works the same way in the other direction: the compute domain copies
its four counters on one ``clk`` edge into holding registers, and the fabric
side copies those into the counter registers before busy falls.

Resets
------

``rst_n`` (compute) is asynchronous at the pin and passes a two-flop
synchronizer. The synchronized reset is asserted on the second ``clk`` edge
after the pin falls, so registers are in reset from the third edge, and it is
released on the second edge after the pin rises. Its minimum length is 8
``clk`` cycles in both grades (7.5 ns at 1.06 GHz, 6.7 ns at 1.2 GHz), that
is, at least eight rising edges of ``clk`` must see the pin low. The length is derived below. ``hresetn``
(fabric) is synchronous to ``hclk`` and acts on the first ``hclk`` edge at
which it is low. Its minimum length is 4 ``hclk`` cycles, which covers the
compute domain's copy of an APPLY in flight and the fall of either
acknowledge.

Minimum compute reset
~~~~~~~~~~~~~~~~~~~~~

The length is set by a SNAPSHOT that the reset catches in flight. A compute
reset clears the compute side's acknowledge and its request synchronizer,
but not the holding registers that the fabric side copies. If the request is
still high when the compute side leaves reset, the compute side loads the
holding registers again, and that load must never fall inside the fabric
side's copy. So we require that the fabric side's falling request has reached
the compute side's synchronizer before the compute side samples it for the
first time after the reset.

We count rising ``clk`` edges from the one that first sees the pin low (edge
1), with the compute period T (0.943 ns in ``dba``, 0.833 ns in
``dba_1200``), and take each crossing path at its bound B. The SDC of both
grades binds every crossing at an absolute B = 0.75 ns (``set_max_delay
-ignore_clock_latency``), and sign-off checks each crossing path against it.
The times below are the latest at which each step can happen, relative to
edge 3.

.. list-table::
   :header-rows: 1

   * - step
     - event
     - latest time
     - B = 0.75 ns
   * - 1
     - The compute side loads the holding registers and raises the
       acknowledge. On edge 3 the reset clears the acknowledge again.
     - edge 2 (-T)
     - -T
   * - 2
     - The fabric side's synchronizer takes the acknowledge. It can do so only
       until the cleared acknowledge reaches it.
     - +B
     - +0.75 ns
   * - 3
     - The fabric side copies the holding registers into the counter
       registers and drops its request, two ``hclk`` edges after step 2.
     - +B + 2 x 2.5 ns
     - +5.75 ns
   * - 4
     - The falling request reaches the compute side's synchronizer.
     - +2B + 2 x 2.5 ns
     - +6.50 ns

If the fabric side never took the acknowledge, it keeps its request up and
the compute side answers it after the reset with one whole new snapshot,
which the fabric side copies at least two ``hclk`` edges after the load.

For a pin that is low on N edges, the compute side first samples the request
on edge N + 3, the first edge after the synchronized reset has been released.
That is N x T after edge 3, and it must be later than step 4:

.. list-table::
   :header-rows: 1

   * - grade
     - T
     - 7 cycles
     - 8 cycles
     - 8 cycles, spare
   * - ``dba``
     - 0.943 ns
     - 6.60 ns
     - 7.54 ns
     - 1.04 ns
   * - ``dba_1200``
     - 0.833 ns
     - 5.83 ns, too early
     - 6.66 ns
     - 0.16 ns

So 8 cycles is the minimum in both grades. Seven cycles would clear step 4 by
0.10 ns at 1.06 GHz, but the specification keeps one minimum for the block,
and at 1.2 GHz seven cycles are too early. The bound matters: with each
crossing bound at one compute period instead, step 4 would fall at
2 x 0.833 + 5 = 6.666 ns at 1.2 GHz, 2 ps after the 8-cycle sample at
6.664 ns, so the bound is an absolute 0.75 ns in both grades rather than a
period. The clock tree delays of ``clk`` and ``hclk`` drop out, because steps
2 and 4 cross once in each direction. A shorter reset is not safe. With 3
cycles, for example, the compute side samples the request at +3T (+2.83 ns at
1.06 GHz, +2.50 ns at 1.2 GHz) and can load the holding registers again two
edges later (+4.72 or +4.17 ns), inside the window of step 3. The counter
registers could then take some bits from each snapshot, or, when the copy came
first, SNAPSHOT reads busy again after it has fallen.

APPLY has the same handshake, so this length also keeps the compute side from
taking an APPLY a second time after the fabric side has dropped its request.

Compute reset alone
~~~~~~~~~~~~~~~~~~~

- ``upd_ready`` and ``pub_valid`` fall and stay low while the reset lasts and
  for 256 ``clk`` cycles after it ends, while every ladder and book memory
  word is cleared. Counting the first ``clk`` edge that samples ``rst_n`` high
  as edge 1, the synchronized reset ends on edge 2, and ``upd_ready`` is high
  from edge 259. A message in progress is cut off; the trigger engines drop
  a message that has not reached its last beat.
- Dirty marks, arrays, result banks, queues and the cross unit empty. All
  ladders and books are empty, and every cross book has no levels.
- The sequence number and the counters return to 0.
- The live configuration returns to its reset values (``CONTROL`` 0x3, all
  sizes, reciprocals and shifts 0, every cross disabled). The last applied set
  is out of reach until the next APPLY completes.
- The fabric side, the shadow set and the counter registers keep their
  values, and AHB transfers go on. An APPLY written while the compute domain
  is in reset completes after the reset. If ``rst_n`` falls while ``APPLY``
  reads busy, the compute domain ends either on the reset values or on the set
  being applied; software applies again after a compute reset. A SNAPSHOT in
  flight completes during the reset or after it. The counter
  registers then hold either the counts from before the reset or the counts
  after it, all four from one ``clk`` edge.
- The pass-through bus carries on.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The shadow set, the busy flags and the counter registers return to their
  reset values. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the
  first ``hclk`` edge at which ``hresetn`` is low until it rises, and no
  transfer is taken. The first transfer whose
  address phase is on the first ``hclk`` edge after ``hresetn`` rises is taken.
- The compute domain keeps its live configuration and goes on. If an APPLY was
  in flight, the compute domain ends on either the old or the new set, never a
  mix of the two.

Both resets
~~~~~~~~~~~

Each domain behaves as under its own reset. The compute domain ends on its
reset values.

Shared resources
----------------

Where requests meet on one resource, this is the outcome.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - one provider level
     - two beats for it in a row
     - the later one wins; both are applied in arrival order
   * - one ladder word (levels ``2k`` and ``2k + 1`` of a provider)
     - beats for both levels in consecutive cycles
     - both land; the read-modify-write of the first is complete before the
       second reads the word
   * - one ladder memory
     - rebuild reads of both arrays and read-modify-writes
     - the rebuild reads have fixed slots and never wait; updates take the
       other 48 slots of each 64 cycles, two each, in arrival order
   * - one pair-side
     - an update during its rebuild
     - the rebuild may see either value; the pair-side is rebuilt again
   * - one result bank
     - a new rebuild and an unread earlier result
     - the rebuild waits until the bank has been read
   * - one book memory (bid or ask)
     - sweep writes and cross walk reads
     - the sweep never waits; a walk reads in the other cycles, and starts
       only when neither leg's pair-side has a rebuild or sweep in flight, so
       it never reads a half-written book. A cross-side that has waited 64
       to 128 cycles for its walk is overdue, and overdue cross-sides are
       served one at a time, round-robin. Until its walk starts, the one
       served holds the next rebuild of each leg, no other cross-side of its
       side is walked, and the other side is walked only while it cannot
       start
   * - one synthetic memory (bid or ask)
     - a cross walk and the publisher
     - no walk starts on a side while a cross message of that side waits or
       is being sent, and no cross message of a side is taken while a walk of
       that side runs
   * - live configuration
     - APPLY during traffic
     - each book sweep and each cross walk uses one whole set, the one live
       when it starts
   * - publish stream
     - a book and a cross message ready together
     - the book goes first, but a waiting cross message goes after at most
       two books

ECO 1 revision: provider exclusion
----------------------------------

Release 1.2 ships the block in two revisions at the same ports: the base
revision above (release 1.1, ``ID`` 0x0DBA0001) and the ECO 1 revision, made
by a functional ECO on each grade's release 1.1 layout. This section gives
what the ECO 1 revision changes; everything else above holds for it as
written. Both grades take the same revision.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0DBA0002
     - block identity of the ECO 1 revision
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0003
     - [0] ``PUBLISH_BOOKS``, [1] ``PUBLISH_CROSSES``, [15:8] ``EXCLUDE``

``EXCLUDE`` belongs to the shadow set. Bit ``p`` set leaves provider ``p`` out
of every book. ``CONTROL`` reads back bits [15:8] and [1:0] as written; its
other bits read 0, so a write of all ones reads 0x0000FF03. Nothing else in the
register map changes.

What a book reflects under the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A provider that the live ``EXCLUDE`` leaves out counts, on every pair and
side, as if each of its eight levels had size 0: its levels are absent from
the consolidated book, and so from its level count, its VWAPs and every cross
book that uses it. Its ladder does not change: beats for it are still accepted
and written, counted in ``CNT_ACCEPTED``, and taken under the ``upd_ready``
rule as before, and they still mark their pair-side dirty. So clearing the bit
and applying brings the provider back with its current levels. With all eight
bits set, every book has level count 0 and every VWAP is 0 with its valid flag
clear.

A book uses one mask: the one that was live when its rebuild started. Its
VWAPs and ``PUBLISH_BOOKS`` use the set that was live when its sweep started,
as the base revision says.

APPLY
~~~~~

The base rules hold, with this added for the ECO 1 revision. A rebuild that
started before an APPLY completed keeps the old mask, and its sweep may start
after the APPLY with the new VWAP settings. Such a book, including one that
waits in a result bank while ``pub_ready`` is low (up to two for each array),
can leave after ``APPLY`` reads idle. Every APPLY marks all 32 pair-sides
dirty, so the rebuild that it marked follows each such book, and that book
reflects the new set whole: its levels under the new mask and its VWAPs under
the new settings.

The rule on VWAP's one configuration reads, for this revision: the VWAPs of one
book use one configuration, the live set when its sweep starts; its levels use
the mask live when its rebuild started.

A fabric reset during an APPLY leaves the compute side on the old set or the
new set, never a mix, with ``EXCLUDE`` like every other field. A compute reset
returns the live ``EXCLUDE`` to 0 with the rest of the live set, so every
provider is back in the books until the next APPLY completes; the shadow
``EXCLUDE`` keeps its value.

Shared resources
~~~~~~~~~~~~~~~~

The row on the live configuration reads, for this revision:

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - live configuration
     - APPLY during traffic
     - each rebuild takes the live mask when it starts; each book sweep and
       each cross walk uses one whole set, the one live when it starts. A
       book whose rebuild began before the APPLY completed may leave after
       it with the old mask and the new VWAP settings, and the rebuild that
       the APPLY marked follows it

ECO 2 revision: bus error status
--------------------------------

The ECO 2 revision is the ECO 1 revision with a metal-only change of the CSR
and AHB slave, made on each grade's ECO 1 layout. Only ``hclk`` logic changes,
so the ports, the clock-domain crossings, the stream timing, the latency and
the rebuild rate are those of the ECO 1 revision. Everything above holds for
it except what this section gives. Both grades take the same revision.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - ECO 2 revision
     - ECO 1 revision
   * - ``ID`` (0x000)
     - reads 0x0DBA0003
     - reads 0x0DBA0002
   * - writes to ``ID`` and to the four counters (0x080 to 0x08C)
     - complete OKAY with no wait state and change nothing, whatever
       ``APPLY`` and ``SNAPSHOT`` read
     - the two-cycle ERROR response
   * - ``STATUS`` (0x090)
     - RW1C, reset 0 by ``hresetn``. Bit 0 is ``BUS_ERROR``, bits 31:1 read 0,
       and a read returns ``{31'b0, BUS_ERROR}``. Writes to it are never
       refused for a busy ``APPLY`` or ``SNAPSHOT``.
     - unmapped, answered with ERROR

Of the addresses 0x090 to 0x0FC only 0x090 is mapped. Writes to ``ID``, the
counters and ``STATUS`` never load ``CONTROL``, ``EXCLUDE`` or any table entry,
which only writes to their own addresses load.

The other causes of an ERROR response stay as in the ECO 1 revision. A
transfer is answered with the two-cycle ERROR response, and changes nothing,
when:

- ``ahb_hsize`` is not 2 (32 bits), or the address is unmapped or not word
  aligned;
- it writes a shadow register (``CONTROL`` and the tables) or ``APPLY`` while
  ``APPLY`` reads busy;
- it writes ``SNAPSHOT`` while ``SNAPSHOT`` reads busy.

BUS_ERROR
~~~~~~~~~

``BUS_ERROR`` is set on the first cycle of every ERROR response, whatever its
cause. An accepted write of 1 to bit 0 of ``STATUS`` clears it, and a write of
0 leaves it as it is. Only an accepted write clears the flag, so a write of 1
to ``STATUS`` that is itself refused (a 16-bit write, for example) leaves
``BUS_ERROR`` set.

Data phases are serial, so the first cycle of an ERROR response and an
accepted clearing write never fall on one ``hclk`` edge. A clearing write
whose address phase falls in the second cycle of an ERROR response is accepted
in the next data phase and clears the flag, which that ERROR response had
already set.

``hresetn`` clears ``BUS_ERROR``. A compute reset (``rst_n``) does not touch
it.

ECO 3 revision: cross walks under back-to-back rebuilds
-------------------------------------------------------

The ECO 3 revision is what ships: the ECO 2 revision's function with the
walk bounds of *What a message reflects* and the serving of overdue
cross-sides of the book memory row in *Shared resources*, built for both
grades, for ``dba_compact``
and for ``dba_compact_lp``. The ports, registers, message formats, the
rebuild rate and the idle latency are those of the layout that it replaces,
and ``ID`` still reads 0x0DBA0003.

The revisions before it neither serve overdue cross-sides nor hold legs. On
them a cross-side is walked only while neither leg has a rebuild in flight, so
a leg whose pair-side is marked dirty again within about 64 + ``DEPTH`` + 9
cycles of its last rebuild start keeps the cross from being walked until its
updates stop.
