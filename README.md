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

The routed top (run `route-top-5`), drawn from its GDS by
`scripts/gds_picture.py`: the four slices in the quadrants with their MAC
edges on the die edge, the scheduler at the centre of the column, and the
wide M8 supply straps over all. Pictures of the routed slice and scheduler
are in `runs/pictures/`.

## Status

Nothing is signed off yet. Every level is placed, routed and streamed to
GDS at full size (NUM_VC = 2, 100 macros), and each has a complete whole
sign-off run on record from the first pass (`runs/signoff.rst`,
`runs/signoff.csv`). The figures below come from the second pass, commit
f903dd4 (runs `route-slice-4`, `route-sched-4`, `route-top-5`), unless a
row names another run. The second pass's whole runs did not finish: the
top's was ended for want of memory after 28 of its checks, all passed or
listed, and the partitions' were still running at the stop.

Closed in the second pass: the two RTL changes after the freeze (an idle
port now drops `rx_ready` when disabled; the egress indexes its arrays at
exact widths, so sign-off's RTL proof passes); the slice's clock slew and
port skew (a buffer for each memory's clock pin); its port buffers; its
setup and slew; and the top's static drop, from 14.6% to 0.89% by the
project's own check (`scripts/top_ir.py`).

Open, each listed in `signoff/pending`: the fabric handshake inputs of
slice 3 at the top (hold -18.3 ps at FF, setup -0.7 ps at SS) and two slew
pins there; the top's drop by sign-off's own check, which loads each
partition's current onto the middle of its pin shapes (a `tool:` row,
with the own check standing in); the slice's static drop (1.06% and 1.53%
against 0.8%) and so the IR sum on VSS; the scheduler's and the slice's
mutant figures; and flat timing. The RTL is frozen at commit 243e434 with
the two changes named in `doc/spec.rst` (RTL freeze).

| target | goal | measured | run |
|---|---|---|---|
| payload rate, lowest output (bench) | at least 51.2 Gb/s | 53.53 Gb/s | whole run of the top, `test=workload` |
| credit loop (bench) | at most 32 cycles | 32 cycles at all 8 slot phases | bench `test=credit_loop` |
| bench runs passing | 10 of 10 | 10 of 10 (14 of 14 bench items) | `signoff-top-3` |
| cells (plan 330,000) | nearest by NUM_VC | 306,880 at NUM_VC 2 (370,495 at 3) at synthesis; about 353,000 placed | `sizing-2`, [record](runs/sizing.rst) |
| coverage (bench) | at least 90% of lines and branches | coverage check passes | `signoff-top-3` |
| mutants (bench) | 85% over all modules, 70% in control logic | top 93.3% (28 of 30) and 95% (19 of 20); scheduler 83.3% and slice 76.7% (first pass, listed) | `signoff-top-3`, first-pass runs |
| macros | 100 | 25 in each of the 4 slice copies | `route-slice-4` |
| slice setup / hold, routed | at least 0 | sign-off +18.9 ps / +4.4 ps | `route-slice-4` |
| scheduler setup / hold, routed | at least 0 | sign-off +20.1 ps / +9.8 ps | `route-sched-4` |
| top setup / hold, routed | at least 0 | sign-off -0.7 ps at SS (1 endpoint), -18.3 ps at FF (4), listed | `route-top-5`, [record](runs/closure.rst) |
| flat timing, routed | at least 0 | first pass: func -10.7 ps setup at SS; shift -6.2 ps hold at FF (listed) | `flat-2`, [record](runs/flat.rst) |
| router violations | 0 | 0 at every level | `route-*-4`, `route-top-5` |
| static IR drop | top 1.2%, each partition 0.8%, sum 2% a rail | top 0.89% / 0.90% (own check, pins in pieces); scheduler 0.28% / 0.35% (first pass); slice 1.06% / 1.53% (listed) | `top_ir`, whole runs |
| power, workload at TT | (estimate, typical-only SRAM models) | scheduler 7.2 mW, slice 189.5 mW, top 785 mW (first pass) | whole runs |
| SLVT share | at most 25% | 0% at every level | floorplan check |
| scan chains | at most 2,000 flops | slice 10 (1,334 flops at most), scheduler 4 (951), top 5 (1,246); every chain flushed on the routed netlists | scan flush |
| equivalence | proved | final netlist of every level proved equal to its RTL | sign-off equiv, `tools/equivalence` |

What is open is listed in `signoff/pending`, with figures, and in the
closing sections of `runs/closure.rst` and `runs/signoff.rst`.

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

`make signoff` (outside CI) rebuilds every level to GDS, runs the sign-off
command on each level in turn, and then the IR sum, flat timing, the flat
clock report and the scan flush. `RECORD=1` writes the runs' figures to
`runs/signoff.csv`, and `scripts/top_ir.py` gives the top's drop with the
partitions' current spread over their pins, which the IR sum takes. A
script in `tools/` runs any testbench runs that fail and are listed, and
fails if one of them passes; none is listed now.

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
