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

Nothing is signed off at this commit. `make signoff` from a clean checkout
of commit f62991e (run `make-signoff-1`, 4 h 28 min, layouts
`route-slice-15`, `route-sched-12`, `route-top-15`) gave:

| level | verdict | open |
|---|---|---|
| xbar_sched | SIGNOFF PASS (`signoff-sched-5`) | |
| xbar_slice | SIGNOFF OPEN (`signoff-slice-7`) | mutants, 24 of 30 by the top's bench (listed) |
| xbar_top | SIGNOFF FAIL (`signoff-top-4`) | DRC (V7.M7.EN.1, mended since), IR (`tool:` row), levels |

Its own checks all passed: the top's drop with the partitions' current
spread over their pins (0.892% and 0.893% against 1.2%), the IR sum (at
most 1.53% a rail), flat timing in both modes at both corners, the flat
clock report and the scan flush of every chain
([record](runs/signoff.rst)).

The top's DRC failure was at the ends of its M7 supply stripes, where the
V7 cuts of the outermost M8 straps had no M7 end enclosure. The stripes now
run to the die's edge, and the mended top (`route-top-16`, this commit's
top) passes sign-off's DRC, LVS, layout, timing and logic checks by a run
of single checks (`top-fix-1`): setup +7.3 ps at SS and hold +13.3 ps at FF
in both modes. The partitions' layouts are unchanged. No whole run has seen
the mended top.

The link-reset bound in the interface note now counts the R_RDY request of
every frame that another input discards for the port during its link
reset, queued frames included, after a review of the changed text against
the requirements ([review](doc/design_review.rst), L1 to L8). The
testbench run `link_reset` passes and is one of the sign-off runs at every
level (`top-bench-lr-1`: 16 of 16 bench items).

The 1.11 GHz revision (clk_core at 900.9 ps) has been made by timing ECO
on each level's frozen layout, and meets setup and hold in sign-off's
timing checks: slice +14.3 / +8.5 ps, scheduler +15.7 / +10.3 ps, top
+2.6 / +7.3 ps, with 0.25%, 0.08% and 1.87% of cells changed and every
round proved equal to the RTL ([record](runs/eco.rst)). The top's
revision was made before its grid was mended and must be made again. No
revision has a whole sign-off run. `make handoff` collects the hand-off
views of both revisions, and `doc/integration.rst` holds the integration
notes and the partition budgets ([record](runs/handoff.rst)).

CI from a clean clone passed in 57 min at commit f62991e (3,394 s).

Open, each listed in `signoff/pending`: a whole run of every level on this
commit's layouts, and then the top's `levels`; the slice's mutant figure;
the top's drop by sign-off's own check, which loads each partition's
current onto the middle of its pin shapes (a `tool:` row, with
`scripts/top_ir.py` standing in); two ports in link reset together; and
the 1.11 GHz revision's whole runs, flat timing and the top's hold margin.
The RTL is frozen at commit 243e434 with the two changes named in
`doc/spec.rst` (RTL freeze).

Figures come from `make-signoff-1` (commit f62991e) unless a row names
another run. The partitions' layouts are the same at this commit, and the
top's rows name the run on the mended top where one was made.

| target | goal | measured | run |
|---|---|---|---|
| outline | rectangle of about 1.5:1; top 224,000 to 250,000 um2, slice at most 41,000, scheduler at most 5,300 | top 600.264 x 401.49 um, 1.495:1, 241,000 um2; slice 218.538 x 185.76 um (40,596 um2); scheduler 55.08 x 94.77 um (5,220 um2) | floorplan check, `route-top-15` |
| plain channels | at most 12 um | west 10.8 um, south and north 9.99 um, middle 9.96 um; widest cell-free strip between blocks 1.24 um (placed) | floorplan check, `route-top-15` |
| starting utilization | slice 62%, scheduler 60% (within one point) | slice 61.3% (placed 69.9%, routed 74.6%), scheduler 60.1% (67.6%, 69.8%); top 4.3% (no target) | floorplan check, `route-slice-15`, `route-sched-12` |
| cells placed (plan 330,000) | nearest by NUM_VC | 342,900: 4 x 71,108 in the slices, 27,367 in the scheduler, 31,145 at the top (306,880 at synthesis, NUM_VC 2) | floorplan check, [sizing](runs/sizing.rst) |
| payload rate, lowest output (bench) | at least 51.2 Gb/s | 53.53 Gb/s | `signoff-sched-5`, `signoff-slice-7` (top's bench, `test=workload`) |
| credit loop (bench) | at most 32 cycles | 32 cycles at all 8 slot phases | bench `test=credit_loop` |
| bench runs passing | every sign-off run | 12 of 12 at the top with `link_reset` (16 of 16 items); 11 of 11 at every level in `make-signoff-1`, before `link_reset` joined | `top-bench-lr-1`, `make-signoff-1` |
| coverage (bench) | at least 90% of lines and branches | scheduler 100% / 100%, slice 99.6% / 99.2%, top 99.7% / 98.8% by the top's bench | `signoff-sched-5`, `signoff-slice-7`, `signoff-top-4` |
| mutants (top's bench) | 85% over all modules, 70% in control logic | top 93.3% (28 of 30) and 95%; scheduler 93.3% (28 of 30) and 75%; slice 80% (24 of 30, listed) and 90% | `signoff-top-4`, `signoff-sched-5`, `signoff-slice-7`, `mut-slice-7` |
| macros | 100 | 25 in each of the 4 slice copies | `route-slice-15` |
| slice setup / hold, routed | at least 0 | sign-off +10.6 ps at SS / +9.0 ps at FF, both modes | `signoff-slice-7` |
| scheduler setup / hold, routed | at least 0 | sign-off +17.7 ps at SS / +10.3 ps at FF, both modes | `signoff-sched-5` |
| top setup / hold, routed | at least 0 | sign-off +7.3 ps at SS / +13.3 ps at FF, both modes (f62991e's top: +11.0 / +4.8) | `top-fix-1` (`signoff-top-4`) |
| flat timing, routed | at least 0 | func +8.6 ps setup at SS, +9.0 ps hold at FF; shift +9.0 ps hold at FF (f62991e's top: func +1.4 ps setup at SS) | `flat-7` on `route-top-16`, `flat-6`, [record](runs/signoff.rst) |
| router violations and DRC | 0, no class beyond a stock block's | 0 router violations at every level; DRC passes at the slice, the scheduler and the mended top (501 of 2,501 windows); f62991e's top failed on V7.M7.EN.1 (350 markers) | `signoff-slice-7`, `signoff-sched-5`, `top-fix-1`, `signoff-top-4` |
| static IR drop | top 1.2%, each partition 0.8%, sum 2% a rail | top 0.892% / 0.893% (own check; sign-off's own check reads 10.0% / 10.2%, a `tool:` row); slice 0.64% / 0.64%; scheduler 0.25% / 0.30%; sum at most 1.53% a rail | `top-ir-9`, `signoff-top-4`, `signoff-slice-7`, `signoff-sched-5` |
| power, workload at TT | (estimate, typical-only SRAM models) | scheduler 7.2 mW, slice 187.5 mW, top 778.8 mW with every partition | `signoff-sched-5`, `signoff-slice-7`, `signoff-top-4` |
| SLVT share | at most 25% | 0% at every level | floorplan check |
| scan chains | at most 2,000 flops | slice 10 (1,334 flops at most), scheduler 4 (951), top 5 (1,246); every chain flushed on the routed netlists | `make-signoff-1`, and on `route-top-16` |
| 1.11 GHz revision, setup / hold | at least 0 at 900.9 ps | slice +14.3 / +8.5 ps, scheduler +15.7 / +10.3 ps, top +2.6 / +7.3 ps (made from f62991e's top) | `eco-slice-signoff-6`, `eco-sched-signoff-8`, `eco-top-signoff-6` |
| 1.11 GHz revision, cells changed / SLVT | at most 3% / 25% | slice 0.25% / 0.18%, scheduler 0.08% / 0.05%, top 1.87% / 0.04% | `eco-slice-6`, `eco-sched-6`, `eco-top-3` |
| equivalence | proved | final netlist of every level proved equal to its RTL; sign-off's equiv and rtl pass at every level | CI, `make-signoff-1`, `top-fix-1` |

What is open is listed in `signoff/pending`, with figures, and in the
closing sections of `runs/outline.rst`, `runs/closure.rst` and `runs/signoff.rst`.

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
takes about 4.5 hours. Its closing summary (also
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
