# Kitwe-MVX

Kitwe-MVX is the VVC motion-vector prediction exchange unit of one encoder
cluster of a cloud video transcoder. Four encoder cores encode the CTU rows
of an 8K60 picture in a wavefront. Each core has its own partition
(`kitwe_part`, hardened once and placed four times) that builds merge and
AMVP candidate lists from the motion of the CTU it encodes. The top
(`kitwe_mvx`) holds the picture's bottom motion line in a line store with a
crossbar and a per-column scoreboard, and an AXI4 port that reads collocated
motion and writes compressed motion. The design is implemented in ASAP7 at
1.40 GHz, with 38 SRAMs.

![Top level after placement: four partitions on the long edges, the line-store banks in the middle band, the NoC buffers at the west end](doc/images/kitwe_mvx_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. The partition is also taken through its clock tree and detailed
routing, with no router marker and positive setup and hold on the extracted
wires. The top's clock tree and routing, GDS and the whole sign-off run are
not done yet. Open items stand in `signoff/pending`.

## Targets and results

Every figure comes from one run: `bash .ci/run` on a clean checkout of
commit `03e9e7e`, whose checks are named in brackets (their reports lie
under `build/ci/` and `build/<level>/reports/`). Testbench figures are from
its `signoff run --only lock,design,bench,coverage,mutants` at both levels,
run names `+test=...`. Slack is at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF) for hold, with 5% derates, 10% on the
typical-only SRAM views, uncertainty and scan flops in. The routed
partition's figures use the flow's own extraction and the top's use ideal
clocks at placement, so both are estimates until the sign-off run.

| Item | Target | Result | Status |
|---|---|---|---|
| core_clk | 1.40 GHz (714 ps) | partition routed: setup +18.5 ps, hold +8.3 ps [`partition_route`, `runs/part_route.rst`]; top +9.2 ps setup at placement [`flow`] | met in the flow |
| noc_clk | 1.00 GHz | top +201.7 ps at placement [`flow`] | met at placement |
| Scan shift | 100 MHz | shift constraints pass the early check [`part_early`, `top_early`]; not timed on a layout | open |
| Core-port delays | 290 ps in and out | in the constraints; `sdc` passes at both levels [`part_early`, `top_early`] | met in constraints |
| NoC port delays | 500 ps in and out | in the constraints; `sdc` passes [`top_early`] | met in constraints |
| core_clk insertion | at most 650 ps through both levels | partition: 286.5 ps at most to any flip-flop or SRAM pin, inside its 330 ps share; port registers -4.8 to +7.1 ps from the mean [`partition_route`, `route.clock`]; top tree not built | open at the top |
| SLVT share | at most 32% of cells per level | 0 cells in the routed partition and the placed top (SLVT is not read) | met |
| Partition utilization | 63% | floorplan sized at 63%; 68.6% after placement with scan, taps and repair, inside the check's band of 61% to 71% [`floorplan`] | met at the floorplan |
| Top channels | at most 12 um | 11.66 um between the partitions of an edge (placed top DEF) | met |
| Static IR drop | 3% per rail (0.6% partition, 2.4% top) | not analysed | open |
| Candidate throughput | one list per lane every 4 cycles | 3.904 cycles per list [`+test=workload`] | met |
| Request to candidate set | at most 12 cycles | 12 cycles [`+test=latency`] | met |
| Line handoff | at most 10 cycles | 51 cycles as the testbench measures it at the ports [`+test=latency`]; 6 cycles from commit to grant in the crossbar's cycle table, which no project check measures | missed, listed |
| Router markers | none | partition 0 after detailed routing [`route`]; top not routed | open at the top |
| Testbench | every run passes | 12 of 12 runs pass on the RTL at both levels [`part_function`, `top_function`] | met |
| Mutants, partition | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 [`part_function`] | met |
| Mutants, top | 26 of 30 and 14 of 20 | 23 of 30 and 14 of 20 [`top_function`] | missed, listed |
| Coverage | 90% of lines and branches | top 99.7% and 99.2%, partition 99.8% and 99.6% [`top_function`, `part_function`] | met |
| Equivalence | last netlist equal to the RTL | routed partition and placed top proved [`part_equivalence`, `top_equivalence`] | met |

| Level | Lanes | Synthesized cells | Placed cells | Routed cells | Die (um) |
|---|---|---|---|---|---|
| `kitwe_part` | 1 | 51,473 (13,387 flip-flops) | 55,080 | 59,071 | 253.58 x 90.99 |
| `kitwe_mvx` (own logic) | | 33,253 (8,070 flip-flops) | 49,267 | not routed | 518.83 x 271.08 |

These counts are from the same run [`flow`, `partition_route`].

`LANES` is 1. Two lanes synthesized to 86,744 cells against the plan's
56,000 per partition, and one lane to 50,716, the nearest inside the
accepted range of 1 to 3 (`runs/lanes_choice.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (about 25 minutes on 8 threads) |
| `make flow` | synthesis and placement of both levels into `build/` |
| `make route-part` | the partition's clock tree, global and detailed routing |
| `make equiv-part`, `make equiv-top` | equivalence of the placed netlists with the RTL |
| `make cases` | the testbench vectors, written by the reference model |
| `make model` | the protocol models of the line store (outside CI, needs `rumur`) |

The test command is `make ci`. It checks the reference model and the
committed vectors, runs `signoff run --only lock,design,bench,coverage,mutants` at
both levels, builds both levels through placement and the partition
through detailed routing (failing on a router marker or negative slack that
the pending list does not name), runs
`signoff run --early` on each placed design, holds the placed designs to
the floorplan and scan targets (`scripts/check_floorplan.py`, with a
rejected bad input), and proves the placed netlists equal to the RTL. It
prints one line per check and a closing `N passed, N failed`.

You need the installed `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. Everything that names the
synthesis, place-and-route, simulation and equivalence tools is in `tools/`.
`build/` is not part of the repository, and every result in it is rebuilt
from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock-gate wrappers |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `tb/` | the testbench `kitwe_mvx_tb` and the NoC memory model |
| `model/` | the Python reference model, bank-hash search, throughput estimate and case writer |
| `formal/` | Murphi models of the line-store protocol and the crossbar pipeline |
| `tests/cases/` | vectors written by the model, and the flow checks' bad inputs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, placement, clock and ECO scripts by level |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer: commands, synthesis script, hooks, log excerpts |

## What is open

* The line handoff, measured at the ports, is 51 cycles against a limit of
  10 that counts to the first read granted. The testbench cannot see the
  grant, and its measure includes the 32-record fetch of the neighbouring
  column and the return path.
* The top's mutant score is 23 of 30 against a bar of 26. Most survivors lie
  in the NoC write-buffer bookkeeping, or change timing or order without
  changing any output (`runs/function_first.rst`).
* The top's clock tree and routing, GDS at both levels, power and IR drop,
  and the whole sign-off run of both levels. The kit update by ECO has not
  started.
* The plan's lower bound of 620 ps on the core-port registers' insertion
  cannot be met by the partition alone: its port registers are clocked 243
  to 255 ps inside it, about 500 ps from the top's pin with the planned
  250 ps at the top. The top's tree has to add the rest, and the SRAM pins
  must then stay under 650 ps (`runs/part_clock_tree.rst`).
* The partition's placed utilization is 68.6% against the 63% that sized
  it. The floorplan check accepts 61% to 71%, so it is not listed as a
  miss, but the kit update's resized cells will need the room.
