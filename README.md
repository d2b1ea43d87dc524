# Petrolina-DBA

Petrolina-DBA is the depth-of-book aggregator of an FX trading ASIC. It takes
provider level updates from the feed decoder, keeps eight providers' ladders
for 16 currency pairs in four SRAM macros, rebuilds the consolidated book of
each pair-side in two systolic insertion arrays, derives cumulative notionals
and four VWAPs per book, builds eight synthetic cross books, and publishes
both to the trigger engines. The decoder's raw 288-bit feed crosses the block
in exactly two register stages. It is one flat block, `dba`, on ASAP7 at
1.06 GHz, with eight SRAM macros.

![routed layout of release 1.0.1, cells coloured by unit](runs/r15-final.png)

**Release 1.0.1 is commit `e2bedf0`, signed off.** One `make signoff`
with the sign-off's release bars (`SIGNOFF_ARGS=--release`) and `make
handoff`, from a clean checkout of it with an empty `build/`, gave SIGNOFF
PASS with 29 checks passed, and the scan shift simulation, the four-state
reset check, the equivalence proof of the final netlist, the targets script
and all hand-off checks passed (record R15). The figures below come from
that run. The record check held them to `runs/signoff.csv`, which still
holds the figures of R12. Nothing stands in `signoff/pending`.

Since release 1.0 (`3f75242`):

- Every data port has a buffer at its pin, so the Liberty models are never
  optimistic by more than 0.3 ps against flat timing (1.0: 10.0 ps of hold
  at the pass-bus inputs), and the hand-off check fails on optimism beyond
  1 ps (R14). The layout changed with it, and the route repair keeps 62 ps of
  setup in hand, so setup grew from 72.9 to 76.9 ps and hold at FF from 8.2
  to 9.6 ps.
- The interface specification states the publish timing of a book that
  waits behind the other side's book, and the bench checks every beat's
  cycle there, which catches the last control mutant of the default draw.
- `make signoff` also proves the final netlist equal to the RTL and draws
  the picture, in which every cell has its unit.
- Two other draws of mutants and DRC windows were run and recorded (R15).

## Targets and results

Figures come from the release run R15; `runs/` holds the records.

| target | limit | measured (R15) | status |
|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.943 ns, slack >= 0 | +76.9 ps | met |
| hold at FF (and SS, TT), 8 ps uncertainty | slack >= 0 | +9.6 ps (SS +22.2 ps, TT +15.5 ps) | met |
| fabric clock `hclk` | 2.5 ns | timed in the same run, no failing path | met |
| scan shift, both clocks | 10 ns | +5,633 ps setup, +9.6 ps hold | met |
| port budgets (update 380 ps, publish 420 ps, pass bus 470 ps, AHB 1.25 ns, others 30%) | as the limits | sdc and constrained checks pass; port registers within 21.7 ps of the mean (at most 47.2 ps) | met |
| pass bus latency | exactly 2 cycles | assertion on every cycle of all 12 bench runs | met |
| throughput, `side_rebuild_cycles` | at most 64 | 64 | met |
| latency, `update_latency_cycles` | at most 96 | 90 | met |
| outline | 1.5:1 at 46% starting utilization, die at most 46,200 um² | die 262.872 x 175.230 um (1.500, 46,063 um²), 45.9% | met |
| SLVT share | at most 32% | 15.1% | met |
| static IR drop per rail | at most 3% | 1.35% (8.5 mV) | met |
| clock slew at register pins (TT) | at most 60 ps | 32.1 ps | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS pass | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 | met |
| signal layers | M1 to M7, supply on M8 and M9 | no signal wire above M7 | met |
| clock skew at the registers, SS and FF (project target) | 40 ps | `clk` 37.7 / 27.7 ps, `hclk` 3.8 / 4.5 ps | met |
| clock insertion at SS (project target) | 314 ps | `clk` 240.2 ps, `hclk` 214.7 ps | met |
| SRAM clock lead on the registers at SS (project target) | 20 to 70 ps | 41.3 to 56.8 ps | met |
| equivalence of the final netlist with the RTL (project target) | proved | 452 outputs and 984 SRAM pins proved, 0 undecided | met |
| timing models against flat timing (project target) | optimistic by at most 1 ps | 0.3 ps, pessimistic by at most 4.1 ps | met |
| placed cells | ceiling 100,000 | 70,574 (63,283 synthesized) | met |
| coverage | 90% lines and branches | 100% and 100% | met |
| mutants caught, default draw | 85% of 30, 70% of 20 in control | 100% and 100% | met |
| mutants caught, draws `--seed 2` and `--seed 3` | the same bars | 100% and 95%; 93% and 100% | met |
| power on the workload at SS | reported | 73.6 mW, of which 53.2 mW in the SRAMs | estimate |

The project's clock targets count underated arrivals at every sink of the
extracted final layout; the plan derives them. Paths and power that touch
the SRAMs rest on their typical-only views and are estimates.

The sign-off's DRC deck reads a sample of the die: 98 of its 486 windows in
each run. R15 read the default draw and the draws of seeds 2 and 3, each 98
windows, and found markers only in the 15 rules that stock blocks break too.
The rest of the die was not checked by the deck. The router's own check
covers the whole die and reported no marker.

## Known weaknesses

- Hold at the fast corner keeps +9.6 ps. The repair margin is the measured
  loss from repair to sign-off and 4 ps; a round 20 ps took about 7,500 more
  hold buffers (R07). The worst hold paths are scan links between flops of
  different gated branches.
- The block holds 70,574 placed cells, over the 50,000 of the first plan;
  the plan's size is now about 63,000 synthesized cells (R01).
- The minimum `rst_n` of 8 `clk` cycles is derived for `hclk` at 400 MHz. The
  bench shows the failure at 3 cycles as a late busy flag; the torn snapshot
  itself was shown only in a scratch copy of the RTL with the crossing delays
  modelled, because the bench has no path delays.
- The cross walk's read window is shown by an assertion that runs on the RTL
  only, not on the netlists.
- The sign-off's own equivalence check proved every output, register and
  SRAM pin of the final netlist in R15. In R12 it left 878 compare points to
  random simulation, and its result can change from one layout to the next.
  The flow's proof of the final netlist covers the whole block at its
  outputs and SRAM pins with registers free, so it does not prove registers
  one by one either.
- Three mutants of the review draws survive, and no port test reaches them:
  leg B's end guard in the cross walk (seed 2, reads that nothing uses), one
  bit of the price divider's high product (seed 3, seen only above the
  saturation limit) and bit 22 of `CNT_BOOKS` (seed 3, 4 million books).
  `tb/README.rst` gives the numbers with the bench's other known gaps.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, the sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its equivalence proof, early sign-off, floorplan check, scan shift simulation and four-state reset check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching into `build/dba/` |
| `make cts route finish gds` | clock trees, routing, fill and the GDS |
| `make signoff` | the whole flow, the sign-off command (`SIGNOFF_ARGS=--release` for the release bars), and on the final layout the scan shift, four-state, equivalence and targets scripts and the picture |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDCs per mode and corner, pin order and a figures file, with their checks |
| `make scan-sim NETLIST=...` | scan shift through all 16 chains of a netlist |
| `make xcheck` | four-state reset check of the RTL (or `NETLIST=...`) |
| `make targets` | the targets that the sign-off command does not measure |
| `make equivalence-final` | equivalence of the final netlist with the RTL |
| `python3 -m pytest -q tests` | the model and script tests |

`build/` may be a link to a folder elsewhere; every stage reruns only when
the content of its inputs changes. On this machine `make signoff handoff`
takes about 35 minutes from an empty `build/` with 8 threads. The tools that
each step uses, and their versions, are listed in `tools/README.rst`.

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
