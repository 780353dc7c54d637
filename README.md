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

The routed top (run `route-top-16`), drawn from its DEF without the supply
layers by `scripts/floorplan_picture.py`: the four slices in the quadrants
with their MAC edges on the die edge, the scheduler at the centre of the
column and the column logic spread around it. Pictures of the routed slice
and scheduler are in `runs/pictures/`.

## Status

Nothing is signed off at this commit, and release 1.0 is not declared.
Two revisions of one layout are built: the frozen design at 934.5 ps
(1.07 GHz) and the 1.11 GHz revision at 900.9 ps, made from it by timing
ECO on each level's routed database.

`REVISIONS=frozen make signoff` from a clean checkout of commit 5d09f07
(run `make-signoff-2`, 5 h 2 min, layouts `route-slice-15`,
`route-sched-12`, `route-top-16`) gave:

| level | frozen, 934.5 ps | open | 1.11 GHz revision, 900.9 ps |
|---|---|---|---|
| xbar_sched | SIGNOFF PASS (`signoff-sched-6`) | | layout, timing, logic and power checks pass (`eco-sched-signoff-8`, `-10`); no whole run |
| xbar_slice | SIGNOFF OPEN (`signoff-slice-8`) | mutants: 24 of 30 by the top's bench (listed) | layout, timing and logic checks pass (`eco-slice-signoff-6`); no whole run |
| xbar_top | SIGNOFF OPEN (`signoff-top-5`) | IR (`tool:` rows), levels (the slice is open) | layout, timing, logic, LVS, DRC and power checks pass (`eco-top-signoff-7`, `-8`); no whole run |

Its own checks all passed: the top's drop with the partitions' current
spread over their pins (0.892% and 0.893% against 1.2%), the IR sum (at
most 1.53% a rail), flat timing in both modes at both corners, the flat
clock report, the scan flush of every chain and the SLVT share
([record](runs/signoff.rst)). The slice and the scheduler ran side by
side and the top alone after them, as `scripts/signoff.sh` plans.

The slice's mutant figure is 24 of 30 (80%) against 85%. The six
survivors were tried by directed and random runs at the core's pins and
by a search with monitors inside the slice, and two of them by proofs on
one port of a slice: the condition of one (a short frame taking a later
frame's route answer) is proved unreachable, that of the other (a pending
link write meeting a chain return on port 3) is bounded at 40 cycles after
an initialization, and the other four rest on reasoning
([record](runs/mutants.rst)). Sign-off proves none of
them equivalent, so they count as survivors. The command counted 25 of 30
in `make-signoff-2`, because one survivor's run exceeded its processor
time while the machine was out of memory; run alone, it passes every run
([record](runs/signoff.rst)).

The top's drop by sign-off's own IR check reads about 10% on each rail,
because that check loads each partition's whole current onto the middle of
its supply pin shapes. The `tool:` rows in `signoff/pending` stand for it,
and `scripts/top_ir.py`, which spreads the current over the pins, stands
in.

The 1.11 GHz revision was made again on the mended top (`eco-top-7`,
2.25% of the top's cells changed). Every level meets setup and hold at
900.9 ps in sign-off's timing checks, and flat timing of the revision
passes in both modes (`flat-eco-1`). Its whole sign-off runs (bench,
coverage, mutants, gate-level simulation, IR and levels among them) are
not yet run ([record](runs/eco.rst)). `make handoff` collects the hand-off
views of both revisions, and `doc/integration.rst` holds the integration
notes and the partition budgets ([record](runs/handoff.rst)).

CI from a clean clone passed in 58 min at commit dc12539 (3,509 s).

Open, each listed in `signoff/pending`: the slice's mutant figure and with
it the top's `levels`; the top's IR by sign-off's own check (`tool:`);
two ports in link reset together; and the 1.11 GHz revision's whole runs.
The RTL is frozen at commit 243e434 with the two changes named in
`doc/spec.rst` (RTL freeze).

Figures come from `make-signoff-2` (commit 5d09f07) and, for the 1.11 GHz
revision, from the ECO runs named in each row. Figures that rest on the
SRAM macros' typical-only models are estimates.

| target | goal | frozen, 934.5 ps | 1.11 GHz revision, 900.9 ps | runs |
|---|---|---|---|---|
| outline | rectangle of about 1.5:1; top 224,000 to 250,000 um2, slice at most 41,000, scheduler at most 5,300 | top 600.264 x 401.49 um, 1.495:1, 241,000 um2; slice 218.538 x 185.76 um (40,596 um2); scheduler 55.08 x 94.77 um (5,220 um2) | the same | floorplan check, `route-top-16` |
| plain channels | at most 12 um | west 10.8 um, south and north 9.99 um, middle 9.96 um; widest cell-free strip between blocks 1.24 um (placed) | the same | floorplan check, `route-top-15` (same floorplan) |
| starting utilization | slice 62%, scheduler 60% (within one point) | slice 61.3% (placed 69.9%, routed 74.6%), scheduler 60.1% (67.6%, 69.8%); top 4.3% (no target) | the same | floorplan check, `route-slice-15`, `route-sched-12` |
| cells placed (plan 330,000) | nearest by NUM_VC | 342,900: 4 x 71,108 in the slices, 27,367 in the scheduler, 31,145 at the top (306,880 at synthesis, NUM_VC 2) | the ECO changes 754 cells at the top (494 of them added), 194 in the slice and 22 in the scheduler | floorplan check, [sizing](runs/sizing.rst), `eco-top-7` |
| payload rate, lowest output (bench: every input at the 64GFC line rate, four frames in five of the largest size, every output offered the same load) | at least 51.2 Gb/s | 53.53 Gb/s | RTL shared | `signoff-sched-6`, `signoff-slice-8` (top's bench, `test=workload`) |
| credit loop (bench) | at most 32 cycles | 32 cycles at all 8 slot phases | RTL shared | `signoff-slice-8` |
| bench runs passing | every sign-off run | 11 of 11 at every level (14 of 14 items at the partitions, 16 of 16 at the top) | RTL shared | `make-signoff-2` |
| coverage (bench) | at least 90% of lines and branches | scheduler 100% / 100%, slice 99.6% / 99.2%, top 99.7% / 98.8% by the top's bench | RTL shared | `make-signoff-2` |
| mutants (top's bench) | 85% over all modules, 70% in control logic | top 93.3% (28 of 30) and 95%; scheduler 93.3% (28 of 30) and 75%; slice 80% (24 of 30, listed; the command counted 25 after a time-out under memory pressure) and 90% | RTL shared | `make-signoff-2`, [record](runs/signoff.rst) |
| macros | 100 | 25 in each of the 4 slice copies | the same | `route-slice-15` |
| slice setup / hold, routed | at least 0 | sign-off +10.6 ps at SS / +9.0 ps at FF, both modes | +14.3 / +8.5 ps | `signoff-slice-8`, `eco-slice-signoff-6` |
| scheduler setup / hold, routed | at least 0 | sign-off +17.7 ps at SS / +10.3 ps at FF, both modes | +15.7 / +10.3 ps | `signoff-sched-6`, `eco-sched-signoff-8` |
| top setup / hold, routed | at least 0 | sign-off +7.3 ps at SS / +13.3 ps at FF, both modes | +6.7 / +13.3 ps | `signoff-top-5`, `eco-top-signoff-7` |
| flat timing, routed | at least 0 | func +8.6 ps setup at SS, +9.0 ps hold at FF; shift +9.0 ps hold at FF | func +8.4 ps setup at SS, +8.5 ps hold at FF; shift +8.5 ps hold at FF | `make-signoff-2`, `flat-eco-1` |
| router violations and DRC | 0, no class beyond a stock block's | 0 router violations at every level; DRC passes at every level (501 windows at the top) | DRC and LVS pass at the top (501 windows); not run at the partitions | `make-signoff-2`, `eco-top-signoff-8` |
| static IR drop | top 1.2%, each partition 0.8%, sum 2% a rail | top 0.892% / 0.893% (own check; sign-off's own check reads 10.02% / 10.23%, a `tool:` row); slice 0.64% / 0.64%; scheduler 0.25% / 0.30%; sum at most 1.53% a rail | not run | `make-signoff-2` |
| power, workload at TT | (estimate, typical-only SRAM models) | scheduler 7.2 mW, slice 187.5 mW, top 778.8 mW with every partition | scheduler 7.50 mW; top 22.3 mW for its own cells (partitions not counted) | `make-signoff-2`, `eco-sched-signoff-10`, `eco-top-signoff-8` |
| SLVT share | at most 25% | 0% at every level | slice 0.18%, scheduler 0.05%, top 0.17% | `make-signoff-2`, `eco-slice-6`, `eco-sched-6`, `eco-top-7` |
| cells changed by the ECO | at most 3% | | slice 0.25%, scheduler 0.08%, top 2.25% | `eco-slice-6`, `eco-sched-6`, `eco-top-7` |
| scan chains | at most 2,000 flops | slice 10 (1,334 flops at most), scheduler 4 (951), top 5 (1,246); every chain flushed on the routed netlists | every chain flushed at every level | `make-signoff-2`, `scan-flush-eco-2` on `eco-top-7`, [ECO record](runs/eco.rst) |
| equivalence | proved | final netlist of every level proved equal to its RTL; sign-off's equiv and rtl pass at every level | every ECO round proved equal to the RTL; sign-off's equiv and rtl pass at every level | CI, `make-signoff-2`, ECO runs |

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
placed and routed layouts, their bad inputs, the track plan and the scan flush. The
threads of each step are planned at the head of `scripts/ci.sh` so that
the 15 cores are never oversubscribed, and the closing summary (also in
`build/ci/summary.txt`) gives the seconds of every step and lane.

`make signoff` (outside CI) builds the slice and the scheduler to GDS and
runs the sign-off command on each, the two levels side by side, then does
the same for the top alone, and then runs the IR sum, flat timing, the
flat clock report, the scan flush and the SLVT share. It then builds the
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
script in `tools/` runs the testbench runs that fail and are listed, and
fails if one of them passes; none is listed now. Another runs the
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
