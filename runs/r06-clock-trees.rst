R06: clock trees rebuilt on the 46% outline
===========================================

R04 missed the project's clock-tree targets and spent most of its added cells
on hold. This run is the first layout on the outline that the limits now
hold (die 262.872 x 175.230 um, 46,063 um², 45.9% of the starting cells in
the core), with three changes to the tree step. It ran from the working tree
on top of commit ``8a59d79``; the tree step was committed in ``103738c`` with
the margins that R07 and R08 set. Its layout was judged by
``signoff run --only slack,clocks,electrical`` (all 65 items pass) and by the
flow's clock report, which gives the arrival at every sink without the OCV
derates.

What set the earliest and latest arrivals in R04, and the fix of each:

- The SRAM clock pins hung on register leaves whose buffers had been upsized
  for their 25 fF, and they came 15 ps after the latest register. Each SRAM
  now has a buffer of its own on the branch above its nearest leaf, at the
  tap that comes nearest 50 ps ahead of the registers' mean (see the plan's
  clock trees). The macros' 50 ps hold had needed 1,883 buffers at macro
  inputs in R04, 191 here.
- The tree was built of LVT buffers. With SLVT buffers the tree builder's
  own skew fell from 36.9 to 21.7 ps, and on the placed design the spread
  of the registers (plain and gated) at SS without derates fell from 40.0 ps
  (243.2 to 283.2 ps) to 27.6 ps (242.3 to 269.9 ps).
- Scan chains were stitched by location before the tree existed, so 7,975
  of the chain links joined flops on different leaves and needed hold
  buffers behind the skew between them (6,433 links buffered after the tree
  step). Once the tree stands, each chain is now reordered leaf by leaf
  (1,445 links between leaves).
- The ``hclk`` delay buffers stay: in scan shift ``scan_en`` is timed
  against both trees, and the fabric tree is matched to the compute tree's
  mean at SS (7 BUFx2 here).

R04's 86.4 ps of ``clk`` skew and 325 ps of insertion were read from the tree
step's latency report with both derates in, which adds about 10% of the
insertion. The plan now derives the targets on underated arrivals at every
sink of the extracted final layout, with the SRAM pins apart.

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R06
   * - setup, func SS
     - +52.4 ps
     - +25.2 ps
   * - hold, func FF
     - +11.8 ps
     - +12.5 ps
   * - port skew, func SS (at most 47.2 ps)
     - 16.8 ps
     - 14.0 ps
   * - clock slew at register pins, TT
     - 41.2 ps
     - 33.0 ps
   * - ``clk`` mean arrival at SS (sign-off, derated)
     - 256.9 ps
     - 233.3 ps
   * - placed cells
     - 84,292
     - 78,258
   * - hold buffers at macro inputs / elsewhere / on scan links only
     - 1,883 / 14,461 / 11,805
     - 191 / 9,800 / 7,301

The 29.9 ps of port skew that R04 recorded is its shift-mode figure, where the
window is 500 ps; in the functional mode the window is 5% of the period,
47.2 ps, and R04 used 16.8 ps of it.

Setup fell to +25.2 ps (``u_sweep.recip_selected[3]`` to
``u_sweep.recip_low[49]``, the VWAP reciprocal product): the repairs stop at
zero slack on their own estimate, and R04's margin had come from the tree's
skew on purpose, which the SLVT tree does not use. The route step still
repaired hold to a round 20 ps and added 8,103 hold buffers, most of them on
scan links between flops of one leaf whose hold slack read 15 to 19 ps. Both
margins are set from measurements in R07 to R09.
