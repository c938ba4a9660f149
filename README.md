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

![The routed top: four partitions on the long edges, the line-store banks and the crossbar in the 130 um band, the NoC port at the west end](doc/images/kitwe_mvx_routed.png)

**Status: not signed off.** Both levels are routed to GDS with no router
marker and have been through the whole `signoff run`. The partition's run
ends `SIGNOFF OPEN` with its setup slack and the line-handoff goal open. The
top's run ends `SIGNOFF FAIL` (23 passed, DRC, LVS and routing among them):
it fails on IR drop, slew and a setup miss of 0.8 ps, and reads the abutted
encoder-core nets as having no parasitics (`runs/top_signoff.rst`). Every
open item stands in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `266423c`. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. The outlines below are those of that commit's build and can join
the limits.

| Level | Die width | Die height | Die area |
|---|---|---|---|
| `kitwe_part` | 252.720 um | 90.990 um | 22,995 um2 |
| `kitwe_mvx` | 517.104 um | 312.120 um | 161,398 um2 |

## Targets and results

Figures come from the build of commit `417b3ae` on this machine (the partition is unchanged since `266423c`): the flow's
stage reports under `build/<level>/reports/`, the project's checks
(`make check-flat-timing`, `check-insertion`, `check-targets`,
`check-scan`, `check-reset-x`), and the sign-off runs `signoff run
signoff/<level>.toml --record` (excerpts in `runs/part_signoff.rst` and
`runs/top_signoff.rst`). The clean-checkout CI run of commit `417b3ae`
repeated every flow figure (`runs/clean_checkout_routed.rst`). Slack is at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF) for hold, with 5% derates, 10% on the
typical-only SRAM views, so every figure that touches an SRAM is an
estimate.

| Item | Target | Result | Status |
|---|---|---|---|
| core_clk | 1.40 GHz (714 ps) | partition sign-off: setup -11.9 ps on 153 core-port input paths, hold met; top sign-off: setup -0.8 ps on 2 endpoints, hold met; top flow: setup -5.3 ps, hold +7.1 ps; flat timing of both levels: setup -3.8 ps, hold +6.6 ps | missed, listed |
| noc_clk | 1.00 GHz | top flow: setup +198.4 ps, hold +7.9 ps | met in the flow |
| Scan shift | 100 MHz | flat timing in shift mode: setup +151.4 ps, hold +6.6 ps; partition sign-off passes shift at every corner | met |
| Core-port delays | 290 ps in and out | in the constraints at both levels; the partition keeps 40 ps more for the top's clock derates | met in constraints |
| NoC port delays | 500 ps in and out | in the constraints | met in constraints |
| core_clk insertion | at most 650 ps through both levels | 607.7 ps at most (flat, SS, midway between early and late); core-port registers at 586 to 601 ps against the plan's 620 to 650 ps | cap met, plan's window missed, listed |
| SLVT share | at most 32% of cells per level | 0% at both levels | met |
| Partition utilization | 63% | 71.3% of the die with taps and SRAMs, 59.5% of the die less the SRAMs; the check's band is 61% to 71% | missed, listed |
| Top channels | at most 12 um | 11.664 um on both edges | met |
| Static IR drop | 3% per rail (0.6% partition, 2.4% top) | partition 0.577% on VDD and 0.571% on VSS; top 4.26% on VDD and 4.60% on VSS, worst over `u_part1` (sign-off `ir`) | partition met, top missed, listed |
| Candidate throughput | one list per lane every 4 cycles | 3.904 cycles per list (`+test=workload`) | met |
| Request to candidate set | at most 12 cycles | 12 cycles (`+test=latency`) | met |
| Line handoff | at most 10 cycles | 51 cycles at the ports (`+test=latency`); 6 cycles from commit to grant in the crossbar's cycle table, which no check measures | missed, listed |
| Router markers | none | 0 at both levels; the sign-off `routing` and DRC checks pass at both levels | met |
| Testbench | every run passes | every run passes at both levels | met |
| Mutants | 26 of 30 and 14 of 20 per level | partition 27 of 30 and 20 of 20; top 28 of 30 and 14 of 20 | met |
| Coverage | 90% of lines and branches | above 99% at both levels | met |
| Equivalence | last netlist equal to the RTL | final netlists of both levels proved (`make equiv-part`, `make equiv-top`) | met |
| Scan | every chain shifts | 8 partition chains and 36 top chains shift in simulation on the final netlists (`make check-scan`) | met |
| Reset | no control output unknown after reset | 18 control outputs known on the RTL and the netlists (`make check-reset-x`) | met |

| Level | Synthesized cells | Routed cells | Flip-flops |
|---|---|---|---|
| `kitwe_part` | 50,839 | 60,159 | 13,394 |
| `kitwe_mvx` (own logic) | 33,253 | 66,058 | 8,070 |
| As placed, four partitions and the top | | 306,694 | |

`LANES` is 1. Two lanes synthesized to 86,744 cells against the plan's
56,000 per partition, and one lane to 50,716, the nearest inside the
accepted range of 1 to 3 (`runs/lanes_choice.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (about 35 minutes on 8 threads) |
| `make signoff` | both levels to GDS, the sign-off command at each level, then the project's checks |
| `make flow` | synthesis and placement of both levels, the partition through routing for its views |
| `make route-part`, `make route-top` | clock tree, global and detailed routing of a level |
| `make gds-part`, `make gds-top` | fill, final database, netlist, SPEF and GDS of a level |
| `make equiv-part`, `make equiv-top` | equivalence of the final netlists with the RTL |
| `make check-flat-timing`, `check-insertion`, `check-targets` | flat timing, insertion delay through both levels, SLVT, utilization and channels |
| `make check-scan`, `make check-reset-x` | scan shift through every chain, and the four-state reset check |
| `make pictures` | the layout pictures of both routed levels |
| `make cases` | the testbench vectors, written by the reference model |
| `make model` | the protocol models of the line store (outside CI, needs `rumur`) |

The test command is `make ci`. It checks the reference model and the
committed vectors, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, builds both levels through detailed routing (failing on a
router marker or negative slack that `signoff/pending` does not list), runs
`signoff run --early` on each placed design, holds the placed designs to the
floorplan and scan targets, runs the layout checks on the routed designs,
proves the final netlists equal to the RTL, and shows each check of its own
failing on a bad input. It prints one line per check and a closing
`N passed, N failed`.

`make signoff` is the sign-off: it rebuilds every level from the checkout and
prints each level's verdict and the outcome of every project check. Only a
`SIGNOFF PASS` at every level with every check passing is signed off. The
verdicts above come from the same steps run one at a time on the build in
`build/` (`make gds-part gds-top`, `signoff run` at each level, then each
check), not from one call of `make signoff`.

You need the installed `signoff` command, which is the project's sign-off,
KLayout's Python module for the GDS merge, OpenROAD for the pictures, and the
tools named in `tools/README.rst`. Everything that names the synthesis,
place-and-route, simulation and equivalence tools is in `tools/`. `build/`
is not part of the repository, and every result in it is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAM and clock-gate wrappers |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `tb/` | the testbench `kitwe_mvx_tb` and the NoC memory model |
| `model/` | the Python reference model, bank-hash search, throughput estimate and case writer |
| `formal/` | Murphi models of the line-store protocol and the crossbar pipeline |
| `tests/cases/` | vectors written by the model, and the checks' bad inputs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, placement, clock, routing, final and ECO scripts by level |
| `scripts/` | CI, sign-off driver, project checks, GDS merge and view writers |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the tool layer: commands, synthesis script, hooks, log excerpts |

## What is open

* The partition misses setup by 11.9 ps at sign-off on 153 paths from
  `cmt_valid` and `req_valid` through the enable logic of the commit and
  lane word registers. These inputs have 330 ps of input delay, 40 ps more
  than the cores need, so that the top's longer clock tree leaves them met
  at the top. Registering both inputs before their enable logic is the fix
  and needs an RTL change with one cycle of latency.
* The core-port registers are clocked 586 to 601 ps from the `core_clk`
  pin, under the plan's 620 ps. The top aims from the partition's clock
  report, which is taken with a `BUFx4` driving the partition's clock pin.
* The partition's utilization is 71.3% of its die against the band of 61%
  to 71% that the floorplan check accepts around the 63% that sizes it.
* The line handoff, measured at the ports, is 51 cycles against a limit of
  10 that counts to the first read granted.
* The sign-off command reads the 3,384 encoder-core nets of the top as
  having no parasitics, because each joins a partition pin to the die pin on
  it by abutment, with no wire. This stands as a `tool:` row in
  `signoff/pending`: a wire laid over each pair stopped the command's
  extraction.
* The top's static drop is 4.26% on VDD and 4.60% on VSS against its 2.4%
  share. The M7 straps and their cuts over the partitions carry each
  partition's 86.9 mW, and must be made denser before the grid is frozen.
* At the top 61 pins exceed the slew limit at SS, most behind the
  partitions' unbuffered output pins, and the command counts 3,387 ports
  without a buffer of the top's own, because the encoder-core pins join the
  partitions by abutment.
* The top misses setup by 0.8 ps on two registers of `u_part3`'s
  collocated queue at the far end of the band.
* The kit update by ECO has not started.
