# Petrolina-DBA

Petrolina-DBA is the depth-of-book aggregator of an FX trading ASIC. It takes
provider level updates from the feed decoder, keeps eight providers' ladders
for 16 currency pairs in four SRAM macros, rebuilds the consolidated book of
each pair-side in two systolic insertion arrays, derives cumulative notionals
and four VWAPs per book, builds eight synthetic cross books, and publishes
both to the trigger engines. The decoder's raw 288-bit feed crosses the block
in exactly two register stages. It is one flat block, `dba`, on ASAP7 at
1.06 GHz, with eight SRAM macros.

![routed layout, cells coloured by unit](runs/r04-final.png)

**Status: signed off by the sign-off command.** The whole `signoff run` of
the layout of commit `4dee85e` (record R04) ends in SIGNOFF PASS with 28
checks passed. Two of the project's own clock-tree targets are still missed
and stand in `signoff/pending`; the scan shift simulation and the four-state
reset check pass on the final netlist.

## Targets and results

Figures come from the whole sign-off run R04 on the layout of commit
`4dee85e` unless the row says otherwise; `runs/` holds the records and
`runs/signoff.csv` the recorded figures.

| target | limit | measured | source | status |
|---|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.943 ns, slack >= 0 | +52.4 ps | R04 | met |
| hold at FF (and SS, TT), 8 ps uncertainty | slack >= 0 | +11.8 ps | R04 | met |
| fabric clock `hclk` | 2.5 ns | timed in the same run, no failing path | R04 | met |
| scan shift, both clocks | 10 ns | +5,117 ps setup, +11.8 ps hold | R04 | met |
| port budgets (update 380 ps, publish 420 ps, pass bus 470 ps, AHB 1.25 ns, others 30%) | as the limits | sdc and constrained checks pass, port skew 29.9 ps | R04 | met |
| pass bus latency | exactly 2 cycles | assertion on every cycle of all 11 runs | bench | met |
| throughput, `side_rebuild_cycles` | at most 64 | 64 | bench, R04 | met |
| latency, `update_latency_cycles` | at most 96 | 90 | bench, R04 | met |
| outline | 1.5:1 at 46% starting utilization | 1.500, 46.0% (45.1% counted by `make targets`) | R02, R04 | met |
| SLVT share | at most 32% | 12.9% | R04, `make targets` | met |
| static IR drop per rail | at most 3% | 1.54% (9.7 mV), worst rail | R04 | met |
| clock slew at register pins (TT) | at most 60 ps | 41.2 ps | R04 | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS pass | R04 | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 | R04 | met |
| signal layers | M1 to M7, supply on M8 and M9 | no signal wire above M7 | R04 | met |
| clock-tree skew (project target, every sink) | 40 ps | 86.4 ps clk, 55.2 ps hclk | R04, `make targets` | **open** |
| clock insertion (project target) | 314 ps | 325 ps clk, 331 ps hclk | R04, `make targets` | **open** |
| placed cells | about 50,000 (ceiling 100,000) | 84,292 at `DEPTH` 12 | R01, R04 | over the plan, see R01 |
| coverage | 90% lines and branches | 100% and 100% | R04 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 95% | R04 | met |
| power on the workload at SS | reported | 73.2 mW, of which about 53 mW in the SRAMs | R04 | estimate (typical-only SRAM views) |

Paths and power that touch the SRAMs rest on their typical-only views and
are estimates.

The RTL is frozen at commit `3b15d38`. Later RTL changes need a reason from
a report, a review or a failing test.

## Known weaknesses

- The block holds about 84,000 placed cells at `DEPTH` 12, well over the
  planned 50,000 (R01 gives the split by unit).
- Hold at the fast corner keeps +11.8 ps (R04), bought with about 4,400 hold buffers.
- A counter snapshot taken while the compute reset falls relies on the clock
  ratio: about 0.6 ns separate the fabric side's copy from the next possible
  reload of the held counters.
- The cross walk's 64-cycle read window held with about nine cycles to spare
  in the unit tests; it rests on the sweep taking at most `DEPTH` + 2 cycles
  of the book memory in any window, which is argued in the plan, not proved.
- The hand-off constraints source the sign-off's `sdc.tcl` for the mean clock
  arrival of the port budgets, so the chip needs that file or the resolved
  delays.
- The bench's known gaps, including one surviving mutant, are listed in
  `tb/README.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, the sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its equivalence proof, early sign-off, floorplan check, scan shift simulation and four-state reset check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching into `build/dba/` |
| `make cts route finish gds` | clock trees, routing, fill and the GDS |
| `make scan-sim NETLIST=...` | scan shift through all 16 chains of a netlist |
| `make xcheck` | four-state reset check of the RTL (or `NETLIST=...`) |
| `make targets` | the targets that the sign-off command does not measure |
| `python3 -m pytest -q tests` | the model and script tests |

`build/` may be a link to a folder elsewhere; every stage reruns only when
the content of its inputs changes. The tools that each step uses, and their
versions, are listed in `tools/README.rst`.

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
