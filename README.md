# Jararaca-XBAR

Jararaca-XBAR is the switch core of one Fibre Channel port group in ASAP7:
16 ports (12 front-panel 64GFC MACs and 4 fabric links), CRC check and
routing on the destination ID, a 16 KB cell buffer per input port in four
SRAM banks, virtual output queues per output and virtual channel, a
packet-mode iSLIP scheduler over 16x16 and a 72-bit crossbar, one cell per
output every 8 cycles at 1.07 GHz. Four identical port slices and the
scheduler are hardened partitions under the top, with 100 SRAM macros in
the slices.

![placed port slice](runs/pictures/xbar_slice_placed.png)

The placed port slice (run `place-slice-2`): four
port columns of bank stacks facing their logic channels, the route table
and interface strip on the inner (east) edge.

## Status

This is the trial netlist stage. The RTL, the testbench and the flow
through global placement exist at full size, and every level meets setup at
placement at the slow corner with ideal clocks. Nothing is routed and
nothing is signed off. Figures come from the runs in `runs/README.md`.

| target | goal | measured | run |
|---|---|---|---|
| payload rate, lowest output (bench) | at least 51.2 Gb/s | 53.50 Gb/s | bench `test=workload` through the sign-off command, slice RTL of 5c64249 |
| credit loop (bench) | at most 32 cycles | 32 cycles at all 8 slot phases | bench `test=credit_loop`, same run |
| bench runs passing | 9 of 9 | 8 of 9 (`test=errors` is a listed miss) | same run |
| slice setup slack, placed, SS | about -47 ps or better | +31.2 ps | `place-slice-3` (commit cd01e41) |
| scheduler setup slack, placed, SS | about -47 ps or better | +32.0 ps | `place-sched-3` (commit cd01e41) |
| top setup slack, placed, SS | about -47 ps or better | +59.0 ps with the partitions' own views | `place-top-3` (commit cd01e41) |
| cells (plan 330,000) | nearest by NUM_VC | 371,220 at NUM_VC 3, 430,022 at 4 (first synthesis); this commit builds NUM_VC 4 | `sizing` |
| macros | 100 | 25 in each of the 4 slice copies | `place-slice-2` |
| SLVT share | at most 25% | 0% in the placed slice | `place-slice-1` |
| scan chains | at most 2,000 flops | slice 10 chains (longest 1,948), scheduler 4, top 5 (longest 1,246) | floorplan check, `place-*-3` |

What is open is listed in `signoff/pending` and `tb/pending`, with figures.

## Use

The project's test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the bench (`signoff run signoff/xbar_top.toml
--only lock,design,bench`), the flow at full size for every level through
global placement (`make views LEVEL=xbar_slice`, `make views
LEVEL=xbar_sched`, `make place LEVEL=xbar_top`), the early sign-off on each
placed level, the floorplan check and its bad inputs.

Other targets: `make synth|floorplan|scan|place|views LEVEL=...` for one
level; each stage is redone only when the content of its inputs changes, and
saves its database and a DEF under `build/LEVEL/`.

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
| `tb/`, `model/` | the top testbench and the reference model; `tb/pending` lists failing runs |
| `tests/` | unit benches (`tests/unit/`), the four-state reset check (`tests/xcheck/`), bad inputs of the project's checks (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout settings and scripts by level, track plan, floorplan check, pictures |
| `tools/` | everything that names the tools: make include, synthesis script, hooks |
| `designs/`, `signoff/` | design files and sign-off configurations; `signoff/*.limits.toml` are the specification's limits |
| `runs/` | run table, run records, pictures |
