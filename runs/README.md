# Runs

One row for each run that decided something. Slack is the worst setup
slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM
macros and 3% uncertainty, ideal clocks, at global placement after the
stage's repair. Nothing has been routed yet, so overflow and DRC columns are
empty. Figures that rest on the SRAM macros' typical-only Liberty are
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
