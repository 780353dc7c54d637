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

The routed top (run `route-top-3`): the four slices in the quadrants with
their MAC edges on the die edge, the scheduler at the centre of the column,
and the crossbar halves above and below it. Pictures of the routed slice
and scheduler are in `runs/pictures/`.

## Status

This is the first full pass. Every level is placed, routed and streamed to
GDS at full size (NUM_VC = 2, 100 macros), and the partitions' views from
their routed layouts feed the top. Nothing is signed off: the top misses
setup by about 100 ps and hold by 4 ps at the slow corner, the slice
misses setup by 1.3 ps on one input, and the whole
sign-off runs of the levels are not yet complete. The RTL is not frozen.
Figures come from the runs in `runs/README.md`, built from commit
19e33a2.

| target | goal | measured | run |
|---|---|---|---|
| payload rate, lowest output (bench) | at least 51.2 Gb/s | 53.51 Gb/s | bench `test=workload`, NUM_VC 2 |
| credit loop (bench) | at most 32 cycles | 32 cycles at all 8 slot phases | bench `test=credit_loop` |
| bench runs passing | 9 of 9 | 9 of 9, 19.5 s in all | `function-1` |
| cells (plan 330,000) | nearest by NUM_VC | 306,880 at NUM_VC 2 (370,495 at 3) at synthesis; about 353,000 placed | `sizing-2`, [record](runs/sizing.rst) |
| placed setup, SS, ideal clocks | about -47 ps or better | slice +34.7, scheduler +41.2, top +76.3 ps | `place-*-4` |
| coverage (bench) | at least 90% of lines and branches | 99.7% of lines, 98.8% of branches | `function-1` |
| mutants (bench) | 85% over all modules, 70% in control logic | 80% (24 of 30, listed miss), 90% in control logic | `function-1` |
| macros | 100 | 25 in each of the 4 slice copies | `route-slice-3` |
| slice setup / hold, routed | at least 0 | +10.6 ps (SS) / +3.5 ps (FF) in the flow's report; sign-off -1.3 ps setup on one input (listed) | `route-slice-3` |
| scheduler setup / hold, routed | at least 0 | +20.8 ps (SS) / +9.8 ps (FF); sign-off slack passes all 30 items | `route-sched-3` |
| top setup / hold, routed | at least 0 | -98.5 ps setup and -3.7 ps hold at SS (sign-off, 63 and 1 endpoints) | `route-top-3` |
| flat timing, routed, func | at least 0 | -8.2 ps setup, -18.4 ps hold at SS; +202.5 / +4.2 ps at FF | `flat-1`, [record](runs/flat.rst) |
| router violations | 0 | 0 at every level | `route-*-3` |
| SLVT share | at most 25% | 0% at every level | floorplan check |
| scan chains | at most 2,000 flops | slice 10 (1,334 flops at most), scheduler 4 (951), top 5 (1,246); every chain flushed on the routed netlists | scan flush |
| equivalence | proved | final netlist of every level proved equal to its RTL | `tools/equivalence` |

What is open is listed in `signoff/pending`, with figures, and in the
closing section of `runs/routing.rst`.

## Use

The project's test command, which CI runs through `.ci/run`:

    make ci

It builds every level from the RTL to GDS (`make final-views` for the
slice and the scheduler side by side, then `make final` for the top),
proves each final netlist equal to its RTL, and then runs side by side the
sign-off command's bench, coverage and mutant checks on the top, its early
run on each placed level, its layout and timing checks on each routed level
(placement, macros, grid, routing, parasitics, slack, constrained, sdc),
and the project's own checks: floorplan and layout rules on the placed and
routed layouts, their bad inputs, the track plan and the scan flush.

Other targets: `make synth|floorplan|scan|place|views|cts|route|final|final-views LEVEL=...`
for one level; each stage is redone only when the content of its inputs
changes, and saves its database and a DEF under `build/LEVEL/`.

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
