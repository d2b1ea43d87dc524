# Petrolina-DBA

Petrolina-DBA is the depth-of-book aggregator of an FX trading ASIC. It takes
provider level updates from the feed decoder, keeps eight providers' ladders
for 16 currency pairs in four SRAM macros, rebuilds the consolidated book of
each pair-side in two systolic insertion arrays, derives cumulative notionals
and four VWAPs per book, builds eight synthetic cross books, and publishes
both to the trigger engines. The decoder's raw 288-bit feed crosses the block
in exactly two register stages. It is one flat block, `dba`, on ASAP7 at
1.06 GHz, with eight SRAM macros.

![routed layout, cells coloured by unit](runs/r12-final.png)

**Release 1.0 is commit `3f75242`, signed off.** One `make signoff
handoff` from a clean checkout of it, with an empty `build/`, gave SIGNOFF
PASS with 29 checks passed, the scan shift simulation, the four-state reset
check and the targets script passed on its final netlist, and `make handoff`
built all nine views with their checks (record R13). Its layout is the same
as that of the closure run R12, whose figures are recorded in
`runs/signoff.csv` and fill the table below. Nothing stands in
`signoff/pending`.

## Targets and results

Figures come from the closure run R12, which release 1.0 (R13) reproduces;
`runs/` holds the records.

| target | limit | measured (R12) | status |
|---|---|---|---|
| compute clock `clk`, setup at SS with 5% OCV and 28 ps uncertainty | 0.943 ns, slack >= 0 | +72.9 ps | met |
| hold at FF (and SS, TT), 8 ps uncertainty | slack >= 0 | +8.2 ps (SS +20.8 ps) | met |
| fabric clock `hclk` | 2.5 ns | timed in the same run, no failing path | met |
| scan shift, both clocks | 10 ns | +5,416 ps setup, +8.2 ps hold | met |
| port budgets (update 380 ps, publish 420 ps, pass bus 470 ps, AHB 1.25 ns, others 30%) | as the limits | sdc and constrained checks pass; port registers within 14.3 ps of the mean (at most 47.2 ps) | met |
| pass bus latency | exactly 2 cycles | assertion on every cycle of all 12 bench runs | met |
| throughput, `side_rebuild_cycles` | at most 64 | 64 | met |
| latency, `update_latency_cycles` | at most 96 | 90 | met |
| outline | 1.5:1 at 46% starting utilization, die at most 46,200 um² | die 262.872 x 175.230 um (1.500, 46,063 um²), 45.9% | met |
| SLVT share | at most 32% | 15.5% | met |
| static IR drop per rail | at most 3% | 1.36% (8.5 mV, VSS) | met |
| clock slew at register pins (TT) | at most 60 ps | 31.9 ps | met |
| routing, DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS pass | met |
| global-route overflow over the arrays and the pass bus | 0 before detailed routing | 0 and 0 | met |
| signal layers | M1 to M7, supply on M8 and M9 | no signal wire above M7 | met |
| clock skew at the registers, SS and FF (project target) | 40 ps | `clk` 36.4 / 26.8 ps, `hclk` 3.6 / 4.3 ps | met |
| clock insertion at SS (project target) | 314 ps | `clk` 239.2 ps, `hclk` 214.1 ps | met |
| SRAM clock lead on the registers at SS (project target) | 20 to 70 ps | 43.1 to 49.8 ps | met |
| placed cells | ceiling 100,000 | 70,533 (63,283 synthesized) | met |
| coverage | 90% lines and branches | 100% and 100% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 95% | met |
| power on the workload at SS | reported | 73.3 mW, of which 53.2 mW in the SRAMs | estimate |

The project's clock targets count underated arrivals at every sink of the
extracted final layout; the plan derives them. Paths and power that touch
the SRAMs rest on their typical-only views and are estimates.

## Known weaknesses

- Hold at the fast corner keeps +8.2 ps, against +11.8 ps in R04. The repair
  margin is now the measured loss from repair to sign-off and 4 ps; a round
  20 ps took about 7,500 more hold buffers (R07). The worst hold paths are
  scan links between flops of different gated branches.
- The block holds 70,533 placed cells, over the 50,000 of the first plan;
  the plan's size is now about 63,000 synthesized cells (R01).
- The minimum `rst_n` of 8 `clk` cycles is derived for `hclk` at 400 MHz. The
  bench shows the failure at 3 cycles as a late busy flag; the torn snapshot
  itself was shown only in a scratch copy of the RTL with the crossing delays
  modelled, because the bench has no path delays.
- The cross walk's read window is shown by an assertion that runs on the RTL
  only, not on the netlists.
- The sign-off's equivalence check proves all but 878 of 41,612 compare
  points; those, in the cross unit's divider products, rest on 20,000 random
  cycles.
- The bench's known gaps, including one surviving control mutant, are listed
  in `tb/README.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model and script tests, the sign-off's lock, design, bench, coverage and mutant checks, and the flow through placement with its equivalence proof, early sign-off, floorplan check, scan shift simulation and four-state reset check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching into `build/dba/` |
| `make cts route finish gds` | clock trees, routing, fill and the GDS |
| `make signoff` | the whole flow, the sign-off command, and the scan shift, four-state and targets scripts on the final netlist |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty at SS and FF, SDCs per mode and corner, pin order and a figures file, with their checks |
| `make scan-sim NETLIST=...` | scan shift through all 16 chains of a netlist |
| `make xcheck` | four-state reset check of the RTL (or `NETLIST=...`) |
| `make targets` | the targets that the sign-off command does not measure |
| `python3 -m pytest -q tests` | the model and script tests |

`build/` may be a link to a folder elsewhere; every stage reruns only when
the content of its inputs changes. On this machine `make signoff handoff`
takes about 32 minutes from an empty `build/` with 8 threads. The tools that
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
