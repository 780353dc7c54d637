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

The routed top (run `route-top-18`), drawn from its DEF without the supply
layers by `scripts/floorplan_picture.py`: the four slices in the quadrants
with their MAC edges on the die edge, the scheduler at the centre of the
column and the column logic spread around it. Pictures of the routed slice
and scheduler are in `runs/pictures/`.

## Status

Nothing is signed off at this commit, and release 1.0 is not declared.
Two revisions of one layout are built: the frozen design at 934.5 ps
(1.07 GHz) and the 1.11 GHz revision at 900.9 ps, made from it by timing
ECO on each level's routed database. The RTL is frozen at commit 243e434
with the three changes named in `doc/spec.rst` (RTL freeze).

The frozen figures come from run `make-signoff-3`, `REVISIONS=frozen make
signoff` from a clean checkout of commit 57e0c7b, in which the top was laid
out again as `route-top-18` (commit 90e3c5d) and signed off by the whole
run `signoff-top-8` in the same clone at commit c59f2e9, whose top inputs
are those of 90e3c5d ([record](runs/signoff.rst)).

| level | frozen, 934.5 ps | open | 1.11 GHz revision, 900.9 ps |
|---|---|---|---|
| xbar_sched | SIGNOFF PASS (`signoff-sched-7`) | | the frozen layout unchanged (`eco-sched-7`); layout, timing, logic and power checks pass (`eco-sched-signoff-11`) but `frozen` and `goals`, which cannot judge a revision equal to its start (`tool:` row); the whole run `eco-sched-whole-1` had passed 13 checks, LVS among them, and had not ended when this landed |
| xbar_slice | SIGNOFF OPEN (`signoff-slice-9`) | mutants: 24 of 30 by the top's bench (listed) | `eco-slice-7`: layout, timing and logic checks (`eco-slice-signoff-6`, on the same layout), DRC, LVS and IR (`eco-slice-phys-1`) and gate-level simulation (`eco-slice-gatesim-1`) pass; no whole run |
| xbar_top | SIGNOFF OPEN (`signoff-top-8`): 26 checks pass, DRC and mutants among them | IR (`tool:` rows), levels (the slice is open) | `eco-top-11`: layout, timing, logic, LVS and power checks (`eco-top-signoff-11`) and DRC (`eco-top-drc-2`) pass; the whole run `eco-top-whole-1` had passed 26 checks, gate-level simulation among them, and had not ended (DRC and mutants) when this landed |

The project's own checks pass on the frozen layouts: flat timing in both
modes at both corners (func +7.1 ps setup at SS, +9.0 ps hold at FF, run
`flat-8`), the flat clock report, the scan flush of every chain, the SLVT
share, the four-state reset check, the port clock-gate check, the top's
drop with the partitions' current spread over their pins (0.892% and
0.893% against 1.2%, `top-ir-11`) and the IR sum (at most 1.53% a rail).
On the 1.11 GHz revision flat timing (`flat-eco-2`) and the scan flush of
every level (`scan-flush-eco-3`, `scan-flush-eco-4`) pass. The integration
notes (`doc/integration.rst`) give the clock entry, the core's views, the
port slack by group and the hand-off package of both revisions of these
layouts. No ECO script or patch was dropped when the
scheduler's request bits gained their reset: the ECO settings that the
layouts before it took are at commit 44c50f7.

Open, each listed in `signoff/pending`:

- The slice's mutant figure, 24 of 30 (80%) against 85%, and with it the
  top's `levels`. None of the six survivors was seen at the core's pins by
  directed and random runs and a search with monitors inside the slice;
  one of them is proved unreachable on one port and one bounded, and
  sign-off proves none equivalent ([record](runs/mutants.rst)).
- The top's drop by sign-off's own IR check reads about 10% a rail,
  because that check loads each partition's whole current onto the middle
  of its supply pin shapes (`tool:` rows). `scripts/top_ir.py`, which
  spreads the current over the pins, stands in.
- A link reset of an idle input that reaches the port in the cycle before
  or the cycle of the scheduler's first request capture of a frame just
  queued on it makes a grant that finds no cell, so EMPTY_GRANTS reads 1
  after the link reset, against the interface note. The testbench's
  `link_reset_idle` fails on it at 4 of its 24 offsets and runs in CI and
  `make signoff` as a listed miss. It is not fixed, because the RTL is
  frozen and a fix needs every level laid out and signed off again.
- Two ports in link reset together, one sending a frame to the other, end
  that frame with no R_RDY request, which the interface's bound does not
  cover.
- The 1.11 GHz revision has no finished whole sign-off run at any level.
  The top's and the scheduler's whole runs (`eco-top-whole-1`,
  `eco-sched-whole-1`) were still running when this landed, and the
  scheduler's revision cannot pass `frozen` and `goals` (`tool:` rows).
  The top's drop on the revision and the IR sum were not measured
  ([record](runs/eco.rst)).

The four-state reset check passes on the RTL, on Yosys's generic netlist
of it and on the frozen layouts' final netlists, in three reset orders,
each with traffic after every reset, and its four bad cases fail
([record](runs/xcheck.rst)). On the laid-out netlists `scan_out` is not
judged, because the chains end on data registers without reset.
The scheduler's mutant figure, 27 of 30, counts one survivor (24) whose
condition needs an R_RDY that the partner does not owe; a bounded proof
under legal R_RDYs did not finish.

CI from a clean clone passed in 66 min at commit c59f2e9 (3,947 s). Its
own checks have since gained the four-state check on the laid-out
netlists and the listed testbench misses, about 10 minutes on their 2
threads.

Figures come from `make-signoff-3` and `signoff-top-8` and, for the
1.11 GHz revision, from the ECO runs named in each row. Figures that rest
on the SRAM macros' typical-only models are estimates.

| target | goal | frozen, 934.5 ps | 1.11 GHz revision, 900.9 ps | runs |
|---|---|---|---|---|
| outline | rectangle of about 1.5:1; top 224,000 to 250,000 um2, slice at most 41,000, scheduler at most 5,300 | top 600.264 x 401.49 um, 1.495:1, 241,000 um2; slice 218.538 x 185.76 um (40,596 um2); scheduler 55.08 x 94.77 um (5,220 um2) | the same | floorplan check, `route-top-18` |
| plain channels | at most 12 um | west 10.8 um, south and north 9.99 um, middle 9.96 um; widest cell-free strip between blocks 1.24 um (placed) | the same | floorplan check, `route-top-15` (same floorplan) |
| starting utilization | slice 62%, scheduler 60% (within one point) | slice 61.3% (placed 69.9%, routed 74.6%), scheduler 60.1% (routed 69.5%); top 4.3% (no target) | the same | floorplan check, `route-slice-15`, `make-signoff-3` |
| cells placed (plan 330,000) | nearest by NUM_VC | 4 x 78,056 in the slices and 28,236 in the scheduler by sign-off's count, taps included (the earlier count without taps gave 342,900 over all levels on route-top-16); the scheduler has 24,474 cells at synthesis, 251 fewer than before the fix | the ECO changes 867 cells at the top (578 of them added), 194 in the slice and none in the scheduler | sign-off's placed cells, [sizing](runs/sizing.rst), `eco-top-11` |
| payload rate, lowest output (bench: every input at the 64GFC line rate, four frames in five of the largest size, every output offered the same load) | at least 51.2 Gb/s | 53.53 Gb/s | RTL shared | `signoff-sched-7`, `signoff-slice-9` (top's bench, `test=workload`) |
| credit loop (bench) | at most 32 cycles | 32 cycles at all 8 slot phases | RTL shared | `signoff-slice-9` |
| bench runs passing | every sign-off run | 11 of 11 at the partitions and 12 of 12 at the top (14 of 14 items at the partitions, 16 of 16 at the top), gate-level runs 24 of 24 at the top | RTL shared | `make-signoff-3`, `signoff-top-8` |
| coverage (bench) | at least 90% of lines and branches | scheduler 98.9% / 99.0%, slice 99.6% / 99.2%, top 99.4% / 98.6% by the top's bench | RTL shared | `make-signoff-3`, `signoff-top-8` |
| mutants (top's bench) | 85% over all modules, 70% in control logic | top 93.3% (28 of 30) and 95% (19 of 20); scheduler 90% (27 of 30) and 75%; slice 80% (24 of 30, listed) and 90% | RTL shared | `make-signoff-3`, `signoff-top-8`, [record](runs/mutants.rst) |
| macros | 100 | 25 in each of the 4 slice copies | the same | `route-slice-15` |
| slice setup / hold, routed | at least 0 | sign-off +10.6 ps at SS / +9.0 ps at FF, both modes | +14.3 / +8.5 ps | `signoff-slice-9`, `eco-slice-signoff-6` |
| scheduler setup / hold, routed | at least 0 | sign-off +25.6 ps at SS / +8.8 ps at FF, both modes | +15.5 / +8.8 ps | `signoff-sched-7`, `eco-sched-signoff-11` |
| top setup / hold, routed | at least 0 | sign-off +5.3 ps at SS / +9.6 ps at FF, both modes | +5.2 / +9.6 ps | `signoff-top-8`, `eco-top-signoff-11` |
| flat timing, routed | at least 0 | func +7.1 ps setup at SS, +9.0 ps hold at FF; shift +9.0 ps hold at FF | func +7.7 ps setup at SS, +8.5 ps hold at FF; shift +8.5 ps hold at FF | `make-signoff-3`, `flat-eco-2` |
| router violations and DRC | 0, no class beyond a stock block's | 0 router violations and DRC passes at every level | DRC and LVS pass at the top and the slice, LVS at the scheduler | `make-signoff-3`, `signoff-top-8`, `eco-top-drc-2`, `eco-top-signoff-11`, `eco-slice-phys-1` |
| static IR drop | top 1.2%, each partition 0.8%, sum 2% a rail | top 0.892% / 0.893% (own check; sign-off's own check reads 10.02% / 10.23%, a `tool:` row); sum at most 1.53% a rail; slice 0.64% / 0.64%; scheduler 0.30% / 0.31% | slice 0.659% / 0.651%; the top's and the sum not measured | `make-signoff-3`, `signoff-top-8`, `top-ir-11`, `eco-slice-phys-1` |
| power, workload at TT | (estimate, typical-only SRAM models) | scheduler 7.2 mW, slice 187.5 mW, top 778.6 mW with every partition (the top's own cells 21.3 mW) | scheduler 7.51 mW; top 22.0 mW for its own cells (partitions not counted) | `make-signoff-3`, `signoff-top-8`, `eco-sched-signoff-11`, `eco-top-signoff-11` |
| SLVT share | at most 25% | 0% at every level | slice 0.18%, scheduler 0%, top 0.23% | `make-signoff-3`, `eco-slice-7`, `eco-sched-7`, `eco-top-11` |
| cells changed by the ECO | at most 3% | | slice 0.25%, scheduler 0%, top 2.68% | `eco-slice-7`, `eco-sched-7`, `eco-top-11` |
| scan chains | at most 2,000 flops | slice 10 (1,334 flops at most), scheduler 4 (951), top 5 (1,246); every chain flushed on the routed netlists | every chain of every level flushed | `make-signoff-3`, `scan-flush-eco-3`, `scan-flush-eco-4` |
| equivalence | proved | final netlist of every level proved equal to its RTL (`eq-3`); sign-off's equiv and rtl pass at every level | every ECO round proved equal to the RTL; sign-off's equiv and rtl pass at every level where run | `eq-3`, `make-signoff-3`, ECO runs |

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
(`link_reset_idle`), and fails if one of them passes. Another runs the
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
