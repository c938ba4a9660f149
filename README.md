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

## Release 1.0

**Status: not signed off.** A clean checkout of commit `ad177e4` ran
`make signoff` (`runs/release.rst`). All four levels end `SIGNOFF OPEN`:
the partition and the top with 27 checks passed, the ECO partition and the
ECO top with 28. At every level the only open item is the line-handoff
goal, which sign-off's bench cannot measure, since the interval ends
inside the top (a `tool:` row; `make check-line-handoff` stands in and
measures 10 cycles against 10), and at the tops the `levels` check that
follows from it. Every project check of the frozen and ECO levels passed
in that run but the bank pin-edge check (`make check-bank-m4`), a miss
listed in `signoff/pending`, and `make handoff` wrote the views of all four
databases. No level gives `SIGNOFF PASS`, so `signoff run --release` was
not run. This run follows the release run of `0ced660`: the top is now
built with the repair's noise cures off and longer partition-edge
obstructions (`runs/top_noise_cures.rst`), which took 15,197 cells out of
the design.

## Outline

The outline was redesigned after the RTL freeze so that the top is about
twice as wide as it is tall (`runs/outline.rst`). The limits' `die_area_um2`
goals hold it.

| Level | Die width | Die height | Die area | Goal |
|---|---|---|---|---|
| `kitwe_part` | 270.000 um | 86.130 um | 23,255 um2 | at most 23,300 um2 |
| `kitwe_mvx` | 551.664 um | 282.420 um | 155,801 um2 | at most 173,000 um2 |

## Targets and results

Figures come from the clean-checkout `make signoff` run of commit
`ad177e4` (`runs/release.rst`; sign-off figures also in
`runs/signoff.csv`). Slack is at the slow corner (SS) for setup and the worst corner
for hold, with 5% derates and 10% on the typical-only SRAM views, so every
figure that touches an SRAM is an estimate.

| Item | Target | Frozen design | After the kit-update ECO | Status |
|---|---|---|---|---|
| core_clk setup and hold | 1.40 GHz (714 ps) | partition +11.8 ps / +8.0 ps; top +14.5 ps / +6.2 ps (sign-off) | partition +7.4 ps / +9.0 ps; top +18.8 ps / +9.2 ps (sign-off) | met |
| noc_clk setup and hold | 1.00 GHz | met in sign-off (top) | met in sign-off (top) | met |
| Scan shift | 100 MHz, every chain | shift mode met at both levels (top +303 ps); 8 partition and 36 top chains shift (`make check-scan`) | shift met (top +274 ps); every chain shifts | met |
| Flat timing of both levels | no negative slack | func SS +7.7 ps, FF hold +6.2 ps, shift met | func SS +1.9 ps, FF hold +9.3 ps, shift met | met |
| core_clk insertion | at most 650 ps, core-port registers at 620 to 650 ps | 642.5 ps; registers 624.9 to 642.4 ps | 646.1 ps; registers 624.1 to 645.6 ps | met |
| Core-port and NoC port delays | 290 ps and 500 ps | in the constraints, met in sign-off | same | met |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.580% (worst rail); top 1.94% (VDD) and 1.18% (VSS) | partition 0.580%; top 1.95% (VDD) and 1.18% (VSS) | met |
| SLVT share | at most 32% of cells per level | 13.60% and 24.05% | 13.19% and 23.67% | met |
| Partition utilization | 63%, check band 61% to 71% | 66.7% | 67.1% | met |
| Outline | aspect 1.9 to 2.1, channels at most 12 um | 1.95, 11.664 um | unchanged (`make check-eco-frozen`, sign-off `frozen`) | met |
| Candidate throughput | one list per lane every 4 cycles | 3.905 cycles per list | RTL unchanged | met |
| Request to candidate set | at most 12 cycles | 12 cycles | RTL unchanged | met |
| Line handoff | at most 10 cycles | 10 cycles at `u_part{k+1}/ls_data` (`make check-line-handoff`); sign-off's bench prints no figure | RTL unchanged | met by the project's check, open in sign-off (`tool:`) |
| Router markers, DRC, LVS | none | 0 router markers; `drc`, `lvs` and `routing` pass at both levels; no top M5 wire end under 0.040 um from a partition supply shape (`make probe-edge-eol`) | same at both ECO levels | met |
| Testbench, coverage | every run, 90% of lines and branches | every run passes; 99.8% / 99.6% and 99.7% / 99.2% | same in the ECO runs | met |
| Mutants | per the limits | partition 93.3% (control 95%), top 96.7% (control 80%) | same at both ECO levels | met |
| Equivalence | last netlist equal to the RTL | proved at both levels (sign-off `equiv`) | proved at both ECO levels | met |
| Reset | no control output unknown after reset | every control output known (`make check-reset-x`) | same | met |
| Banned cells | none after the update | n/a | 0 of 60,456 and 0 of 55,178 (`make check-eco-banned`) | met |
| SRAMs, outline, pins, grid | unchanged by the ECO | n/a | unchanged (`make check-eco-frozen`; sign-off `frozen`) | met |

| Level | Synthesized cells | Placed cells, fill left out | Flip-flops |
|---|---|---|---|
| `kitwe_part` | 50,770 | 60,939 | 13,558 |
| `kitwe_mvx` (own logic) | 32,303 | 58,578 | 7,118 |
| As placed, four partitions and the top | 235,383 | 302,334 | |

`LANES` is 1 (`runs/lanes_choice.rst`). Placed counts are those of the
final stage (`make cell-breakdown` on the run's build). The design is
above the plan's 260,000: the partition's own repair, hold, port and clock
cells, and 15,460 repair buffers on the top's long wires
(`runs/closure.rst`, `runs/top_noise_cures.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (on a clean clone of `cd1a970`, 31 passed in 24 minutes on 14 threads; the aim is 30) |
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
  `signoff/pending`). `make check-line-handoff` measures it at the
  line-store port of the partition below: 10 cycles against 10, also for
  the row-0 end runs of 128-wide last CUs that its `handoff` case adds
  (design review case 48).
* The line-store banks lie turned by 90 degrees, which a FinFET SRAM of this
  kit could not be (design review case 34). The memory views in use have no
  layout, so sign-off passes them.
* The top's M4 near the banks' pin edges was routed against a copy of the
  bank view with 0.3 um of M4 cleared. Against the kit's own view, whose
  M4 obstruction covers the whole bank, `make check-bank-m4` finds 4,817
  shapes over the obstruction off their own pins (on 2,102 nets; 325 of
  the shapes lie across the view's VDD or VSS pins, up to 0.216 um deep)
  and 366 at 0.024 um from it, under its 0.072 um spacing; the ECO top has
  4,833 and 387, on the final layouts of the `ad177e4` run (design review
  case 35, `signoff/pending`). The mend is the band floorplan with upright
  banks.
* The placed design has 302,334 cells against the plan's 260,000. Taking
  the repair's noise cures off the top's nets into and over hardened blocks
  removed 15,197 (`runs/top_noise_cures.rst`); the crosstalk noise that
  they address is judged by no limit, no sign-off check and no project
  check. The rest of the excess (the top's 15,460 other repair buffers and
  the partition's repair, hold and port buffers) was not studied further.
* The partition-edge stage mends the top's routing after the clock trim,
  with obstructions 20 nm longer than the partitions' outer supply shapes;
  the deeper fixes (obstructions from the floorplan on, or cut arrays
  inside the partition) were not tried (`runs/partition_edge.rst`).
* Sign-off's mutant draws leave eight survivors within the bars: at the
  partition 2 of 30 and 1 of 20 in control logic, at the top 1 of 30 and 4
  of 20. Three earlier survivors are caught by the testbench checks of
  `b069fbc`; the plan's "Not covered" list and `runs/testbench_survivors.rst`
  give, for each one left, why it changes no port output that the
  interface defines.
