# Jararaca-XBAR

Jararaca-XBAR is the switch core of one Fibre Channel port group in ASAP7:
16 ports (12 front-panel 64GFC MACs and 4 fabric links), CRC check and
routing on the destination ID, a 16 KB cell buffer per input port in four
SRAM banks, virtual output queues per output and virtual channel, a
packet-mode iSLIP scheduler over 16x16 and a 72-bit crossbar, one cell per
output every 8 cycles at 1.07 GHz. Four identical port slices and the
scheduler are hardened partitions under the top, with 100 SRAM macros in
the slices.

![routed top](runs/pictures/xbar_top_routed.png)

The routed top (run `route-top-19`), drawn from its DEF without the supply
layers by `scripts/floorplan_picture.py`: the four slices in the quadrants
with their MAC edges on the die edge, the scheduler at the centre of the
column and the column logic spread around it. Pictures of the routed slice
and scheduler are in `runs/pictures/`.

## Status

At this commit the scheduler's frozen layout is signed off (SIGNOFF
PASS). The slice's and the top's whole runs end SIGNOFF OPEN on listed
items alone: the slice on its mutant figure, the top on `levels`, which
the slice's open verdict keeps open. Every level of the 1.11 GHz revision
has a whole run that ends SIGNOFF OPEN on listed items alone: the
scheduler on two `tool:` rows, the slice on its mutant figure, the top on
its IR `tool:` rows and `levels`. No level of the revision is signed off,
and release 1.0 is not declared.

Two revisions of one layout are built: the frozen design at 934.5 ps
(1.07 GHz) and the 1.11 GHz revision at 900.9 ps, made from it by timing
ECO on each level's routed database. The RTL is frozen at commit 243e434
with the four changes named in `doc/spec.rst` (RTL freeze). The fourth,
in the scheduler alone, ends the empty grant after the link reset of an
idle input: the request capture takes no request of an input in link
reset, and the port reads idle only once the grants of earlier captures
have issued.

The scheduler was laid out again with that change (`fix-sched-2`), and the
top again on its new views (`route-top-19`). The slice's RTL and inputs are
unchanged, and its layout equals `route-slice-15` byte for byte. The ECO
revisions were made again from these layouts by the unchanged ECO scripts
(`eco-sched-8`, `eco-slice-8`, `eco-top-12`); no ECO script or patch was
dropped, and the ECO settings that the layouts before the change took are
at commit 44c50f7. Every figure below comes from the layouts built in a
clean clone of commit a9961d9 (the release clone), whose RTL, constraints
and flow scripts equal this commit's, unless a row names another run. The
runs named `signoff-slice-11`, `signoff-top-10`, `eco-sched-whole-2`,
`top-power-1`, `top-ir-12` and the `-phys-` and `-power-` runs ran in
that clone at commit 3c4541b, `eco-slice-whole-2`, `eco-top-whole-2`,
`top-ir-eco-1` and `handoff-10` at commit 1fa2130, which changed only documents, records,
pending rows and the handoff script, and `handoff-8` with this commit's
handoff script ([record](runs/signoff.rst)).

| level | frozen, 934.5 ps | open | 1.11 GHz revision, 900.9 ps |
|---|---|---|---|
| xbar_sched | `fix-sched-2`: SIGNOFF PASS (`signoff-sched-8`, 26 checks), with the lock compared apart because the release clone finds none | none | `eco-sched-8`, the frozen layout unchanged: SIGNOFF OPEN on `frozen` and `goals` alone, which cannot judge a revision equal to its start (`tool:` rows), 25 checks passed (`eco-sched-whole-2`) |
| xbar_slice | `route-slice-15` unchanged: SIGNOFF OPEN on its listed mutant figure alone (`signoff-slice-11`, 26 checks passed: bench 14 of 14, LVS, DRC, IR, power, gate-level simulation, coverage and slack among them) | mutants: 24 of 30 by the top's bench (listed) | `eco-slice-8`, equal to `eco-slice-7`: SIGNOFF OPEN on its listed mutant figure alone, the frozen slice's (`eco-slice-whole-2`, 27 checks passed: frozen, bench 14 of 14, LVS, DRC, IR, power, gate-level simulation, coverage and slack +14.3 / +8.5 ps among them) |
| xbar_top | `route-top-19`: SIGNOFF OPEN on `levels` alone (`signoff-top-10`, 27 checks passed: DRC, LVS, slack +18.2 / +7.6 ps in both modes, bench 16 of 16, gate-level simulation, coverage and mutants 28 of 30 among them); its power and IR count the slices at nothing, because it started before the slice's run ended | levels (the slice's run ends open); IR (`tool:` rows) | `eco-top-12`: SIGNOFF OPEN on its IR `tool:` rows and `levels` alone (`eco-top-whole-2`, 27 checks passed: frozen, DRC, LVS, slack +15.5 / +5.7 ps in both modes, bench 16 of 16, gate-level simulation, coverage, power and mutants 28 of 30 among them) |

The project's own checks on these layouts pass: the top's drop with the
partitions' current spread over their pins and the IR sum (run
`top-ir-12`), flat timing in both
modes (func +15.1 ps setup at SS, +9.0 ps hold at FF, shift +9.0 ps hold
at FF, run `flat-9`), the flat clock report, and in CI (`ci-dry-10`) the
scan flush of every chain, the floorplan and layout rules with their bad
inputs, the port clock-gate check and both unit benches. On the 1.11 GHz
revision flat timing (`flat-eco-3`: func +13.4 ps setup at SS, +8.5 ps
hold at FF) and the scan flush of every level (`scan-flush-eco-5`) pass.
The integration notes (`doc/integration.rst`) give the clock entry, the
core's views and the port slack by group of both revisions of these
layouts.

Open, each listed in `signoff/pending`:

- The slice's mutant figure, 24 of 30 (80%) against 85%, and with it the
  top's `levels`. None of the six survivors was seen at the core's pins by
  directed and random runs and a search with monitors inside the slice;
  one of them is proved unreachable on one port and one bounded, and
  sign-off proves none equivalent ([record](runs/mutants.rst)).
- The top's drop by sign-off's own IR check reads about 10% a rail
  (10.018% / 10.232%, run `top-power-1`), because that check loads each
  partition's whole current onto the middle of its supply pin shapes
  (`tool:` rows). `scripts/top_ir.py`, which spreads the current over the
  pins, stands in (0.892% / 0.893%, run `top-ir-12`), and the IR sum
  passes.
- Two ports in link reset together, one sending a frame to the other, end
  that frame with no R_RDY request, which the interface's bound does not
  cover (design review L3 and I8).
- The 1.11 GHz revision is not signed off at any level. The scheduler's
  whole run (`eco-sched-whole-2`) ends open on `frozen` and `goals` alone,
  which cannot judge a revision equal to its start (`tool:` rows); the
  slice's (`eco-slice-whole-2`) on the mutant figure, the frozen slice's;
  the top's (`eco-top-whole-2`) on `levels`, which these keep open, and on
  sign-off's IR check, 10.203% / 10.42% for the reason above (`tool:`
  rows), where the project's check reads 0.908% / 0.909% and the IR sum
  passes (run `top-ir-eco-1`, [record](runs/eco.rst)).

The four-state reset check passes on the RTL, on Yosys's generic netlist
of it and on the final netlists of these layouts, in three reset orders
each, and its bad cases fail (run `ci-dry-10`, [record](runs/xcheck.rst)).
On the laid-out netlists `scan_out` is not judged, because the chains end
on data registers without reset. The scheduler's
mutant figure counts one survivor (24) whose condition needs an R_RDY that
the partner does not owe; a bounded proof under legal R_RDYs did not
finish.

CI from a clean clone with an empty home folder passed in 89 min at commit
02bd11f (run `ci-dry-10`, [record](runs/ci.rst)), with two whole sign-off
runs beside it.

Figures come from the runs named in each row. Figures that rest on the
SRAM macros' typical-only models are estimates.

| target | goal | frozen, 934.5 ps | 1.11 GHz revision, 900.9 ps | runs |
|---|---|---|---|---|
| outline | rectangle of about 1.5:1; top 224,000 to 250,000 um2, slice at most 41,000, scheduler at most 5,300 | top 600.264 x 401.49 um, 1.495:1, 241,000 um2; slice 218.538 x 185.76 um (40,596 um2); scheduler 55.08 x 94.77 um (5,220 um2) | the same | floorplan check, `route-top-19` |
| plain channels | at most 12 um | west 10.8 um, south and north 9.99 um, middle 9.96 um; widest cell-free strip between blocks 1.24 um (placed) | the same | floorplan check, `route-top-15` (same floorplan) |
| starting utilization | slice 62%, scheduler 60% (within one point) | slice 61.3% (placed 69.9%, routed 74.6%), scheduler 61.0%; top 4.3% (no target) | the same | floorplan check, `route-slice-15`, `fix-sched-2` |
| cells placed (plan 330,000) | nearest by NUM_VC | 4 x 78,056 in the slices and 28,438 in the scheduler, taps included; the scheduler has 25,147 cells at synthesis | the ECO changes 618 cells at the top (502 of them added), 194 in the slice and none in the scheduler | sign-off's placed cells, `eco-top-12`, `eco-slice-8`, `eco-sched-8`, [sizing](runs/sizing.rst) |
| payload rate, lowest output (bench: every input at the 64GFC line rate, four frames in five of the largest size, every output offered the same load) | at least 51.2 Gb/s | 53.53 Gb/s | RTL shared | `ci-dry-10` (top's bench, `test=workload`) |
| credit loop (bench) | at most 32 cycles | 32 cycles at all 8 slot phases | RTL shared | `ci-dry-10` |
| link-reset bound (bench) | at most 300 cycles | an idle input's link reset last seen in progress at most 240 cycles after the write | RTL shared | `lr-idle-2` |
| bench runs passing | every sign-off run | 16 of 16 items at the top, 14 of 14 at the scheduler and the slice; gate-level runs 24 of 24 at the top and 22 of 22 at the scheduler and the slice | the same at every level | `ci-dry-10`, `signoff-top-10`, `signoff-sched-8`, `signoff-slice-11`, `eco-top-whole-2`, `eco-sched-whole-2`, `eco-slice-whole-2` |
| coverage (bench) | at least 90% of lines and branches | top 99.42% / 98.64%, slice 99.56% / 99.16%, scheduler 98.87% / 98.97% | RTL shared; the revisions' whole runs read the same | `signoff-top-10`, `signoff-slice-11`, `signoff-sched-8`, `eco-top-whole-2`, `eco-slice-whole-2`, `eco-sched-whole-2` |
| mutants (top's bench) | 85% over all modules, 70% in control logic | top 93.3% (28 of 30) and 95% (19 of 20); scheduler 90% (27 of 30) and 75% (15 of 20); slice 80% (24 of 30, listed) and 90% (18 of 20) | RTL shared; the revisions' whole runs count the same | `signoff-top-10`, `signoff-sched-8`, `signoff-slice-11`, `eco-top-whole-2`, `eco-sched-whole-2`, `eco-slice-whole-2`, [record](runs/mutants.rst) |
| macros | 100 | 25 in each of the 4 slice copies | the same | `route-slice-15` |
| slice setup / hold, routed | at least 0 | sign-off +10.6 ps at SS / +9.0 ps at FF, both modes | +14.3 / +8.5 ps | `signoff-slice-11`, `eco-slice-signoff-7`, `eco-slice-whole-2` |
| scheduler setup / hold, routed | at least 0 | sign-off +35.6 ps at SS / +9.4 ps at FF, both modes | +25.5 / +9.4 ps | `signoff-sched-8`, `eco-sched-signoff-12` |
| top setup / hold, routed | at least 0 | sign-off +18.2 ps at SS / +7.6 ps at FF, both modes | +15.5 / +5.7 ps | `signoff-top-9`, `eco-top-signoff-12`, `eco-top-whole-2` |
| flat timing, routed | at least 0 | func +15.1 ps setup at SS, +9.0 ps hold at FF; shift +9.0 ps hold at FF | func +13.4 ps setup at SS, +8.5 ps hold at FF; shift +8.5 ps hold at FF | `flat-9`, `flat-eco-3` |
| router violations and DRC | 0, no class beyond a stock block's | 0 router violations at every level (`ci-dry-10`); sign-off's DRC passes at every level, its markers only in rules that stock blocks break too | sign-off's DRC and LVS pass at every level | `ci-dry-10`, `signoff-top-10`, `signoff-slice-11`, `signoff-sched-8`, `eco-top-whole-2`, `eco-slice-whole-2`, `eco-sched-whole-2` |
| static IR drop | top 1.2%, each partition 0.8%, sum 2% a rail | top 0.892% / 0.893% by the project's check (sign-off's own check 10.018% / 10.232%, a `tool:` row), slice 0.643% / 0.636%, scheduler 0.31% / 0.38%, sum at most 1.53% a rail | top 0.908% / 0.909% by the project's check (sign-off's own check 10.203% / 10.42%, a `tool:` row), slice 0.659% / 0.651%, scheduler 0.323% / 0.397%, sum at most 1.57% a rail | `top-ir-12`, `top-power-1`, `signoff-slice-11`, `signoff-sched-8`, `top-ir-eco-1`, `eco-top-whole-2`, `eco-slice-whole-2`, `eco-sched-whole-2` |
| power, workload at TT | (estimate, typical-only SRAM models) | core 778.77 mW with each partition's figure from its whole run: slice 187.52 mW each, scheduler 7.33 mW, the top's own cells 21.4 mW | core 793.61 mW with each partition's figure from its revision's whole run: slice 190.97 mW each, scheduler 7.61 mW, the top's own cells 22.1 mW | `top-power-1`, `signoff-slice-11`, `signoff-sched-8`, `eco-top-whole-2`, `eco-slice-whole-2`, `eco-sched-whole-2` |
| SLVT share | at most 25% | 0% at every level | slice 0.18%, scheduler 0%, top 0.07% | `eco-slice-8`, `eco-sched-8`, `eco-top-12` |
| cells changed by the ECO | at most 3% | | slice 0.25%, scheduler 0%, top 1.89% (sign-off 1.87%) | `eco-slice-8`, `eco-sched-8`, `eco-top-12`, `eco-top-signoff-12` |
| scan chains | at most 2,000 flops | slice 10 (1,334 flops at most), scheduler 4 (959), top 5 (1,246); every chain flushed on the routed netlists | every chain of every level flushed | `ci-dry-10`, `scan-flush-eco-5` |
| equivalence | proved | final netlist of every level proved equal to its RTL, and the bad case refused; sign-off's equiv and rtl pass at every level | sign-off's equiv passes at every level | `ci-dry-10`, `signoff-top-10`, `signoff-slice-11`, `signoff-sched-8`, ECO sign-off runs |

What is open is listed in `signoff/pending`, with figures, and in the
closing sections of `runs/signoff.rst` and `runs/eco.rst`.


## Use

The project's test command, which CI runs through `.ci/run`:

    make ci

The sign-off command's bench and coverage checks on the top, and in a run
of its own its mutant check, need only the RTL, so they start at once and
run beside everything else. Beside them CI builds every level from the RTL
to GDS (`make final-views` for the slice and the scheduler side by side,
then `make final` for the top), proves each final netlist equal to its
RTL, and then runs side by side the sign-off command's early run on each
placed level, its layout and timing checks on each routed level
(placement, macros, grid, routing, parasitics, slack, constrained, sdc),
and the project's own checks: floorplan and layout rules on the floorplan,
placed and routed layouts, their bad inputs, the track plan, the scan flush,
the four-state reset check on the RTL and on a gate netlist of it
([record](runs/xcheck.rst)), the port clock-gate check and the listed
testbench misses. The
threads of each step are planned at the head of `scripts/ci.sh` so that
the 15 cores are never oversubscribed, and the closing summary (also in
`build/ci/summary.txt`) gives the seconds of every step and lane.

`make signoff` (outside CI) builds the slice and the scheduler to GDS and
runs the sign-off command on each, the two levels side by side, then does
the same for the top alone, and then runs the IR sum, flat timing, the
flat clock report, the scan flush, the SLVT share, the four-state reset
check, the port clock-gate check and the listed testbench misses. It then
builds the
1.11 GHz revision of every level by timing ECO and runs the sign-off
command and the project's checks on it in the same order, flat timing with
the revision's own constraints and cells (`REVISION=eco`).
`REVISIONS=frozen make signoff` stops after the frozen revision, which
took 4.5 to 5 hours from a clean checkout (`make-signoff-1`, `make-signoff-2`). Its closing summary (also
in `build/logs/signoff.summary.txt`) gives each level's layout and
sign-off seconds, the peak memory of its sign-off run, its verdict and the
total wall time. `RECORD=1` writes the runs' figures to
`runs/signoff.csv`, and `scripts/top_ir.py` gives the top's drop with the
partitions' current spread over their pins, which the IR sum takes. A
script in `tools/` runs the testbench runs that fail and are listed
(none at present), and fails if one of them passes. Another runs the
project's check of the ports' clock gates (`tb/gate_check.sv`), which
sign-off's bench may not hold because it looks inside the design.

`make handoff` collects, for each revision and level, the GDS, LEF,
Liberty at the slow, typical and fast corners, the final netlist, SPEF per
corner, SDC by mode and the routed database into `build/handoff/`, and
fails, naming what is missing, when a result is not built
(`doc/integration.rst`).

Other targets: `make synth|floorplan|scan|place|views|cts|route|final|final-views LEVEL=...`
for one level; each stage is redone only when the content of its inputs
changes, and saves its database and a DEF under `build/LEVEL/`.

`make eco LEVEL=...` runs the timing ECO for the 1.11 GHz bin (clk_core
at 900.9 ps) on the level's frozen routed database and writes the revision
under `build/LEVEL/eco/`; `eco/README.rst` describes it and `runs/eco.rst`
records the runs on the scheduler and the slice.

## Tools needed

- `signoff`, the installed sign-off command (version 1.6d), which is the
  project's sign-off; only SIGNOFF PASS is signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each one runs.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD,
  Verilator 5.046 and Yosys.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface note, the design review table |
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the SRAM models |
| `tb/`, `model/` | the top testbench and the reference model |
| `tests/` | unit benches (`tests/unit/`), the four-state reset check (`tests/xcheck/`), bad inputs of the project's checks (`tests/cases/`, `tests/scan/`, `tests/flat/`) |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout settings and scripts by level, track plan, floorplan and layout check, scan flush, flat timing, clock report, IR sum, pictures |
| `tools/` | everything that names the tools: make include, synthesis script, hooks |
| `designs/`, `signoff/` | design files and sign-off configurations; `signoff/*.limits.toml` are the specification's limits |
| `runs/` | run table, run records, pictures |
