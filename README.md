# Kitwe-MVX

Kitwe-MVX is the VVC motion-vector prediction exchange unit of one encoder
cluster of a cloud video transcoder. Four encoder cores encode the CTU rows
of an 8K60 picture in a wavefront. Each core has its own partition
(`kitwe_part`, hardened once and placed four times) that builds merge and
AMVP candidate lists from the motion of the CTU it encodes. The top
(`kitwe_mvx`) holds the picture's bottom motion line in a line store with a
crossbar and a per-column scoreboard, and an AXI4 port that reads collocated
motion and writes compressed motion. The design is implemented in ASAP7 at
1.40 GHz, with 38 SRAMs, and the late kit update is taken by ECO.

![The routed top: four partitions on the long edges, the line-store banks and the crossbar in the middle band, the NoC port at the west end](doc/images/kitwe_mvx_routed.png)

## Release 1.1

**Status: not signed off.** Release 1.1 carries six repairs of faults seen
at the block's ports (design review cases 60 to 65), each with a testbench
case that fails on the RTL of release 1.0, and both levels laid out again
(`runs/port_repairs.rst`). A clean checkout of commit `5290c05` ran `make
signoff` (`runs/release.rst`). The partition and the top end `SIGNOFF OPEN` with 27 checks passed each, open only on the line-handoff goal, which sign-off's bench cannot measure, since the interval ends inside the top (a `tool:` row; `make check-line-handoff` stands in and measures 10 cycles against 10), and at the top on the `levels` check that follows from it. Every project check of the frozen levels passed. Its ECO build stopped on two router markers of the ECO top. The ECO databases of the
same frozen layout were built with commit `bcb5cbf`, which mends two router
markers that the ECO top's own mend left, in the project's build, where
every ECO check passed and sign-off's `frozen`, `electrical`, `slack` and `routing` (and `lvs` at the partition) groups were run at
both ECO levels. No level gives `SIGNOFF PASS`, so `signoff run --release`
was not run. Every stage and ECO script of the flow runs on the new layout,
so none is kept apart from the build.

## Outline

The outline was redesigned after the RTL freeze so that the top is about
twice as wide as it is tall (`runs/outline.rst`). The limits' `die_area_um2`
goals hold it.

| Level | Die width | Die height | Die area | Goal |
|---|---|---|---|---|
| `kitwe_part` | 270.000 um | 86.130 um | 23,255 um2 | at most 23,300 um2 |
| `kitwe_mvx` | 551.664 um | 282.420 um | 155,801 um2 | at most 173,000 um2 |

## Targets and results

Frozen figures come from the clean-checkout `make signoff` run of commit
`5290c05` (`runs/release.rst`; sign-off figures also in
`runs/signoff.csv`), ECO figures from the project's build of `bcb5cbf`.
Slack is at the slow corner (SS) for setup and the worst corner for hold,
with 5% derates and 10% on the typical-only SRAM views, so every figure
that touches an SRAM is an estimate.

| Item | Target | Frozen design | After the kit-update ECO | Status |
|---|---|---|---|---|
| core_clk setup and hold | 1.40 GHz (714 ps) | partition +23.7 ps / +5.6 ps; top +12.9 ps / +4.8 ps (sign-off) | partition +18.8 ps / +6.8 ps; top +16.4 ps / +5.7 ps (sign-off `slack` alone) | met |
| noc_clk setup and hold | 1.00 GHz | met in sign-off (top) | met in sign-off `slack` (top) | met |
| Scan shift | 100 MHz, every chain | shift mode met at both levels (flat SS +160.5 ps); 8 partition and 36 top chains shift (`make check-scan`) | shift met (flat SS +143.4 ps); every chain shifts | met |
| Flat timing of both levels | no negative slack | func SS +14.0 ps, FF hold +4.6 ps, shift met | func SS +7.9 ps, FF hold +5.3 ps, shift met | met |
| core_clk insertion | at most 650 ps, core-port registers at 620 to 650 ps | 646.6 ps; registers 623.7 to 642.2 ps | 645.4 ps; registers 627.8 to 642.9 ps | met |
| Core-port and NoC port delays | 290 ps and 500 ps | in the constraints, met in sign-off | same | met |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.580% (worst rail); top 2.23% (VDD) and 1.41% (VSS) | not run at the ECO levels | met frozen |
| SLVT share | at most 32% of cells per level | 14.60% and 5.89% | 14.14% and 5.84% | met |
| Partition utilization | 63%, check band 61% to 71% | 66.2% | 66.7% | met |
| Outline | aspect 1.9 to 2.1, channels at most 12 um | 1.95, 11.664 um | unchanged (`make check-eco-frozen`) | met |
| Candidate throughput | one list per lane every 4 cycles | 3.281 cycles per list; 4.000 for a stream of unit (0, 0) requests | RTL unchanged | met |
| Request to candidate set | at most 12 cycles | 12 cycles | RTL unchanged | met |
| Line handoff | at most 10 cycles | 10 cycles at `u_part{k+1}/ls_data` (`make check-line-handoff`); sign-off's bench prints no figure | RTL unchanged | met by the project's check, open in sign-off (`tool:`) |
| Router markers, DRC, LVS | none | 0 router markers; `drc`, `lvs` and `routing` pass at both levels | 0 router markers after the ECO's mend; `routing` passes at both ECO levels and `lvs` at the ECO partition; `drc` not run | met frozen |
| Testbench, coverage | every run, 90% of lines and branches | every run passes; 99.8% / 99.6% and 99.7% / 99.2% | not run at the ECO levels (RTL unchanged) | met |
| Mutants | per the limits | partition 93.3% (control 95%), top 96.7% (control 80%) | not run at the ECO levels | met |
| Equivalence | last netlist equal to the RTL | proved at both levels (sign-off `equiv`; `make ci`) | not run at the ECO levels | met frozen |
| Reset | no control output unknown after reset | every control output known (`make check-reset-x`) | same, on the ECO netlists | met |
| Banned cells | none after the update | n/a | 0 of 59,896 and 0 of 50,316 (`make check-eco-banned`) | met |
| SRAMs, outline, pins, grid | unchanged by the ECO | n/a | unchanged (`make check-eco-frozen`) | met |

| Level | Synthesized cells | Placed cells, fill left out | Flip-flops |
|---|---|---|---|
| `kitwe_part` | 49,769 | 60,129 | 13,478 |
| `kitwe_mvx` (own logic) | 28,499 | 53,081 | 7,102 |
| As placed, four partitions and the top | 227,575 | 293,597 | |

`LANES` is 1 (`runs/lanes_choice.rst`). Placed counts are those of the
final stage (`make cell-breakdown` on the project's build of the same
layout). The design is above the plan's 260,000: the partition's own
repair, hold, port and clock cells, and 13,978 repair buffers on the top's
long wires (`runs/closure.rst`, `runs/top_noise_cures.rst`,
`runs/upright_banks.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (on a clean clone of `bcb5cbf`, 31 passed in 42 minutes on 5 threads beside a sign-off run; the aim is 30) |
| `make signoff` | every level to GDS, the sign-off command at each level, the project's checks, the ECO levels, their sign-off and checks, and the hand-off views |
| `make flow` | synthesis and placement of both levels, the partition through routing for its views |
| `make route-part`, `make route-top` | clock tree, global and detailed routing of a level |
| `make gds-part`, `make gds-top` | fill, final database, netlist, SPEF and GDS of a level; the top's clock trim runs first |
| `make kit-update` | banned cells, layer RC and extraction rules of the kit update, in `build/kit_update` |
| `make eco-part`, `make eco-top` | the kit-update ECO of a level on a copy of its frozen database |
| `make handoff` | GDS, netlist, database, LEF, Liberty (SS, TT, FF), SPEF, SDC and pin order of the frozen and ECO levels in `build/handoff` |
| `make equiv-part`, `make equiv-top` | equivalence of the final netlists with the RTL |
| `make check-flat-timing`, `check-insertion`, `check-targets` | flat timing, insertion delay through both levels, SLVT, utilization, channels and aspect |
| `make check-scan`, `make check-reset-x`, `make check-line-handoff` | scan shift through every chain, the four-state reset check, the line handoff at the line-store port |
| `make check-bank-m4`, `check-eco-bank-m4` | the top's M4 at the banks' pin edges against the kit's own bank view |
| `make probe-edge-eol` | the top's M5 wire ends against the partitions' supply shapes outside their outline, at both tops |
| `make check-eco-banned`, `check-eco-frozen`, `check-eco-targets` | the ECO's own targets |
| `make pictures`, `make cell-breakdown` | layout, floorplan, congestion and IR pictures; cells by class |
| `make cases`, `make model` | the testbench vectors from the reference model; the protocol models (outside CI, needs `rumur`) |

The test command is `make ci`. It checks the reference model and the
committed vectors, runs `signoff run --only lock,design,bench,coverage,mutants`
at both levels, builds both levels through detailed routing (failing on a
router marker or negative slack that `signoff/pending` does not list),
measures the top's wire ends at the partitions' edges, runs
`signoff run --early` on each placed design, holds the placed designs to the
floorplan and scan targets, runs the layout checks on the routed designs,
proves the final netlists equal to the RTL, measures the line handoff,
compares the top's M4 at the banks with the kit's bank view, and shows
each check of its own failing on a bad input. A check whose miss stands in
`signoff/pending` under its key is reported and does not fail the run. It prints one line per
check and a closing `N passed, N failed`.

`make signoff` is the sign-off. Only a `SIGNOFF PASS` at every level with
every check passing is signed off.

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
| `flow/` | floorplan, grid, placement, clock, routing, final, ECO and hand-off scripts by level |
| `scripts/` | CI, sign-off driver, project checks, kit update, GDS merge and view writers |
| `signoff/` | sign-off configurations of the frozen and ECO levels, the specification's limits and the open items |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the tool layer: commands, synthesis script, hooks, log excerpts |

## What is open

* No level gives `SIGNOFF PASS`. The line-handoff goal stays open in
  sign-off at every level, because its bench sees only ports and the
  specification's interval ends inside the top (`tool:` rows in
  `signoff/pending`; tried again with sign-off 1.6d in the `5290c05` run,
  whose bench still prints only `line_handoff_port_cycles`). `make
  check-line-handoff` measures it at the line-store port of the partition
  below: 10 cycles against 10.
* The ECO build of the `5290c05` run stopped on two M2 end-of-line markers
  that the ECO top's mend could not clear, so that run signed off no ECO
  level. Commit `bcb5cbf` moves the cells at such markers further; the ECO
  levels built with it pass every ECO check, and sign-off's `frozen`, `electrical`, `slack` and `routing` groups pass at both (`runs/release.rst`). They have not
  had a whole sign-off run.
* The placed design has 293,597 cells against the plan's 260,000. The
  partition's repair, hold and port buffers and the top's 13,978 repair
  buffers were not studied further (`runs/top_noise_cures.rst` and
  `runs/upright_banks.rst` took earlier excess off).
* The partition-edge stage mends the top's routing after the clock trim,
  with obstructions 20 nm longer than the partitions' outer supply shapes;
  the deeper fixes (obstructions from the floorplan on, or cut arrays
  inside the partition) were not tried (`runs/partition_edge.rst`).
* Sign-off's mutant draws leave eight survivors within the bars: at the partition 2 of 30 and 1 of 20 in control logic, at the top 1 of 30 and 4 of 20, as before the port repairs. The plan's "Not covered" list and `runs/testbench_survivors.rst` give, for each, why it changes no port output that the interface defines.
* The testbench cases of the port repairs have limits of their own. The
  chained pictures give each picture a fresh output area instead of
  swapping two bases, because the bench takes a second write to an
  answered block for a reissue, and the read-after-write order is checked
  in that test alone. The idle core resets fall at four distances from a
  `core_clk` edge and catch the stale-read form of the fault, not the stray
  write. The picture change holds core 1 for a fixed 6,000 cycles. The
  stream of unit (0, 0) requests meets its 4.0 cycles per set exactly. The
  `order` run stops at the first of its chained tests that fails. The
  packet repair was simulated at lags up to 13 and argued for 14 and 15,
  and the reset table's `noc_clk` edge after a core reset was derived from
  the synchronizers, since the simulator models no metastability.
