# Petrolina-DBA

Petrolina-DBA is the depth-of-book aggregator of an FX trading ASIC. It takes
provider level updates from the feed decoder, keeps eight providers' ladders
for 16 currency pairs in four SRAM macros, rebuilds the consolidated book of
each pair-side in two systolic insertion arrays, derives cumulative notionals
and four VWAPs per book, builds eight synthetic cross books, and publishes
both to the trigger engines. The decoder's raw 288-bit feed crosses the block
in exactly two register stages. It is one flat block, `dba`, on ASAP7 at
1.06 GHz, with eight SRAM macros.

![placed layout, cells coloured by unit](runs/r02-place.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow
through detailed placement are in place; see the table below and `runs/`.

## Targets and results

Figures come from the whole sign-off run R03 on the layout of commit
`5b1b9b7` unless the row says otherwise; `runs/` holds the records.

| target | limit | measured | source | status |
|---|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.943 ns, slack >= 0 | +31.3 ps | R03 | met |
| hold at FF (and SS, TT), 8 ps uncertainty | slack >= 0 | +5.7 ps | R03 | met |
| fabric clock `hclk` | 2.5 ns | timed in the same run, no failing path | R03 | met |
| scan shift, both clocks | 10 ns | +5,459 ps setup, +5.7 ps hold | R03 | met |
| port budgets (update 380 ps, publish 420 ps, pass bus 470 ps, AHB 1.25 ns, others 30%) | as the limits | sdc and constrained checks pass | R03 | met |
| pass bus latency | exactly 2 cycles | assertion on every cycle of all 11 runs | bench | met |
| throughput, `side_rebuild_cycles` | at most 64 | 64 | bench, R03 | met |
| latency, `update_latency_cycles` | at most 96 | 90 | bench, R03 | met |
| outline | 1.5:1 at 46% starting utilization | 1.500, 46.0% | R02 | met |
| SLVT share | at most 32% | 7.9% | R03, `make targets` | met |
| static IR drop per rail | at most 3% | VDD 6.05%, VSS 3.76% | R03 | **open** |
| clock slew at register pins (TT) | at most 60 ps | 83 ps at 77 of 13,392 pins | R03 | **open** |
| routing (router checker) | no marker | 1 M4 spacing marker | R03 | **open** |
| DRC, LVS | clean | 0 markers beyond stock; LVS pass | R03 | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 | R03 | met |
| signal layers | M1 to M7, supply on M8 and M9 | no signal wire above M7 | R03 | met |
| placed cells | about 50,000 (ceiling 100,000) | 78,633 at `DEPTH` 12 | R01, R03 | over the plan, see R01 |
| coverage | 90% lines and branches | 100% and 100% | R03 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 95% | R03 | met |

The RTL is frozen at commit `3b15d38`. Later RTL changes need a reason from
a report, a review or a failing test.

## Known weaknesses

- The block holds about 78,000 placed cells at `DEPTH` 12, well over the
  planned 50,000 (R01 gives the split by unit).
- Hold at the fast corner has little margin (+5.7 ps in R03).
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
