# Petrolina-DBA

Petrolina-DBA is the depth-of-book aggregator of an FX trading ASIC. It takes
provider level updates from the feed decoder, keeps eight providers' ladders
for 16 currency pairs in four SRAM macros, rebuilds the consolidated book of
each pair-side in two systolic insertion arrays, derives cumulative notionals
and four VWAPs per book, builds eight synthetic cross books, and publishes
both to the trigger engines. The decoder's raw 288-bit feed crosses the block
in exactly two register stages. It is one flat block, `dba`, on ASAP7 with
eight SRAM macros, built in two speed grades from one RTL: `dba` at 1.06 GHz and `dba_1200` at 1.2 GHz, with
the same outline, pins and cycle timing at the ports.

| `dba_1200`, 1.2 GHz | `dba`, 1.06 GHz |
|---|---|
| ![routed layout of the 1.2 GHz grade, release 1.1](runs/r19-final-1200.png) | ![routed layout of the 1.06 GHz grade, release 1.1](runs/r19-final.png) |

**Release 1.1 is commit `f25c152`, with both grades signed off.** From a clean
checkout of it with an empty `build/`, `make signoff` of each configuration
with the release bars (`SIGNOFF_ARGS=--release`) gave SIGNOFF PASS, and the
scan shift simulation, the four-state reset check, the equivalence proof of
the final netlist, the targets script and `make handoff` with all its
checks passed for both (record R19). The figures below come from that run.
The release runs' record checks held them to `runs/signoff.csv` as R17
(`dba_1200`) and R18 (`dba`) had written it, each in a `--record` run of its
own. `dba`'s release layout equals R18's. The grade's rebuild differs a little
from R17's, because the timing repair of its tree step does not repeat
exactly (R19), so a further `--record` run on the grade's release layout
wrote its figures to `runs/signoff.csv` after the release. Nothing stands in
`signoff/pending`.

Since release 1.0.1 (`e2bedf0`):

- The 1.2 GHz grade `dba_1200` (`signoff/dba_1200.toml`, `build/dba_1200/`,
  `make flow-1200`, `signoff-1200`, `handoff-1200`). The compute period and
  every figure that follows it come from each grade's configuration: the
  SDC reads `CLK_PERIOD_NS`, and the targets script takes the insertion
  limit as a third of the period (R17). The plan budgets every path class at
  0.833 ns (R16, R17).
- Every clock-domain crossing is bound at an absolute 750 ps in the
  functional mode of both grades, so the 8-cycle minimum `rst_n` holds at
  1.2 GHz with 164 ps to spare (interface specification, *Minimum compute
  reset*).
- The publisher takes its next sequence number from a register, which took
  `pub_ready` out of a 16-bit carry chain (the class went from +9.4 to
  +51.5 ps at 1.2 GHz). An assertion checks the register at every step. Port
  behaviour is unchanged.
- The outline is fixed in the settings for both grades (262.872 x 175.230
  um); sized from its own synthesis the grade's die was over the 46,200 um²
  limit. The ask array's fence starts twenty rows above the macro row, and
  M4 keeps a twentieth of its tracks back from global routing, which cleared
  one-track overflows at the channel mouths (R16, R17).
- The scan reorder of the tree step no longer moves a cell that also drives
  logic. In `dba`'s rebuilt layout it had moved a shared inverter and
  broken 97 registers of one array cell, which the sign-off's gate-level
  runs and the final netlist's proof caught (R18).
- The hand-off constraints hold numbers, not the configuration's settings.
- `dba` was rebuilt and signed off again with these changes (R18, R19).

## Targets and results

Figures come from the release run R19; `runs/` holds the records.

| target | limit | `dba_1200` (R19) | `dba` (R19) | status |
|---|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.833 ns / 0.943 ns, slack >= 0 | +51.8 ps | +88.7 ps | met |
| hold at FF (SS, TT), 8 ps uncertainty | slack >= 0 | +7.8 ps (+28.7, +15.8) | +6.6 ps (+25.5, +14.1) | met |
| fabric clock `hclk` | 2.5 ns | no failing path | no failing path | met |
| scan shift, both clocks | 10 ns | +5,760 ps setup, +7.8 ps hold | +5,717 ps setup, +6.6 ps hold | met |
| port budgets (update 380 ps, publish 420 ps, pass bus 470 ps, AHB 1.25 ns, others 30%) | as the limits | sdc and constrained checks pass; port registers within 14.1 ps of the mean (at most 41.7 ps) | the same checks; within 24.7 ps (at most 47.2 ps) | met |
| clock-domain crossings | 750 ps, functional mode | worst +234.7 ps | worst +187.3 ps | met |
| pass bus latency | exactly 2 cycles | assertion on every cycle of all 12 bench runs | the same | met |
| throughput, `side_rebuild_cycles` | at most 64 | 64 | 64 | met |
| latency, `update_latency_cycles` | at most 96 | 90 | 90 | met |
| outline | 1.5:1 at 46% starting utilization, die at most 46,200 um² | 262.872 x 175.230 um (46,063 um²), 46.3% | the same die, 45.9% | met |
| SLVT share | at most 32% | 25.7% | 18.8% | met |
| static IR drop per rail | at most 3% | 1.47% (9.3 mV) | 1.35% (8.5 mV) | met |
| clock slew at register pins (TT) | at most 60 ps | 30.2 ps | 30.3 ps | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS pass | the same | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 (0 over the die) | 0 and 0 (0 over the die) | met |
| signal layers | M1 to M7, supply on M8 and M9 | no signal wire above M7 | the same | met |
| clock skew at the registers, SS and FF (project target) | 40 ps | `clk` 29.1 / 22.2 ps, `hclk` 3.8 / 5.5 ps | `clk` 37.7 / 27.8 ps, `hclk` 3.7 / 3.5 ps | met |
| clock insertion at SS (project target) | a third of the period: 278 ps / 314 ps | `clk` 231.9 ps, `hclk` 208.2 ps | `clk` 252.2 ps, `hclk` 216.3 ps | met |
| SRAM clock lead on the registers at SS (project target) | 20 to 70 ps | 29.6 to 40.8 ps | 34.2 to 54.5 ps | met |
| equivalence of the final netlist with the RTL (project target) | proved | 452 outputs and 984 SRAM pins, 0 undecided | the same | met |
| timing models against flat timing (project target) | optimistic by at most 1 ps | 0.3 ps, pessimistic by at most 5.8 ps | 0.5 ps, pessimistic by at most 7.4 ps | met |
| placed cells | ceiling 100,000 | 72,014 (64,443 synthesized) | 70,607 (63,256 synthesized) | met |
| coverage | 90% lines and branches | 100% and 100% | 100% and 100% | met |
| mutants caught, default draw | 85% of 30, 70% of 20 in control | 100% and 100% | 100% and 100% | met |
| power on the workload at SS | reported | 80.5 mW, 56.3 mW in the SRAMs | 73.9 mW, 53.2 mW in the SRAMs | estimate |

The project's clock targets count underated arrivals at every sink of the
extracted final layout; the plan derives them. Paths and power that touch
the SRAMs rest on their typical-only views and are estimates. The review
draws of mutants (`--seed 2` and `--seed 3`) were last run on release 1.0.1
(R15); the RTL has changed since only in the publisher's sequence number.

The sign-off's DRC deck reads a sample of the die: 98 of its 486 windows in
each run, and found markers only in rules that stock blocks break too. The
rest of the die was not checked by the deck. The router's own check covers
the whole die and reported no marker.

## Known weaknesses

- Hold at the fast corner keeps +7.8 ps in the 1.2 GHz grade and +6.6 ps
  in `dba`. The repair margin is the measured loss from repair to sign-off
  and 4 ps (R07); more SLVT in the grade made the fast corner faster.
- The scan reorder fault of R18 was caught only by `make signoff`: CI proves
  the netlist equal to the RTL after placement, not after the tree step.
- The grade's tree-step repair does not repeat exactly at a fixed thread
  count, so a rebuild of `dba_1200` gives a layout near the release's rather
  than equal to it (R19); `dba`'s rebuild was equal.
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
- Three mutants of the 1.0.1 review draws survive, and no port test reaches
  them: leg B's end guard in the cross walk (seed 2), one bit of the price
  divider's high product (seed 3) and bit 22 of `CNT_BOOKS` (seed 3).
  `tb/README.rst` gives the numbers with the bench's other known gaps.

## Using the repository

Every command works on one grade, named by `CONFIG`: `dba` (1.06 GHz, the
default) or `dba_1200` (1.2 GHz). Each grade has its sign-off configuration
`signoff/CONFIG.toml`, which gives the compute period, and its build folder
`build/CONFIG/`.

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, the sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its equivalence proof, early sign-off, floorplan check, scan shift simulation and four-state reset check; then the same for `dba_1200` without the coverage and mutant checks |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching into `build/dba/` |
| `make cts route finish gds` | clock trees, routing, fill and the GDS |
| `make signoff` | the whole flow, the sign-off command (`SIGNOFF_ARGS=--release` for the release bars, `--record` to write `runs/signoff.csv`), and on the final layout the scan shift, four-state, equivalence and targets scripts and the picture |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDCs per mode and corner, pin order and a figures file, with their checks |
| `make flow-1200`, `make signoff-1200`, `make handoff-1200` | the same for the 1.2 GHz grade (`make CONFIG=dba_1200 ...` serves every other command) |
| `make scan-sim NETLIST=...` | scan shift through all 16 chains of a netlist |
| `make xcheck` | four-state reset check of the RTL (or `NETLIST=...`) |
| `make targets` | the targets that the sign-off command does not measure |
| `make equivalence-final` | equivalence of the final netlist with the RTL |
| `python3 -m pytest -q tests` | the model and script tests |
| `python3 scripts/path_classes.py build/signoff/CONFIG/timing/func/SS/sta.tsv` | worst setup slack by path class, as the plan budgets them |

`build/` may be a link to a folder elsewhere; every stage reruns only when
the content of its inputs changes. On this machine `make signoff handoff`
takes about 35 minutes for one grade from an empty `build/` with 8 threads.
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
