# Runs

One row for each run that decided something. Slack is the worst setup
slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM
macros and 3% uncertainty, ideal clocks, at global placement after the
stage's repair. Rows from `route-` on are routed: their slack is the flow's report on
the extracted layout, setup at SS and hold at FF, with propagated clocks.
Figures that rest on the SRAM macros' typical-only Liberty are
estimates.

| run | level | commit | stage reached | WNS (ps) | TNS (ps) | hold (ps) | overflow | DRC | area (um2, cells) | note |
|---|---|---|---|---|---|---|---|---|---|---|
| sizing | slice, scheduler | 0c2f2f8 | synthesis | | | | | | see record | NUM_VC 1 to 4, [record](sizing.rst) |
| place-slice-1 | xbar_slice | ab2cc5c | placement | +37.3 | 0 | +35.8 | | | 15,004 | NUM_VC 4, first RTL, [record](placement.rst) |
| place-sched-1 | xbar_sched | b8202b0 | placement | +45.1 | 0 | +14.7 | | | 5,896 (synthesis) | NUM_VC 4, first RTL |
| place-top-1 | xbar_top | b8202b0 | placement | -243.9 | -32,810 | +12.0 | | | 3,072 (synthesis) | stand-in partition views, [record](placement.rst) |
| place-sched-2 | xbar_sched | e1d0cc9 | placement | +9.4 | 0 | +21.8 | | | 4,250 (synthesis) | partition budgets of the specification |
| place-slice-2 | xbar_slice | e1d0cc9 | placement | -160.3 | -122,430 | +34.1 | | | 13,306 (synthesis) | partition budgets; rst_n fanout unregistered, [record](placement.rst) |
| place-top-2 | xbar_top | e1d0cc9 | placement | -39.0 | -39.0 | +39.9 | | | 3,073 (synthesis) | the partitions' own views (slice and scheduler from place-slice-2 and place-sched-2) |
| place-slice-3 | xbar_slice | cd01e41 | placement | +31.2 | 0 | +29.0 | | | 13,378 (synthesis) | rst_n registered at entry, slice fixes; CI run from a clean clone |
| place-sched-3 | xbar_sched | cd01e41 | placement | +32.0 | 0 | +21.2 | | | 4,139 (synthesis) | four scan chains; same CI run |
| place-top-3 | xbar_top | cd01e41 | placement | +59.0 | 0 | +52.7 | | | 3,072 (synthesis) | partitions' own views; same CI run |
| sizing-2 | slice, scheduler | d57b583 | synthesis | | | | | | see record | second sweep on the grown RTL, NUM_VC 2 chosen, [record](sizing.rst) |
| route-sched-1 | xbar_sched | 51420c5 (work tree) | GDS | +20.1 | 0 | +9.2 | 0 | 0 | 3,561 | first routed scheduler, [record](routing.rst) |
| route-slice-1 | xbar_slice | 51420c5 (work tree) | GDS | +7.4 | 0 | -0.8 | 1,109 | 8 | | M4 spacing at abutted banks; port register 78 ps off the mean, [record](routing.rst) |
| route-top-1 | xbar_top | 51420c5 (work tree) | global route | -113.0 (tree) | -2,643 | | 17,000+ | | | scheduler nets along the trunk bands, [record](routing.rst) |
| route-slice-3 | xbar_slice | 19e33a2 | GDS | +10.6 | 0 | +3.5 | 1,109 | 0 | 77.9% of 14,849 um2 | bank gap, skew bound 25 ps |
| route-sched-3 | xbar_sched | 19e33a2 | GDS | +20.8 | 0 | +9.8 | 0 | 0 | | TX_CREDIT by compare; sign-off slack passes |
| route-top-2 | xbar_top | 4927e57 (work tree) | route | | | | 102, then 1,271 | | | 8,935 hold buffers at global route, congestion stop |
| route-top-3 | xbar_top | 19e33a2 | GDS | -100.0 | -1,960.8 | +6.7 | 102 | 0 | | repair at global route off; chip-track blocks after the grid; sign-off setup -98.5, hold -3.7 at SS |
| place-slice-4 | xbar_slice | 19e33a2 | placement | +34.7 | 0 | +34.9 | | | 65,755 (synthesis) | NUM_VC 2, 16 um channels, bank gap, scheduler pins in its order |
| place-sched-4 | xbar_sched | 19e33a2 | placement | +41.2 | 0 | +12.4 | | | 24,774 (synthesis) | NUM_VC 2, 94.77 um high |
| place-top-4 | xbar_top | 19e33a2 | placement | +76.3 | 0 | +56.7 | | | 19,090 (synthesis) | partitions' routed views |
| function-1 | xbar_top bench | 1a83b3f code | sign-off function | | | | | | | bench 13 of 13 items, lines 99.7%, branches 98.8%, mutants 24 of 30 (80%, 85% wanted), control 90% |
| flat-1 | flat | c0e9577 code | flat timing | -8.2 | -54.5 | -18.4 (SS), +4.2 (FF) | | | | routed netlists and SPEFs, func mode, [record](flat.rst) |
| route-top-4 | xbar_top | 4a2c4e9 | GDS | +0.9 | 0 | -18.2 | 17 | 0 | | block clock pins delayed to the top's mean, routed ECO; sign-off setup met everywhere, hold -18.8 at FF, [record](closure.rst) |
| flat-2 | flat | 5485f98 | flat timing | -10.7 | -284.4 | +4.2 (FF, func), -6.2 (FF, shift) | | | | routed netlists of route-top-4, both modes, [record](flat.rst) |
| signoff-sched-1 | xbar_sched | d37fd94 work tree | whole sign-off | +19.6 | 0 | +9.7 | | 0 | 3,523 | SIGNOFF FAIL on mutants (36.7%), every other check passes, [record](signoff.rst) |
| signoff-slice-1 | xbar_slice | b690c82 | whole sign-off | -1.3 | -1.3 | +4.2 | | 0 | 11,570 | SIGNOFF FAIL: mutants, rtl, ir, clocks, electrical; slack open, [record](signoff.rst) |
| signoff-top-1 | xbar_top | 0653f16 | whole sign-off, unfinished | | | -18.8 (FF) | | | | slack open, ir 6.6% fed at the edge pins; DRC and mutants unfinished, [record](signoff.rst) |
| function-2 | xbar_top bench | work tree after 5485f98 | sign-off function | | | | | | | bench 13 of 13, lines 99.7%, branches 98.8%, mutants 28 of 30 (93.3%), control 95% |
| ir-top-1 | xbar_top | work tree after 5485f98 | power, ir | | | | | | | fed from 88 bumps a rail on M9: 14.6% VDD, 15.0% VSS, 785 mW at TT |
| signoff-top-2 | xbar_top | 7c96e16 | whole sign-off | +1.5 | 0 | -18.8 (FF) | | 0 | 4,441 | layouts of route-top-4; SIGNOFF OPEN: slack, ir (14.6%), levels; DRC and mutants pass, [record](signoff.rst) |
| route-slice-4 | xbar_slice | f903dd4 | GDS | +10.0 | 0 | +2.6 | | 0 | | post-freeze RTL, memory clock buffers, port buffers, router rounds, handshake hold margin, routed ECO; sign-off slack +18.9 / +4.4, electrical passes, [record](closure.rst) |
| route-sched-4 | xbar_sched | f903dd4 | GDS | +21.3 | 0 | +9.7 | | 0 | | same flow; sign-off slack and electrical pass |
| route-top-5 | xbar_top | f903dd4 | GDS | +2.4 | 0 | -26.6 | | 0 | | new grid (core inset, M8 1.6 um, M9 2.0 um every 25 um); sign-off setup -0.7, hold -18.3 at FF on fabric handshake inputs (listed), [record](closure.rst) |
| flat-3 | flat | f903dd4 | flat timing | -3.2 | -3.2 | -3.1 (FF, func), -10.4 (FF, shift) | | | | routed netlists of the second pass, both modes, [record](flat.rst) |
| top-ir-1 | xbar_top | f903dd4 layouts | own IR check | | | | | | | scripts/top_ir.py: 0.893% VDD, 0.896% VSS with the partitions' pins in pieces; top cells from signoff-top-3's power, partitions' first-pass power |
| signoff-top-3 | xbar_top | f903dd4 | whole sign-off, ended | -0.7 | -0.7 | -18.3 (FF) | | | | ended for want of memory after 28 checks: electrical and slack open (listed), bench 14 of 14, mutants 93.3% / 95%, ir passed on the top's cells alone; DRC not finished, [record](signoff.rst) |
| mut-sched-3 | xbar_sched | c86a8d8 work tree | sign-off coverage, mutants | | | | | | | the scheduler's own bench as an extra bench: mutants 27 of 30 (90%), control 15 of 20; 25 of 30 (83.3%) by the top's bench alone, which is what a release counts |
| mut-slice-4 | xbar_slice | 11e7b2b | sign-off mutants | | | | | | | the slice's own bench as an extra bench (ports only): 24 of 30 (80%), the same as the top's bench alone; listed |
| route-slice-5 | xbar_slice | 8750e07 | GDS | +6.4 | 0 | +6.3 | | 0 | | M5 straps at 2.7 um, test port nets repaired, stream inputs at 65% in the flow, ECO setup margin 5 ps; sign-off slack +1.3 / +8.6, electrical, routing and clocks pass (run slice-timing-8), [record](closure.rst) |
| route-top-6 | xbar_top | 8750e07 | GDS | +2.2 | 0 | -1.8 | | 0 | | test port nets repaired, slices of route-slice-5; sign-off setup +6.4, hold -8.3 at FF on 3 fabric handshake inputs (listed), electrical, clocks and routing pass (run top-timing-6), [record](closure.rst) |
| slice-timing-8 | xbar_slice | 8750e07 | sign-off parasitics, slack, electrical, routing, clocks | +1.3 | 0 | +8.6 | | 0 | | layout of route-slice-5; all five pass |
| top-timing-6 | xbar_top | 8750e07 | sign-off parasitics, slack, electrical, clocks, corners, routing | +6.4 | 0 | -8.3 (FF) | | 0 | | layout of route-top-6; hold at FF on 3 fabric handshake inputs of slice 3 (listed); electrical passes |
| flat-4 | flat | 8750e07 | flat timing | +9.5 | 0 | +8.6 (FF, func), +0.7 (FF, shift) | | | | third pass's routed netlists, both modes, every figure met, [record](flat.rst) |
| signoff-sched-4 | xbar_sched | f3c71e2 | whole sign-off | +20.1 | 0 | +9.8 | | 0 | 3,523 | SIGNOFF PASS, 26 checks; mutants 27 of 30 with the scheduler's own bench, [record](signoff.rst) |
| top-ir-7 | xbar_top | 57767d6 | sign-off power, ir | | | | | | | 26.4 mW: the slices counted without power, their whole run not yet written; not a figure of the top's drop |
| signoff-slice-6 | xbar_slice | 57767d6 | whole sign-off | +1.3 | 0 | +8.6 | | 0 | 11,182 | layout of route-slice-5; SIGNOFF OPEN, 26 checks pass (ir 0.64% both rails), mutants 24 of 30 open (listed), [record](signoff.rst) |
| top-ir-2 | xbar_top | 8750e07 layouts | own IR check | | | | | | | scripts/top_ir.py on route-top-6: 0.884% VDD, 0.887% VSS (1.2% allowed) with the partitions' pins in 5.4 um pieces, slice power from signoff-slice-6, scheduler's from signoff-sched-4, top cells from top-ir-7 |
| ir-sum-2 | all levels | 8750e07 layouts | own IR sum | | | | | | | scripts/ir_sum.py: top + slice 1.53% VDD, 1.52% VSS; top + scheduler 1.16% / 1.24% (2% allowed); passes |
| top-ir-8 | xbar_top | 8750e07 layouts | sign-off power, ir | | | | | | | every partition's power from its whole run, 777.1 mW at TT: 9.79% VDD, 10.28% VSS with each partition's current at the middle of its pin shapes (the listed `tool:` rows, tried again with sign-off 1.6d) |
| hold-probe-1 | xbar_slice | 1a5e64c | timing of route-slice-5 alone at FF | | | | | | | the view's hold arc on `tx_ready[2]` taken apart: 176.15 ps in the layout tool on the flow's extraction (the view: 176.16), 173.20 in OpenSTA on the same, 172.79 on sign-off's, [record](hold.rst) |
| flat-5 | flat | 1a5e64c | flat timing, func, SS and FF | | | +8.65 (FF, the worst input path) | | | | flat-4's inputs with input pins and arrivals shown, and each level's mean clock arrival: slices 7 to 20 ps after the top's at FF, 3 to 16 ps before at SS, [record](hold.rst) |
| route-top-6r | xbar_top | 1a5e64c | GDS | +2.2 | 0 | -1.8 | | | | route-top-6's partitions, 4 threads: DEF equal to route-top-6's |
| hold-eco-1 | xbar_slice | 1a5e64c work tree | routed ECO again, GDS | +7.3 | 0 | -0.9 | | | | route-slice-5 with a 40 ps hold budget on the handshake inputs, 218 hold buffers, tree unchanged; sign-off slack +1.1 / +1.9 (run slice-hold-1), withdrawn, [record](hold.rst) |
| top-hold-1 | xbar_top | 1a5e64c work tree | sign-off slack | -57.8 | -550.7 | +8.7 (FF) | | | | route-top-6 with hold-eco-1's views: hold met in both modes, setup missed at SS on 17 stream inputs, [record](hold.rst) |
| top-eco-hold-1 | xbar_top | 1a5e64c work tree | routed ECO again | -62.0 | | +10.5 | | | | route-top-6's routed ECO with hold-eco-1's views, flow's extraction |
| route-top-7h | xbar_top | 1a5e64c work tree | GDS | -70.3 | -3,478 | +5.1 | | | | rebuilt with hold-eco-1's views: its tree 70 ps later after routing than at the tree stage |
| hold-eco-2 | xbar_slice | 1a5e64c work tree | routed ECO again | +6.2 | 0 | -37.7 | | | | as hold-eco-1 with 45 ps: every round undone |
| hold-eco-3 | xbar_slice | 1a5e64c work tree | routed ECO again | +0.6 | 0 | -32.5 | | | | as hold-eco-1, with each stream input's worst setup path kept as routed |
| route-slice-6h | xbar_slice | 1a5e64c work tree | GDS | +7.5 | 0 | +1.0 | | 0 | | full rebuild with a 45 ps handshake hold budget: met in the routed ECO, insertion delay 385.1 / 235.0 ps |
| route-slice-7h | xbar_slice | 1a5e64c work tree | GDS | -17.4 | -48.8 | +0.2 | | 0 | | RVT clock buffers only, no hold budget: tree scales by 1.78 (1.65 before), insertion delay 447.7 / 251.8 ps |
| place-top-7 | xbar_top | 824cca5 | placement | +44.8 | 0 | +42.4 | | | 4,394 (6.1%) | 600.264 um die, trunks over logic, density 0.10, [record](outline.rst) |
| route-top-7 | xbar_top | 824cca5 | GDS | +3.6 | 0 | +5.6 | 3,343 gcells (max 7) | 0 | | flow's report; sign-off in top-timing-7 |
| top-timing-7 | xbar_top | 824cca5 | sign-off layout and timing checks | +13.7 | | -6.9 (shift) | | 0 | | func holds met; scan_in[48] hold in shift, scan_out[48] without port buffer |
| route-top-8 | xbar_top | 0195f07 work tree | GDS | -50.8 | -109.7 | +10.1 | | 0 | | unscoped shift-mode ECO round: 1,195 hold buffers |
| route-top-9 | xbar_top | 0195f07 | GDS | -9.5 | -9.5 | +7.2 | | 0 | | shift-mode round scoped to the scan inputs |
| place-top-10 | xbar_top | 077799c work tree | placement | -21.3 | | +41.3 | | | | density 0.075: column ends 22 and 32 um free, undone |
| route-top-11 | xbar_top | ff681b1 | GDS | -33.1 | -33.1 | +3.3 | | 0 | | fab_tx_valid[0] through buffers 190 um off its path |
| route-slice-12 | xbar_slice | 24f3e22 work tree | GDS | +4.7 | 0 | +9.4 | | 0 | | 6 threads, flow-only SDC, scan output buffers, port paths put back (113 buffers) |
| slice-layout-12 | xbar_slice | 24f3e22 work tree | sign-off layout and timing checks | -0.3 | -0.4 | | | 0 | | a grant into port 0 read +11.2 ps by the ECO |
| route-sched-12 | xbar_sched | 24f3e22 | GDS | +11.8 | 0 | +9.2 | | 0 | | 2 threads, scan output buffers |
| sched-layout-12 | xbar_sched | 24f3e22 | sign-off layout and timing checks | +17.7 | 0 | +10.3 | | 0 | | every check passes |
| route-top-13 | xbar_top | 7b483c9 | GDS | +0.8 | 0 | +2.1 | | 0 | | port paths put back (1,039 buffers), block clock trim; sign-off (top-timing-13) -0.8 ps hold at FF on one input |
| route-slice-15 | xbar_slice | 995154f | GDS | +12.9 | 0 | +7.4 | | 0 | | ECO setup margin 15 ps |
| slice-layout-15 | xbar_slice | 995154f | sign-off layout and timing checks | +10.6 | 0 | +9.0 | | 0 | | slack, routing, macros, grid, electrical pass |
| route-top-15 | xbar_top | 995154f | GDS | +18.6 | 0 | +1.1 | | 0 | 4,583 (6.4%) | ECO hold margin 8 ps |
| top-timing-15 | xbar_top | 995154f | sign-off layout and timing checks | +11.0 | 0 | +4.8 | | 0 | | every timing item met in both modes at every corner |
| mut-slice-5 | xbar_slice | 92cc33e work tree | sign-off lock, design, bench, coverage, mutants | | | | | | | the top's bench alone, extra bench removed: mutants 24 of 30 (80%), control 16 of 20; lock failed on limits files without the die-area goals, [record](mutants.rst) |
| mut-sched-4 | xbar_sched | 92cc33e work tree | sign-off lock, design, bench, coverage, mutants | | | | | | | the top's bench alone, extra bench removed: mutants 25 of 30 (83.3%), control 15 of 20; lock failed as in mut-slice-5 |
| link-reset-1 | xbar_top bench | 3fdec68 | testbench run link_reset | | | | | | | port 11 reset in traffic reads link_reset 1 582 cycles after its held frame's last word (300 allowed), fabric port 13 289; fails, listed, [record](mutants.rst) |
| mut-slice-6 | xbar_slice | 3fdec68 | sign-off lock, design, bench, coverage, mutants | | | | | | | new runs buffer and frames sections: mutants 24 of 30 (80%, listed), control 18 of 20; bench 13 of 13 items, lines 99.6%, branches 99.2%, [record](mutants.rst) |
| mut-sched-5 | xbar_sched | 3fdec68 | sign-off lock, design, bench, coverage, mutants | | | | | | | mutants 28 of 30 (93.3%), control 15 of 20 (75%): both pass by the top's bench alone; bench 13 of 13 items, lines and branches 100% |
| top-bench-1 | xbar_top | 3fdec68 | sign-off lock, design, bench | | | | | | | bench 15 of 15 items: the 11 sign-off runs pass, 19.8 s together (frames 5.1 s, buffer 1.9 s); 53.53 Gb/s, credit loop 32 cycles |
| eco-sched-1 | xbar_sched | 5dbc75e | timing ECO at 900.9 ps, GDS | +13.9 | 0 | +9.7 | | 0 | 7 changed (0.02%) | rounds timed with both corners; 7 threshold swaps to SLVT, equivalence passes every round; sign-off +14.7 / +9.8 (run eco-sched-timing-1), [record](eco.rst) |
| eco-sched-timing-1 | xbar_sched | 5dbc75e | sign-off layout, timing, frozen, goals | +14.7 | 0 | +9.8 | | 0 | 0.025% | layout of eco-sched-1; all 13 checks pass, period 0.9009 ns |
| eco-slice-1 | xbar_slice | 5dbc75e | timing ECO at 900.9 ps, GDS | -2.1 | -3.9 | +6.0 | | 0 | 168 changed (0.21%) | the rounds, timed with both corners, read two outputs 13 ps better than the final timing one corner a session; [record](eco.rst) |
| eco-sched-2 | xbar_sched | a89326e | timing ECO at 900.9 ps, GDS | +11.2 | 0 | +9.7 | | 0 | none changed | setup pass at SS alone: the frozen scheduler meets the 10 ps margin, no edit |
| eco-slice-2 | xbar_slice | a89326e | timing ECO at 900.9 ps, GDS | +10.1 | 0 | +3.2 | | 0 | 183 changed (0.23%) | setup pass at SS alone, 10 ps in hand; sign-off -0.6 ps on two scheduler grant inputs (run eco-slice-timing-2) |
| eco-slice-timing-2 | xbar_slice | a89326e | sign-off layout, timing, frozen, goals | -0.6 | -0.7 | +7.3 | | 0 | 0.24% | layout of eco-slice-2; slack fails (2 endpoints), the other 13 checks pass |
| eco-slice-3 | xbar_slice | a89326e work tree | timing ECO at 900.9 ps, GDS | +14.3 | 0 | +3.3 | | 0 | 383 changed (0.48%) | 20 ps in hand; the grant input's port buffer, which the repairs leave, holds the worst path |
| eco-slice-4 | xbar_slice | 6b1a2dc | timing ECO at 900.9 ps, GDS | +17.5 | 0 | +3.3 | | 0 | 388 changed (0.49%) | port buffers short of the margin sized; SLVT 0.30%; equivalence passes every round; sign-off +7.7 / +7.5 (run eco-slice-timing-4), [record](eco.rst) |
| eco-slice-timing-4 | xbar_slice | 6b1a2dc | sign-off layout, timing, frozen, goals | +7.7 | 0 | +7.5 | | 0 | 0.51% | layout of eco-slice-4; all 14 checks pass, period 0.9009 ns |
| eco-sched-3 | xbar_sched | 6b1a2dc | timing ECO at 900.9 ps, GDS | +11.2 | 0 | +9.7 | | 0 | none changed | as eco-sched-2 |
| eco-sched-timing-3 | xbar_sched | 6b1a2dc | sign-off layout, timing, frozen, goals | +10.0 | 0 | +9.8 | | 0 | | layout of eco-sched-3, the frozen layout again: frozen refused ("frozen.start is the final layout itself"), goals without the change figures; the other 11 checks pass |
| eco-sched-4 | xbar_sched | efad191 | timing ECO at 900.9 ps, GDS | +18.1 | 0 | +9.7 | | 0 | 12 changed (0.04%) | 15 ps in hand; 12 threshold swaps, 9 to SLVT (0.03%); equivalence passes every round; sign-off +17.7 / +9.8 (run eco-sched-timing-4), [record](eco.rst) |
| eco-sched-timing-4 | xbar_sched | efad191 | sign-off layout, timing, frozen, goals | +17.7 | 0 | +9.8 | | 0 | 0.04% | layout of eco-sched-4; all 13 checks pass, period 0.9009 ns |
| eco-sched-decks-4 | xbar_sched | 50f2832 | sign-off equiv, rtl, structure, antenna, drc, lvs | | | | | 0 | | layout of eco-sched-4; all pass (antenna N/A, DRC on 36 of 60 windows) |
| eco-slice-decks-4 | xbar_slice | 50f2832 | sign-off equiv, rtl, structure, lvs, drc | | | | | 0 | | layout of eco-slice-4; all pass (DRC on 84 of 418 windows; rtl rests 128 CRC points on random cycles) |
| link-reset-2 | xbar_top bench | d2ddf81 | testbench run link_reset | | | | | | | amended bound (R_RDY requests of every frame discarded for the port during the link reset): port 11 ends 214 cycles after its last such request, port 13 31; passes; link-reset-3, the same bench without the new event, fails as it must, [record](mutants.rst) |
| mut-slice-7 | xbar_slice | d2ddf81 | sign-off lock, design, bench, coverage, mutants | | | | | | | ports checks idle 0 while tx_ready holds a frame in the egress: mutants still 24 of 30 (80%, listed), control 18 of 20 |
| eco-slice-6 | xbar_slice | fa8144c | timing ECO at 900.9 ps, GDS | +20.0 | 0 | +7.1 | | 0 | 194 changed (0.25%) | closure-pass frozen slice (route-slice-15); hold pass margin -0.01 ps pads no end; sign-off +14.3 / +8.5 (eco-slice-signoff-6), [record](eco.rst) |
| eco-sched-6 | xbar_sched | fa8144c | timing ECO at 900.9 ps, GDS | +15.2 | 0 | +9.2 | | 0 | 22 changed (0.08%) | frozen route-sched-12; sign-off +15.7 / +10.3 (eco-sched-signoff-8) |
| eco-top-3 | xbar_top | fa4e242 | timing ECO at 900.9 ps, GDS | +9.2 | 0 | +3.8 | | | 626 changed (1.89%) | partitions' ECO revisions, one round; sign-off +2.6 / +7.3, goals without bench figures (eco-top-signoff-5, -6); made from the frozen top before its grid was mended |
| make-signoff-1 | every level | f62991e | make signoff from a clean checkout | | | | | | | 16,063 s; scheduler SIGNOFF PASS (signoff-sched-5), slice SIGNOFF OPEN on mutants (signoff-slice-7), top SIGNOFF FAIL on DRC, 350 V7.M7.EN.1 markers (signoff-top-4); top-ir-9, ir-sum, flat-6, clock report and scan flush pass, [record](signoff.rst) |
| route-top-16 | xbar_top | 4bf0750 | GDS | +11.6 | 0 | +13.3 | | 0 | | M7 supply stripes to the die's edge (the DRC of signoff-top-4) |
| top-bench-lr-1 | xbar_top | de594f2 | sign-off lock, design, bench | | | | | | | link_reset joins the sign-off runs: 16 of 16 bench items pass |
| top-fix-1 | xbar_top | 4bf0750 | sign-off layout, timing, logic, power, IR, DRC, LVS checks | +7.3 | 0 | +13.3 | | | | route-top-16 with the partitions' whole runs of make-signoff-1; [record](signoff.rst) |
| flat-7 | every level, flat | 4bf0750 | flat timing, both modes | +8.6 | 0 | +9.0 | | | | route-top-16; shift +9.0 ps hold at FF |
| top-mut-lr-1 | xbar_top | de594f2 | sign-off lock, design, bench, coverage, mutants | | | | | | | bench with link_reset: 16 of 16 items, lines 99.7%, branches 98.8%, mutants 28 of 30 (93.3%), control 19 of 20 |
| top-ir-10 | xbar_top | 4bf0750 | own IR check and IR sum | | | | | | | route-top-16 with top-fix-1's power: 0.892% / 0.893%, sum at most 1.53% a rail |
| formal-1 | port of a slice | f50f57d | bounded proofs of two slice survivors | | | | | | | no meeting of a pending link write and a chain return on port 3 in 40 cycles (slice 17), no short frame taking a later answer on port 1 in 32 (slice 24); both searches that must find a trace do, [record](mutants.rst) |
| formal-2 | port of a slice | f50f57d | unbounded proof of slice 24's condition | | | | | | | PDR proves in 29 min that no short frame on port 1 is resolved with a later answer queued, so slice 24 changes no slice output; the same proof for slice 17 on port 3 undecided, stopped, [record](mutants.rst) |
| eco-top-6 | xbar_top | 5d09f07 | timing ECO at 900.9 ps, GDS | +10.2 | 0 | +13.3 | | 0 | 754 changed (2.25%) | made again on route-top-16 with eco-slice-6 and eco-sched-6; hold pass reaches its margin; sign-off +6.7 / +13.3 (eco-top-signoff-7); LVS failed on SLVT cells placed one row low in the GDS, [record](eco.rst) |
| eco-top-7 | xbar_top | 5ea33ea | timing ECO at 900.9 ps, GDS | +10.2 | 0 | +13.3 | | 0 | 754 changed (2.25%) | DEF and netlist equal to eco-top-6; the GDS merge reads the SLVT LEF |
| flat-eco-1 | every level, flat | 5ea33ea | flat timing of the ECO revision, both modes | +8.4 | 0 | +8.5 | | | | eco-top-7 with eco-slice-6 and eco-sched-6 at 900.9 ps; shift +8.5 ps hold at FF; clock report: clk_core mean 699.3 ps at SS at the top's registers |
| eco-top-signoff-8 | xbar_top | 5ea33ea | sign-off LVS, power, DRC of the ECO revision | | | | | pass | | eco-top-7: LVS 7 of 7, DRC on 501 windows, power 22.3 mW (top's own cells; partitions not counted without their revision's whole runs) |
| make-signoff-2 | every level | 5d09f07 | REVISIONS=frozen make signoff from a clean checkout | +7.3 | 0 | +13.3 | | pass | | 18,102 s; layouts equal to route-slice-15, route-sched-12, route-top-16; scheduler SIGNOFF PASS (signoff-sched-6), slice SIGNOFF OPEN on mutants (signoff-slice-8; 24 of 30, the command's 25 counts a time-out under memory pressure), top SIGNOFF OPEN on the IR tool rows and levels (signoff-top-5); top_ir 0.892% / 0.893%, IR sum, flat timing (+8.6 / +9.0), clock report, scan flush and SLVT share pass, [record](signoff.rst) |
| clock-entry-2 | xbar_top | 5d09f07 | clock entry at SS, TT, FF | | | | | | | signoff-top-5: clk_core mean 699.3 / 524.5 / 423.2 ps at the top's registers |
| scan-flush-eco-2 | xbar_top | 5ea33ea | scan flush of the ECO revision | | | | | | | eco-top-7: 49 chains pass |
| xcheck-net-1 | every level, RTL and generic gate netlist | 44c50f7 RTL, bench of 08d377d | four-state reset check, order 0 | | | | | | | RTL passes; the netlist keeps the scheduler's match state, every port's idle flag and clock-gate enables unknown from the first slot after reset and delivers 0 of 64 frames a round: the captured request bits had no reset, [record](xcheck.rst) |
| fix-sched-1 | xbar_sched | 57e0c7b (trial clone) | GDS | +25.7 | 0 | +8.2 | | 0 | | request bits cleared in reset; was +11.8 / +9.2 |
| xcheck-2 | every level, RTL and generic gate netlist | 5a9b9f1 | four-state reset check, three orders, three bad cases | | | | | | | RTL and netlist pass every order with the same cycle counts (220 frames, 34,294 core cycles at order 0); the three bad cases fail; port clock-gate check passes, [record](xcheck.rst) |
| eco-sched-7 | xbar_sched | 57e0c7b | timing ECO at 900.9 ps, GDS | +15.6 | 0 | +8.2 | | 0 | 0 changed | the frozen scheduler with the reset meets 900.9 ps as it stands; the revision is its layout unchanged |
| eco-slice-7 | xbar_slice | 57e0c7b | timing ECO at 900.9 ps, GDS | +20.0 | 0 | +7.1 | | 0 | 194 changed (0.25%) | the same start (-2.4 ps on 2 ends) and result as eco-slice-6 |
| eco-top-8 | xbar_top | 57e0c7b | timing ECO at 900.9 ps, stopped | | | | | | | hold pass at an 8 ps margin lifts fab_tx_ready[0] into slice 3 to +7.56 ps, pads it no further and runs out of buffers (RSZ-0060) |
| eco-sched-signoff-11 | xbar_sched | 57e0c7b | sign-off layout, timing, logic and power checks of the ECO revision | +15.5 | 0 | +8.8 | | | | eco-sched-7: 14 pass (power 7.51 mW at TT, an estimate); frozen and goals cannot judge a revision whose DEF is the frozen DEF itself (listed tool: row) |
| route-top-17 | xbar_top | 57e0c7b | GDS | +7.9 | 0 | +11.1 | | 0 | | top with the scheduler's request-bit reset; its whole run signoff-top-6 (in make-signoff-3) read setup -3.6 ps at SS on fab_tx_ready[3] into slice 3 (4 ends, -8.5 ps) and was stopped |
| eco-top-9 | xbar_top | 82ee663 | timing ECO at 900.9 ps, GDS | +10.7 | 0 | +11.6 | | 0 | 778 changed (2.40%) | on route-top-17, hold margin 7 ps; 562 buffers added, 53 SLVT (0.16%), proved equal to the RTL; sign-off setup -0.35 ps on fab_rdy_out_ready[0] into slice 3, hold +10.3 ps (eco-top-signoff-10) |
| route-top-18 | xbar_top | 90e3c5d | GDS | +16.8 | 0 | +11.1 | | 0 | | routed ECO keeps 15 ps of setup; sign-off slack passes, +5.3 ps setup at SS, +9.6 ps hold at FF (top-slack-1) |
| eco-top-10 | xbar_top | 90e3c5d (work tree) | timing ECO at 900.9 ps, stopped | | | | | | | on route-top-18 at margins of 15 ps setup and 7 ps hold: the hold pass leaves fab_tx_ready[2] at +4.74 ps and runs out of buffers |
| eco-top-11 | xbar_top | fc3faf0 | timing ECO at 900.9 ps, GDS | +16.6 | 0 | +11.1 | | 0 | 867 changed (2.68%) | on route-top-18, margins 13 ps setup and 4 ps hold; 578 buffers added, 76 SLVT (0.23%), proved equal to the RTL |
| eco-top-signoff-11 | xbar_top | fc3faf0 | sign-off layout, timing, logic, LVS and power checks of the ECO revision | +5.2 | 0 | +9.6 | | | | eco-top-11: 17 checks pass (LVS 7 of 7; power 22.0 mW for the top's own cells); DRC not run |
| scan-flush-eco-3 | xbar_top | fc3faf0 | scan flush of the ECO revision | | | | | | | eco-top-11: 49 chains pass |
| eq-3 | every level | 90e3c5d | equivalence of the final netlists to the RTL | | | | | | | route-slice-15's rebuild, the scheduler with the request-bit reset, route-top-18: 1054, 274 and 1218 outputs proved |
| flat-8 | every level, flat | 90e3c5d | flat timing, both modes, one mode and corner a session | +7.1 | 0 | +9.0 | | | | route-top-18 with signoff-top-7's parasitics; shift +9.0 ps hold at FF; clock report: clk_core mean 700.7 ps at SS at the top's registers |
| flat-eco-2 | every level, flat | fc3faf0 | flat timing of the ECO revision, both modes, one mode and corner a session | +7.7 | 0 | +8.5 | | | | eco-top-11 with eco-slice-7 and eco-sched-7 at 900.9 ps, parasitics of eco-top-signoff-11, eco-sched-signoff-11 and eco-slice-par-2 (``--only parasitics``); shift +8.5 ps hold at FF |
| make-signoff-3 | every level | 57e0c7b, top at 90e3c5d | REVISIONS=frozen make signoff from a clean checkout; the top's lane and own checks again on route-top-18 | +5.3 | 0 | +9.6 | | pass at the partitions | | scheduler SIGNOFF PASS (signoff-sched-7), slice SIGNOFF OPEN on its listed mutants (signoff-slice-9); top on route-top-17 failed slack (signoff-top-6, stopped); top on route-top-18 (signoff-top-7) unfinished at landing: 23 checks pass, ir open on its tool: rows, DRC and mutants not judged; own checks pass, [record](signoff.rst) |
| top-ir-11 | xbar_top | 90e3c5d | own IR check and IR sum | | | | | | | route-top-18 with signoff-top-7's power: 0.892% / 0.893%, sum at most 1.53% a rail |
| clock-entry-eco-2 | xbar_top | c59f2e9 | clock entry at SS, TT, FF of the ECO revision | | | | | | | eco-top-signoff-11: clk_core mean 700.5 / 524.1 / 422.2 ps at the top's registers; slice pins 308.3 to 318.8 ps at SS |
| top-views-eco-2 | xbar_top | c59f2e9 | the core's views of the ECO revision | +11.0 | | +6.8 | | | | eco-top-11: latency 691.8 / 515.7 / 414.4 ps at slow, typical, fast; abstract with 8,041 M7 shapes clear of the chip's tracks |
| clock-entry-3 | xbar_top | c59f2e9 | clock entry at SS, TT, FF | | | | | | | signoff-top-8 on route-top-18: clk_core mean 700.7 / 524.3 / 422.4 ps at the top's registers; slice pins 308.4 to 318.9 ps, scheduler pin 566.8 ps at SS |
| top-views-2 | xbar_top | c59f2e9 | the core's views | +9.3 | | +6.8 | | | | route-top-18: latency 691.8 / 515.7 / 414.4 ps at slow, typical, fast; abstract with 8,030 M7 shapes clear of the chip's tracks |
| port-slack-2 | xbar_slice, xbar_sched | c59f2e9 | slack by port group, both modes, SS and FF | +10.5 | 0 | +8.8 | | | | signoff-slice-9 equal to port-slack-1 in every func figure; scheduler (signoff-sched-7) +25.6 ps setup on req_one[428], +10.9 ps hold on crd_cell_vc[11] |
| port-slack-eco-1 | xbar_slice, xbar_sched | c59f2e9 | slack by port group of the ECO revisions at 900.9 ps | +14.1 | 0 | +10.9 | | | | eco-slice-7 (parasitics eco-slice-par-2) and eco-sched-7 (eco-sched-signoff-11); the slice's scan ports unclocked in shift mode by the script |
| m24-1 | xbar_sched in the core | c59f2e9 | directed sweeps of link reset, frame and R_RDY timing on the RTL and on mutant 24, bounded proof | | | | | | | 72 of 480 timing cases make an empty grant after a link reset of an idle input (listed); mutant 24 differs only with an R_RDY that is not owed (64 of 512 cases); the proof under legal R_RDYs stopped at step 16 of about 28, undecided; its bench is not kept, [record](mutants.rst) |
| known-misses-1 | xbar_top bench | a784559 work tree | listed testbench misses | | | | | | | link_reset_idle fails as listed at 4 of 24 offsets (EMPTY_GRANTS of port 1 went from 0 to 1); the script fails with a passing test listed in its place |
| scan-flush-eco-4 | xbar_slice, xbar_sched | c59f2e9 | scan flush of the partitions' ECO revisions | | | | | | | eco-slice-7: 10 chains pass (206 s); eco-sched-7: 4 chains pass (76 s) |
| xcheck-3 | every level | 572fb6e work tree | four-state reset check on the RTL, the generic netlist and the laid-out netlists | | | | | | | route-top-18 and the partitions of make-signoff-3: every order passes on all three, scan_out not judged on the laid-out netlists; four bad cases fail; 12 min 44 s on 2 threads, [record](xcheck.rst) |
| signoff-top-8 | xbar_top | c59f2e9 (top inputs of 90e3c5d) | whole sign-off run, -j 10 | +5.3 | 0 | +9.6 | | pass | | route-top-18: SIGNOFF OPEN, 26 passed, open only ir (tool: rows, 10.02% / 10.23%) and levels (the slice); DRC 0 violations, mutants 28 of 30 and 19 of 20, coverage 99.4% / 98.6%, power 778.6 mW; 2 h 15 min, 22.7 GB, [record](signoff.rst) |
| eco-top-drc-2 | xbar_top | c59f2e9 | sign-off DRC of the ECO revision, -j 4 | | | | | pass | | eco-top-11: 3 of 3 items, 0 violations, 341,111 markers in the stock rules; 7,556 s |
| handoff-5 | every level | c59f2e9 | make handoff HANDOFF_REVISIONS=frozen | | | | | | | layouts of make-signoff-3 with signoff-top-8: done, [record](handoff.rst) |
| handoff-6 | every level | c59f2e9 | make handoff HANDOFF_REVISIONS=eco | | | | | | | eco-top-11, eco-slice-7, eco-sched-7: done |
| bench-check-1 | xbar_top | 72e0031 | sign-off lock, design and bench with link_reset_idle in the testbench | | | | | | | 16 of 16 bench items pass, payload 53.53 Gb/s, credit loop 32 cycles: the new test changes none of sign-off's bench runs |
| eco-slice-phys-1 | xbar_slice | c59f2e9 | sign-off DRC, LVS and IR of the ECO revision, -j 2 | | | | | pass | | eco-slice-7: DRC 0 violations on 84 windows, LVS 7 of 7, drop 0.659% / 0.651% |
| eco-slice-gatesim-1 | xbar_slice | c59f2e9 | sign-off gate-level simulation of the ECO revision | | | | | | | eco-slice-7: 22 of 22 |
| eco-top-whole-1 | xbar_top | f208b16 | whole sign-off run of the ECO revision, -j 8 | +5.2 | 0 | +9.6 | | | | eco-top-11: 26 checks passed (gatesim 24 of 24, LVS, bench, coverage) when the work landed; DRC and mutants unfinished; ir passed without the partitions' power, [record](eco.rst) |
| eco-sched-whole-1 | xbar_sched | f208b16 | whole sign-off run of the ECO revision, -j 3 | +15.5 | 0 | +8.8 | | | | eco-sched-7: 13 checks passed (LVS among them), frozen open on its tool: row; bench, mutants and the rest unfinished when the work landed |
| lr-idle-1 | xbar_top bench | RTL of a18fc22, testbench of bbe0d0a | +test=link_reset_idle, seed 1, NUM_VC 2 | | | | | | | the sweep fails at 4 of 24 offsets: EMPTY_GRANTS of port 1 reads 1 after its link reset and TX_CREDIT_ERR of port 6 rises by 47 over 48 R_RDYs not owed (phase 4 and 5 at lead 2, phase 0 and 1 at lead 3) |
| lr-idle-2 | xbar_top bench | bbe0d0a | +test=link_reset_idle, seed 1, NUM_VC 2 | | | | | | | passes at all 24 offsets; link reset last seen in progress at most 240 cycles after the write (209 to 240) |
| unit-l1-1 | scheduler unit bench | RTL of a18fc22, unit bench of bbe0d0a | make sweep, seed 1 | | | | | | | NUM_VC 1: 9 of the 192 L1 cases grant input 1 after the drain of its link reset, each grant finding no cell (18 errors); the sweep stops there |
| unit-l1-2 | scheduler unit bench | bbe0d0a | make sweep, seed 1 | | | | | | | passes at NUM_VC 1 to 4; L1 sends 122 to 124 of the 192 frames before the drain and drops the rest without a grant |
| ci-dry-10 | every level | 02bd11f | .ci/run from a clean clone, empty home folder | +7.4 | 0 | +9.9 | | 0 | | CI PASSED in 5,310 s; mutants 28 of 30, bench 16 of 16; two whole runs beside it, [record](ci.rst) |
| fix-sched-2 | xbar_sched | a9961d9 (release clone) | GDS | +34.7 | 0 | +10.7 | | 0 | 25,147 (synthesis), 28,438 placed | the link-reset change; sign-off +35.6 / +9.4 ps (signoff-sched-8) |
| route-top-19 | xbar_top | a9961d9 (release clone) | GDS | +7.4 | 0 | +9.9 | | 0 | | laid out again on fix-sched-2's views; sign-off +18.2 ps setup at SS, +7.6 ps hold at FF (signoff-top-9) |
| eco-sched-8 | xbar_sched | a9961d9 (release clone) | make eco | +25.5 | 0 | +9.4 | | | | 0 cells changed: the revision is fix-sched-2 unchanged; sign-off figures from eco-sched-signoff-12 |
| eco-slice-8 | xbar_slice | a9961d9 (release clone) | make eco | +14.3 | 0 | +8.5 | | | | 194 of 78,081 cells changed (0.25%), 139 SLVT (0.18%), equal to eco-slice-7; sign-off figures from eco-slice-signoff-7 |
| eco-top-12 | xbar_top | a9961d9 (release clone) | make eco | +4.4 | 0 | +7.9 | | | | on route-top-19 and the partitions' revisions: 618 of 32,624 cells changed (1.89%: 116 resized, 502 added), 24 SLVT (0.07%); the flow's figures |
| eco-sched-signoff-12 | xbar_sched | a9961d9 (release clone) | sign-off of the ECO revision without bench, mutants, gatesim, IR and DRC, -j 2 | +25.5 | 0 | +9.4 | | | | eco-sched-8: 19 passed, power 7.61 mW at TT; frozen and goals open on their tool: rows (frozen.start is the final layout itself) |
| eco-slice-signoff-7 | xbar_slice | a9961d9 (release clone) | sign-off layout, timing and logic checks of the ECO revision, -j 2 | +14.3 | 0 | +8.5 | | | | eco-slice-8: 17 passed, frozen and goals among them (0.25% changed); power, IR, DRC, LVS, clocks and the bench not run on this revision here |
| scan-flush-eco-5 | every level | a9961d9 (release clone) | scan flush of the ECO revisions | | | | | | | eco-sched-8 4 chains, eco-slice-8 10 chains, eco-top-12 49 chains: every chain passes |
| top-views-3 | xbar_top | a9961d9 (release clone) | make top-views, both revisions | | | | | | | route-top-19: mean arrival 692.4 / 512.9 / 409.6 ps at slow, typical, fast; eco-top-12 (top-views-eco-3): 692.3 / 512.8 / 409.6 ps |
| clock-entry-4 | xbar_top | a9961d9 (release clone) | make clock-entry on signoff-top-9 | | | | | | | top's registers 703.3 ps mean at SS, 417.8 ps at FF; slice pins 312.7 to 322.4 ps, scheduler pin 564.4 ps at SS |
| port-slack-3 | xbar_slice, xbar_sched | a9961d9 (release clone) | make port-slack on the frozen whole runs' parasitics | | | | | | | scheduler inputs +35.6 ps setup at SS, +9.4 ps hold at FF; slice figures equal to port-slack-2 |
| flat-9 | every level | a9961d9 (release clone) | flat timing and clock report, one mode and corner a session | +15.1 | 0 | +9.0 | | | | func +15.1 ps setup at SS, +9.0 ps hold at FF; shift +9.0 ps hold at FF; 49 unconstrained endpoints in func mode (the scan chain heads) and 32 in shift mode; 12 min and 6.1 GB a corner |
| eco-top-signoff-12 | xbar_top | a9961d9 (release clone) | sign-off layout, timing and logic checks of the ECO revision, -j 2 | +15.5 | 0 | +5.7 | | | | eco-top-12: 16 checks pass, frozen among them (1.87% changed by sign-off's count); goals stops with an error on the bench figures, which a run without the bench does not measure; power, IR, DRC, LVS, clocks and the bench not run on this revision |
| clock-entry-eco-3 | xbar_top | a9961d9 (release clone) | make clock-entry QUERY_REVISION=eco on eco-top-signoff-12 | | | | | | | within 0.1 ps of clock-entry-4 |
| port-slack-eco-2 | xbar_slice, xbar_sched | a9961d9 (release clone) | make port-slack QUERY_REVISION=eco on eco-slice-signoff-7 and eco-sched-signoff-12 | | | | | | | scheduler inputs +25.5 ps setup at SS, +9.4 ps hold at FF; slice figures equal to port-slack-eco-1 |
| flat-eco-3 | every level | a9961d9 (release clone) | flat timing and clock report of the ECO revisions, one mode and corner a session | +13.4 | 0 | +8.5 | | | | func +13.4 ps setup at SS, +8.5 ps hold at FF; shift +8.5 ps hold at FF |
| signoff-sched-8 | xbar_sched | a9961d9 (release clone) | whole sign-off run, -j 4, --record | +35.6 | 0 | +9.4 | | pass | | fix-sched-2: SIGNOFF PASS, 26 checks; mutants 27 of 30 and 15 of 20, coverage 98.87% / 98.97%, drop 0.31% / 0.38%, 7.33 mW; 4 h 43 min, 5.4 GB largest process; lock N/A in the clone, compared from the work tree (pass) |
| signoff-slice-10 | xbar_slice | a9961d9 (release clone) | whole sign-off run, -j 6, --record | +10.6 | 0 | +9.0 | | | | route-slice-15 rebuilt unchanged: 14 checks passed (bench 14 of 14, LVS 7 of 7, slack 36 of 36), none failed; stopped for memory after about 1 h 50 min, before mutants, coverage, gate-level simulation, power, IR, DRC and clocks |
| signoff-slice-11 | xbar_slice | 3c4541b (release clone, the layouts of a9961d9) | whole sign-off run, -j 6, --record | +10.6 | 0 | +9.0 | | pass | | route-slice-15 unchanged: SIGNOFF OPEN on the listed mutant figure alone (24 of 30, 18 of 20 in control logic, the six survivors of signoff-slice-9), 26 checks passed; bench 14 of 14, gatesim 22 of 22, coverage 99.56% / 99.16%, drop 0.643% / 0.636%, 187.52 mW; 2 h 28 min, 9.3 GB largest process |
| eco-sched-whole-2 | xbar_sched | 3c4541b (release clone, the layouts of a9961d9) | whole sign-off run of the ECO revision, -j 4, --record | +25.5 | 0 | +9.4 | | pass | | eco-sched-8: SIGNOFF OPEN on the frozen and goals tool: rows alone, 25 checks passed; bench 14 of 14, gatesim 22 of 22, coverage 98.87% / 98.97%, mutants 27 of 30 and 15 of 20, drop 0.323% / 0.397%, 7.605 mW; 3 h 52 min, 5.4 GB largest process |
| eco-slice-power-1 | xbar_slice | 3c4541b (release clone, the layouts of a9961d9) | sign-off's power and ir checks of the ECO revision, -j 4 | | | | | | | eco-slice-8: 190.97 mW at TT on the workload at 900.9 ps, drop 0.659% / 0.651%; partial run |
| top-power-1 | xbar_top | 3c4541b (release clone, the layouts of a9961d9) | sign-off's power and ir checks, -j 4, after the partitions' whole runs | | | | | | | route-top-19: 778.77 mW at TT with every partition from its whole run; sign-off's drop 10.018% / 10.232% (tool: rows); partial run |
| top-ir-12 | xbar_top | 3c4541b (release clone, the layouts of a9961d9) | own IR check and IR sum | | | | | | | route-top-19 with top-power-1's power: 0.892% / 0.893%, sum at most 1.53% a rail |
| handoff-7 | every level | 3c4541b (release clone, the layouts of a9961d9) | make handoff, both revisions in one build folder | | | | | | | HANDOFF DONE, but the frozen scheduler's SPEF and SDC came from its ECO run (clk_core 0.9009 ns): fault in the run matching |
| handoff-8 | every level | the fix of the run matching | make handoff, both revisions | | | | | | | HANDOFF DONE; the frozen scheduler's files from signoff-sched-8, checksums pass |
| handoff-9 | xbar_sched | the fix of the run matching | make handoff of the frozen revision, signoff-sched-8 moved away | | | | | | | fails: the ECO run did not read constraints/xbar_sched.func.sdc |
| eco-top-phys-1 | xbar_top | 3c4541b (release clone, the layouts of a9961d9) | sign-off's drc and lvs checks of the ECO revision, -j 10 | | | | | pass | | eco-top-12: DRC on 501 of 2,501 windows and LVS 7 of 7 pass; partial run |
| eco-slice-phys-2 | xbar_slice | 3c4541b (release clone, the layouts of a9961d9) | sign-off's drc and lvs checks of the ECO revision, -j 4 | | | | | pass | | eco-slice-8: DRC on 84 of 418 windows and LVS 7 of 7 pass; partial run |
| signoff-top-9 | xbar_top | a9961d9 (release clone) | whole sign-off run, -j 8, --record | +18.2 | 0 | +7.6 | | | | route-top-19: 25 checks passed, none failed (LVS 7 of 7, slack 42 of 42, bench 16 of 16, gatesim 24 of 24, coverage, mutants 28 of 30 and 19 of 20); power and ir passed with the partitions counted at nothing (top's own cells 21.4 mW); DRC, goals and levels unfinished when the work landed |
| signoff-top-10 | xbar_top | 3c4541b (release clone, the layouts of a9961d9) | whole sign-off run, -j 12, --record | +18.2 | 0 | +7.6 | | pass | | route-top-19: SIGNOFF OPEN on the listed levels alone, 27 checks passed (DRC on 501 windows, LVS, bench 16 of 16, gatesim 24 of 24, coverage 99.42% / 98.64%, mutants 28 of 30 and 19 of 20); started before the slice's run ended, so power (28.7 mW) and drop count the slices at nothing; 1 h 45 min, 21.5 GB largest process; a first start at -j 6 was stopped after 2 h with DRC at 22 of 501 windows |
| eco-slice-whole-1 | xbar_slice | 32cc558 (release clone, the layouts of a9961d9) | whole sign-off run of the ECO revision, -j 12, --record | +14.3 | 0 | +8.5 | | pass | | eco-slice-8: SIGNOFF FAIL on mutants alone (24 of 30, the frozen slice's six survivors), because the pending list had no row for the revision's mutant figure; 27 checks passed; 1 h 18 min, 12.5 GB largest process |
| eco-slice-whole-2 | xbar_slice | 1fa2130 (release clone, the layouts of a9961d9) | whole sign-off run of the ECO revision, -j 15, --record | +14.3 | 0 | +8.5 | | pass | | eco-slice-8: SIGNOFF OPEN on the listed mutant figure alone (24 of 30, 18 of 20 in control logic, the frozen slice's six survivors), 27 checks passed; frozen (0.25% changed), bench 14 of 14, gatesim 22 of 22, coverage 99.56% / 99.16%, DRC on 84 windows, LVS, drop 0.659% / 0.651%, 190.97 mW; 1 h 3 min, 14.6 GB largest process |
| eco-top-whole-2 | xbar_top | 1fa2130 (release clone, the layouts of a9961d9) | whole sign-off run of the ECO revision, -j 14, --record, after eco-slice-whole-2 | +15.5 | 0 | +5.7 | | pass | | eco-top-12: SIGNOFF OPEN on its listed ir tool: rows (10.203% / 10.42%) and levels alone, 27 checks passed (frozen, DRC on 501 windows, LVS, slack 42 of 42, bench 16 of 16, gatesim 24 of 24, coverage 99.42% / 98.64%, mutants 28 of 30 and 19 of 20, goals with 1.87% changed); core 793.61 mW at TT with every partition from its revision's whole run; 1 h 23 min, 22.8 GB largest process |
| top-ir-eco-1 | xbar_top | 1fa2130 (release clone, the layouts of a9961d9) | own IR check and IR sum of the ECO revision | | | | | | | eco-top-12 with eco-top-whole-2's power and the partitions' revisions from their whole runs: 0.908% / 0.909%, sum at most 1.57% a rail |
| handoff-10 | every level | 1fa2130 (release clone, the layouts of a9961d9) | make handoff, both revisions, after the revisions' whole runs | | | | | | | HANDOFF DONE; every ECO level's files from its whole run, checksums pass |
