Timing ECO at 1.11 GHz
======================

We ran the ECO of ``eco/README.rst`` on the closure pass's routed levels
(route-slice-15, route-sched-12, route-top-15) with clk_core at 900.9 ps,
first the slice and the scheduler side by side and then the top on their
ECO revisions. Flow figures are ``flow/common/report_timing.tcl`` on the
layout's own extraction, one corner a session. Sign-off figures come from

::

    signoff run signoff/LEVEL.eco.toml --only placement,macros,grid,routing,parasitics,
      corners,slack,clocks,electrical,sdc,constrained,exceptions,frozen,goals,equiv,rtl -j 2

each into a folder of its own (-j 1 and split where the Sign-off section
says so). Every round of every run below was proved equal to the RTL by
the stage's own equivalence proof before the next began. The ECO ran on 3 threads at the slice and
the top and on 2 at the scheduler (pinned in ``eco/LEVEL.mk``). Figures
that rest on the SRAM macros' typical-only Liberty are estimates.

Starting point
--------------

The frozen layouts were copied from a build made before the ECO branch was
merged into main. The merge added the line that includes ``tools/eco.mk``
to ``tools/flow.mk``, which every frozen stage counts among its inputs, so
``make -n`` wanted to rebuild every level from synthesis. We checked that
the copied build is up to date at the commits it was built from (995154f
for the slice and the top, 24f3e22 for the scheduler, whose inputs differ
from this branch's only in that line and in top-only trim lines), and that
``make -n -B`` prints the same commands for every frozen stage at both
commits apart from the stamp names. The stamps were then renewed with
``make -t`` and no layout was rebuilt. The top's stamps also name the
absolute path of the partitions' views, so a build copied from another
work tree never matches them.

At 900.9 ps the frozen slice misses setup by 2.4 ps at SS on 2 endpoints
(TNS -4.4 ps) and the scheduler meets it (+1.7 ps). Neither has a hold,
slew, capacitance or fanout miss (hold +7.4 and +9.2 ps at FF).

Slice and scheduler
-------------------

Run eco-slice-5 (commit b8006a0) met setup in the first setup pass (+17.6
ps at SS in the session), but every hold pass added buffers although no
end missed hold. The repair pads ends that meet hold narrowly (337 of them
in round 1, with 80 buffers) whenever its margin is zero or more. The
padding went on port paths among others, where the hold pass, with
both corners loaded, misreads setup. Each round's single-corner timing at
SS fell after its hold pass (+3.8, +13.9, +8.0 ps after rounds 1 to 3
against +17.6 to +20.2 ps after the setup passes). At slice 3's
``rx_data[198]`` the buffer ``hold41135`` sits ahead of the port register,
and the slice's slow view then asked the top for the data 47 ps earlier.
The top's first ECO read -34.0 ps on exactly those inputs (below).

Hold repair now aims at -0.01 ps (``TIMING_ECO_HOLD_MARGIN``), which mends
misses and pads no end. Run eco-slice-6 (commit fa8144c):

.. list-table::
   :header-rows: 1

   * - round
     - misses before (setup SS, setup FF, hold SS, hold FF, slew, cap)
     - edits
     - setup SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - changed
     - equivalence
   * - frozen
     - 2, 0, 0, 0, 0, 0
     -
     - -2.4
     - -4.4
     - +7.4
     -
     -
   * - 1
     - 2, 0, 0, 0, 0, 0
     - setup: 133 threshold swaps, 45 sizes; port buffers: 2 swaps, 1 size;
       hold: none; 3 resized cells moved
     - +17.6
     - 0
     - +7.0
     - 181 (0.23%)
     - pass
   * - 2
     - none
     - setup: 8 swaps, 3 sizes; port buffers: 1 swap, 1 size
     - +18.7
     - 0
     - +7.1
     - 193 (0.25%)
     - pass
   * - 3
     - none
     - setup: 1 swap
     - +20.0
     - 0
     - +7.1
     - 194 (0.25%)
     - pass

Its final layout reads +20.0 ps at SS and +7.1 ps of hold at FF, with 194
cells resized (146 threshold swaps, 48 sizes, 3 moved) and 139 SLVT cells
(0.18%). It took 7 min 16 s and at most 1.7 GB.

Run eco-slice-5, for the record:

.. list-table::
   :header-rows: 1

   * - round
     - edits
     - setup SS (ps)
     - hold FF (ps)
     - changed
   * - 1
     - setup: 133 swaps, 45 sizes; port buffers: 2 swaps, 1 size; hold: 31
       swaps, 19 sizes, 80 buffers
     - +3.8
     - +7.2
     - 295 (0.38%)
   * - 2
     - setup: 28 swaps, 12 sizes; port buffers: 1 swap; hold: 7 swaps, 6
       sizes, 8 buffers
     - +13.9
     - +7.2
     - 328 (0.42%)
   * - 3
     - setup: 10 swaps, 3 sizes; port buffers: 1 size; hold: 5 swaps, 4
       buffers
     - +8.0
     - +7.2
     - 338 (0.43%)

The scheduler meets setup when the ECO starts, and its 15 ps margin is
what the round works for. Run eco-sched-5 (commit b8006a0) changed 24
cells in round 1 (setup: 9 threshold swaps, 12 sizes; port buffers: 1
swap; hold: 2 padding buffers) and none in round 2, to +15.2 ps at SS and
+10.2 ps at FF. Run eco-sched-6 (commit fa8144c) made the same setup edits
and no hold edit: 22 cells (0.08%, 10 swaps, 12 sizes, 1 moved), +15.2 ps
at SS, +9.2 ps at FF, 15 SLVT cells (0.05%), in 2 min.

Top
---

The top's ECO reads the partitions' ECO views and GDS and runs a shift
pass after each round, as ``eco/README.rst`` describes. Its margins are
the frozen routed ECO's: 8 ps of hold and 20% of slew, with 10 ps of setup.

Run eco-top-1 (commit 3a766c4), on the views of eco-slice-5 and
eco-sched-5, started from -34.0 ps at SS on 7 of slice 3's fabric inputs
(TNS -95.8 ps) and -1.4 ps of hold at FF:

::

    u_slice3/rx_data[198] (xbar_slice)   1250.9 1284.9  -34.0 (VIOLATED)
    u_slice3/rx_data[75] (xbar_slice)    1284.6 1306.9  -22.4 (VIOLATED)
    u_slice3/rx_data[239] (xbar_slice)   1274.2 1291.9  -17.7 (VIOLATED)

Round 1 mended them (+9.1 ps at SS, +3.8 ps at FF) with 724 cells
(2.18%). Round 2 added 109 hold buffers and resized 81 cells and gained
nothing, to 901 cells (2.72%). Sign-off run eco-top-signoff-1 read setup
+2.1 ps at SS (``fab_rdy_out_ready[1]`` into slice 3) and hold +7.4 ps at
FF (``fab_tx_ready[3]`` into slice 3); we stopped it once the slice views
were revised, after placement, grid, frozen, equiv, rtl, electrical,
parasitics, slack, corners, macros and routing had passed.

With the unpadded slice, run eco-top-2 (commit fa8144c) started from +1.8
ps at SS and -1.5 ps at FF. Round 1 gave +9.2 ps at SS and +3.8 ps at FF,
and round 2 again added 102 hold buffers and resized 74 cells for nothing
(796 cells, 2.40%). The top now runs one round. Run eco-top-3 (commit
fa4e242):

.. list-table::
   :header-rows: 1

   * - pass
     - misses before
     - edits
     - setup SS (ps)
     - hold FF (ps)
   * - frozen
     - none at SS; hold at FF -1.5 ps on ``fab_tx_ready[3]`` into slice 3
     -
     - +1.8
     - -1.5
   * - setup
     - none (10 ps margin)
     - slew and capacitance: 38 threshold swaps, 39 sizes, 18 buffers;
       setup: 4 swaps, 13 sizes; port buffers: 1 swap, 5 sizes; 3 resized
       cells moved
     - +9.2
     -
   * - hold
     - hold FF 1 (4 under the 8 ps margin)
     - 50 swaps, 112 sizes, 383 buffers
     - +9.2
     - +3.8
   * - shift
     - none (scan inputs +15.4 ps at FF)
     - none
     -
     -

The round counts 626 changed cells (1.89%: 225 resized, 401 added, 3
moved), 13 SLVT cells (0.04%), no tap or clock tree cell touched, and the
round's netlist is proved equal to the RTL. It took 3 min. The hold pass
left ``fab_tx_ready[3]`` at +3.5 ps in its own session, short of the 8 ps
margin, although that session reads +17.0 ps of setup on the input at SS
(one corner alone reads +28.0 ps). The session found 4 ends under the
margin, and at least 158 of its 383 buffers sit on paths into the crossbar
halves' registers (146 of them ahead of a D pin). We have not found why it
spent so many buffers, nor why it stopped there.

Repeatability
-------------

A comment added to ``tools/eco.mk`` after these runs (commit f0f998b)
changes the stage's digest but no command. At that commit the scheduler's
and the top's ECO were run again (eco-sched-7, eco-top-4) and wrote final
DEFs and netlists byte for byte equal to those of eco-sched-6 and
eco-top-3. The slice's stamp was renewed with ``make -t`` instead, since
its sign-off run was reading the revision at the time. After a comment in
``eco/xbar_top.mk`` changed (commit 3343815), eco-top-5 wrote the same
DEF and netlist once more.

Sign-off
--------

The slice and the scheduler pass every check that we ran on them. The
top passes every one but ``goals``:

.. list-table::
   :header-rows: 1

   * - figure
     - slice, eco-slice-6
     - scheduler, eco-sched-6
     - top, eco-top-3
   * - period of clk_core
     - 900.9 ps
     - 900.9 ps
     - 900.9 ps
   * - setup at SS, flow / sign-off
     - +20.0 / +14.3 ps
     - +15.2 / +15.7 ps
     - +9.2 / +2.6 ps
   * - hold at FF, flow / sign-off
     - +7.1 / +8.5 ps
     - +9.2 / +10.3 ps
     - +3.8 / +7.3 ps
   * - worst setup path at SS (sign-off)
     - ``sch_gnt_out[3]`` into ``gen_port[0].u_port_in.g_out[3]``
     - ``req_one[412]`` into ``u_request.head_one[12]``
     - ``fab_rdy_out_ready[1]`` into slice 3
   * - worst hold path at FF (sign-off)
     - ``gen_port[2].u_egress.in_data[16]`` into ``in_eof``
     - ``req_two[89]`` into ``u_request.queue_bits[89]``
     - ``fab_tx_ready[3]`` into slice 3
   * - cells changed, project / sign-off
     - 0.25% / 0.252%
     - 0.08% / 0.081%
     - 1.89% / 1.874%
   * - SLVT share
     - 0.18%
     - 0.05%
     - 0.04%
   * - checks passed
     - 16 of 16
     - 15 of 15 (macros not applicable)
     - 15 of 16 (goals fails)
   * - sign-off runs
     - eco-slice-signoff-6
     - eco-sched-signoff-8
     - eco-top-signoff-5 (routing), eco-top-signoff-6 (the rest)

Both modes read the same hold figures, and shift mode has more than 2 ns
of setup at every level.

::

    SIGNOFF PARTIAL xbar_slice.eco (not signed off): 16 passed; not run: lock, design, bench, ...
    SIGNOFF PARTIAL xbar_sched.eco (not signed off): 15 passed; not applicable: macros; not run: ...
    SIGNOFF PARTIAL xbar_top.eco (not signed off): 1 passed; not run: ...         (routing alone)
    SIGNOFF FAIL xbar_top.eco (not signed off): 14 passed; failed: goals; not run: ...

At the top, ``goals`` also holds the specification's bench goals (payload
rate and credit loop), whose figures only the bench check measures, and
that check was not in the run:

::

    ERROR goals        4 of 6 items passed, 0 s
          error bench_payload_gbps: this run measured no figure bench_payload_gbps; ...
          error bench_credit_loop_cycles: this run measured no figure bench_credit_loop_cycles; ...

Its other items pass: the die area, ``period_ns`` at 0.9009 ns and
``changed_share_pct`` at 1.874%. At the partitions the limits hold no
bench goal. The runs took 40 min (slice), 20 min (scheduler, -j 1) and
21 and 25 min (top).

The top's run was split because its routing check alone took 10 GB beside
the sign-off process. Run eco-top-signoff-4, with every check at -j 2, rose
to 15.5 GB, and we stopped it in the routing check after ten checks, the
slack check among them, had passed (setup +2.6 ps, hold +7.3 ps). Run
eco-top-signoff-5 then ran the routing check alone at -j 1 (5 of 5 items,
21 min, 11.8 GB), and eco-top-signoff-6 the rest at -j 2. Run
eco-sched-signoff-6 was stopped for memory in the same way after 10
checks had passed (setup +15.7 ps, hold +10.3 ps).

DRC at the top was started as run eco-top-drc-1 (``--only drc -j 3``)
and stopped after 35 of its 501 windows, because it would not have ended
in the time left. Each finished window's report held about 900 to 1,400
markers, most of them on the via rules between M5 and M8
(``V5.M6.AUX.2``, ``V7.M8.AUX.2``). Sign-off gave no verdict, and no
whole DRC of the frozen top exists to compare them with.

On the earlier revisions, run eco-sched-signoff-5 passed all 15 checks
that apply (setup +15.7 ps at SS, hold +10.7 ps at FF, changed share
0.088%). Run eco-slice-signoff-5 read +9.9 ps at SS and +7.9 ps at FF and
had passed 11 checks when the machine ran out of memory and its sign-off
process was killed, so it has no verdict. Run eco-top-signoff-1 is
described above.

make signoff
------------

``scripts/signoff.sh`` now builds and signs off the ECO revision after the
frozen one: the slice's and the scheduler's ECO side by side with their
whole sign-off runs (-j 10 and -j 5), then the top's (-j 8, alone), then
the top's IR with the partitions' currents spread over their pins, the IR
sum, the scan flush of each level's revision, and the SLVT share and
changed count of each. The frozen part runs as before.

Flat timing and the clock report first could not run on the revision,
because ``scripts/flat_timing.sh`` read the frozen constraints folder and
the levels' own threshold voltages. It now takes ``REVISION=eco`` (func
mode from ``constraints/eco``, shift mode from the frozen constraints, as
the revision's sign-off configurations do, and every threshold voltage of
the ECO rounds), and ``make signoff`` runs it so on the revision. With the
frozen revision's libraries a netlist that holds an SLVT cell fails, as it
must (``tests/flat/run.sh``, case ``timing_slvt_frozen``).

We checked the script with ``bash -n`` and ran it whole in a scratch copy
of the repository with stand-ins for make, the sign-off command and the
own checks: once with every step passing (the ECO's flat timing and clock
report fail as intended) and once with the scheduler's ECO failing, which
skips the top's ECO and the revision's own checks and ends with failures.
Of its steps on the revision we ran the scan flush by hand on all three
final layouts. It first stopped at its inputs, because the revision's
build folder holds neither the stitch log nor, at the top, the partitions'
abstracts, and the script now passes both. With them every chain flushed:
10 at the slice (139 s), 4 at the scheduler (50 s) and 49 at the top (40
s, the partitions' chains as one stage each). The SLVT share and changed
count are the ECO stage's own (tables above). The IR sum and the top's IR
were not run, since they need the power and IR checks of whole sign-off
runs. The script as a whole has not been run on the real layouts, and no
whole sign-off run of any ECO revision exists.

The top on the mended grid
--------------------------

The frozen top's M7 supply stripes now run to the core's edge
(route-top-16), so the top's revision was made again from that layout, on
the partitions' unchanged revisions eco-slice-6 and eco-sched-6. Run
eco-top-6 (commit 5d09f07) started from -4.7 ps at SS on 3 of slice 3's
inputs and +13.3 ps of hold at FF:

::

    u_slice3/rx_valid[3] (xbar_slice)    1224.2 1228.9   -4.7 (VIOLATED)
    u_slice3/tx_ready[2] (xbar_slice)    1218.6 1223.2   -4.6 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - pass
     - misses before
     - edits
     - setup SS (ps)
     - hold FF (ps)
   * - frozen
     - setup at SS on 3 ends (TNS -12.2 ps)
     -
     - -4.7
     - +13.3
   * - setup
     - 3 ends, 10 ps margin
     - slew and capacitance: 74 threshold swaps, 41 sizes, 48 buffers;
       setup: 28 swaps, 89 sizes, 2 buffers; 9 of 231 resized cells moved
     - +10.2
     - +6.1
   * - hold
     - hold FF under the 8 ps margin
     - 33 swaps, 20 sizes, 444 buffers
     - -0.6 (hold session)
     - +13.3
   * - shift
     - none (scan inputs +15.6 ps at FF)
     - none
     -
     -

After the round's own routing and extraction the flow reads +10.2 ps at
SS and +13.3 ps at FF. The round changed 754 cells (2.25%: 260 resized,
494 added, 9 moved), holds 56 SLVT cells (0.17%), touched no tap or clock
tree cell, and was proved equal to the RTL. The hold
pass now reaches its margin, so the earlier stop at +3.5 ps on
``fab_tx_ready[3]`` does not recur on this layout. Its 444 buffers are
again most of the change, and the hold session reads setup 0.6 ps short on
one end at SS, which the final extraction does not confirm.

Sign-off run eco-top-signoff-7 (``--only`` every layout, timing and logic
check but IR and DRC, -j 3) passed 18 checks: setup +6.7 ps at SS and hold
+13.3 ps at FF in both modes, clock skew 21.5 ps, and frozen, equiv, rtl,
electrical, clocks, sdc, constrained and exceptions. It failed two:

::

    FAIL  lvs    fail gds/cells: 212 cells differ between the GDS and the database:
                 FILLER_1065_5770 (DECAPx2_ASAP7_75t_SL) is not at its place in the GDS, ...
    FAIL  power  fail period/clk_core: the workload test=workload runs clk_core at 0.934 ns,
                 and the mode func signs it off at 0.9009 ns

The GDS merge of a level that places partitions replaced the platform's
LEF list with the partitions' paths, and that list lacked the SLVT LEF.
Without a cell's size the merge placed every flipped (FS) SLVT cell one
row low, on top of the row below (``BUFx2_ASAP7_75t_SL`` of
``rebuffer10212`` at y = 288.63 um in place of 288.90). The ECO now adds
the LEFs of its extra threshold voltages to that list and writes the
merge's layer file afresh. Run eco-top-7 (commit 5ea33ea, 6 min 19 s) repeated the round with the DEF
and netlist byte for byte equal to eco-top-6, and its GDS places those
cells in their rows. The partitions' merges were not affected (their layer
files list the SLVT LEF).

The revisions' power checks ran the workload at the frozen period. Each
revision's configuration now passes ``+period_ns=0.9009`` to the workload,
which the bench takes before the period that sign-off appends. Run
eco-sched-signoff-10 (power alone) passes with the workload at 900.9 ps:
7.50 mW at TT (an estimate, typical-only SRAM models).

Run eco-top-signoff-8 then judged eco-top-7 with ``--only lvs,power,drc
-j 4``. All three pass:

::

    PASS  lvs          7 of 7 items passed, 1290 s
    PASS  power        4 of 4 items passed, 1799 s
    PASS  drc          3 of 3 items passed, 7411 s
          note: the deck ran on 501 of the die's 2501 windows; --seed draws others
          note: 345334 markers lie in 15 rules that stock blocks break too, and are not judged

Its power, 22.3 mW at TT with the workload at 900.9 ps, is the top's own
cells alone: without the partitions' whole runs of the revision the
command counts their power only as their Liberty states it, which is
nothing. The frozen top's 778.8 mW holds its partitions' own figures. A
first attempt at this run was ended by the system for want of memory
beside the frozen whole run and flat timing, with no verdict.

Flat timing of the revision (run flat-eco-1: the final netlists of
eco-slice-6, eco-sched-6 and eco-top-7, with the parasitics of sign-off
runs eco-slice-signoff-7, eco-sched-signoff-9 and eco-top-signoff-7, each
of them ``--only parasitics`` at the partitions) meets both modes at both
corners, one corner a session:

::

    mode   corner     setup   setup TNS failing      hold    hold TNS failing  unconstr
    func   slow        8.4         0.0       0      27.1         0.0       0        49
    func   fast      191.5         0.0       0       8.5         0.0       0        49
    shift  slow     3307.4         0.0       0      27.1         0.0       0        32
    shift  fast     3660.0         0.0       0       8.5         0.0       0        32

The flat clock report of the same run gives the mean arrival of clk_core
at the top's 4,987 registers as 699.3 ps at SS and 423.2 ps at FF, and at
every register of the core as 693.6 and 425.1 ps, the tree being the
frozen one. The unconstrained endpoints are the same 49 and 32 as on the
frozen top. A first attempt ran all four sessions at once beside other
work, and the system ended one of them for want of memory; the figures
above come from the repeat, one mode at a time.

The scan flush of eco-top-7 (run scan-flush-eco-2) passes on all 49
chains, the partitions' chains as one stage each (38 s).

Runs
----

Wall time and the largest single process of each run. The sign-off runs
judged the revision named beside them.

.. list-table::
   :header-rows: 1

   * - run
     - commit or revision
     - wall time
     - largest process
     - result
   * - eco-slice-5, eco-sched-5
     - b8006a0
     - 6 min 53 s, 2 min 36 s
     - 1.9 GB, 0.9 GB
     - padded; superseded
   * - eco-top-1
     - 3a766c4
     - 4 min 28 s
     - 2.0 GB
     - on the padded slice; superseded
   * - eco-slice-6, eco-sched-6
     - fa8144c
     - 7 min 16 s, 2 min 0 s
     - 1.7 GB, 0.9 GB
     - current revisions
   * - eco-top-2
     - fa8144c
     - 4 min 26 s
     - 2.0 GB
     - two rounds; superseded
   * - eco-top-3
     - fa4e242
     - 2 min 59 s
     - 2.0 GB
     - current revision
   * - eco-sched-7, eco-top-4
     - f0f998b
     - 1 min 54 s, 3 min 6 s
     - 0.9 GB, 2.0 GB
     - equal to eco-sched-6 and eco-top-3
   * - eco-top-5
     - 3343815
     - 2 min 47 s
     - 2.0 GB
     - equal to eco-top-3
   * - eco-sched-signoff-5
     - eco-sched-5
     - 17 min 32 s
     - 3.8 GB
     - PARTIAL, 15 passed
   * - eco-slice-signoff-5
     - eco-slice-5
     - 36 min 45 s
     - 8.1 GB
     - killed when the machine ran out of memory, 11 passed
   * - eco-top-signoff-1
     - eco-top-1
     - 37 min 23 s
     - 9.8 GB
     - stopped, 11 passed
   * - eco-slice-signoff-6
     - eco-slice-6
     - 40 min 2 s
     - 9.6 GB
     - PARTIAL, 16 passed
   * - eco-sched-signoff-6, -7
     - eco-sched-6
     - 9 min 7 s, 8 min 4 s
     - 3.8 GB
     - stopped for memory, 10 and 8 passed
   * - eco-top-signoff-4
     - eco-top-3
     - 13 min 54 s
     - 9.8 GB
     - stopped for memory, 10 passed
   * - eco-top-signoff-5
     - eco-top-3
     - 21 min 30 s
     - 9.8 GB
     - routing alone, PARTIAL, 1 passed
   * - eco-top-signoff-6
     - eco-top-3
     - 25 min 13 s
     - 3.5 GB
     - FAIL on goals (bench figures), 14 passed
   * - eco-sched-signoff-8
     - eco-sched-6 (-j 1)
     - 19 min 34 s
     - 3.8 GB
     - PARTIAL, 15 passed
   * - eco-top-drc-1
     - eco-top-3
     - 24 min, stopped
     - 4.9 GB
     - 35 of 501 windows, no verdict
   * - eco-top-6
     - 5d09f07, on route-top-16
     - about 8 min
     - 2.1 GB
     - one round, 754 changed (2.25%)
   * - eco-top-7
     - 5ea33ea
     - 6 min 19 s
     - 2.1 GB
     - DEF and netlist equal to eco-top-6, GDS mended
   * - eco-top-signoff-7
     - eco-top-6 (-j 3)
     - 1 h 10 min
     - 14.3 GB
     - FAIL on LVS (GDS) and power (period), 18 passed
   * - eco-slice-signoff-7, eco-sched-signoff-9
     - eco-slice-6, eco-sched-6
     - 21 min, 6 min
     -
     - parasitics alone, for flat timing
   * - eco-sched-signoff-10
     - eco-sched-6
     - 39 min
     -
     - power alone, PASS at 900.9 ps
   * - eco-top-signoff-8
     - eco-top-7 (-j 4)
     - 2 h 4 min
     - 18.9 GB
     - PARTIAL: LVS, power and DRC pass
   * - flat-eco-1
     - eco-top-7 and partitions
     - 20 min (func), 9 min (shift), 7 min (clocks)
     - 6.2 GB a session
     - meets both modes at both corners

Open at eco-top-7
-----------------

- No level had a whole sign-off run of its revision yet. The top's revision
  (eco-top-7) has passed every check that was run on it: every layout,
  timing and logic check (eco-top-signoff-7) and LVS, power and DRC
  (eco-top-signoff-8). Not yet run on any revision: bench, coverage,
  mutants, gate-level simulation, IR and levels, and at the partitions
  power (but the scheduler's), LVS and DRC. The top's ``goals`` needs the
  bench in the same run.
- The IR sum and the top's own IR check need the revisions' power and IR
  checks of whole runs.
- Sign-off reads the top's setup 3.5 ps below the flow (+6.7 against
  +10.2 ps), on slice 3's fabric inputs as before, so the 10 ps margin
  leaves 6.7 ps.
- At the slice, ``rtl`` rests 128 compare points (the port CRC registers)
  on random cycles rather than a proof, as on the frozen slice.
- The top's sign-off needs more than 14 GB when its routing check runs
  beside the others, so on a shared machine it runs split, as here.

After the request-bit reset
---------------------------

The scheduler's request bits are cleared in reset since commit 57e0c7b,
so every revision was made again from the new frozen layouts (``make eco``
in a work tree of that commit and later, 3 threads at the slice and the
top, 2 at the scheduler):

- eco-sched-7: the new frozen scheduler meets 900.9 ps as it stands
  (+15.6 ps at SS, +8.2 ps at FF in the flow), so both rounds change no
  cell and the revision's DEF is the frozen DEF byte for byte. Sign-off run
  eco-sched-signoff-11 (the layout, timing and logic checks and power,
  -j 2) passes 14 checks: setup +15.5 ps at SS and hold +8.8 ps at FF,
  power 7.51 mW at TT with the workload at 900.9 ps (an estimate).
  ``frozen`` refuses a revision whose layout is its start (``run:
  frozen.start is the final layout itself``), and ``goals`` then has no
  count of changed cells; both stand as a ``tool:`` row, and the ECO's own
  count (0 of 28,236 cells) stands in.
- eco-slice-7: the frozen slice's inputs did not change, and the ECO
  starts (-2.4 ps on 2 ends at SS) and ends (+20.0 / +7.1 ps, 194 cells
  changed, 139 SLVT) as eco-slice-6 did; eco-slice-signoff-6's checks were
  not run again.
- The top on route-top-17 (eco-top-8, eco-top-9): at the 8 ps hold
  margin the hold pass lifted ``fab_tx_ready[0]`` into slice 3 to +7.56 ps
  at FF, could pad it no further, and ran out of buffers (RSZ-0060) on ends
  that already met hold, which stops the stage. At 7 ps the revision closed
  at +10.7 / +11.6 ps in the flow (778 cells changed, 2.40%), but sign-off
  (eco-top-signoff-10) read setup -0.35 ps at SS on ``fab_rdy_out_ready[0]``
  into slice 3, 11.1 ps below the flow, for the reason given for the frozen
  top in the sign-off record (clk_core reaches the register that the fabric
  inputs' budgets count from later in sign-off's extraction). A first
  attempt at that run (eco-top-signoff-9) was stopped beside the
  partitions' whole runs for want of memory.
- The top on route-top-18 (frozen routed ECO with 15 ps of setup): at
  margins of 15 ps setup and 7 ps hold the hold pass stopped the same way
  on ``fab_tx_ready[2]`` at +4.74 ps (eco-top-10). These fabric inputs
  cannot be padded for hold, so the hold margin is now 4 ps (sign-off read
  hold 1.3 ps below the flow's final report in eco-top-signoff-10) and the
  setup margin 13 ps. eco-top-11 closes at +16.6 ps at SS and +11.1 ps at
  FF in the flow, changes 867 cells (2.68%: 289 resized, 578 added, 12
  moved), holds 76 SLVT cells (0.23%), touches no tap or clock tree cell
  and is proved equal to the RTL.

Sign-off run eco-top-signoff-11 (``--only`` the layout, timing and logic
checks with LVS and power, -j 2) judged eco-top-11:

::

    PASS  frozen, equiv, placement, rtl, grid, lvs (7 of 7), parasitics, electrical,
          slack (42 of 42), corners, macros, power (4 of 4), routing, clocks,
          constrained, exceptions, sdc
    figures: setup_slack_ns=0.00516 hold_slack_ns=0.0096 power_mw=21.998 period_ns=0.9009
    SIGNOFF PARTIAL xbar_top.eco (not signed off): 17 passed

Setup is +5.2 ps at SS and hold +9.6 ps at FF in both modes; the power,
22.0 mW at TT, is the top's own cells alone, as in eco-top-signoff-8.

The scan flush of eco-top-11 (run scan-flush-eco-3) passes on all 49
chains. Flat timing of the revision (run flat-eco-2: the final netlists of
eco-slice-7, eco-sched-7 and eco-top-11 with the parasitics of
eco-slice-par-2, eco-sched-signoff-11 and eco-top-signoff-11, one mode and
corner a session) meets both modes: func +7.7 ps setup at SS and +8.5 ps
hold at FF, shift +8.5 ps hold at FF, with 49 and 32 endpoints
unconstrained as on the frozen layouts.

The revisions' physical checks were then run in ``--only`` runs of their
own:

.. list-table::
   :header-rows: 1

   * - run
     - revision, checks
     - result
   * - eco-top-drc-2
     - eco-top-11, ``--only drc -j 4``
     - pass in 7,556 s: 0 violations on 501 windows, 341,111 markers in
       the stock rules
   * - eco-slice-phys-1
     - eco-slice-7, ``--only drc,lvs,ir -j 2``
     - pass: DRC 0 violations on 84 windows; LVS 7 of 7; drop 0.659% VDD
       and 0.651% VSS against 0.8%
   * - scan-flush-eco-4
     - eco-slice-7 and eco-sched-7, the project's scan flush
     - 10 and 4 chains pass

The clock entry, the core's views, the port slack by group and the
hand-off package of the revision were measured too (clock-entry-eco-2,
top-views-eco-2, port-slack-eco-1, handoff-6), and the integration notes
give their figures. The revision's clock tree is the frozen one, and its
insertion delay is within 0.2 ps of the frozen top's.

The whole runs of the revision were started once the frozen top's run had
ended, and this record gives them as far as they had come when the work
landed:

- eco-slice-gatesim-1 (``--only gatesim -j 2``): the bench on the slice
  revision's synthesis and final netlists, 22 of 22 pass. With
  eco-slice-signoff-6 and eco-slice-phys-1 every check of the slice's
  revision that does not rest on the RTL alone has now passed; the RTL's
  checks (bench, coverage, mutants) are the frozen slice's, whose mutant
  figure is listed. No whole run of the slice's revision was made.
- eco-top-whole-1 (whole run, -j 8): 26 checks had passed, among them
  frozen, slack (42 of 42), LVS, bench (16 of 16), coverage, gate-level
  simulation (24 of 24) and routing. DRC (which eco-top-drc-2 passed on
  the same layout) and mutants had not ended, so the run has no verdict.
  Its ``ir`` passed only because the partitions' power is not in it: the
  partitions' ECO runs that it reads hold no power check, so sign-off
  counts them with what their Liberty states, which is nothing. That pass
  says nothing of the top's drop, and the ``tool:`` rows for the
  revision's IR stay listed.
- eco-sched-whole-1 (whole run, -j 3): 13 checks had passed, LVS
  (which no earlier run of the scheduler's revision made) and slack among
  them, and ``frozen`` was open on its listed ``tool:`` row. Its bench,
  coverage, mutants, gate-level simulation, power, IR, DRC and goals had
  not ended.

After the link-reset change
---------------------------

The scheduler's link-reset change (RTL freeze, change 4) gave a new
scheduler layout (fix-sched-2) and a top laid out again on its views
(route-top-19), so every revision was made again by ``make eco`` in the
release clone of commit a9961d9, with the ECO scripts and settings
unchanged:

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - cells changed
     - SLVT
     - sign-off setup at SS / hold at FF
   * - scheduler
     - eco-sched-8
     - 0 of 28,438
     - 0
     - +25.5 / +9.4 ps (eco-sched-signoff-12)
   * - slice
     - eco-slice-8
     - 194 of 78,081 (0.25%)
     - 139 (0.18%)
     - +14.3 / +8.5 ps (eco-slice-signoff-7)
   * - top
     - eco-top-12
     - 618 of 32,624 (1.89%)
     - 24 (0.07%)
     - +15.5 / +5.7 ps (eco-top-signoff-12)

The scheduler meets 900.9 ps as it stands, so its revision is fix-sched-2
unchanged, and sign-off's ``frozen`` check refuses it as before
(``frozen.start is the final layout itself``). The other 19 checks of
eco-sched-signoff-12 pass, power among them (7.61 mW at TT). The slice's
revision equals eco-slice-7, since the slice and its inputs did not change.
At the top the ECO changed 618 cells where eco-top-11 changed 867, and the
flow reads +4.4 ps setup at SS and +7.9 ps hold at FF after it. The scan
flush of every chain of the three revisions passes (scan-flush-eco-5).

The scheduler's revision had a whole run, eco-sched-whole-2 (-j 4, in
the release clone at commit 3c4541b with the layouts of a9961d9, beside
the frozen slice's and top's whole runs). It ended SIGNOFF OPEN on its two
listed ``tool:`` rows alone after 3 h 52 min, at most 5.4 GB in one
process::

    OPEN  frozen   error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  placement, grid, size, structure, design, lvs, crossings, parasitics, electrical,
          slack (30 of 30), corners, equiv, routing, power, rtl, bench (14 of 14), coverage,
          ir, exceptions, clocks, constrained, sdc, gatesim (22 of 22), drc, mutants
    OPEN  goals    error changed_share_pct: this run measured no figure cells_added [open: tool: ...]
    SIGNOFF OPEN xbar_sched.eco (not signed off): 25 passed; open: frozen, goals

Setup is +25.5 ps at SS and hold +9.4 ps at FF, coverage 98.87% of lines
and 98.97% of branches, mutants 27 of 30 and 15 of 20 in control logic
(the frozen scheduler's survivors), the drop 0.323% (VDD) and 0.397%
(VSS), and power 7.605 mW at TT on the workload at 900.9 ps (an
estimate). It wrote the revision's figures to ``runs/signoff.csv``.

Run eco-slice-power-1 was ``signoff run signoff/xbar_slice.eco.toml
--only power,ir`` (-j 4, its own output folder) on eco-slice-8 in the same
clone: power 190.97 mW at TT on the workload at 900.9 ps (an estimate),
and the drop 0.659% (VDD) and 0.651% (VSS) against 0.8%. It is a partial
run, not a sign-off.

Runs eco-top-phys-1 and eco-slice-phys-2 were ``signoff run
signoff/LEVEL.eco.toml --only drc,lvs`` (-j 10 and -j 4, each with its own
output folder) on eco-top-12 and eco-slice-8 in the same clone. Both pass
LVS (7 of 7) and DRC, the deck on 501 of the top's 2,501 windows and on 84
of the slice's 418, with markers only in the 15 and 12 rules that stock
blocks break too. They are partial runs, not sign-offs.

Flat timing (flat-eco-3, runs, Flat timing) and the clock entry
(clock-entry-eco-3, on eco-top-signoff-12) were measured on these
revisions.

Whole runs after the link-reset change
--------------------------------------

The slice's and the top's revisions had their whole runs in the same
release clone, one after the other, so that the top's run read the
slice's finished run when it started. The slice's first whole run,
eco-slice-whole-1 (-j 12, at commit 32cc558), ended SIGNOFF FAIL on its
mutant figure alone, because the pending list had no row for the
revision's mutants yet. That row was added at commit 1fa2130, and the
same run made again gave eco-slice-whole-2 (-j 15, 1 h 3 min, at most
14.6 GB in one process)::

    PASS  placement, grid, size, structure, design, crossings, parasitics,
          electrical, slack (36 of 36), corners, macros, frozen, lvs, equiv,
          coverage, routing, rtl, bench (14 of 14), drc, power, constrained,
          exceptions, clocks, sdc, ir, gatesim (22 of 22), goals
    OPEN  mutants  fail all: 80 % (at least 85), 24 of 30 caught [open: ...]
    SIGNOFF OPEN xbar_slice.eco (not signed off): 27 passed; open: mutants

Setup is +14.3 ps at SS and hold +8.5 ps at FF, 0.25% of cells changed,
coverage 99.56% of lines and 99.16% of branches, mutants 24 of 30 and 18
of 20 in control logic with the frozen slice's six survivors, DRC on 84
of 418 windows, the drop 0.659% (VDD) and 0.651% (VSS), and power 190.97
mW at TT on the workload at 900.9 ps (an estimate).

The top's revision then had eco-top-whole-2 (-j 14, 1 h 23 min, at most
22.8 GB in one process), with every partition's revision read from its
whole run (eco-slice-whole-2, eco-sched-whole-2)::

    PASS  size, placement, structure, equiv, design, crossings, parasitics,
          electrical, slack (42 of 42), corners, rtl, frozen, grid, clocks,
          constrained, exceptions, sdc, lvs, bench (16 of 16), macros,
          coverage, routing, gatesim (24 of 24), power, drc, mutants, goals
    OPEN  ir       fail drop/VDD: 10.203 % (at most 1.2) [open: tool: ...]
                   fail drop/VSS: 10.42 % (at most 1.2) [open: tool: ...]
    OPEN  levels   fail xbar_slice: .../xbar_slice.eco/report.json says OPEN [open: ...]
                   fail xbar_sched: .../xbar_sched.eco/report.json says OPEN [open: ...]
    SIGNOFF OPEN xbar_top.eco (not signed off): 27 passed; open: ir, levels

Setup is +15.5 ps at SS (fab_tx_ready[2] into slice 3) and hold +5.7 ps
at FF, 1.87% of cells changed by sign-off's count, coverage 99.42% of
lines and 98.64% of branches, mutants 28 of 30 and 19 of 20 in control
logic, DRC on 501 of 2,501 windows, and the core's power 793.61 mW at TT
on the workload at 900.9 ps, of which 771.49 mW in the partitions and
macros (an estimate). Sign-off's drop of 10.2% and 10.4% is that of its
IR check, which loads each partition's whole current onto the middle of
its supply pin shapes (the listed ``tool:`` rows). The project's check,
run top-ir-eco-1 (``scripts/top_ir.py`` with eco-top-whole-2's power and
the partitions' revisions from their whole runs), reads 0.908% (VDD) and
0.909% (VSS) against 1.2%, and the IR sum is at most 1.57% a rail
against 2% (slice: 6.36 + 4.61 mV on VDD).

So each level of the revision has a whole run, and each ends SIGNOFF OPEN
on listed items alone: the scheduler on its ``tool:`` rows for frozen and
goals, the slice on its mutant figure, the top on its IR ``tool:`` rows
and on levels, which the partitions' open verdicts keep open. The
revision is not signed off at every level.

Earlier pass
------------

The ECO was first tried on the third pass's scheduler and slice
(route-sched-4, route-slice-5; runs eco-sched-1 to -4 and eco-slice-1 to
-4, commits 5dbc75e to efad191). Those runs showed that a session with
both corners loaded reads the slice's port paths up to 13 ps better than
sign-off, so the setup pass now times the slow corner alone; that sign-off
read the slice's scheduler inputs 10 to 15 ps below the flow, so the slice
keeps 20 ps and the scheduler 15 ps in hand and the setup pass sizes port
buffers; and that an ECO which changes no cell is refused by sign-off's
``frozen`` check. Their last revisions passed the layout, timing, frozen
and goal checks (eco-sched-timing-4, eco-slice-timing-4) and the logic and
deck checks (eco-sched-decks-4, eco-slice-decks-4). Those layouts are no
longer built.
