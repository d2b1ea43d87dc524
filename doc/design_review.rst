Petrolina-DBA design review
===========================

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. Each row gives a failing case that was
worked through the plan, the fix that is now in the plan, and the testbench
run or layout check that covers it. DR-1 to DR-17 come from that review. SR-1
to SR-3 come from a second review of the revised plan, and SR-4 and SR-5 from
a review of the built block. SG-1 to SG-5 come from a review of the plan for
the 1.2 GHz speed grade ``dba_1200``, and GR-1 onwards from a second review of
that plan once the grade's first layouts stood. EC-1 to EC-5 come from a
review of the first plan of ECO 1 (provider exclusion) by a reviewer who read
the requirements, the ECO's plan and the released plan and interface
specification, and EC-6 from reading release 1.1's run records. MO-1 to
MO-7 come from a review of the first plan of the spare cells and ECO 2 by a
reviewer who read the requirements, that plan with the sections that it
builds on, the released interface specification, plan, ECO 1 record and
configuration, and the released CSR RTL. CD-1 to CD-4 come from a review of
the first plan of the derivative ``dba_compact`` by a reviewer who had not
written it. LP-1 to LP-3 come from a review of the first plan of its
low-power revision ``dba_compact_lp`` by a reviewer who read the
requirements, the whole plan, ``dba_compact``'s limits, the kit's SRAM model
and view, the sign-off's power rules and the released SRAM wrappers, memory
units and clock gate. E3-1 comes from a review of ECO 3 (the serving of
overdue cross-sides and the publisher's look-ahead) by a reviewer who had not
written it and read the README, the interface specification, the plan's
sections on the scheduler, cross unit, publisher and ECO 3, and ECO 3's RTL,
bench and monitor. The reviewer's scratch runs found no rebuild started late
and no book held back by a cross message, and no broken message rule.

The testbench runs named below are those of the top-level testbench. In every
run an assertion checks on every cycle that the pass-through bus takes exactly
two cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - DR-1
     - A flush token after the 64th level took a cycle of its own, and the
       fixed ladder read slots then slipped, so a side took 65 to 66 cycles
       against the goal of 64.
     - serious
     - The last flag travels with the 64th level. The cell that sees it stores
       its result and empties itself in the same cycle.
     - workload (``side_rebuild_cycles`` at most 64)
   * - DR-2
     - The next rebuild starts before the results of the previous one exist.
       With ``pub_ready`` low for 200 cycles, its flag overwrote unread
       results, which were then published and written under the older book's
       header.
     - serious
     - Two result banks per array. A rebuild starts only when the bank that it
       will fill has been released.
     - backpressure
   * - DR-3
     - Four 32-bit VWAPs fill a beat, and the level count and four valid flags
       did not fit in the one trailer beat.
     - serious
     - Two trailer beats, 11 beats a book at ``DEPTH`` 16.
     - books, vectors
   * - DR-4
     - A walk rewrote a cross-side's synthetic ladder while the publisher was
       sending its previous ladder, giving a message with prices out of order.
     - serious
     - Walk and publisher exclude each other, now for a whole side (SR-1).
     - crosses (throttled stream)
   * - DR-5
     - An APPLY during a walk mixed the old and new legs in one cross ladder,
       ``R`` could change between a book's levels and its VWAP, and a cross
       enabled at idle was never computed.
     - serious
     - A walk takes its legs and enable, and the sweep ``Q``, ``R`` and ``t``,
       when they start. An APPLY marks every cross that it changes dirty.
     - crosses (APPLY at random cycles)
   * - DR-6
     - With toggle synchronization, a fabric reset alone after an odd number
       of APPLYs looked like a new request and loaded the default shadow set.
     - serious
     - Four-phase request and acknowledge, each side reset in its own domain.
     - reset_fabric, reset_compute, reset_both (each cycle of APPLY and
       SNAPSHOT)
   * - DR-7
     - With ``hresetn`` synchronized inside, the slave left reset two cycles
       after its master, and a write in the first address phase was answered
       OKAY and lost.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` and used directly.
     - reset_fabric, reset_both (access in the first cycle after reset)
   * - DR-8
     - The macros kept their power-up contents, so the first rebuild of a
       pair-side picked up 63 random levels and walks read books never swept.
     - serious
     - A compute reset clears the ladder and book macros in 256 cycles with
       ``upd_ready`` low.
     - reset_compute, reset_both, and the four-state run
   * - DR-9
     - Updates to levels 0 and 1 of one provider on consecutive beats share a
       word, and the second read came before the first write, losing it.
     - serious
     - The read-modify-write reads and writes on adjacent edges of the
       macro's slots, so the next read always sees the write and no
       forwarding path is needed.
     - malformed (bursts to one word), vectors
   * - DR-10
     - A walk that waited on each compare took about 1.1 ns a step, and with
       the sweep waiting for it a side's book period grew to about 80 cycles.
     - serious
     - The sweep never waits. A walk reads ahead two words per leg and starts
       only when neither leg has a book write due within its length.
     - workload (all crosses on the busiest legs)
   * - DR-11
     - Placed at a third of the width, the first pass-bus stage overlapped
       the ask array and a ladder pin channel, and 576 wires dropped through
       the array tracks.
     - serious
     - Stage groups placed by the floorplan, stage 1 over two macros back to
       back between the arrays and the sweep, stage 2 east of the synthetic
       column.
     - global-route overflow over the arrays and the pass bus in each run
       record
   * - DR-12
     - The latency table left out the trailer, which the header must wait for
       to send the message without gaps, so about 85 cycles rather than 76.
     - minor
     - The table has the row.
     - latency
   * - DR-13
     - With the first word map, every top-of-book update went to the same
       ladder macro.
     - minor
     - Word at macro ``(provider + k) mod 4``, address ``pair-side * 8 +
       provider``.
     - workload
   * - DR-14
     - Cross messages needed a read-ahead buffer or could starve behind
       books.
     - minor
     - One level a beat straight from the macro, at most 34 beats, and a
       waiting cross goes after at most two books.
     - crosses
   * - DR-15
     - ``scan_en`` was timed in neither mode.
     - minor
     - Buffer tree, timed input in ``shift``.
     - shift-mode timing at sign-off
   * - DR-16
     - A synthetic price could exceed 32 bits (1.2700000 x 370.0000000 gives
       470).
     - minor
     - Saturate at 2^32 - 1 with an overflow flag.
     - crosses, vectors
   * - DR-17
     - The reciprocal could not represent ``Q`` = 1, and its error grew with
       ``Q``, to 13 pips at ``Q`` = 10,000,000 on a flat book at 1.1.
     - minor
     - A programmed shift ``t`` from 31 to 63 with each ``R``.
     - books, vectors
   * - SR-1
     - The publisher read cross 1 bid's 31 levels from the bid synthetic
       memory while a walk of cross 2 bid needed up to 31 writes to the same
       single port, and no rule said which yields.
     - serious
     - No walk starts on a side while any cross message of that side waits or
       is being sent, and no cross message of a side is taken while a walk of
       that side runs.
     - crosses (throttled stream), workload
   * - SR-2
     - A fabric reset during an APPLY reset the shadow registers while the
       compute domain copied them, so the live set could take a mix of bits
       or go metastable.
     - serious
     - APPLY copies the shadow set into hold registers without reset that
       hold until the handshake ends. The minimum ``hresetn`` of 4 ``hclk``
       cycles covers the compute side's copy and acknowledge. SNAPSHOT works
       the same way in the other direction.
     - reset_fabric, reset_compute (a reset in each cycle of both
       handshakes)
   * - SR-3
     - An APPLY marked only changed crosses dirty, so quiet pairs kept VWAPs
       of the old sizes, or invalid ones, indefinitely.
     - serious
     - Every APPLY marks all 32 pair-sides dirty. Every book is republished
       with the new settings and the crosses follow.
     - crosses (APPLY at random cycles), vectors
   * - SR-4
     - A compute reset clears the SNAPSHOT acknowledge and the request
       synchronizer, but not ``snap_hold``. With the 3-cycle minimum
       ``rst_n``, the compute side can leave reset while the request is still
       high and load ``snap_hold`` again, 4.7 ns after the third edge of the
       reset, while the fabric side's copy into the counter registers can
       fall as late as 5.9 ns after it. The counter registers can then take a
       mix of two snapshots, or the late acknowledge makes ``SNAPSHOT`` read
       busy again after it fell.
     - serious
     - No RTL change. The minimum ``rst_n`` is 8 ``clk`` cycles (7.5 ns), so
       the falling request reaches the compute side before it samples the
       request again. The interface specification derives it under
       *Resets*.
     - reset_snapshot, 112 handshakes at 8 cycles, all pass (89 keep the
       counts from before the reset, 23 take them after). With
       ``+rst_cycles=3`` the same run stops at offset 5 with "SNAPSHOT busy
       again 2 hclk cycles after it fell". Run past its first error it fails
       in 2 of the 112 handshakes, and from 4 cycles up it passes. The
       simulation copies all 128 bits on one edge, so it cannot show the mix
       itself. In a scratch copy of the RTL whose falling request and
       acknowledge were delayed by 943 ps and each ``snap_hold`` bit by 0 to
       936 ps, the run at 3 cycles read 12, 2, 2, 5 for counts of 14, 10, 2, 5
       before the reset, a mix of the two snapshots. Over ten rising delays
       from 0 to 0.9 ns in that copy, ``snap_hold`` was loaded after the
       request had fallen 9 times at 7 cycles and never at 8.
   * - SR-5
     - The plan argues that a walk never reads a leg book that the sweep is
       rewriting, because a walk starts only when neither leg's pair-side has
       a rebuild or sweep in flight, but no check showed it. A torn read
       changes a cross book by one level of one leg at most, which the port
       checks cannot tell from the walk of a neighbouring book.
     - minor
     - None needed, the existing start check holds. An assertion in
       ``rtl/dba.sv`` (``walk_leg_written``) fails on a sweep write to either
       leg's book on the walk's side while the walk reads.
     - every run. With the leg check taken out of the walk's start in a
       scratch copy of the RTL, the assertion fails in workload,
       backpressure, crosses, vectors and reset_compute within 0.54 us. With
       only leg B's check taken out, it fails in all of these but vectors.
       Without the assertion, the copy with no leg check passes all five.
   * - SG-1
     - The minimum ``rst_n`` of 8 ``clk`` cycles rests on the crossing bound
       B. The fabric's falling request reaches the compute synchronizer at
       2B + 2 x 2.5 ns after the reset's third edge, and an 8-cycle reset
       samples it at 8 periods. At 0.833 ns with B at one period that is
       6.666 ns against 6.664 ns, 2 ps early, and with the bound left at
       943 ps as a number, 222 ps early. The bench holds ``rst_n`` for 8
       cycles without path delays, so it cannot show this.
     - serious
     - Every crossing is bound at an absolute 750 ps in the functional mode
       of both grades, read by the SDC from one setting. The interface
       specification derives the reset again with it: 6.50 ns, with 164 ps
       to spare at 1.2 GHz and 1.04 ns at 1.06 GHz.
     - The grade's sign-off with the bound in its SDC: the worst crossing
       path at SS had +236.1 ps of slack against 750 ps (R17).
       reset_snapshot at 8 cycles passes.
   * - SG-2
     - The sweep's VWAP tail sets the header step at ``DEPTH`` 12. One more
       register there moves ``header_valid`` to step 14 and books 22 cycles
       apart, and the locked latency run requires exactly ``DEPTH`` + 9 = 21
       (mutant 104 of 1.0.1 gave 22 and was caught).
     - serious
     - No stage is added. The sweep's products close by Vt and sizing alone
       at 0.833 ns, with +64.3 ps of slack at SS in R17, so no retiming
       was needed either.
     - latency, on the grade's RTL and final netlist (16 bid and ask rounds
       at 21 cycles).
   * - SG-3
     - ``pub_ready`` reaches the publish registers' enables. At 1.0.1 the
       class had +91.8 ps, so -18.2 ps at 0.833 ns as laid out, and a port
       path can take no stage. In the grade's first layout (R16) the layout
       closed it by +9.4 ps only, on a path from the pin into the sequence
       number's adder, whose carry-in synthesis had made the late ``load``.
     - serious
     - The sequence number steps to a register that holds it plus one, so
       the pin reaches it through one select. Messages start at least two
       cycles apart, so the register is current at every step, and the
       assertion ``sequence_following_stale`` checks that. The port's
       behaviour is unchanged.
     - The class had +51.5 ps at SS in R17. The locked bench passes
       (latency 90, rebuild 64), and a copy whose register counted on its
       own failed the assertion in the vectors run.
   * - SG-4
     - At +76.9 ps the worst path takes about 838 ps of the 915 available,
       so it misses by about 33 ps at 0.833 ns, and every path under 110 ps
       of slack at 1.0.1 fails, not only the worst.
     - minor
     - The plan states the 33 ps and budgets every class, from R15's paths
       and the grade's layouts (plan, *Speed grade: 1.2 GHz*).
     - ``scripts/path_classes.py`` on the sign-off timing of R15, R16 and
       R17.
   * - SG-5
     - The SDC wrote 943 in ``create_clock`` and in every crossing bound, and
       the targets script held the insertion limit at 943 / 3 = 314 ps, so a
       tree 36 ps over the grade's 278 ps would have passed.
     - minor
     - The SDC takes the period from the configuration (``CLK_PERIOD_NS``),
       checked against the limits and the design description by
       ``scripts/config.py``, and derives the 30% port budgets from it. The
       targets script takes the period from the Makefile.
     - ``tests/test_check_targets.py`` (a 290 ps tree passes in ``dba`` and
       fails in ``dba_1200``). On R17's own arrivals shifted by
       58 ps to an insertion of 290.2 ps, the targets script
       failed in the grade and passed with the period of ``dba``.
   * - GR-1
     - The floorplan sized the die from each build's synthesized area, and
       synthesis at 0.833 ns takes 1.5 to 2% more. The grade's die came out
       at 264.060 x 176.040 um (46,485 um2) in R16 and 46,347 um2 on the new
       RTL, over the 46,200 um2 limit, and 668 of the 961 pins moved, so the
       grade would not take ``dba``'s place on the chip. The targets script
       checked utilization and aspect only.
     - serious
     - The settings fix the outline that the frozen RTL gave at 1.06 GHz,
       262.872 x 175.230 um, for both grades. The floorplan check and the
       targets script fail on any other die.
     - The grade's floorplan starts at 46.3% on that die (R17).
       ``tests/test_check_floorplan.py`` and ``tests/test_check_targets.py``
       see both checks fail on another die.
   * - GR-2
     - The plan's ``hresetn`` derivation left out both crossing delays,
       counted four ``clk`` edges where the RTL takes three, and gave one
       total for both grades. Adding the bound to its own count gives
       10.27 ns at 1.06 GHz, over the 10 ns of the minimum.
     - minor
     - The fabric's acknowledge synchronizer is itself held by ``hresetn``,
       so the fall need only reach it before the reset ends: 2 x 0.75 ns and
       three ``clk`` edges, 4.33 ns at 1.06 GHz and 4.00 ns at 1.2 GHz,
       against 10 ns. The plan states this.
     - reset_fabric and reset_both pass at 4 ``hclk`` cycles in both
       grades' bench runs.
   * - GR-3
     - The path classes took a path as a crossing by its startpoint alone, so
       the crossing figure of R16 (+326.5 ps) was ``apply_ack`` to a scan
       output, a path that no crossing bound touches. The real worst crossing
       was ``rst_n`` to its synchronizer at +427.1 ps against 943 ps.
     - minor
     - A crossing is a path that the SDC bounds, by both its ends.
     - ``tests/test_path_classes.py``; the plan's table from the corrected
       script.
   * - GR-4
     - The plan said that the macros' power does not rise with the clock, but
       only their fixed budget does not; their own switching power in the
       Liberty views rises with the clock too.
     - minor
     - The plan says so, and the figure is the one that sign-off measured.
     - R17's power figure.
   * - GR-5
     - Figures that follow the period stood outside the SDC: 283 ps for the
       reset and scan ports and "one compute period" for the reset's bound in
       the integration notes, 7.54 ns alone for the minimum reset in the
       plan, and the four-state bench's clock of 0.943 ns.
     - minor
     - The integration notes and the plan give both grades. The four-state
       bench is locked with the testbench and runs at 0.943 ns in both
       grades. It has no delays, so the period does not change what it
       checks, and the README says so.
     - The integration notes' grade section; ``make xcheck`` in both grades.
   * - EC-1
     - A fabric reset during an APPLY could apply an ``EXCLUDE`` that software
       never wrote. The first plan gave every new flop a reset: with provider
       3 excluded, software writes a VWAP size and APPLY, and ``hresetn``
       falls on the next ``hclk`` edge; the reset clears the new holding bits
       while the compute side's synchronized request has yet to copy them,
       so the live set takes the new size with ``EXCLUDE`` 0, and a bit that
       changes at the copy edge can be caught mid-change.
     - serious
     - The eight holding flops ``u_csr.hold_exclude`` have no reset, like
       every other holding register, and stay under the qualified crossing
       of ``u_csr.hold_*``.
     - ECO bench: a fabric reset in each ``hclk`` cycle of an APPLY that
       changes ``EXCLUDE`` and a VWAP size; sign-off's crossings check.
   * - EC-2
     - "Nearest leaf, nearest chain" puts flops on the wrong clock. Near the
       CSR the nearest leaf is often a ``clk`` leaf, so ``hclk`` holding
       flops would run on ``clk``; live flops near the array feed would sit
       behind the ladder or cell gates; ``hclk`` flops on a ``clk`` chain
       break the rule that no chain crosses a domain; and with 37.7 ps of
       skew against 40 ps, a flop on a leaf at either end of the spread can
       use up the rest.
     - serious
     - Each new flop goes on a leaf of its own group's clock net (the clock
       gate or root that drives it in the patched synthesis), by a register
       of that group, and joins a chain of its own clock. Skew, insertion and
       SRAM lead are measured again on the ECO's layout.
     - The ECO's sign-off (equiv, crossings, clocks, frozen clock tree) and
       ``make targets`` on each ECO layout (R21).
   * - EC-3
     - Books built with the old mask leave after APPLY has completed: a bid
       rebuild of pair 5 starts with mask 0, an APPLY of ``EXCLUDE`` 0x08 and
       a new VWAP size lands 20 cycles in, and its sweep takes the new VWAP
       size over provider 3's levels; with ``pub_ready`` low up to two
       finished books per array wait in the result banks and leave after
       busy falls. The released rules said that every new sweep uses the new
       set and that a book's VWAPs use one configuration.
     - medium
     - The interface specification's ECO 1 revision says that a book's
       levels use the mask live at its rebuild's start and its VWAPs the set
       live at its sweep's start, that such books can leave after APPLY
       reads idle, and that the marked rebuild follows.
     - ECO bench: an APPLY that lands during each array's rebuild and with
       both result banks full.
   * - EC-4
     - The ECO split the two grades' function. The first plan left the 1.2
       GHz grade at 1.1, so there ``CONTROL`` would read 0x0003 after a
       write of 0x0803 and the exclusion would silently do nothing, while
       the plan says that the grade is the same block at its ports.
     - medium
     - Both grades take ECO 1 by the same patch and step, each with its own
       configuration (``dba_eco1``, ``dba_1200_eco1``).
     - Both ECO configurations signed off (R21).
   * - EC-5
     - The base bench cannot run unchanged on the ECO revision: a base check
       that writes ones to ``CONTROL`` and expects 0x00000003 reads
       0x0000FF03, and an APPLY then excludes every provider.
     - minor
     - On the ECO revision the base bench runs with the ``ID`` value and a
       ``CONTROL`` read mask of 0xFF03 patched, and with the patched model
       wherever it writes bits [15:8]. The locked bench stays the base
       design's.
     - The ECO configurations' bench (``eco/eco1_tb.patch``).
   * - EC-6
     - The grade's non-repeatable rebuild was not shown. Release 1.1 said
       that the grade's tree-step repair does not repeat exactly, comparing
       R17 with R19, but those runs used different tree-step scripts, since
       the scan-reorder fix landed between them. An ECO must start from the
       database that was handed off.
     - medium
     - The grade was rebuilt twice from the release commit at 8 threads and
       the final DEFs compared: both equal R19's, so the README's claim was
       wrong and is corrected, and the start databases are the released
       ones.
     - R20: two rebuilds of ``dba_1200`` and one of ``dba`` from
       ``f25c152``.
   * - MO-1
     - The spares change the base that ECO 2 calls frozen. Placing about 700
       spares and the fill around them into the ECO 1 revision changes every
       base layer of release 1.2, so a base-layer check of ECO 2 against the
       new DEF would pass against a base that was never handed off.
     - serious
     - Release 1.3 hands off both spare-bearing ECO 1 revisions again (GDS,
       LEF, netlist, SPEF, Liberty, SDC) as the base that is frozen; their
       views supersede release 1.2's. ECO 2 starts from exactly those
       databases, and its ``[frozen]`` start is that DEF.
     - ``make handoff`` of ``dba_eco1`` and ``dba_1200_eco1``; the frozen
       check of ``dba_eco2`` and ``dba_1200_eco2`` (R24, R25), and ``make handoff`` of both ECO 2 revisions with their LEF equal to the ECO 1 revisions' (R25).
   * - MO-2
     - ``STATUS`` at 0x090 moves all 32 read-data bits. The released read
       multiplexer gives its default item to the counters, so index 0x24
       read ``CNT_ACCEPTED``, and "other bits read 0" changes
       ``ahb_hrdata[31:1]`` there too. Copying 32 read-data cones needs
       hundreds of cells, far past the few groups by the CSR.
     - serious
     - The patch keeps the released read word and gates it off at 0x090
       instead, and the stock by the CSR is sized from a trial mapping of
       ECO 2 onto the ECO 1 netlist, at least twice the trial's count of
       each kind. The first trial, with the read multiplexer written anew,
       copied 552 cells; the kept word brought it to 112 gates in ``dba`` and 116 in the grade.
     - The trial's count in the ECO 1 record (R23), and the ECO 2
       record's spares used and stock left (R24).
   * - MO-3
     - Synthesized gates do not map one to one onto the spare mix. Synthesis
       maps onto the simple, AO and OA cells (NAND3, AND4, AOI211 and the
       like), and ECO 1's own cells were AO and OA kinds, so the step would
       fail or add cells.
     - serious
     - ECO 2 is synthesized with only the spare kinds allowed
       (``tools/synth_spare.tcl``), each gate maps onto one spare, and the
       mix was checked against that synthesis of ECO 1's and ECO 2's cones:
       it needed no other kind, and OAI22 as often as NOR2, so a group holds
       two OAI22.
     - The ECO 2 step with no cell added (goal ``cells_added`` 0) in both
       grades (R24, R25).
   * - MO-4
     - The released write path takes every accepted write as a shadow
       write. With read-only writes accepted, a write of 0 to ``ID`` would
       load ``CONTROL`` and ``EXCLUDE``, a write to ``CNT_ACCEPTED`` would
       overwrite ``CROSS[0]``, a clearing write to ``STATUS`` would overwrite
       ``CROSS[4]``, and a write to ``ID`` while APPLY is busy would get
       ERROR. Reading back only the written register misses all of it.
     - serious
     - The patch adds a shadow-register decode to the shadow write and to
       the busy refusal, and the interface specification says that writes to
       ``ID``, the counters and ``STATUS`` are OKAY whatever APPLY and
       SNAPSHOT read.
     - ECO 2 bench: ``readonly_writes`` (writes to ``ID``, each counter and
       ``STATUS`` answered OKAY, then ``ID``, the counters and every shadow
       register read back unchanged) and ``readonly_busy`` (the same writes
       while APPLY and while SNAPSHOT read busy).
   * - MO-5
     - An allowance for the spares would fail the structure check, which
       reports constant outputs at output ports only and fails an
       ``[[allow]]`` name that matches nothing.
     - medium
     - No allowance is written: open spare outputs and tied inputs raise no
       finding, and each spare flop's output drives the next flop's scan
       input.
     - The structure check of both spare-bearing ECO 1 revisions (R23).
   * - MO-6
     - The spares break ECO 1's bound on rerouted nets: ``dba_eco1`` had 175
       nets of headroom and ``dba_1200_eco1`` 259, and the tie nets and split
       scan links alone change some 300 nets.
     - medium
     - The goals on cells added and nets rerouted each gain the spares' own
       count from the spare step (spare and tie cells; tie nets, two scan
       links per spare flop, and the clock-leaf and scan-enable nets that they
       join), with the derivation in each configuration.
     - The ECO 1 revisions' goals met (R23).
   * - MO-7
     - The same-edge collision of an ERROR response and a clearing write
       cannot happen, since data phases are serial. The real cases are a
       write of 1 to ``STATUS`` that is itself refused, which must leave the
       flag set, and a clearing write issued in the second cycle of an ERROR
       response, which lands two edges later and clears.
     - minor
     - The interface specification names both cases; the clear is qualified
       by the write being accepted.
     - ECO 2 bench: ``status_clear`` (a refused 16-bit and 8-bit write of 1
       keeps the flag; a clearing write whose address phase falls in the
       ERROR's second cycle clears it) and ``status_errors``.

Derivative dba_compact
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - CD-1
     - The derivative keeps ``dba``'s macro row, so the joint that stage 1
       stands on stays 100.9 um from the core's west edge and all of the
       lost width falls east of it. The core is 17% narrower, but the band
       and strip east of the joint lose about 37% of their area, and the
       sweep, cross unit, publisher and control registers would take that
       alone while the arrays kept their 60%.
     - medium
     - Every unit's region is sized from its synthesized area at one
       density, the lowest at which the cross unit is no denser (51.7%).
       The floorplan check recomputes each region's starting density from
       the scan-swap DEF and fails one over its stated cap (55%, 60% for
       the pass stages). Only the arrays and pass stages are fenced.
     - R27: units start at 38.8% to 52.3% and the stages at 59.8% and
       59.7%. Worst setup at placement is +14.7 ps, against -221.9 ps and
       -426.2 ps with every unit fenced.
   * - CD-2
     - The derivative could change what the released configurations build,
       through the flow scripts and settings that they share. The
       ``[frozen]`` tables would not notice, because they compare each ECO
       revision with a start DEF rebuilt in the same run.
     - medium
     - The derivative's steps and settings are new files
       (``flow/unit_regions.tcl``, ``flow/spares_fixed.tcl``,
       ``flow/settings_dba_compact.tcl``), and shared scripts change only
       where ``dba`` does nothing different. ``signoff/released_defs.csv``
       holds the sha256 of release 1.3's six final DEFs. ``make signoff``
       compares every rebuilt released DEF with it, and each ECO step checks
       its start's DEF first and stops before it changes anything.
     - R28, in which each comparison was seen to fail once, and the release
       run R29.
   * - CD-3
     - ``dba_eco1``'s spare grid and its stock cannot both hold in the
       smaller area. The first plan also placed the spares before detailed
       placement in one place and before global placement in another, and
       tied every input, a spare flop's clock and scan pins included, which
       would leave the flops off the clock tree and the chains.
     - minor
     - Each region keeps its group count and stock, and its pitch is derived
       from the area of its unit boxes. The spares are fixed before global
       placement, and ties take every input except a flop's clock, scan
       input and scan enable.
     - R27: ``scripts/spare_stock.py --same-as`` finds the stock equal to
       ``dba_eco1``'s by name and kind, and fails against
       ``dba_1200_eco1``'s (107 missing, 39 more). R28: scan shift through
       the chains that hold the spare flops.
   * - CD-4
     - The plan's statements on releases contradicted each other, on which
       released configurations stay buildable and on whether ``make
       signoff`` covers six configurations or seven.
     - minor
     - Release 1.1's two configurations and release 1.3's four stay
       buildable to their released DEFs, and ``make signoff`` signs off all
       seven, ``dba_compact`` included.
     - R29.
   * - LP-1
     - A macro clock gate balanced as a sink of the tree loses the macros'
       lead on the registers. The registers of ``dba_compact`` see the clock
       at 197.7 to 242.3 ps at SS, so the macro pins need it at about 150 to
       200 ps, and a balanced gate would add its own delay into the 25 fF
       pin, about 52 ps for an x4 gate and 141 ps for the wrapper's x1 gate.
       The read paths would lose that time, the macro inputs the hold margin
       that the lead gives them, and the x1 gate's slew into the pin would be
       about three times the 60 ps clock slew limit. The step that moves each
       macro's clock pin onto its own early buffer would also bypass the
       gate.
     - serious
     - Each macro gate is an ``ICGx4_ASAP7_75t_L``, taken off the tree before
       it is built and so no balanced sink. After the tree the gate stands at
       the macro's pin and a clock buffer at an early tap drives the wire to
       it, the tap chosen for the lead. The step moves the gate and its
       buffer, never the macro pin, and the lead is measured at the pin.
     - R32: the targets script reads the lead at the macro pins 37.7 to
       55.8 ps at SS, and the sign-off's clock slew is 35.0 ps.
   * - LP-2
     - The plan's table of the macros' power was wrong. There are six
       256x128 macros and two 256x64, so the fixed figure of the limits is
       29 mW, not 26 mW, and with 22.8 mW in the clock pins and 1.0 mW of
       leakage the other pins take about 0.4 mW, not 3 mW. Holding the macros'
       address and data inputs would save almost nothing, and the goal rests
       on the macros' clocks running in under 67% of the cycles.
     - medium
     - The table is corrected and the macro inputs are left out of the
       idle-input lever. The power table gives each macro's selected and
       clock-running share, before and after.
     - R30 (selected 26% to 32%), R32: each macro's clock runs in its selected share, and the
       clock pins fall from 22.8 to 6.3 mW.
   * - LP-3
     - A tree built just to meet 40 ps when placed would miss it when routed,
       if routing adds 14 to 20 ps as the tree builder's own figures
       suggested.
     - medium
     - The placed ``clk`` tree is evened to about 20 ps, after the congestion
       at stage 1's east edge is removed at its cause by a channel free of
       cells, and the evening adds no cells. Our own clock report showed
       that routing had added 1.6 ps to ``dba_compact``'s tree, whose placed
       skew was 43.0 ps, not the builder's 30.9 ps.
     - R31, R32: placed tree 19.8 ps, ``clk`` skew at SS 23.8 ps on the
       final layout.

ECO 3
-----

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - E3-1
     - The plan's bound for a lone cross-side left out the sweep's wait for
       the other side's book. A leg rebuild that starts just before the hold
       can reach ``book_done`` up to ``DEPTH`` + 8 cycles later than the table
       said, so the walk can start 234 cycles after the dirty bit at
       ``DEPTH`` 12 (a scratch run with the legs of cross 0 bid updated every
       56 to 90 cycles reached 233), not 220. The 256-cycle walk bound held,
       but the plan's sum for the header bound no longer showed 384 with the
       look-ahead's waits then allowed.
     - medium
     - The table and the serve's legs term count the sweep's wait (walk
       start within 216 + 2 x ``DEPTH``, 240 and 248). No walk starts while a
       cross message waits, so the publisher's wait is at most 79 cycles at
       ``DEPTH`` 12 and the header bound comes to 365 and 343 cycles.
     - R38: ``make eco3-walk-bound`` (lone walk starts at most 197 and 211
       cycles in the bench runs) and the derivation in the plan.
