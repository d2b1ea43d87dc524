# Petrolina-DBA

Petrolina-DBA is the depth-of-book aggregator of an FX trading ASIC. It takes
provider level updates from the feed decoder, keeps eight providers' ladders
for 16 currency pairs in four SRAM macros, rebuilds the consolidated book of
each pair-side in two systolic insertion arrays, derives cumulative notionals
and four VWAPs per book, builds eight synthetic cross books, and publishes
both to the trigger engines. The decoder's raw 288-bit feed crosses the block
in exactly two register stages. It is one flat block, `dba`, on ASAP7 with
eight SRAM macros, built in two speed grades from one RTL: `dba` at 1.06 GHz
and `dba_1200` at 1.2 GHz, with the same outline, pins and cycle timing at
the ports. ECO 1 (provider exclusion, `ID` 0x0DBA0002) and ECO 2 (a
metal-only change on spare cells, `ID` 0x0DBA0003) were made on each grade's
signed-off database: the ECO revisions `dba_eco1`, `dba_1200_eco1`,
`dba_eco2` and `dba_1200_eco2`. `dba_compact` (release 1.4) is the ECO 2
revision's function built again from synthesis for a second chip, in a
1.25:1 outline 16% smaller than `dba`'s, with its spare cells designed in.
`dba_compact_lp` is its low-power revision for that chip: the same function,
outline, pins and spare stock, with each SRAM macro's clock gated by the
macro's own select, leakage recovered after routing and the clock tree
evened, at 55.8 mW on the workload against 74.0 mW. ECO 3 walks every
enabled cross within a stated bound, however often its legs are rebuilt and
whatever the other crosses do, and keeps books and rebuilds from waiting
for cross messages (`ID` still 0x0DBA0003). It
goes into every layout that ships, each built again from synthesis with the
flow, settings, outline and pins of the layout that it replaces:
`dba_eco3` and `dba_1200_eco3` for the grades' ECO 2 revisions,
`dba_compact_eco3` and `dba_compact_lp_eco3` for the derivatives.

| `dba_compact_lp`, 220.050 x 176.040 um | `dba_compact`, the same outline |
|---|---|
| ![routed layout of dba_compact_lp, cells coloured by unit (R32)](runs/r32-lp-final.png) | ![routed layout of dba_compact (R28)](runs/r28-compact-final.png) |

| `dba_eco3`, 262.872 x 175.230 um, ECO 3 | `dba_compact_lp_eco3`, 220.050 x 176.040 um, ECO 3 |
|---|---|
| ![routed layout of dba_eco3 (R38)](runs/r38-eco3-final.png) | ![routed layout of dba_compact_lp_eco3 (R38)](runs/r38-lp-eco3-final.png) |

**Release 1.5 is commit `abfff3e`** (release 1.4 was `000b6c5`). From a
clean checkout with an empty `build/`, `make signoff SIGNOFF_ARGS=--release`
built every layout and signed off all eight configurations in one command
with exit 0: SIGNOFF PASS for `dba`, `dba_1200`, `dba_eco1`,
`dba_1200_eco1`, `dba_eco2`, `dba_1200_eco2`, `dba_compact` and
`dba_compact_lp`, with the seven released DEFs equal to their digests and
`dba_compact_lp`'s equal to its own record run's; `make handoff` then built
and checked the views of the four ECO revisions, `dba_compact` and
`dba_compact_lp` (R34, 226 + 5 minutes). `dba_compact_lp` draws 55.8 mW on
the workload against its 66.6 mW limit, meets the 40 ps `clk` skew at SS
(23.8 ps), and its LEF equals `dba_compact`'s in size, pins and layers.
Release 1.5 keeps one listed miss: `dba_compact`'s released `clk` skew of
44.6 ps at SS (see *Known weaknesses*).

**ECO 3 is signed off configuration by configuration, not yet by a
release run.** Each of `dba_eco3`, `dba_1200_eco3`, `dba_compact_eco3` and
`dba_compact_lp_eco3` was built again from synthesis with `715b460`'s RTL
(served walks, the publisher's look-ahead and one cross message at a time)
and judged alone by a whole `make CONFIG=... signoff-config
SIGNOFF_ARGS=--record` at `56f9b0a`. All four ended SIGNOFF PASS, 28
checks, exit 0, with `side_rebuild_cycles` 64.00, and `make CONFIG=...
handoff-config` passed for all four (R38). The sign-off figures are in
`runs/signoff.csv`. The bench's `cross_busy_many` came after those judges
(`6c2d9db`): CI runs it in the bench and design checks of the ECO 3
configurations and in `make eco3-walk-bound`, and the sign-off's netlist
simulations of `dba_eco3` passed with it (24 of 24), but no whole judge has
run it. Release 1.5's eight configurations were not judged again.

Since release 1.5 (`abfff3e`):

- ECO 3 bench: `cross_busy_many` keeps ten cross-sides dirty together on
  legs rebuilt back to back and checks the bound for nine others
  (`eco/eco3_tb.patch`, in the crosses run).
- ECO 3's publisher and walk start: at `DEPTH` 12 a cross message is
  taken, with no book queued, only if it ends before the next book header
  comes (a look-ahead from the sweep and the scheduler's fill count-downs,
  checked by three assertions), and after two books it goes next as
  before; no cross walk starts while a cross message waits. So at most one
  waits, it fits between the books of a frame, and in the workload run no
  book waits for it and every rebuild starts 64 cycles after the last (R38).
- ECO 3: a cross-side left dirty for 64 to 128 cycles is overdue, and
  overdue cross-sides are served one at a time, round-robin. The one served
  holds its legs' next rebuilds, goes ahead of every other walk of its side,
  and lets the other side walk only while it cannot start
  (`eco/eco3_rtl.patch`). With `pub_ready` high and no other cross-side
  dirty, a cross is walked within 256 cycles of a leg's rewrite and its
  message follows the leg book's within 384 cycles, however often the leg
  is rebuilt; with `m` other cross-sides enabled, within
  128 + (`m` + 1) x `W` and 144 + (`m` + 2) x `W` cycles, `W` =
  8 x `DEPTH` + 144. The interface specification states the bounds. The
  bench's `cross_busy_legs`, `cross_busy_sides` and `cross_busy_pair`
  (`eco/eco3_tb.patch`) check the message bounds, and `make
  eco3-walk-bound` checks both walk-start bounds on every bench run at
  `DEPTH` 12 and on the cross runs and the workload at `DEPTH` 16.
- The four ECO 3 layouts, each with its configuration (`signoff/*_eco3.toml`
  with the locked limits of the layout that it replaces) and build folder;
  `make eco3-src` and `make lp3-src` write their sources.
- `make signoff`, `make handoff` and `make ci` leave out the ECO 1 and ECO 2
  revisions and their steps, which stay in the tree (see *Using the
  repository*); a grade's ECO 3 hand-off is held to release 1.1's pin order
  and LEF, and the derivatives' spares to `dba_compact`'s.
- The grades' ECO 3 timing models carry 1 ps of margin on setup and
  clock-to-output, and `dba_compact_eco3`'s on hold
  (`scripts/handoff_timing.py margin`).
- `dba_compact_eco3` has the low-power revision's channel at stage 1's turn
  and evened leaves, and its SRAM taps are chosen again after the evening
  (`flow/settings_dba_compact_eco3.tcl`, `sram_retap_after_even` in
  `flow/cts.tcl`); its `clk` skew is no longer a listed miss.

Since release 1.4 (`000b6c5`):

- `dba_compact_lp`: its configuration (`signoff/dba_compact_lp.toml` with the
  locked `signoff/dba_compact_lp.limits.toml`, power at most 66.6 mW),
  settings read after `dba_compact`'s, and its RTL as a further patched copy
  (`make lp-src`: ECO 1's, ECO 2's and `eco/lp_rtl.patch` into
  `build/lp/src/`). Each SRAM wrapper clocks its macro through an
  `ICGx4_ASAP7_75t_L` whose enable is the macro's `ce`. `make lp-equiv`
  proves the revision's RTL equal to ECO 2's at every port and macro pin but
  the clock pins, and `make lp-gate-check` checks each gate's enable on the
  synthesized and final netlists.
- Power analysis first (R30): `scripts/power_table.py` splits the sign-off's
  power by unit and kind and gives each macro's selected and clock-running
  share; `dba_compact`'s macros are selected in 26% to 32% of the cycles.
- Floorplan and clocks (R31): a 6 um channel free of cells east of stage 1
  for the pass bus's turn, the tightest spot of the global routes before;
  the macro gates taken off the tree and hung on their own buffer at an
  early tap; the `clk` leaves evened by the threshold of the tree buffers
  after the tree and again on the global routes (`flow/clock_even.tcl`).
- `flow/recover.tcl`: SLVT to LVT on the routed layout with 52 ps of setup
  kept on every path it touches and the layout's own hold.
- `make unit-rooms`: each unit's share of cells in its room and its placed
  extent; `make spare-stock` holds the derivatives' spares to `dba_eco1`'s.
- `signoff/released_defs.csv` holds `dba_compact`'s release 1.4 DEF too.
- `make signoff` judges by measured peak memory (`scripts/judge_schedule.py`,
  `signoff/judge_memory.csv`) and records each judge's peak; `make handoff`
  adds `dba_compact_lp` and compares its pin order and LEF with
  `dba_compact`'s; CI runs a third lane for the revision.
- The account of `dba_compact`'s skew miss is corrected: routing added
  1.6 ps, not 14 ps, and the first of R28's three attempts built the same
  tree.
- `signoff/target_misses.csv`: the targets script prints a listed miss as
  MISS with its released figure and cause and fails a worse figure; it holds
  `dba_compact`'s skew, so the release run exits 0 with the miss shown.
- After the release (`53f6e78` on): a macro activity check of our own
  (`make activity`, `tb/activity/`) answers `dba_compact_lp`'s surviving
  mutant (R35); `signoff/judge_memory.csv` holds every configuration's
  measured peak and `signoff/released_defs.csv` `dba_compact_lp`'s DEF.
- `94d815d` had put the activity bench's description into `tb/README.rst`,
  a locked file, so the sign-off's lock check failed from that commit on;
  `e9fd823` restores the locked text and moves the description to
  `tb/activity/README.rst` (lock 3 of 3 again). Release 1.5's commit
  `abfff3e` predates the edit, and its run passed the lock check in all
  eight configurations.

## Targets and results

The ECO 3 revisions' figures come from their own `--record` judges (R38),
each on its layout built from `715b460`'s RTL and judged at `56f9b0a`. Each
is held to the limits of the layout that it replaces.

| target | limit | `dba_eco3` | `dba_1200_eco3` | `dba_compact_eco3` | `dba_compact_lp_eco3` | status |
|---|---|---|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.943 ns (0.833 ns for `dba_1200_eco3`), slack >= 0 | +75.2 ps | +46.9 ps | +74.5 ps | +56.7 ps | met |
| hold at FF (SS, TT), 8 ps uncertainty | slack >= 0 | +6.6 ps (+23.5, +14.7) | +8.3 ps (+24.9, +15.4) | +7.6 ps (+24.8, +15.9) | +9.1 ps (+18.4, +16.3) | met |
| fabric clock `hclk` | 2.5 ns | no failing path | no failing path | no failing path | no failing path | met |
| scan shift, both clocks | 10 ns | +5,030 ps setup, +6.6 ps hold | +5,568 ps, +8.3 ps | +5,459 ps, +7.6 ps | +5,247 ps, +9.1 ps | met |
| throughput, `side_rebuild_cycles` / latency, `update_latency_cycles` | at most 64 / at most 96 | 64.00 / 90 | 64.00 / 90 | 64.00 / 90 | 64.00 / 90 | met |
| cross message after a leg book (ECO 3) | 384 cycles alone, 144 + (`m` + 2) x `W` with others | `cross_busy_legs` and `cross_busy_sides` 233 cycles, `cross_busy_pair` 241 (limit 864); `cross_busy_many` 1,172 (limit 2,784), after the judges | the same RTL | the same RTL | the same RTL | met |
| walk start after a rewrite (ECO 3, `make eco3-walk-bound`, RTL) | 256 cycles alone, 128 + (`m` + 1) x `W` with others | longest 197 alone, 1,100 with 15 others (limit 3,968) at `DEPTH` 12; 211 and 1,129 with 9 others (limit 2,848) at 16 | the same RTL | the same RTL | the same RTL | met |
| outline and pins | the replaced layout's | 262.872 x 175.230 um, 46.1%; pin order and LEF (size, pins, layers) equal to release 1.1's | the same, 46.6% | 220.050 x 176.040 um, 55.0%; pin order and LEF equal to `dba_compact`'s | the same, 55.1% | met |
| power on the workload at SS | `dba_compact_lp_eco3`: at most 66.6 mW | 72.2 mW | 79.3 mW | 72.7 mW | 54.4 mW | met |
| SLVT share | at most 32% | 14.7% | 24.1% | 15.7% | 2.3% | met |
| static IR drop per rail | at most 3% | 1.35% (8.5 mV) | 1.45% (9.1 mV) | 1.34% (8.5 mV) | 1.10% (6.9 mV) | met |
| clock slew at register pins (TT) | at most 60 ps | 30.4 ps | 31.2 ps | 31.5 ps | 31.3 ps | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS pass | the same | the same | the same | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | met |
| clock skew at the registers, SS / FF (project target) | 40 ps | `clk` 35.7 / 22.5, `hclk` 3.0 / 3.4 ps | `clk` 31.3 / 29.8, `hclk` 4.0 / 3.7 ps | `clk` 36.3 / 24.1, `hclk` 5.8 / 6.0 ps | `clk` 22.7 / 22.8, `hclk` 7.7 / 6.0 ps | met |
| clock insertion at SS (project target) | a third of the period: 314 ps (278 ps) | `clk` 229.2, `hclk` 206.9 ps | 236.8, 213.6 ps | 238.5, 207.5 ps | 250.7, 226.7 ps | met |
| SRAM clock lead on the registers at SS (project target) | 20 to 70 ps | 37.6 to 53.0 ps | 25.3 to 48.4 ps | 32.4 to 57.4 ps | 24.1 to 42.9 ps, at the gated macro pins | met |
| equivalence of the final netlist with its RTL (project target) | proved | 452 outputs and 984 SRAM pins, 0 undecided | the same | the same | the same, against the low-power RTL with ECO 3 | met |
| macro clock gates (revision target) | each macro's own gate | no gates | no gates | no gates | 8 of 8 | met |
| spare stock (derivative target) | `dba_compact`'s | no spares | no spares | 762 cells equal by name and kind; all free | the same | met |
| timing models against flat timing (project target) | optimistic by at most 1 ps | 0.9 ps, with 1 ps of margin on setup and clock-to-output | 0.9 ps, the same margins | 0.5 ps, with 1 ps of margin on hold | 0.2 ps, with 1 ps of margin on hold | met |
| placed cells | ceiling 100,000 | 71,246 (63,527 synthesized) | 73,038 (65,593) | 72,955 (63,527) | 72,792 (63,744) | met |
| coverage | 90% lines and branches | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | 100% and 99.7% | met |
| mutants caught, default draw | 85% of 30, 70% of 20 in control | 100% and 100% | 100% and 100% | 100% and 100% | 96.7% (29 of 30, the power-only `walk_grant` survivor of `dba_compact_lp`) and 100% | met |

`dba_compact_lp`'s figures come from R32 (its own `--record` run in the
working copy at `dbe851e`, whose figures are in `runs/signoff.csv`),
`dba_compact`'s from R28 and `dba`'s from R19 (release 1.1, the same layout
DEF for DEF in releases 1.3 and 1.4). Release 1.5's run (R34, `abfff3e`)
rebuilt all three DEF for DEF and its judges read the same figures.

| target | limit | `dba` | `dba_compact` | `dba_compact_lp` | status |
|---|---|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.943 ns, slack >= 0 | +88.7 ps | +86.2 ps | +50.8 ps | met |
| hold at FF (SS, TT), 8 ps uncertainty | slack >= 0 | +6.6 ps (+25.5, +14.1) | +8.4 ps (+22.1, +14.4) | +8.0 ps (+17.3, +11.5) | met |
| fabric clock `hclk` | 2.5 ns | no failing path | no failing path | no failing path | met |
| scan shift, both clocks | 10 ns | +5,717 ps setup, +6.6 ps hold | +5,352 ps, +8.4 ps | +5,384 ps, +8.0 ps | met |
| port budgets (update 380 ps, publish 420 ps, pass bus 470 ps, AHB 1.25 ns, others 30%) | as the limits | sdc and constrained checks pass; port registers within 24.7 ps of the mean | the same checks; within 22.6 ps | the same checks; within 12.9 ps | met |
| clock-domain crossings | 750 ps, functional mode | every path between clocks timed or bounded | the same | the same | met |
| throughput, `side_rebuild_cycles` / latency, `update_latency_cycles` | at most 64 / at most 96 | 64 / 90 | 64 / 90 | 64 / 90 | met |
| outline | `dba`: 1.5:1 at 46%, die at most 46,200 um²; derivatives: 1.25:1 at about 55%, die at most 39,000 um² | 262.872 x 175.230 um (46,063 um²), 45.9% | 220.050 x 176.040 um (38,738 um²), 1.250, 54.8% | the same, 55.0%; LEF equal to `dba_compact`'s in size, pins and layers (hand-off) | met |
| power on the workload at SS | `dba_compact_lp`: at most 66.6 mW | 73.9 mW | 74.0 mW | 55.8 mW | met |
| SLVT share | at most 32% | 18.8% | 14.9% | 2.4% | met |
| static IR drop per rail | at most 3% | 1.35% (8.5 mV) | 1.35% (8.5 mV) | 1.13% (7.1 mV) | met |
| clock slew at register pins (TT) | at most 60 ps | 30.3 ps | 30.8 ps | 35.0 ps | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS pass | the same | the same | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 (0 over the die) | 0 and 0 (0 over the die) | 0 and 0 (0 over the die) | met |
| clock skew at the registers, SS / FF (project target) | 40 ps | `clk` 37.7 / 27.8, `hclk` 3.7 / 3.5 ps | `clk` 44.6 / 30.5, `hclk` 6.6 / 5.2 ps | `clk` 23.8 / 19.0, `hclk` 7.6 / 6.1 ps (placed `clk` tree 19.8 ps) | missed in `dba_compact` at SS, see below |
| clock insertion at SS (project target) | a third of the period: 314 ps | `clk` 252.2, `hclk` 216.3 ps | 242.3, 208.7 ps | 257.9, 220.8 ps | met |
| SRAM clock lead on the registers at SS (project target) | 20 to 70 ps | 34.2 to 54.5 ps | 47.3 to 59.6 ps | 37.7 to 55.8 ps, at the gated macro pins | met |
| equivalence of the final netlist with its RTL (project target) | proved | 452 outputs and 984 SRAM pins, 0 undecided | the same, against the twice-patched RTL | the same, against the low-power RTL; its RTL against the twice-patched one at every port and macro pin but the clock pins | met |
| macro clock gates (revision target) | each macro's own gate, x4 or stronger, enable = `ce_in` | no gates | no gates | 8 of 8 on the synthesized and final netlists | met |
| spare stock (derivative target) | `dba_eco1`'s groups, kinds, names and stock | no spares | 42 groups, 762 cells, 72 flops, equal by name and kind; all free | the same | met |
| timing models against flat timing (project target) | optimistic by at most 1 ps | 0.5 ps | 0.9 ps (FF), 0.7 ps (SS) | 0.2 ps, with 1 ps of margin on the hold constraints | met |
| placed cells | ceiling 100,000 | 70,607 (63,256 synthesized) | 72,768 (63,419, and 762 spares and ties) | 73,786 (63,947) | met |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | met |
| mutants caught, default draw | 85% of 30, 70% of 20 in control | 100% and 100% | 100% and 100% | 96.7% (29 of 30, a power-only survivor) and 100% | met |

Power on the workload at SS by kind, from the sign-off's report
(`make CONFIG=... power-table`, R30 and R32):

| kind | `dba_compact` | `dba_compact_lp` |
|---|---|---|
| macros, fixed figure of the limits | 29.0 mW | 29.0 mW |
| macro clock pins | 22.8 mW | 6.3 mW |
| macro leakage and other pins | 1.4 mW | 1.2 mW |
| registers (internal) | 6.2 mW | 6.1 mW |
| clock trees (with the macro gates) | 3.9 mW | 3.8 mW |
| logic switching | 9.4 mW | 8.5 mW |
| cell leakage | 1.3 mW | 0.8 mW |
| total | 74.0 mW | 55.8 mW |

The ECO revisions' figures come from R23 (ECO 1 with spares) and from R24
and R25 (ECO 2), each configuration's own `--record` run in the working
copy. Release 1.3's clean run (R26) rebuilt all six layouts DEF for DEF equal
to them, and release 1.4's run compares them with their digests. Release
1.2's ECO 1 figures are in R21. `runs/` holds the records.

| target | limit | `dba_1200_eco1` | `dba_eco1` | `dba_1200_eco2` | `dba_eco2` | status |
|---|---|---|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.833 ns / 0.943 ns, slack >= 0 | +23.4 ps | +88.4 ps | +23.4 ps | +88.4 ps | met |
| hold at FF (SS, TT), 8 ps uncertainty | slack >= 0 | +7.6 ps (+24.7, +15.6) | +6.6 ps (+30.5, +17.0) | +6.7 ps (+24.7, +15.6) | +6.6 ps (+30.5, +17.0) | met |
| fabric clock `hclk` | 2.5 ns | no failing path | no failing path | no failing path | no failing path | met |
| scan shift, both clocks | 10 ns | +5,745 ps setup, +7.6 ps hold | +5,718 ps, +6.6 ps | +5,744 ps, +6.7 ps | +5,717 ps, +6.6 ps | met |
| port budgets (update 380 ps, publish 420 ps, pass bus 470 ps, AHB 1.25 ns, others 30%) | as the limits | sdc and constrained checks pass; port registers within 14.0 ps of the mean | within 25.3 ps | within 14.0 ps | within 25.3 ps | met |
| clock-domain crossings | 750 ps, functional mode | every path between clocks timed or bounded; crossings check passes | the same | the same | the same | met |
| throughput, `side_rebuild_cycles` / latency, `update_latency_cycles` | at most 64 / at most 96 | 64 / 90 | 64 / 90 | 64 / 90 | 64 / 90 | met |
| outline | release 1.1's, die at most 46,200 um² | 262.872 x 175.230 um (46,063 um²) | the same | the same | the same | met |
| SLVT share | at most 32% | 25.3% | 18.5% | 25.3% | 18.5% | met |
| static IR drop per rail | at most 3% | 1.47% (9.2 mV) | 1.36% (8.5 mV) | 1.47% (9.2 mV) | 1.36% (8.5 mV) | met |
| clock slew at register pins (TT) | at most 60 ps | 39.7 ps | 46.2 ps | 39.7 ps | 46.2 ps | met (plan's fix missed, see below) |
| signal slew, worst of SS, TT, FF | at most 320 ps | 193.6 ps | 252.4 ps | 203.7 ps | 310.9 ps (a spare input of the patch) | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS pass | the same | the same | the same | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | met |
| clock skew at the registers, SS / FF (project target) | 40 ps | `clk` 29.2 / 22.4, `hclk` 8.8 / 8.3 ps | `clk` 38.6 / 28.2, `hclk` 5.2 / 3.5 ps | `clk` 29.2 / 22.4, `hclk` 8.8 / 8.4 ps | `clk` 38.6 / 28.2, `hclk` 5.2 / 3.7 ps | met |
| clock insertion at SS (project target) | a third of the period: 278 ps / 314 ps | `clk` 232.1, `hclk` 213.7 ps | 253.2, 218.4 ps | 232.1, 214.0 ps | 253.2, 218.5 ps | met |
| SRAM clock lead on the registers at SS (project target) | 20 to 70 ps | 29.5 to 41.1 ps | 33.7 to 54.7 ps | 29.5 to 41.1 ps | 33.7 to 54.7 ps | met |
| equivalence of the final netlist with the patched RTL (ECO target) | proved | 452 outputs and 984 SRAM pins, 0 undecided | the same | the same (R25) | the same (R25) | met |
| cells added / removed / resized / moved (ECO target) | ECO 1: twice the estimate with the spares (1,248 / 1,174); ECO 2: 0 | 1,116 / 82 / 0 / 0 | 1,035 / 90 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | met |
| nets rerouted (ECO target) | ECO 1: 1,461 / 1,429; ECO 2: twice the step's estimate, 558 / 548 | 1,298 | 1,347 | 281 | 285 | met |
| frozen against the start (ECO target) | ECO 1: against release 1.1, spares excepted; ECO 2: against the ECO 1 revision, base layers and clock tree, nothing excepted | 7 of 7, 0 changes | 7 of 7, 0 changes | 6 of 6, 0 changes | 6 of 6, 0 changes | met |
| timing models against flat timing (project target) | optimistic by at most 1 ps | 0.3 ps | 0.5 ps | 0.3 ps | 0.5 ps | met |
| LEF of the ECO 2 revision (ECO target) | equal to the ECO 1 revision's | | | equal | equal | met |
| placed cells | ceiling 100,000 | 73,048 (64,754 synthesized) | 71,552 (63,572) | 73,048 (65,218) | 71,552 (63,419) | met |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | met |
| mutants caught, default draw | 85% of 30, 70% of 20 in control | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | met |
| power on the workload at SS | reported | 80.1 mW, 56.2 mW in the SRAMs | 73.6 mW, 53.2 mW | 80.1 mW | 73.6 mW | estimate |

The project's clock targets count underated arrivals at every sink of the
extracted final layout; the plan derives them. Paths and power that touch
the SRAMs rest on their typical-only views and are estimates. The review
draws of mutants (`--seed 2` and `--seed 3`) were run on the ECO 1 revision
under `dba_eco1` and on the ECO 2 revision under `dba_eco2`, with equal
counts: 30 of 30 and 19 of 20 in control (seed 2), 28 of 30 and
20 of 20 (seed 3) in `dba`; the three survivors are release 1.0.1's, listed
below.

The sign-off's DRC deck reads a sample of the die: 98 of its 486 windows in
each run, and found markers only in rules that stock blocks break too. The
rest of the die was not checked by the deck. The router's own check covers
the whole die and reported no marker.

## Known weaknesses

- Since no cross walk starts while a cross message waits, cross messages
  come about a sixth less often under full load (108 against 128 in the
  workload run) and the longest wait from a rewrite to the walk with 15
  other cross-sides enabled is 1,100 cycles, against 387 in R37 and 3,968
  allowed. The interface specification's bounds hold, but crosses follow
  their legs more slowly when every cross-side is dirty.
- The publisher's look-ahead is built at `DEPTH` 12 only, the value that
  ships. At 13 to 16 a cross message that finds no book queued goes at once
  and can still hold a book, and so a rebuild, back, since a cross of up to
  31 levels waiting for a fit could break the 384-cycle bound of a lone
  cross-side. The workload run read 64.00 at `DEPTH` 16 (R38), but no
  layout is built there.
- The releases before ECO 3 (`dba`, `dba_1200`, the ECO 1 and ECO 2
  revisions, `dba_compact`, `dba_compact_lp`) have neither the look-ahead
  nor the one-message walk start, so their books can wait behind cross
  messages as R37's ECO 3 RTL did (61 of 160 books, by up to 22 cycles, in
  the workload run; not measured on their own RTL). Their
  `side_rebuild_cycles` of 64 then depends on which headers fall at the
  ends of the bench's window, as R37's `dba_1200_eco3` showed with 64.15.
- The look-ahead's idle waits are bounded in the plan by the sum of the
  worst cases: the lone cross-side's header comes within 365 cycles of its
  leg book's at `DEPTH` 12 against 384, a margin of 19 cycles. The review
  of ECO 3 found the plan's earlier table 14 cycles short (E3-1).
- ECO 3's bounds for several dirty cross-sides are derived in the plan with
  a margin, not reached: the longest wait that any run saw for a walk with
  others enabled was 1,100 cycles against 3,968 (15 others, `DEPTH` 12).
  `cross_busy_pair` and `cross_busy_many` drive two and ten cross-sides
  dirty together on purpose. The message bounds are checked at the ports
  only in `cross_busy_legs`, `cross_busy_sides`, `cross_busy_pair` and
  `cross_busy_many`; the walk-start bounds are checked by a monitor bound
  into the RTL, so only in RTL runs.
- `cross_busy_many` came after R38's judges. CI runs it on the RTL in the
  bench and design checks and in `make eco3-walk-bound`, and the sign-off's
  netlist simulations of `dba_eco3` passed with it (R38), but no whole judge
  has run it. It catches the age mutant below only at some beat phases (9
  of 16 tried at `DEPTH` 12), so a change of the design's timing may need
  new phases.
- Review draws of mutants on ECO 3 (`dba_eco3`, R38): seed 2 caught 29 of 30
  and 19 of 20 in control, seed 3 27 of 30 and 19 of 20. Of the survivors,
  leg B's end guard, the price divider's bit and `CNT_BOOKS` bit 22 are
  release 1.0.1's (below). Three are ECO 3's. The age tick counter's bit 4
  inverted (seed 2) moves the tick's phase, which the specification leaves
  free within its 64 to 128 cycles, and the fill tail's reset stuck off
  (seed 3) is flushed by the 256-cycle memory clear that follows every
  compute reset, so no port test can tell either from the design. A
  cross-side age that wraps from 3 to 0 (seed 3, control) survived until
  `cross_busy_many`; with it, seed 3 catches 27 of 30 and 20 of 20.
- `cross_busy_pair` exposes the fault of the earlier ECO 3 revision only
  with the ask beat 80 cycles after the bid beat at `DEPTH` 12 and 71 at
  16; other lags tried showed no fault there, so a later change of the
  design's timing may need new lags.
- Serving holds a leg's rebuilds until its cross walks, at most two
  pair-sides of a side at a time, each for at most `W` cycles; the bench
  measures the rebuild rate only on the workload, where it stays 64. While
  a cross-side is served, no other cross-side of its side is walked, so
  under full load cross messages come in index order rather than as soon as
  possible.
- `ID` still reads 0x0DBA0003, so software cannot tell an ECO 3 layout from
  an ECO 2 one.
- The grades' ECO 3 layouts have no spare cells (the grades' spares came
  with the ECO 1 step on a routed layout), so a later metal-only change on
  them needs spares first.
- `make lp-equiv` proves the low-power RTL against ECO 2's; the low-power
  RTL with ECO 3 is not proved against ECO 3's RTL. Each ECO 3 final netlist
  is proved against its own RTL, and both benches pass.
- CI runs the ECO 3 configurations' lock, design and bench checks (with the
  mutants in `dba_eco3`) and `make eco3-walk-bound`; their flows through
  placement are those of `dba`,
  `dba_1200`, `dba_compact` and `dba_compact_lp` on the ECO 2 RTL. The ECO 3
  layouts, sign-offs and hand-offs run only in `make signoff` and `make
  handoff`, and no release run of the eight configurations has been made
  since release 1.5.
- The grades' ECO 3 timing models carry 1 ps of margin on setup and
  clock-to-output: without it their FF models were up to 1.1 ps optimistic
  (R36). `dba_compact_eco3`'s carry 1 ps on hold, as `dba_compact_lp`'s do,
  since without it they were 1.3 and 1.4 ps optimistic at `scan_in[15]`
  (R37).
- The release run judges one configuration at a time at 8 cores: each
  judge peaks at 20.5 to 26.2 GB (R33, R34, R36; `signoff/judge_memory.csv`),
  so no two fit the machine's 47 GB less 6 together, and the judging of the
  eight takes about 3.4 hours. Two judges at 4 cores each fitted in 34.6 and 36.7 GB
  (R33) but were not measured for every pair, so the schedule does not use
  them.
- Open: in `dba_compact` the skew of `clk` at the registers is 44.6 ps at
  SS, over the project's 40 ps target (30.5 ps at FF); its layout is
  released and stays as it is. Both ends are gated leaves of the arrays.
  Our clock report reads the placed tree 43.0 ps wide (the tree builder's
  own estimate said 30.9 ps), so routing added 1.6 ps. Of R28's three
  attempts the first, a tighter bound, built the same tree, and the other
  two evened the tree and stopped on global-route overflow at the east edge
  of stage 1 that was not treated at its cause: the pass bus turns south
  there beside the sweep's pocket. `dba_compact_lp` removes that cause with
  a channel free of cells and meets 40 ps (23.8 ps, R32). The miss is
  listed in `signoff/target_misses.csv` with its released figure and cause:
  `make targets` prints it as MISS against the unchanged 40 ps target and
  names it in its summary, and fails a figure worse than 44.6 ps, so the
  release run can pass with the miss shown.
- The derivatives fence only the arrays and the pass stages. The other
  units' boxes size the room and the spare grid but do not hold the cells
  (fenced, the cross unit and the publisher missed setup by 220 to 430 ps at
  placement, R27). In `dba_compact_lp` 26.1% of the cross unit's cells lie
  in its room and 57.5% in no unit's room, on both sides of the synthetic
  column, and 3.1% of the publisher's in its own (R32, `make unit-rooms`).
- `dba_compact_lp` does not hold the multiplier operands of the sweep and
  the cross unit. In the sweep each multiplier's operands and products sit
  on one gated clock and the products load in every cycle of it, so a hold
  that is transparent in the load cycles saves nothing, and every version
  that saves power left the equivalence checker undecided. The cross unit's
  operands change only on merge steps whose products are read.
- One mutant of `dba_compact_lp`'s general draw survives (29 of 30):
  `walk_grant` stuck at 1 in the book memory adds macro reads that nothing
  uses, which changes power alone. The locked bench cannot see it, since
  it reads the ports only; our macro activity check (`make activity`) does
  and catches it on a copy with the mutant put in (R35), but the sign-off's
  count stays 29 of 30. The activity check leaves the ladder macros out.
- The macro gate check accepts buffers and pairs of inverters between a
  macro's `ce_in` and its gate's enable, since repair puts them on long nets
  (one ladder's enable in R32).
- The gated macros' clock lead is aimed at 20 ps on the placement estimate,
  because routing brought their clocks up to 30 ps earlier than estimated;
  the lead at the pins is 37.7 to 55.8 ps (R32). The SRAM gate buffers hang
  on taps near the root of the tree.
- `dba_compact_lp`'s Liberty models carry 1 ps of margin on every hold
  constraint: without it they were 1.0 to 1.1 ps optimistic at four scan
  inputs (limit 1 ps), from their tables' interpolation.
- The recovery step keeps 52 ps of setup by its own timer for the 47 ps of
  the plan; the sign-off read +50.8 ps after it (R32). Its power report uses
  the timer's default activity, not the workload.
- The unit of a flat cell of synthesis is the vote of its neighbours
  (`scripts/unit_areas.py`), which is a heuristic; it sets the boxes and
  the spare grid, not the function.
- `dba_compact`'s Liberty model at FF is optimistic by 0.9 ps against flat
  timing, inside the 1 ps target by 0.1 ps.
- CI builds `dba_compact` and `dba_compact_lp` only through placement; their
  routing, sign-off and hand-off run only in `make signoff` and `make
  handoff`.
- Hold at the fast corner keeps +6.7 ps in the 1.2 GHz grade's ECO 2
  revision (+7.6 in its ECO 1 revision) and +6.6 ps in both of `dba`'s
  (+7.8 and +6.6 ps in release 1.1). The repair margin is the measured loss from repair to sign-off
  and 4 ps (R07); more SLVT in the grade made the fast corner faster.
- The scan reorder fault of R18 was caught only by `make signoff`: CI proves
  the netlist equal to the RTL after placement, not after the tree step.
- The ECOs' patches come from signatures of simulation, which are
  evidence, not proof; the equivalence proof of the final netlist against
  the patched RTL and sign-off's equiv and rtl checks decide, and passed.
  CI does not build the ECO 1 and ECO 2 layouts, since they start from the
  grades' routed databases, and from the ECO 3 commits on `make signoff`
  leaves them out too; they ran last in release 1.5's run (R34).
- On the routed start the global router rebuilds its routes from the wires,
  and an incremental route alone read 158 tracks of overflow that the
  detailed routes do not have, so the ECO step holds a fresh global route of
  every net to zero overflow instead, and the detailed router keeps the
  start's sound wires.
- Open: the plan's fix of the slow clock edge in `dba_eco1` is missed. The
  worst clock slew is 46.2 ps in `dba_eco1` (release 1.2: 39.1) and
  39.7 ps in `dba_1200_eco1` (31.4), against a limit of 60 ps. The cause is
  not the fence that release 1.2 named: on the routed start the legalizer
  keeps clear of the wires and takes a new flop up to 40.9 um from the
  register it was placed by where the rows are full (an array mask in
  `dba`, a spare flop in the grade). The masks no longer take a fenced
  register's leaf, and four further attempts were built and undone (R23):
  a spare flop's leaf by the nearest leaf buffer after legalization (flops
  57.6 um from their buffer), a room test before placing (flops 50 um from
  any sink of their leaf, and global-route overflow), and moving a far flop
  to its group's nearest leaf after legalization (one mask still 31.4 um
  from any ungated sink). What is left to try is to place each flop where
  the routed rows have room before it takes a leaf.
- The grade's ECO 1 revision keeps +23.4 ps of setup (R21: +51.2): the
  ECO step's SLVT swap is held to 20 ps on the step's own extraction and
  moved no cell on the level-valid read path this time, which R21's moved.
- The spare flops by the CSR stand on the three or four ungated `hclk`
  leaves outside the fences, up to five on one; `hclk` skew rose to 8.8 ps
  in the grade (release 1.2: 3.5 ps; limit 40 ps).
- In `dba`, the latest new `hclk` register of ECO 1 arrives 0.7 ps after the
  start's latest `hclk` register, since the whole `hclk` tree arrives about
  0.5 ps later with its new sinks; it lies inside the ECO layout's own
  spread.
- ECO 2's patch finder found its change only with the AHB address drawn from
  the map's word addresses: on random patterns alone it twice took a start
  net that differs from `data_bad`'s new function only at 0x090 and at writes
  to read-only registers, and sign-off's `rtl` check caught it. The directed
  addresses are the finder's only knowledge of the bus; a change that only
  another rare input value shows would again rest on the proofs.
- ECO 2's first layouts failed sign-off's slew limit at SS (R24); the
  fixed step holds both revisions' signal slew, but `dba_eco2`'s worst
  pin, a spare NOR2 input of the patch, has 9 ps left (310.9 ps against
  320 ps).
- The flow's own proof of an ECO 2 netlist pairs the spare flop that holds
  `bus_error` with the RTL's register only because its copy of the netlist
  gives the spare the register's name (`scripts/strip_ports.py
  --register-names`, from the step's list of used spares). Without the
  name it ends INCONCLUSIVE. The name only guides the search, which takes
  registers free, and sign-off's equiv and rtl checks pass without it.
- The ECO 2 step buffers a new net of more than eight loads with spare
  buffers, and otherwise repairs nothing: it stops if a changed endpoint
  misses setup or hold, or any net breaks slew, load or fanout, on extracted
  wires.
- The plan's case of a book that waits in a result bank across an APPLY and
  then leaves with the old mask and the new VWAP settings was never seen:
  with `pub_ready` low, the waiting books left with the old set whole, and
  only a rebuild that straddled the APPLY with `pub_ready` high showed the
  mixed case. The interface specification allows both, and the bench
  accepts both. The bench's bounds of at most one older-mask book per
  pair-side and three per side after APPLY reads idle are the bench's own
  derivation; the specification gives no count.
- The fabric-reset test of EC-1 ended on the new set in all 20 resets,
  because the compute side takes the request within one `hclk` cycle; the
  hazard was shown to be caught only on a copy of the RTL whose holding
  flops have a reset.
- If the arrays took the mask from the holding register instead of the live
  set, only the compute-reset test would see it: at the ports it differs
  only in the few cycles between the two copies.
- The four-state reset bench is locked with the testbench and runs its
  clock at 0.943 ns in both grades. It has no delays, so the period does not
  change what it checks.
- The sign-off's register check (its `rtl` check) left 878 and 877 of
  41,660 compare points, in the cross unit's dividers, to random simulation
  in the grade (R17) and in `dba` (R18), and its result can change from one
  layout to the next. The flow's proof of the final netlist covers the whole
  block at its outputs and SRAM pins with registers free, so it does not
  prove registers one by one either.
- The block holds over 70,000 placed cells, over the 50,000 of the first
  plan; the plan's size is now about 63,000 synthesized cells (R01).
- The minimum `rst_n` of 8 `clk` cycles is derived for `hclk` at 400 MHz and
  the 750 ps crossing bound. The bench shows the failure at 3 cycles as a
  late busy flag; the torn snapshot itself was shown only in a scratch copy
  of the RTL with the crossing delays modelled, because the bench has no
  path delays.
- The cross walk's read window and the sequence register are checked by
  assertions that run on the RTL only, not on the netlists.
- Three mutants of the review draws survive, in release 1.0.1's draws and
  again on the ECO revision, and no port test reaches them: leg B's end
  guard in the cross walk (seed 2), one bit of the price divider's high
  product (seed 3) and bit 22 of `CNT_BOOKS` (seed 3). The three draws
  placed 3 mutants in the ECO's logic, and all were caught.
  `tb/README.rst` gives the numbers with the bench's other known gaps.

## Using the repository

Most commands work on one configuration, named by `CONFIG`: `dba` (1.06
GHz, the default) or `dba_1200` (1.2 GHz), release 1.1's layouts;
`dba_eco1` and `dba_1200_eco1`, their ECO 1 revisions with the spare cells;
`dba_eco2` and `dba_1200_eco2`, the ECO 2 revisions made in metal only on
those; `dba_compact`, the derivative in the smaller outline;
`dba_compact_lp`, its low-power revision; or the ECO 3 revisions that ship,
`dba_eco3`, `dba_1200_eco3`, `dba_compact_eco3` and `dba_compact_lp_eco3`,
each built from synthesis with ECO 3's RTL and the flow and settings of the
layout that it replaces. Each has its sign-off configuration
`signoff/CONFIG.toml`, which gives the compute period, and its build folder
`build/CONFIG/`. For an ECO 1 or ECO 2 configuration, `make CONFIG=... gds`
builds the database that it starts from first and then runs its ECO step.
No layout that ships needs those steps any more, so `make signoff`, `make
handoff` and `make ci` leave the four ECO 1 and ECO 2 revisions out; their
steps (`flow/eco.tcl`, `flow/eco2.tcl`, `flow/spares.tcl`, `tools/eco.mk`,
`tools/synth_spare.tcl`), scripts (`scripts/eco_patch.py`,
`scripts/eco_frozen.py`, `scripts/spare_mix.py`, `scripts/eco_picture.py`),
configurations and the tests of those scripts stay in the tree. They run at
release 1.5's commit `abfff3e`, whose release run (R34) built and signed
them off; from the ECO 3 commits on they are not run.

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests (the patched models' too), `make eco3-walk-bound`, then three lanes side by side. One: the sign-off's lock, design, bench, coverage and mutant checks of `dba` and its flow through placement with its equivalence proof, early sign-off, floorplan check, scan shift simulation and four-state reset check, then lock, design and bench of `dba_1200_eco3`. Two: the same for `dba_1200` and `dba_compact` without coverage and mutants, then `dba_eco3`'s bench with its mutants. Three: the same for `dba_compact_lp`, then `make lp-equiv lp-gate-check`, its macro activity check with the bad copies (`make activity activity-mutant`), and lock, design and bench of `dba_compact_eco3` and `dba_compact_lp_eco3`. CI leaves out every routed layout: the grades' and the derivatives' routing, the recovery step, the whole sign-off, the hand-off and the review draws of mutants, which only `make signoff` and `make handoff` run |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching into `build/dba/` |
| `make cts route finish gds` | clock trees, routing, fill and the GDS |
| `make signoff` | eight configurations, `dba`, `dba_1200`, `dba_compact`, `dba_compact_lp` and their ECO 3 revisions (`SIGNOFF_CONFIGS` picks others): first every layout, two chains side by side (`LAYOUT_JOBS`, 2), and each released layout compared with its digest in `signoff/released_defs.csv`; then the judges, each at `SIGNOFF_THREADS` (8) cores, largest first and side by side (at most `SIGNOFF_JOBS`, 2) only while their measured peaks in `signoff/judge_memory.csv` fit the memory less `SIGNOFF_RESERVE_GB` (6). Each runs the sign-off command (`SIGNOFF_ARGS=--release` for the release bars, `--record` to write `runs/signoff.csv`) and on the final layout the scan shift, four-state, equivalence and targets scripts and the picture, and for the derivatives the power table, unit rooms and spare stock (and the macro gate check for `dba_compact_lp`). Each judge's log goes to `build/signoff-CONFIG.log` and its peak memory to `build/signoff-memory.csv` |
| `make signoff-config` | the same for `CONFIG` alone |
| `make handoff` | the views of `dba_compact`, `dba_compact_lp` and the four ECO 3 revisions (`HANDOFF_CONFIGS` picks others), two at a time, after the views that they are compared with: GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDCs per mode and corner, pin order and a figures file, with their checks; a grade's ECO 3 revision's pin order and LEF (size, pins, layers) must equal release 1.1's, and the pin order and LEF of `dba_compact_lp` and of the derivatives' ECO 3 revisions `dba_compact`'s |
| `make handoff-config` | the same for `CONFIG` alone |
| `make eco3-walk-bound` | ECO 3's walk-start bounds: every run of the ECO 3 bench at `DEPTH` 12, and `cross_busy_pair`, the cross runs and the workload at `DEPTH` 16 (`-DDBA_TB_DEPTH=16`), in the simulator with the monitor `eco/eco3_walk_bound.sv` bound into the RTL; it fails on a violation, a failing run or a missing summary (`scripts/walk_bound_check.py`, logs in `build/eco3-walk-bound/`) |
| `make eco1-src`, `make eco2-src`, `make lp-src`, `make eco3-src`, `make lp3-src` | the patched copies of the RTL, bench, model and tests in `build/eco1/src/` (ECO 1's patches), `build/eco2/src/` (ECO 1's, then ECO 2's), `build/lp/src/` (those, then `eco/lp_rtl.patch`), `build/eco3/src/` (ECO 2's copy, then `eco/eco3_*.patch`) and `build/lp3/src/` (the low-power copy, then ECO 3's), each written under a lock, so makes side by side are safe |
| `make lp-equiv`, `make lp-gate-check` | the low-power RTL's synthesis proved against ECO 2's RTL (macro clock pins tied) and its own, and each macro's gate checked (`LP_NETLIST=...` for another netlist) |
| `make CONFIG=... activity`, `make CONFIG=... activity-mutant` | every run of the configuration's bench with a check of our own that each book and synthetic-ladder macro is selected only when its unit asks (`tb/activity/`); the second runs it on two bad copies of the RTL, the book memory's survivor of the mutant draw and a synthetic macro selected on every read, and passes only when both are caught. `make signoff-config` runs the first for each configuration |
| `make CONFIG=... power-table` | power of the final layout by unit and kind, each macro's selected and clock-running share, and the clock trees by level, from the sign-off's report |
| `make CONFIG=... unit-rooms`, `make CONFIG=... spare-stock` | where each unit's cells ended up against its room; a derivative's spares against `dba_compact`'s, and `dba_compact`'s final DEF against its release 1.4 digest, which fixes its stock (held to `dba_eco1`'s in R28 and R34) |
| `make CONFIG=dba_eco1 frozen` | writes `signoff/dba_eco1_frozen.toml` from the ECO step's record, after the ECO changes (outside the build, as above) |
| `make CONFIG=dba_eco1 spare-mix` | the spare mix against the synthesis onto the spare kinds of ECO 1's cones and the ECO step's trial of ECO 2 (outside the build) |
| `python3 scripts/spare_stock.py build/CONFIG/final/dba.def` | the spare stock by region and kind, free and placed |
| `python3 scripts/spare_stock.py build/dba_compact/final/dba.def --same-as build/dba_eco1/final/dba.def` | the same, failing unless the stock equals `dba_eco1`'s by name and kind |
| `make CONFIG=... digest-check` | a released configuration's final DEF against its digest |
| `make check` | the floorplan check of the placed layout: outline, pins, macros, keepouts, regions and, for `dba_compact`, every unit's starting density against its cap, scan and layers |
| `make flow-1200`, `make signoff-1200`, `make handoff-1200` | the 1.2 GHz grade's release 1.1 layout, sign-off and views (`make CONFIG=dba_1200 ...` serves every other command) |
| `make scan-sim NETLIST=...` | scan shift through all 16 chains of a netlist |
| `make xcheck` | four-state reset check of the RTL (or `NETLIST=...`) |
| `make targets` | the targets that the sign-off command does not measure |
| `make equivalence-final` | equivalence of the final netlist with the RTL |
| `python3 -m pytest -q tests` | the model and script tests (`make test` leaves out the ECO step scripts' two) |
| `python3 scripts/path_classes.py build/signoff/CONFIG/timing/func/SS/sta.tsv` | worst setup slack by path class, as the plan budgets them |

`build/` may be a link to a folder elsewhere; every stage reruns only when
the content of its inputs changes. On this machine `make signoff handoff`
takes about 35 minutes for one grade from an empty `build/` with 8 threads;
an ECO 1 step with its spares and trial takes about 6 minutes, an ECO 2 step
about 5, and a sign-off about 30.
The tools that each step uses, and their versions, are listed in
`tools/README.rst`.

The project needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs the
synthesis, layout, simulation and equivalence tools named in `tools/`, the
open tools of the machine (OpenROAD, KLayout, Verilator), the ASAP7 platform
at `$FLOW_HOME/platforms/asap7`, and Python 3 with pytest and NumPy.

## Documents

- `doc/plan.rst`: the specification of the design, floorplan and clocking.
- `doc/interface.rst`: ports, formats, registers, resets and shared resources.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/integration.rst`: notes for the chip integration team.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run.
