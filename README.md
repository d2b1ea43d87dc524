# Petrolina-DBA

Petrolina-DBA is the depth-of-book aggregator of an FX trading ASIC. It takes
provider level updates from the feed decoder, keeps eight providers' ladders
for 16 currency pairs in four SRAM macros, rebuilds the consolidated book of
each pair-side in two systolic insertion arrays, derives cumulative notionals
and four VWAPs per book, builds eight synthetic cross books, and publishes
both to the trigger engines. The decoder's raw 288-bit feed crosses the block
in exactly two register stages. It is one flat block, `dba`, on ASAP7 with
eight SRAM macros, built in two speed grades from one RTL: `dba` at 1.06 GHz and `dba_1200` at 1.2 GHz, with
the same outline, pins and cycle timing at the ports. Release 1.2 added ECO 1,
provider exclusion (`CONTROL.EXCLUDE`, `ID` 0x0DBA0002), made as a functional
ECO on each grade's signed-off release 1.1 database: the ECO 1 revisions
`dba_eco1` and `dba_1200_eco1`. Release 1.3 puts spare cells into both ECO 1
revisions, which the chip team freezes as the base, and makes ECO 2 on them
in metal only (`ID` 0x0DBA0003, OKAY on writes to `ID` and the counters,
`STATUS.BUS_ERROR` at 0x090): the ECO 2 revisions `dba_eco2` and
`dba_1200_eco2`.

| `dba_1200_eco2`, 1.2 GHz | `dba_eco2`, 1.06 GHz |
|---|---|
| ![routed layout of the 1.2 GHz grade after ECO 2, the spares that it used in magenta (R24, signed off in R24 and R25)](runs/r24-eco2-1200.png) | ![routed layout of the 1.06 GHz grade after ECO 2, the spares that it used in magenta (R24, signed off in R25)](runs/r24-eco2.png) |

**Release 1.3 is commit `e0801a3`.** From a clean checkout of it with an
empty `build/`, `make signoff SIGNOFF_ARGS=--release` signed off all six
configurations (SIGNOFF PASS, record check 17 of 17 each), and `make handoff`
wrote the views of all four ECO revisions (R26, 8 threads). The six layouts
equal those of the working copy (R23 to R25) DEF for DEF. On every final
layout the scan shift through 16 chains, the four-state check, the flow's
equivalence proof against the patched RTL (1436 of 1436) and the targets
script pass. The ECO 1 revisions with spares (`dba_eco1`, `dba_1200_eco1`)
supersede release 1.2's as the base that the chip freezes, and the ECO 2
revisions (`dba_eco2`, `dba_1200_eco2`) change only metal on them. Records
and documents landed after `e0801a3` and change only `README.md`, `doc/`
and `runs/`.

Since release 1.2 (`4ada800`):

- Spare cells: the ECO 1 step places 762 spare and tie cells in `dba_eco1`
  and 830 in `dba_1200_eco1` (1.1% of the placed cells) after ECO 1's own
  cells, with every start cell locked: groups of two scan flops, two NAND2,
  two NOR2, two inverters, one AOI22, two OAI22, one XOR2, one 4x buffer and
  a tie pair, on a grid denser over the control logic. By the CSR the stock
  is twice a trial mapping of ECO 2 onto the ECO 1 netlist (112 and 116
  gates). Spare flops stand on ungated leaves and lie in the chains of their
  clock. `flow/spares.tcl`; the plan's section *Spare cells and ECO 2* and
  the design review MO-1 to MO-7. Both ECO 1 revisions are signed off and
  handed off again, and their views supersede release 1.2's (R23).
- ECO 2: `eco/eco2_rtl.patch`, `eco2_tb.patch` and `eco2_model.patch`, which
  `make eco2-src` applies after ECO 1's to a copy in `build/eco2/src/`;
  `flow/eco2.tcl` maps each gate of the patch onto the nearest free spare of
  its kind, ties the replaced cells, and routes only the changed nets; no
  cell is added, removed, resized or moved; new nets of more than eight
  loads go behind spare buffers (R24). Both ECO 2 revisions are signed
  off, proved equal to the twice-patched RTL and handed off, with their LEF
  equal to the ECO 1 revisions' (R24, R25). The interface
  specification's section *ECO 2 revision* gives the function.
- The flow's equivalence proof of an ECO 2 netlist gives the spare flop
  that holds the new register that register's name in its copy of the
  netlist (`scripts/strip_ports.py --register-names`).
- The patch finder reaches a net whose complement the start has through one
  inverter, ignores spare flops, and gives the AHB address every word
  address of the map in a quarter of its patterns, since random patterns
  twice missed a change at a few addresses that sign-off's `rtl` check
  caught (the plan's section *The trial*).
- `rtl/`, `tb/`, `tests/cases` and ECO 1's patches are locked and unchanged
  (`signoff lock` compares 60 files).
- `make signoff` judges six configurations, two at a time; `make handoff`
  writes four ECO revisions' views, the two grades side by side; the patched
  copies are written under a lock, so parallel makes are safe. CI runs the
  ECO 2 benches, with the mutants in `dba_eco2`.

## Targets and results

Figures of the ECO 1 revisions with spares come from R23 and of the ECO 2
revisions from R24 and R25 (working copy; each configuration's own
`--record` run, whose figures are in `runs/signoff.csv`). Release 1.3's
clean run (R26) rebuilt all six layouts DEF for DEF equal to them. Release
1.2's ECO 1 figures are in R21 and release 1.1's in R19. `runs/` holds the
records.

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

- Hold at the fast corner keeps +6.7 ps in the 1.2 GHz grade's ECO 2
  revision (+7.6 in its ECO 1 revision) and +6.6 ps in both of `dba`'s
  (+7.8 and +6.6 ps in release 1.1). The repair margin is the measured loss from repair to sign-off
  and 4 ps (R07); more SLVT in the grade made the fast corner faster.
- The scan reorder fault of R18 was caught only by `make signoff`: CI proves
  the netlist equal to the RTL after placement, not after the tree step.
- The ECOs' patches come from signatures of simulation, which are
  evidence, not proof; the equivalence proof of the final netlist against
  the patched RTL and sign-off's equiv and rtl checks decide, and passed.
  CI does not build the ECO layouts, since they start from the grades'
  routed databases, which CI does not build either; only `make signoff`
  exercises the ECO steps.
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
or `dba_eco2` and `dba_1200_eco2`, the ECO 2 revisions made in metal only on
those. Each has its sign-off configuration `signoff/CONFIG.toml`, which
gives the compute period, and its build folder `build/CONFIG/`. For an ECO
configuration, `make CONFIG=... gds` builds the database that it starts from
first and then runs its ECO step.

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests (both patched models' too), the sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its equivalence proof, early sign-off, floorplan check, scan shift simulation and four-state reset check; then the same for `dba_1200` without the coverage and mutant checks; then lock, design and bench of the four ECO configurations, with the mutants in `dba_eco2` (15 minutes on b4f16ac). CI leaves out every routed layout: the grades' routing, the ECO steps, the whole sign-off, the hand-off and the review draws of mutants, which only `make signoff` and `make handoff` run |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching into `build/dba/` |
| `make cts route finish gds` | clock trees, routing, fill and the GDS |
| `make signoff` | all six configurations (`SIGNOFF_CONFIGS` picks others): first every layout, the two grades' chains side by side (`LAYOUT_JOBS`, 2), each ECO after the layout that it starts from; then `SIGNOFF_JOBS` (2) configurations judged side by side, each with the sign-off command (`SIGNOFF_ARGS=--release` for the release bars, `--record` to write `runs/signoff.csv`) and on the final layout the scan shift, four-state, equivalence and targets scripts and the picture. Each judge's log goes to `build/signoff-CONFIG.log`. Two judges at once peak at about 44 GB of 47; three ran out of memory |
| `make signoff-config` | the same for `CONFIG` alone |
| `make handoff` | the views of the four ECO revisions (`HANDOFF_CONFIGS` picks others), the two grades side by side: GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDCs per mode and corner, pin order and a figures file, with their checks; every revision's pin order must equal release 1.1's, and an ECO 2 revision's LEF its ECO 1 revision's |
| `make handoff-config` | the same for `CONFIG` alone |
| `make eco1-src`, `make eco2-src` | the patched copies of the RTL, bench, model and tests in `build/eco1/src/` (ECO 1's patches) and `build/eco2/src/` (ECO 1's, then ECO 2's), each written under a lock, so makes side by side are safe |
| `make CONFIG=dba_eco1 frozen` | writes `signoff/dba_eco1_frozen.toml` from the ECO step's record, after the ECO changes |
| `make CONFIG=dba_eco1 spare-mix` | the spare mix against the synthesis onto the spare kinds of ECO 1's cones and the ECO step's trial of ECO 2 |
| `python3 scripts/spare_stock.py build/CONFIG/final/dba.def` | the spare stock by region and kind, free and placed |
| `make flow-1200`, `make signoff-1200`, `make handoff-1200` | the 1.2 GHz grade's release 1.1 layout, sign-off and views (`make CONFIG=dba_1200 ...` serves every other command) |
| `make scan-sim NETLIST=...` | scan shift through all 16 chains of a netlist |
| `make xcheck` | four-state reset check of the RTL (or `NETLIST=...`) |
| `make targets` | the targets that the sign-off command does not measure |
| `make equivalence-final` | equivalence of the final netlist with the RTL |
| `python3 -m pytest -q tests` | the model and script tests |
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
