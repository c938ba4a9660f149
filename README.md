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

**Status: not signed off.** A clean checkout of commit `22baa4d` ran
`make signoff` (`runs/release.rst`). The partition, the top and the ECO
partition end `SIGNOFF OPEN`, with 27, 27 and 28 checks passed. Their only
open item is the line-handoff goal, which sign-off's bench cannot measure,
since the interval ends inside the top (a `tool:` row; `make
check-line-handoff` stands in and measures 10 cycles against 10), and at the
top the `levels` check that follows from it. The ECO top ended `SIGNOFF
FAIL` with 27 passed: its clock stage left three end-of-line markers on M2
at one place, which `routing` failed. Commit `466d254` makes the ECO stages
mend such markers as the frozen stages do; the ECO top rebuilt with it from
the run's frozen databases is described under "What is open". Every project
check of the frozen levels passed, and of the ECO levels all but the flat
timing of `make check-eco-targets` (func SS -0.7 ps on one core input, listed
in `signoff/pending`). `make handoff` wrote the views of all four databases.
No level gives `SIGNOFF PASS`, so `signoff run --release` was not run. This
run follows the release run of `ad177e4`: the line-store banks now stand
upright at the ends of the band, read through the kit's own view, and the
top's placement keeps none of the placer's own buffers
(`runs/upright_banks.rst`).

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
`22baa4d` (`runs/release.rst`; sign-off figures also in
`runs/signoff.csv`). Slack is at the slow corner (SS) for setup and the worst corner
for hold, with 5% derates and 10% on the typical-only SRAM views, so every
figure that touches an SRAM is an estimate.

| Item | Target | Frozen design | After the kit-update ECO | Status |
|---|---|---|---|---|
| core_clk setup and hold | 1.40 GHz (714 ps) | partition +11.8 ps / +8.0 ps; top +40.1 ps / +5.7 ps (sign-off) | partition +7.4 ps / +9.0 ps; top +11.0 ps / +8.2 ps (sign-off) | met |
| noc_clk setup and hold | 1.00 GHz | met in sign-off (top) | met in sign-off (top) | met |
| Scan shift | 100 MHz, every chain | shift mode met at both levels (top +206 ps); 8 partition and 36 top chains shift (`make check-scan`) | shift met (top +189 ps); every chain shifts | met |
| Flat timing of both levels | no negative slack | func SS +5.8 ps, FF hold +5.6 ps, shift met | func SS -0.7 ps on one core input, FF hold +8.3 ps, shift met | met frozen; ECO missed, listed (`eco_targets`) |
| core_clk insertion | at most 650 ps, core-port registers at 620 to 650 ps | 644.3 ps; registers 626.3 to 644.2 ps | 647.2 ps; registers 625.4 to 646.3 ps | met |
| Core-port and NoC port delays | 290 ps and 500 ps | in the constraints, met in sign-off | same | met |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.580% (worst rail); top 1.94% (VDD) and 1.39% (VSS) | partition 0.580%; top 1.95% (VDD) and 1.39% (VSS) | met |
| SLVT share | at most 32% of cells per level | 13.60% and 27.95% | 13.19% and 26.31% | met |
| Partition utilization | 63%, check band 61% to 71% | 66.7% | 67.1% | met |
| Outline | aspect 1.9 to 2.1, channels at most 12 um | 1.95, 11.664 um | unchanged (`make check-eco-frozen`, sign-off `frozen`) | met |
| Candidate throughput | one list per lane every 4 cycles | 3.905 cycles per list | RTL unchanged | met |
| Request to candidate set | at most 12 cycles | 12 cycles | RTL unchanged | met |
| Line handoff | at most 10 cycles | 10 cycles at `u_part{k+1}/ls_data` (`make check-line-handoff`); sign-off's bench prints no figure | RTL unchanged | met by the project's check, open in sign-off (`tool:`) |
| Router markers, DRC, LVS | none | 0 router markers; `drc`, `lvs` and `routing` pass at both levels; no top M5 wire end under 0.040 um from a partition supply shape (`make probe-edge-eol`); no top M4 shape over the kit's bank view or closer than its spacing (`make check-bank-m4`) | partition as frozen; ECO top `routing` failed on 3 M2 end-of-line markers at one place, `drc` and `lvs` passed | met frozen; ECO top missed in the run |
| Testbench, coverage | every run, 90% of lines and branches | every run passes; 99.8% / 99.6% and 99.7% / 99.2% | same in the ECO runs | met |
| Mutants | per the limits | partition 93.3% (control 95%), top 96.7% (control 80%) | same at both ECO levels | met |
| Equivalence | last netlist equal to the RTL | proved at both levels (sign-off `equiv`) | proved at both ECO levels | met |
| Reset | no control output unknown after reset | every control output known (`make check-reset-x`) | same | met |
| Banned cells | none after the update | n/a | 0 of 60,456 and 0 of 53,873 (`make check-eco-banned`) | met |
| SRAMs, outline, pins, grid | unchanged by the ECO | n/a | unchanged (`make check-eco-frozen`; sign-off `frozen`) | met |

| Level | Synthesized cells | Placed cells, fill left out | Flip-flops |
|---|---|---|---|
| `kitwe_part` | 50,770 | 60,939 | 13,558 |
| `kitwe_mvx` (own logic) | 32,303 | 56,299 | 7,118 |
| As placed, four partitions and the top | 235,383 | 300,055 | |

`LANES` is 1 (`runs/lanes_choice.rst`). Placed counts are those of the
final stage (`make cell-breakdown` on the run's build). The design is
above the plan's 260,000: the partition's own repair, hold, port and clock
cells, and 14,522 repair buffers on the top's long wires
(`runs/closure.rst`, `runs/top_noise_cures.rst`, `runs/upright_banks.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as CI runs them (on a clean clone of `8d84c5c`, 31 passed in 23 minutes on 14 threads; the aim is 30) |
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
* The ECO top of the release run failed sign-off's `routing` check on
  three M2 end-of-line markers at one place, which its clock stage left.
  After the run, `466d254` has both ECO stages mend the router's last
  markers by moving the cells beside them, as the frozen stages do, and stop
  on any left. Rebuilt with it from the run's frozen databases, the ECO
  top has no router marker, and a whole sign-off run of it alone passes
  `routing` and 27 other checks; it fails only `levels` and `record`,
  because its folder held no run of the partition and its power leaves
  the partitions out (`runs/release.rst`). The ECO levels are not signed
  off in one clean run with this mend.
* Flat timing of the ECO databases misses setup at SS on one core input by
  0.7 ps (1.0 ps on the ECO top rebuilt with `466d254`), while the frozen
  databases meet it with +5.8 ps (`eco_targets` in `signoff/pending`). The
  partition's own buffer of that input stands 42 um from its pin, so the
  top's port buffer drives 9 fF with a slow edge; placing those buffers at
  their pins was not tried.
* The placed design has 300,055 cells against the plan's 260,000. Taking
  the repair's noise cures off the top's nets into and over hardened blocks
  removed 15,197 (`runs/top_noise_cures.rst`); the crosstalk noise that
  they address is judged by no limit, no sign-off check and no project
  check. Keeping none of the placer's own buffers took 6,400 cells off the
  top's global route on the flat banks; with the upright banks the design
  as placed holds 2,279 fewer cells than before (`runs/upright_banks.rst`).
  The rest of the excess (the top's 14,522 other repair buffers and the
  partition's repair, hold and port buffers) was not studied further.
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
