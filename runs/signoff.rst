Whole sign-off runs
===================

Each level was run through the whole sign-off command
(``signoff run signoff/LEVEL.toml -j 4 --record``), one level after the
other, on the layouts of the routed pass: the scheduler and the slice of
runs route-sched-3 and route-slice-3, rebuilt unchanged, and the top of
run route-top-4. The slice ran on commit b690c82 and the top on commit
0653f16, both with the testbench as it stood before its new mutant checks.
The scheduler ran in the work tree of commit d37fd94 while those checks
were being written, so its function figures rest on a testbench between
the two versions. ``runs/signoff.csv`` holds the runs' figures. Figures that rest on the SRAM
macros' typical-only Liberty are estimates.

Scheduler
---------

``SIGNOFF FAIL xbar_sched (not signed off): 25 passed; failed: mutants``.
Every layout, timing, logic and deck check passes. The static drop is
0.28% on VDD and 0.35% on VSS against the scheduler's 0.8% share, and its
power on the workload at TT is 7.25 mW.

::

    FAIL  mutants      0 of 2 items passed, 5092 s
          fail all: 36.667 % (at least 85), 11 of 30 caught (0 others proved equivalent)
          fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)

The top's testbench reaches the scheduler only through the top, and most
survivors sat in counters and register fields that no run read. The
testbench's new checks raise the scheduler's figures to 25 of 30 (83.3%)
and 15 of 20 (75%) in a ``--only mutants`` run, still short of 85% over
all modules.

Slice
-----

``SIGNOFF FAIL xbar_slice (not signed off): 21 passed; failed: mutants,
rtl, ir, clocks, electrical; open: slack``. Placement, macros, grid,
routing, LVS, DRC, parasitics, constraints, crossings, equivalence with the
synthesized netlist, the testbench, coverage and gate-level simulation
pass. Power on the workload at TT is 189.5 mW.

::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: sch_gnt_discard[3]
    OPEN  slack        fail setup/func/SS: -0.001276 ns, sch_gnt_valid[0] to gen_port[0].u_port_in.g_valid$_DFF_P_/D
    FAIL  clocks       fail port_skew/func/SS/clk_core: 0.059292 ns (at most 0.046725); 5 of 2079 port registers over
                       fail slew/func/TT: 128.5 ps (at most 60); 217 of 13335 pins over
    FAIL  rtl          fail registers: 244 of 13391 registers' next states differ from the RTL
                       fail macros: 16 of 3023 macro inputs differ from the RTL
    FAIL  ir           fail drop/VDD: 1.078 % (at most 0.8), 7.55 mV at gen_port[3].u_egress.u_fifo.u_ram
                       fail drop/VSS: 1.5531 % (at most 0.8), 10.9 mV at gen_port[3].u_egress.u_fifo.u_ram
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught

Causes, as far as they are known:

- Clocks. The flow hangs each memory's clock pin on the register leaf
  whose driver is nearest. Three memories of port 1 went on one BUFx8 leaf
  together with its registers, which slows and softens that leaf's edge.
  The late port registers and the slow edges sit on such leaves. A buffer
  of its own for each memory's clock pin is the next change.
- RTL. The egress indexes its eight-entry cell arrays with a VC number two
  bits wide at NUM_VC = 2. From start states that no reset reaches, a VC of
  2 or 3 writes past the arrays' end, which synthesis drops, as it warns,
  and the proof finds the netlist different there. The equivalence check
  proves the final netlist equal to the RTL from reset. Exact index
  widths are an RTL change after the freeze.
- IR. The worst point of both rails is the egress FIFO memory of port 3.
  The grid around it is not yet analysed.
- Electrical. ``sch_gnt_discard[3]`` already reached its logic without a
  port buffer in the placed database.
- Slack. The one setup miss (-1.3 ps) is the flow's +10.6 ps read with
  sign-off's extraction. Raising the slice's setup margin to 20 ps made the
  slice worse (-28.3 ps at SS after routing), so it was taken back.

Top
---

The top's whole run had no verdict when the work stopped. Every check that
finished passes but slack and ir: lock, design, size, structure,
crossings (once the bridge, the resets and scan data were listed), equiv,
rtl, placement, macros, grid, routing, LVS, parasitics, corners,
electrical, clocks, constrained, exceptions, sdc, power, bench, coverage
and gate-level simulation. DRC had covered 161 of the GDS's 451 windows in
2.5 hours, and mutants, on the testbench before its new checks, were still
running.

::

    OPEN  slack        38 of 42 items passed
          fail hold/func/FF: -0.018778 ns, fab_rx_valid[3] to u_slice3/rx_valid[3]; 11 of 14526 endpoints miss
          fail hold/func/TT: -0.00621 ns, fab_rx_valid[3] to u_slice3/rx_valid[3]; 1 of 14526 endpoints miss
    FAIL  ir           fail drop/VDD: 6.6163 % (at most 1.2), 46.3 mV at u_sched (278.964, 200.196)
                       fail drop/VSS: 8.8379 % (at most 1.2), 61.9 mV at output1758 (152.955, 0)

That IR run fed the grid over the top's own M8 pins at the die's edges,
because no feed points were given. The plan feeds it from bumps on the M9
straps, so ``scripts/feed_points.py`` now writes 88 bumps a rail, each a
16 um pad of five points, into ``signoff/xbar_top.feeds.toml``. A run of
``--only power,ir`` with them read worse:

::

    FAIL  ir           fail drop/VDD: 14.595 % (at most 1.2), 102 mV at u_slice2 (120.069, 302.156)
                       fail drop/VSS: 15.018 % (at most 1.2), 105 mV at u_slice1 (437.859, 98.972)
          note: static, with ideal supplies: VDD at the 440 points of power.sources

The workload draws 785 mW at TT, and the worst points now lie over the
slices. The cause, found in the second pass, was the grid: the outermost
rails had no M5 vias and M8 and M9 were thin (runs, closure record,
Closure of the second pass). ``scripts/ir_sum.py`` on these
reports fails on every rail (top and slice 15.7% on VDD, against 2%).

The testbench with its new checks catches 28 of 30 mutants over all
modules at the top (93.3%) in a ``--only lock,design,bench,coverage,mutants``
run, which also passes the bench (13 of 13 items) and coverage.

The top's whole run, completed
------------------------------

The top's whole run was repeated on the same layouts (route-top-4, with the
scheduler and slice of route-sched-3 and route-slice-3, rebuilt unchanged)
from commit 7c96e16, with ``-j 11``, and finished in about 2 hours:
``SIGNOFF OPEN xbar_top (not signed off): 26 passed; open: ir, slack,
levels``. DRC passed all 451 windows (5,143 s into the run), mutants
passed with the testbench's new checks, and bench, coverage, gate-level
simulation, LVS, equivalence, crossings, clocks and the rest passed. Open,
each listed then: hold at FF and TT on the fabric inputs of slice 3
(-18.8 ps), IR from the bumps (14.6% and 15.0%), and levels, since neither
partition had passed a whole run. Its ``--record`` figures are the
``xbar_top`` rows of ``runs/signoff.csv``, copied from the run's work tree.

Second pass
-----------

Whole runs of all three levels were started side by side at 09:08 on the
second pass's layouts (route-slice-4, route-sched-4, route-top-5) from
commit f903dd4: ``signoff run signoff/LEVEL.toml --record`` with ``-j 9``
for the top, 4 for the slice and 2 for the scheduler.

Top (run signoff-top-3). The system ended the run's process for want of
memory about 1 h 40 min in, while three whole runs, flat timing and an IR
probe shared the machine's 47 GB. By then 28 checks had finished; DRC (301
of 451 windows drawn),
levels and the record had not, so the run has no verdict and wrote no
record. Of the checks that finished, all passed but two, both on the
pending list:

::

    OPEN  electrical   fail slew/func/SS: 2 pins over; worst u_sched/scan_en 0.2755 ns (at most 0.2229),
                       load_slew12637/A 0.3317 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.000743 ns, fab_rdy_out_ready[1] to u_slice3/rdy_out_ready[1]; 1 endpoint
                       fail hold/func/FF: -0.018295 ns, fab_tx_ready[1] to u_slice3/tx_ready[1]; 4 endpoints
                       fail hold/func/TT: -0.000153 ns, 1 endpoint (and the same in shift mode)
    PASS  bench        14 of 14 items (the ten testbench runs, disable_idle among them)
    PASS  mutants      all: 28 of 30 caught (93.3%); control: 19 of 20 (95%)
    PASS  ir           0.52% VDD, 0.58% VSS, but on 19.6 mW: the top's own cells alone

The ir pass does not count: the top takes each partition's power from its
whole run's report, and the partitions' runs beside it had not written
theirs, so the 765 mW of the slices and the scheduler were left out. The
project's check ``scripts/top_ir.py`` stands in (run top-ir-1, 0.89%
both rails, ``runs/closure.rst``), and the IR rows are listed as
``tool:`` rows. The next whole run of the top must follow the partitions'.

Slice and scheduler (runs signoff-slice-2 and signoff-sched-2) had not
finished at 11:30, when the work stopped, and have no verdict. Every check
that had finished passed: for the slice lock, placement, size, grid,
structure, design, crossings, LVS, equiv, bench and routing; for the
scheduler those and parasitics, electrical, slack, corners, rtl, power,
exceptions, clocks, constrained, sdc and coverage. Their mutants, ir, drc
and the slice's rtl, clocks and slack were still to come. The slice's
slack and electrical checks on the same layout passed in a ``--only`` run
(``runs/closure.rst``).

Third pass
----------

Scheduler (run signoff-sched-4). ``signoff run signoff/xbar_sched.toml
-j 5 --record`` from commit f3c71e2, on the scheduler of route-sched-4
rebuilt unchanged, ended ``SIGNOFF PASS xbar_sched: 26 passed`` after
about 1 h 50 min (frozen, macros, antenna, rebuilt, levels, goals and
faults not applicable). The scheduler's own bench
(``tests/unit/sched/tb_xbar_sched.sv``, seeds 1 and 2) now counts for
coverage and mutants as an extra bench beside the top's: mutants 27 of 30
over all modules and 15 of 20 in control logic (run mut-sched-3 gave the
same). The command notes that a release counts the design's own bench
alone, with which the figure is 25 of 30 (83.3%). Setup +20.1 ps, hold
+9.8 ps, 7.24 mW at TT. Its figures are the ``xbar_sched`` rows of
``runs/signoff.csv``.

Slice (run signoff-slice-6). ``signoff run signoff/xbar_slice.toml -j 8
--record`` from commit 57767d6 on route-slice-5 ended ``SIGNOFF OPEN
xbar_slice (not signed off): 26 passed; open: mutants`` after about
1 h 35 min. Every other check passes, among them ir at 0.64% on both rails
(0.8% share; 1.07% and 1.54% on the second pass's grid), slack (+1.3 ps
setup, +8.6 ps hold), clocks (skew 40.9 ps), electrical, DRC, LVS, RTL
proof, gate-level simulation, bench and coverage; 187.7 mW at TT
(estimate: typical-only SRAM models). Open, and listed: mutants, 24 of 30
over all modules (80%) and 80% in control logic; the slice's own bench,
counted as an extra bench, catches none of the six survivors. An earlier
start of this run (commit c481c06) was stopped after 25 minutes, because
the slice's IR rows were still on the pending list and would have failed
once the drop passed. Its figures are the ``xbar_slice`` rows of
``runs/signoff.csv``.

Top. No whole run was made on the third pass's layouts, since a whole run
takes about two hours after the partitions' and the session had not that
time left. Checks run on route-top-6 with ``--only``:

::

    top-timing-6  parasitics, slack, electrical, clocks, corners, routing:
      PASS  clocks, corners, parasitics, routing
      FAIL  electrical  every pin within its limits; failed only on the pending rows of
                        the two slew pins, which no longer failed (removed since)
      FAIL  slack    as electrical for the setup/SS and hold/TT rows (removed since), and
                     hold/func/FF and hold/shift/FF: -0.008335 ns, fab_tx_ready[2] to
                     u_slice3/tx_ready[2]; 3 of 14,526 endpoints miss, by 0.01261 ns in all
                     (setup +6.4 ps at SS, hold +12.0 ps at TT)
    top-ir-7      power, ir: power 26.4 mW, ir passes; but the slices' whole-run reports
                  did not yet exist, so each slice counted with its Liberty's power alone
                  (none): the figure does not stand for the top's drop

After the slice's whole run the top's power and ir were run again (run
top-ir-8, from commit 57767d6 on the layouts of 8750e07), now with each
partition's power from its whole run: 777.1 mW at TT (estimate), and

::

    OPEN  ir   fail drop/VDD: 9.789 % (at most 1.2), 68.5 mV at u_slice3 (437.859, 302.156)
               fail drop/VSS: 10.276 % (at most 1.2), 71.9 mV at u_slice1 (437.859, 98.972)

This is the ``tool:`` row tried again with sign-off 1.6d: the command
still loads each partition's current at the middle of its pin shapes, and
its figure is the one that the same solver so loaded had given (9.96%).
The project's check with the partitions' pins cut into 5.4 um pieces reads
0.884% and 0.887% on the same layout and powers (run top-ir-2), and the IR
sum passes (run ir-sum-2, 1.53% at most).

Closure pass: make signoff from a clean checkout
------------------------------------------------

Run make-signoff-1 was ``RECORD=1 make signoff`` in a fresh clone of
commit f62991e, with nothing built. It rebuilt every level, and the DEFs
equal those of route-slice-15, route-sched-12 and route-top-15 byte for
byte. The partitions ran side by side and the top alone after them, as
``scripts/signoff.sh`` plans. Other runs shared the machine, so the times
are on the high side, and one of those other runs was ended by the system
for want of memory.

::

    level         layout  sign-off     total  peak memory                               verdict
    xbar_slice      373 s   5073 s   5446 s  21.9 GB run, 9.6 GB largest process      SIGNOFF OPEN xbar_slice: 27 passed; open: mutants
    xbar_sched      113 s   6503 s   6616 s  10.6 GB run, 4.8 GB largest process      SIGNOFF PASS xbar_sched: 27 passed
    xbar_top        181 s   7898 s   8079 s  28.3 GB run, 21.3 GB largest process     SIGNOFF FAIL xbar_top: 26 passed; failed: drc

    partitions, wall         6617 s
    top, wall                8081 s
    top_ir                    286 s  pass
    ir_sum                      0 s  pass
    flat_timing               531 s  pass
    flat_clocks               364 s  pass
    xbar_sched_scan_flush      36 s  pass
    xbar_slice_scan_flush     113 s  pass
    xbar_top_scan_flush        35 s  pass
    total 16063 s

The level runs are signoff-slice-7, signoff-sched-5 and signoff-top-4.
The scheduler passes every check. The slice fails only its mutant figure
(24 of 30 by the top's bench, listed). At the top every timing, logic,
layout and function check passes: setup +11.0 ps at SS and hold +4.8 ps at
FF in both modes, mutants 28 of 30 (93.3%) and 19 of 20 in control logic,
power 778.8 mW at TT (an estimate, typical-only SRAM models). ``ir`` reads
10.02% and 10.23% and is the listed ``tool:`` row, ``levels`` is open on
the slice, and DRC failed on a rule that no stock block breaks:

::

    FAIL  drc   fail rule/V7.M7.EN.1: 350 of 'Min. enclosure of V7 by M7 on at least two opposite
                sides : 11nm' at (488.51, 399.98) in xbar_top, (486.21, 399.98) ... and 347 more

The markers sit along the north edge at the M7 stripe pitch (2.304 um).
The top's M7 supply stripes ended at the outer edge of the outermost M8
strap of their net, and the via array of that strap puts its last cut
4 nm inside it, so V7 had no end enclosure there. The first pass's grid,
with another M8 offset, did not show it, and no DRC had run on the wider
top before. The M7 stripes now run to the die's edge
(``flow/xbar_top/pdn.tcl``), at unchanged x positions, so every cut has
the M7 line beyond it. The mended top is route-top-16 (commit 4bf0750),
and its flow timing moved to +11.6 ps setup at SS and +13.3 ps hold at FF.

The project's own checks of the run all pass on the f62991e layouts: the
top's drop with the partitions' current spread over their pins is 0.892%
(VDD) and 0.893% (VSS) against 1.2% (top-ir-9), the IR sum is at most
1.53% a rail against 2%, flat timing meets setup and hold in both modes at
both corners (func +1.4 ps setup at SS and +9.0 ps hold at FF; flat-6),
and every chain of every level flushes.

Flat setup at SS is 1.4 ps against sign-off's 11.0 ps on the same top.
The worst flat path is sign-off's worst too (``fab_tx_ready[2]`` into
slice 3). Flat timing counts the input budget from the mean clock arrival
of every register of the design (701.2 ps at SS, flat clock report), where
sign-off counts the top's own registers (695.4 ps), which accounts for
5.8 ps of the 9.6 ps. The rest lies between the slice's view and its
netlist and was not traced further. The flat figure is the more
pessimistic and still passes.

Flat timing of the mended top (run flat-7: route-top-16 with the
parasitics of top-fix-1 and the partitions' of make-signoff-1) meets setup
and hold in both modes at both corners: func +8.6 ps setup at SS and
+9.0 ps hold at FF, shift +9.0 ps hold at FF, with 49 (func) and 32
(shift) endpoints unconstrained as before.

Run top-fix-1 judged the mended top with ``signoff run signoff/xbar_top.toml
--only`` every layout, timing, logic, power, IR, DRC and LVS check, with the
partitions' whole runs of make-signoff-1. DRC passes on 501 of the die's
2,501 windows, with no marker of V7.M7.EN.1 left, as do LVS, routing,
grid, macros, clocks, slack (setup +7.3 ps at SS, hold +13.3 ps at FF in
both modes) and power. ``ir`` reads the same 10.02% and 10.23% (the listed
``tool:`` rows; the project's check reads 0.892% and 0.893%, run
top-ir-10), ``levels`` is open on the slice, and ``goals`` fails only
because the bench, which measures two of its figures, was not in the run:

::

    PASS  drc          3 of 3 items passed, 4008 s
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF FAIL xbar_top (not signed off): 21 passed; failed: goals; open: ir, levels;
          not run: design, bench, coverage, mutants, gatesim, ...

The bench, coverage and mutants of this commit's bench pass at the top in
run top-mut-lr-1 (16 of 16 bench items, 28 of 30 mutants). No whole run
has yet judged the mended top.

Mended top: make signoff from a clean checkout
----------------------------------------------

Run make-signoff-2 was ``RECORD=1 REVISIONS=frozen make signoff`` in a
fresh clone of commit 5d09f07, with nothing built. It rebuilt every level;
the slice's and the scheduler's DEFs equal those of make-signoff-1 byte for
byte, and the top's equals route-top-16. The bench is the one with
``link_reset`` among its runs. Other runs shared the machine (the top's ECO
revision and its sign-off checks, flat timing of that revision), so the
times are on the high side.

::

    level         layout  sign-off     total  peak memory                               verdict
    xbar_slice      425 s   5953 s   6378 s  22.5 GB run, 9.5 GB largest process      SIGNOFF OPEN xbar_slice: 27 passed; open: mutants
    xbar_sched      114 s   7828 s   7942 s  10.4 GB run, 5.0 GB largest process      SIGNOFF PASS xbar_sched: 27 passed
    xbar_top        143 s   8329 s   8472 s  27.3 GB run, 19.8 GB largest process     SIGNOFF OPEN xbar_top: 27 passed; open: ir, levels

    partitions, wall         7946 s
    top, wall                8474 s
    ECO revision           not run (REVISIONS=frozen)
    top_ir                    374 s  pass
    ir_sum                      0 s  pass
    flat_timing               650 s  pass
    flat_clocks               434 s  pass
    xbar_sched_scan_flush      43 s  pass
    xbar_sched_slvt             1 s  pass
    xbar_slice_scan_flush     130 s  pass
    xbar_slice_slvt             2 s  pass
    xbar_top_scan_flush        46 s  pass
    xbar_top_slvt               2 s  pass
    total 18102 s

The level runs are signoff-slice-8, signoff-sched-6 and signoff-top-5.

The scheduler passes every check, as in make-signoff-1: setup +17.7 ps at
SS and hold +10.3 ps at FF in both modes, mutants 28 of 30 and 15 of 20 in
control logic, drop 0.30% against its 0.8% share, power 7.23 mW at TT (an
estimate). No mutant changed its verdict.

The slice is open on its mutant figure alone, as before. The command
counted 25 of 30 (83.3%), one more than make-signoff-1, but that one is not
a catch. Mutant 3 (the egress's empty term without its order count) is
marked ``hung`` in run ``test=buffer``, whose log stops at cycle 5,824.
That run ended at 12:16:52, while the machine ran out of memory: at
12:11:45 and 12:17 the system ended two of our other processes (the first
attempt at flat timing of the ECO revision, four sessions at once, and a
sign-off run of the ECO top). Each run is held to 19 s of processor time,
and reclaiming memory is charged to it. Run again alone with the same
command, mutant 3 passes ``test=buffer`` in 2.9 s and every other run of
the bench, so it still survives, and the true figure stays at 24 of 30
(80%). Mutant 16, also marked ``hung`` at that moment, fails nine of the
eleven runs alone, as it did in make-signoff-1. The scheduler's and the
top's mutant verdicts equal those of make-signoff-1.

The top is open on ``ir`` and ``levels`` alone, both listed, and every
other check passes: DRC on 501 of the die's 2,501 windows (its markers
lie only in rules that stock blocks break too, which it does not judge), LVS, routing, setup +7.3 ps at SS
(``fab_tx_ready[2]`` into slice 3) and hold +13.3 ps at FF in both modes,
clock skew 21.6 ps, the bench's 16 items, lines 99.7% and branches 98.8%,
mutants 28 of 30 and 19 of 20 in control logic (the same verdicts as in
make-signoff-1), gate-level simulation, and power 778.8 mW at TT with each
partition's figure from its own run (an estimate). Its peak of 27.3 GB
came with nothing else heavy beside it but the ECO top's DRC.

::

    OPEN  ir      fail drop/VDD: 10.018 % (at most 1.2), 70.1 mV at u_slice3 (490.995, 302.156) [open: tool: ...]
                  fail drop/VSS: 10.232 % (at most 1.2), 71.6 mV at u_slice1 (490.995, 98.972) [open: tool: ...]
    OPEN  levels  1 of 2 items passed
    SIGNOFF OPEN xbar_top (not signed off): 27 passed; open: ir, levels

``ir`` is the listed ``tool:`` row, tried again with sign-off 1.6d and the
same figures as before. ``levels`` follows the slice.

The project's own checks all pass on these layouts: the top's drop with
the partitions' current spread over their pins is 0.892% (VDD) and 0.893%
(VSS) against 1.2%, the IR sum is at most 1.53% a rail against 2%, flat
timing meets both modes at both corners (func +8.6 ps setup at SS and
+9.0 ps hold at FF, shift +9.0 ps hold at FF, with 49 and 32 endpoints
unconstrained as before), the flat clock report gives clk_core's mean
arrival at the top's registers as 699.3 ps at SS and 423.2 ps at FF,
every chain of every level flushes, and no level holds an SLVT cell. The
whole script took 5 h 2 min (18,102 s), about half an hour more than
make-signoff-1, most of it in the scheduler's run beside the other work.

No level is signed off: the slice's mutant figure is a true miss, and the
top's ``levels`` follows it. Everything else that fails is the listed
``tool:`` row of the top's IR.

Request bits in reset: make signoff again
-----------------------------------------

The scheduler's captured request bits are cleared in reset since commit
57e0c7b (see the four-state reset check's record). Run make-signoff-3 was
``RECORD=1 REVISIONS=frozen make signoff`` in a fresh clone of that
commit, with nothing built. The partitions ran side by side as planned:

::

    level         layout  sign-off     total  peak memory                               verdict
    xbar_slice      451 s   6422 s   6873 s  22.2 GB run, 9.5 GB largest process      SIGNOFF OPEN xbar_slice: 26 passed; open: mutants
    xbar_sched      133 s   8054 s   8187 s  10.8 GB run, 5.0 GB largest process      SIGNOFF PASS xbar_sched: 26 passed

(``record`` is not applicable with ``--record``, which writes the figures
instead of comparing them, so each level counts one pass fewer than in
make-signoff-2.) The level runs are signoff-slice-9 and signoff-sched-7.

The slice's inputs did not change, and its figures in
``runs/signoff.csv`` are those of signoff-slice-8 to the last digit; it is
open on its mutant figure alone, 24 of 30 with the same six survivors.

The scheduler passes every check: setup +25.6 ps at SS and hold +8.8 ps
at FF (+17.7 and +10.3 before), drop 0.30% / 0.31% against 0.8%, power
7.24 mW at TT (an estimate), 24,474 cells at synthesis (24,725 before).
Its bench coverage falls from 100% to 98.9% of lines and 99.0% of
branches: the branch that ends a match whose grant found no cell
(``xbar_sched_match.v`` lines 307 and 308) is no longer reached, because
the only grants that found no cell in the bench came from the stale
request bits. Its mutant figure falls from 28 to 27 of 30 (90%) and stays
at 15 of 20 in control logic (75%); both limits pass. The new survivor is
mutant 24, which needs such a grant (runs, Mutants by the top's testbench,
Scheduler after the request-bit reset).

The top, rebuilt on the new scheduler's views (route-top-17), failed slack
in its whole run (signoff-top-6), which was then stopped:

::

    FAIL  slack   fail setup/func/SS: -0.003588 ns (at least 0), fab_tx_ready[3] to u_slice3/tx_ready[3];
                  4 of 14530 endpoints miss, by 0.008454 ns in all

The flow read that path at +7.9 ps. The fabric inputs' budgets count from
the clock at a register of the north crossbar half
(``u_xbar_north.delay_reg[429]``); sign-off's extraction puts clk_core
there 18 ps later than the flow's (743.8 against 725.9 ps) and at slice 3's
clock pin 6 ps later, so it reads these paths 11.5 ps below the flow. The
top's routed ECO now keeps 15 ps of setup (commit 90e3c5d), which resizes
the slices' input buffers: route-top-18 reads +16.8 ps at SS and +11.1 ps
at FF in the flow, and sign-off's slack check (run top-slack-1, ``--only
parasitics,slack,corners,electrical``) passes with +5.3 ps setup and
+9.6 ps hold. The top's whole run was started again on route-top-18 in the
same clone, pulled to commit 90e3c5d, whose partitions' inputs are those
of 57e0c7b, so their runs stand; the own checks ran beside it as
``scripts/signoff.sh`` would have run them after it, flat timing one mode
and corner a session to keep memory in bounds.

The second whole run of the top (signoff-top-7, route-top-18, -j 8) had
not ended when this record was written: it was on its DRC (113 of its
windows done) and its mutants. By then 23 checks had passed and ``ir``
was open on its listed ``tool:`` rows:

::

    PASS  size, structure, placement, design, equiv, crossings, lvs (7 of 7), parasitics,
          electrical, slack (42 of 42), corners, rtl, grid, macros, coverage, bench (16 of 16),
          clocks, constrained, exceptions, sdc, power (4 of 4), gatesim (24 of 24), routing
    OPEN  ir      fail drop/VDD: 10.018 % (at most 1.2) ... [open: tool: ...]
                  fail drop/VSS: 10.232 % (at most 1.2) ... [open: tool: ...]

Setup is +5.3 ps at SS and hold +9.6 ps at FF; power is 778.5 mW at TT
with each partition's figure from its own run and 21.3 mW in the top's
own cells (an estimate). DRC, mutants, ``levels`` (open while the slice
is) and ``goals`` were not judged, and the run's figures were not written
to ``runs/signoff.csv``, so that file holds the partitions' rows of this
run and the top's of make-signoff-2.

The own checks, run beside it in the same clone:

::

    xcheck                    235 s  pass
    gate_check                 10 s  pass
    xbar_sched_scan_flush      60 s  pass
    xbar_sched_slvt             0 s  pass
    xbar_slice_scan_flush     174 s  pass
    xbar_slice_slvt             4 s  pass
    xbar_top_scan_flush        57 s  pass
    xbar_top_slvt               4 s  pass
    flat_timing_func_slow     930 s  pass
    flat_timing_func_fast     909 s  pass
    flat_timing_shift_slow    818 s  pass
    flat_timing_shift_fast    780 s  pass
    flat_clocks_slow          521 s  pass
    flat_clocks_fast          561 s  pass

Flat timing (run flat-8) meets func with +7.1 ps setup at SS and +9.0 ps
hold at FF, and shift with +9.0 ps hold at FF; clk_core's mean arrival at
the top's registers is 700.7 ps at SS and 422.4 ps at FF. Once the top's power check had ended, the top's drop with
the partitions' current spread over their pins read 0.892% (VDD) and
0.893% (VSS) against 1.2%, and the IR sum at most 1.53% a rail against
2% (run top-ir-11), as on route-top-16.

The top's whole run on route-top-18
-----------------------------------

Run signoff-top-8 is the top's whole run on route-top-18, made again in
the same clone pulled to commit c59f2e9, whose top inputs equal those of
90e3c5d (``make final LEVEL=xbar_top`` had nothing to do), at -j 10 and
with nothing else of the release beside it. It took 2 h 15 min and 22.7 GB
at most:

::

    PASS  size, structure, placement, equiv, crossings, design, parasitics, electrical,
          slack (42 of 42), corners, grid, clocks, exceptions, constrained, sdc, lvs (7 of 7),
          rtl, coverage, macros, bench (16 of 16), power (4 of 4), gatesim (24 of 24),
          routing, mutants (2 of 2), drc (3 of 3), goals (4 of 4)
    OPEN  ir      fail drop/VDD: 10.018 % (at most 1.2) ... [open: tool: ...]
                  fail drop/VSS: 10.232 % (at most 1.2) ... [open: tool: ...]
    OPEN  levels  fail xbar_slice: build/signoff/xbar_slice/report.json says OPEN [open: ...]
    SIGNOFF OPEN xbar_top (not signed off): 26 passed; open: ir, levels

DRC ran on 501 of the die's 2,501 windows with no violation (341,109
markers in the 15 rules that stock blocks break too). The top's bench
catches 28 of 30 mutants (93.3%) and 19 of 20 in control logic (95%);
coverage is 99.4% of lines and 98.6% of branches. Setup is +5.3 ps at SS
(``fab_tx_ready[3]`` into slice 3) and hold +9.6 ps at FF
(``reg_wdata[20]`` into the register bridge), the clock skew among the
top's registers 17.3 ps and the port register skew 8.2 ps. Power is
778.6 mW at TT with each partition's figure from its own run, 21.3 mW of
it in the top's own cells (an estimate). The run wrote the top's figures
to ``runs/signoff.csv``.

With this run every level of the frozen revision has a whole run of
make-signoff-3's layouts: the scheduler passes, and the slice and the top
are open on listed items only.


After the link-reset change
---------------------------

The scheduler's link-reset change (RTL freeze, change 4) gave a new
scheduler layout and a top laid out again on its views. Every level was
built from a clean clone of commit a9961d9 (the release clone), whose RTL,
constraints and scripts equal the landing commit's, and run through the
whole sign-off command level by level with ``--record``, rather than by
``make signoff``, so that the runs could start as their layouts were
ready. The layouts are fix-sched-2, route-top-19 and the slice, which
equals route-slice-15. The release clone stands where no specification
lock is found, so every run's lock check reads N/A; the lock was compared
from the work tree and passed.

The three whole runs did not fit beside each other in the machine's
47 GB. The top's first start (-j 6) was ended by the kernel for memory
while it extracted the top (20 GB in one process), beside the slice's and
the scheduler's runs. The slice's run was then stopped, and the top
started again at -j 8 beside the scheduler's run alone.

Scheduler (run signoff-sched-8, -j 4). The run ended SIGNOFF PASS after 4 h 43 min,
at most 5.4 GB in one process::

    PASS  placement, grid, size, structure, design, equiv, lvs, electrical, parasitics,
          corners, slack (30 of 30), crossings, routing, power, bench, rtl, ir,
          coverage, gatesim, drc, exceptions, clocks, constrained, sdc, mutants, goals
    SIGNOFF PASS xbar_sched: 26 passed; not applicable: lock, frozen, macros, antenna,
          rebuilt, levels, faults, record

Setup is +35.6 ps at SS (``req_one[42]``) and hold +9.4 ps at FF
(``gnt_empty[0]``) in both modes. The bench passes its 11 runs at the
scheduler's pins, and gate-level simulation all 22 runs from four start
states. Coverage is 98.87% of lines and 98.97% of branches, mutants 27 of
30 (90%) and 15 of 20 in control logic (75%), with survivor 24 as before.
The drop is 0.31% (VDD) and 0.38% (VSS) against 0.8%, and power 7.33 mW at
TT (an estimate). The run wrote the scheduler's figures to
``runs/signoff.csv``.

Slice (run signoff-slice-10, -j 6). The slice's layout and RTL did not
change, so its layout checks read as in signoff-slice-9. When it was
stopped, 14 checks had passed and none had failed, the bench among them
with the new testbench (14 of 14 items). Its mutants, coverage, gate-level
simulation, power, IR, DRC and clocks did not run, so the figures of those
are signoff-slice-9's on the same layout::

    PASS  placement, size, design, grid, structure, crossings, lvs (7 of 7), equiv,
          parasitics, electrical, slack (36 of 36), corners, bench (14 of 14), macros

Slice (run signoff-slice-11, -j 6, the next session, in the same clone,
beside the scheduler revision's whole run and the top's). The run ended
SIGNOFF OPEN on its listed mutant figure alone after 2 h 28 min, at most
9.3 GB in one process::

    PASS  placement, size, grid, structure, design, crossings, equiv, lvs (7 of 7),
          parasitics, electrical, slack (36 of 36), corners, macros, bench (14 of 14),
          rtl, exceptions, constrained, clocks, sdc, coverage, power, routing, ir,
          gatesim (22 of 22), drc, goals
    OPEN  mutants   fail all: 80 % (at least 85), 24 of 30 caught [open: ...]
    SIGNOFF OPEN xbar_slice (not signed off): 26 passed; open: mutants

Setup is +10.6 ps at SS and hold +9.0 ps at FF, coverage 99.56% of lines
and 99.16% of branches, the drop 0.643% (VDD) and 0.636% (VSS) against
0.8%, power 187.52 mW at TT (an estimate), the DRC deck ran on 84 of the die's 418 windows, and its
markers lie only in the 12 rules that stock blocks break too. The six
survivors are those of signoff-slice-9 (``xbar_egress.v:284``,
``xbar_port_ctrl.v:272``, the receive clock gate's enable,
``xbar_port_in.v:693``, ``:713`` and ``:447``), and 18 of 20 in control
logic. The figures it wrote to ``runs/signoff.csv`` equal those already
there.

Top (run signoff-top-9, -j 8). When the work landed 25 checks had passed and none had
failed::

    PASS  size, structure, placement, crossings, design, equiv, parasitics, electrical,
          slack (42 of 42), corners, lvs (7 of 7), rtl, grid, clocks, exceptions, constrained,
          sdc, macros, coverage, power, bench (16 of 16), routing, ir, gatesim (24 of 24),
          mutants (2 of 2)

Setup is +18.2 ps at SS and hold +7.6 ps at FF in both modes. The mutants read 28 of 30 (93.3%) and
19 of 20 in control logic (95%). DRC, goals and levels had not ended, so
the run has no verdict. Its power check passed with the
partitions counted at nothing, because neither partition's run had
written its power when it ran (sign-off notes that the figure is then an
estimate): 21.4 mW at TT for the top's own cells. Its ir passed for the
same reason, with the note that nothing fails under the pending rows
``xbar_top:ir:drop/VDD`` and ``drop/VSS``. That pass does not measure the
top's drop with the partitions' current, so the rows stay. Its levels
check reads the slice's run, which has no verdict.

Top (run signoff-top-10, -j 12, the next session, in the release clone
at commit 3c4541b with the layouts of a9961d9). A first start at -j 6,
beside the slice's run and the scheduler revision's, was stopped after
2 h: the testbench's builds held all six of its job slots, and its DRC had
reached 22 of 501 windows. Started again at -j 12, the run ended SIGNOFF
OPEN on the listed ``levels`` alone after 1 h 45 min, at most 21.5 GB in
one process::

    PASS  structure, size, placement, crossings, design, lvs (7 of 7), equiv,
          parasitics, electrical, slack (42 of 42), corners, rtl, grid, bench (16 of 16),
          macros, coverage, clocks, constrained, exceptions, sdc, power, gatesim (24 of 24),
          routing, ir, mutants, drc, goals (4 of 4)
    OPEN  levels   fail xbar_slice: no run of its own has judged this GDS [open: ...]
    SIGNOFF OPEN xbar_top (not signed off): 27 passed; open: levels

Setup is +18.2 ps at SS and hold +7.6 ps at FF in both modes. The DRC deck
ran on 501 of the die's 2,501 windows, and its markers lie only in the 15
rules that stock blocks break too. Coverage is 99.42% of lines and 98.64%
of branches, mutants 28 of 30 (93.3%) and 19 of 20 in control logic (95%),
and the goals of payload rate (53.53 Gb/s), credit loop (32 cycles) and
die area pass.

The run started while the slice's run was still going, and sign-off reads
each partition's run as the top's run starts. So its ``levels`` found no
run of the slice for this GDS, and its power and drop count the slices at
nothing: 28.7 mW at TT (the top's own cells and the scheduler's 7.33 mW)
and 0.628% / 0.457%, with the note that nothing fails under the pending
IR rows. Those two figures do not measure the core, although the run
wrote the 28.7 mW into ``runs/signoff.csv``. Had the slice's run ended
first, ``levels`` would still be open, since that run ends SIGNOFF OPEN.

Beside the whole runs, the ECO revisions' layout, timing and logic checks
ran as partial runs (eco-sched-signoff-12, eco-slice-signoff-7,
eco-top-signoff-12, runs, Timing ECO at 1.11 GHz), and flat timing
(flat-9, flat-eco-3), the clock entry (clock-entry-4, clock-entry-eco-3),
the core's views (top-views-3) and the port slack (port-slack-3,
port-slack-eco-2) were measured on these layouts.

Power and drop with the partitions (runs top-power-1, top-ir-12). Once the
slice's run had ended, ``signoff run signoff/xbar_top.toml --only
power,ir`` (-j 4, its own output folder) read every partition's power
from its whole run: 778.77 mW at TT for the core (187.52 mW for each
slice, 7.33 mW for the scheduler, 21.4 mW for the top's own cells, an
estimate). Its ir check read 10.018% (VDD) and 10.232% (VSS), as on
route-top-18, and stays open on the listed ``tool:`` rows. The project's
check (``scripts/top_ir.py``, the partitions' current over pin pieces of
5.4 um) reads 0.892% and 0.893% against 1.2%, and the IR sum
(``scripts/ir_sum.py``) passes at 1.53% a rail at most against 2%::

    pass VDD: 0.892 % (6.24 mV, at most 1.2 %) at u_slice3 (489.1770, 302.1560)
    pass VSS: 0.893 % (6.25 mV, at most 1.2 %) at u_slice1 (489.1770, 98.9720)
    PASS ir_sum xbar_slice VDD: top 6.244 mV + xbar_slice 4.500 mV = 10.744 mV (1.53%), at most 14.00 mV (2.0%)
    PASS ir_sum xbar_slice VSS: top 6.249 mV + xbar_slice 4.450 mV = 10.699 mV (1.53%), at most 14.00 mV (2.0%)
