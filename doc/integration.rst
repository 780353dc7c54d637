Jararaca-XBAR integration
=========================

Jararaca-XBAR is delivered to the chip as one hard block, ``xbar_top``, a
rectangle of 600.264 x 401.49 um in ASAP7 that places four port slices and
the scheduler as hardened partitions. It is fed on M9, clocked from its
west edge and tested through 49 scan chains, and it leaves every third M7
track over its outline to the chip.

The figures of this note are of the layouts built from commit a9961d9 in
a clean clone: the top route-top-19, the scheduler fix-sched-2 with its
link-reset change, and the slice, which is route-slice-15 rebuilt
unchanged, and of their ECO revisions eco-top-12, eco-sched-8 and
eco-slice-8. A figure marked as measured before the change comes from the
layouts of make-signoff-3 (route-top-18, eco-top-11) and was not measured
again.

There are two revisions of the same layout:

.. list-table::
   :header-rows: 1

   * - revision
     - clk_core
     - layouts
     - state of the figures
   * - frozen
     - 934.5 ps (1.07 GHz)
     - route-top-19, fix-sched-2 and route-slice-15
     - the scheduler SIGNOFF PASS (signoff-sched-8); the slice SIGNOFF
       OPEN on its listed mutant figure alone (signoff-slice-11); the top
       SIGNOFF OPEN on its listed levels alone (signoff-top-10); flat timing, clock entry, the core's views and
       port slack measured (flat-9, clock-entry-4, top-views-3,
       port-slack-3)
   * - ECO
     - 900.9 ps (1.11 GHz)
     - eco-top-12, eco-slice-8, eco-sched-8: timing ECO of the frozen
       layouts (``make eco``)
     - the scheduler SIGNOFF OPEN on its two ``tool:`` rows alone
       (eco-sched-whole-2); the slice SIGNOFF OPEN on its listed mutant
       figure alone (eco-slice-whole-2); the top SIGNOFF OPEN on its
       listed IR ``tool:`` rows and levels alone (eco-top-whole-2); flat
       timing, clock entry, the core's views and port slack measured
       (flat-eco-3, clock-entry-eco-3, top-views-eco-3, port-slack-eco-2)

The scheduler's revision eco-sched-8 is its frozen layout unchanged,
because the frozen scheduler already meets 900.9 ps.

Where a figure below is given for the frozen revision only, the 900.9 ps
revision's figure is not yet measured. Budgets that are a share of the
period are given for both. Figures that rest on the SRAM macros'
typical-only models are estimates.

Outline and placement
---------------------

The block's origin is the lower-left corner of its die, and its outline is
the whole die (DIEAREA 0 0 600.264 401.49 um), with no halo of its own. Its
standard-cell rows run from y = 1.08 to 400.41 um. When the block is
mirrored, its origin means the lower-left corner of the placed outline, as
DEF gives it.

The chip owns every third M7 track over the die, at x = 0.016 + 0.192 k um
from the block's origin (3,127 tracks, k = 0 to 3126). The block's own M7
routing and straps use the other two tracks of each group of three. The
chip's M7 grid lands on the free tracks only if the block is placed as
follows:

- R0 or MX, with the origin x at a multiple of 0.192 um.
- Not MY or R180. These would need the origin x at 0.152 um past a multiple
  of 0.192 um for M7 and at a multiple of 0.048 um for the M5 pins of the
  north and south edges, and both cannot hold.
- Not R90 or any rotation, because the free tracks are vertical.

These rules assume that the chip keeps the kit's track offsets (M7 at
0.016 um, M5 and M4 at 0.012 um). With them the M5 pins also land on the
chip's M5 tracks for any x that meets the M7 rule. The M4 pins of the west
edge land on the chip's M4 tracks when the origin y is a multiple of
0.048 um (R0), or 0.006 um past one (MX). A probe placed the handed-off
abstract in each orientation and confirmed these rules (runs, Handoff of
the frozen revision). No chip-level tool has placed it.

Pins
----

Every signal pin is a shape 0.024 um wide and 0.3 um deep on the die
edge. The tables were produced by ``scripts/pin_map.py`` from the routed
top's DEF (route-top-19), which ``make handoff`` runs again to write the
full map of 2,572 pins as ``pins.csv``. Coordinates are pin centres along
the edge, from the block's origin.

MAC and fabric ports, 149 pins each (75 in, 74 out), all on M5 with a
closest pitch of 0.288 um:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - x of each port (um)
   * - MAC 0, 1, 2, 3
     - south
     - 12.396 to 59.484, 61.788 to 108.876, 111.228 to 158.316, 160.620 to 207.708
   * - MAC 4, 5, 6, 7
     - south
     - 551.580 to 598.668, 502.188 to 549.276, 452.748 to 499.836, 403.356 to 450.444
   * - MAC 8, 9, 10, 11
     - north
     - as ports 0 to 3
   * - fabric 12, 13, 14, 15
     - north
     - as ports 4 to 7

Within a port the signals run in the order of its slice's pins. Ports 0 to
3 and 8 to 11 (west slices) run from west to east as: rx_valid, rx_ready,
rx_data[0:63], rx_last, rx_half, rx_error, rx_vc[0:1], rdy_in_valid,
rdy_in_ready, rdy_in_vc[0:1], tx_valid, tx_ready, tx_data[0:63], tx_last,
tx_half, tx_vc[0:1], rdy_out_valid, rdy_out_ready, rdy_out_vc[0:1]. Ports 4
to 7 and 12 to 15 (east slices, mirrored) run in the reverse order, with
the bits of each vector reversed too. Bit b of MAC port p is bit 64p + b
of ``mac_rx_data`` and ``mac_tx_data`` and bit 2p + b of a VC vector, and
fabric port 12 + n uses the same bits of the ``fab_`` vectors with n, as
the interface note defines.

Every other pin is on M4 on the west edge, 0.096 um apart (every second M4
track), in name order from south to north, with clk_core on the middle
track of the die:

.. list-table::
   :header-rows: 1

   * - signal
     - bits
     - dir
     - y (um)
   * - clk_reg
     - 1
     - in
     - 191.772
   * - reg_ack, reg_addr, reg_error, reg_rdata, reg_req, reg_wdata, reg_write
     - 1, 16, 1, 32, 1, 32, 1
     - out, in, out, out, in, in, in
     - 191.868 to 199.836
   * - rst_core_n, rst_reg_n
     - 1, 1
     - in
     - 199.932, 200.028
   * - scan_en
     - 1
     - in
     - 200.124
   * - scan_in
     - 49
     - in
     - 200.220 to 204.828
   * - clk_core
     - 1
     - in
     - 200.748 (among the scan_in pins)
   * - scan_out
     - 49
     - out
     - 204.924 to 209.532
   * - test_mode
     - 1
     - in
     - 209.628

Supply
------

The block is fed on M9 only. Its M9 straps are 2.0 um wide, one of each
rail every 25 um: VSS centred at x = 12 + 25 k um (24 straps, y 4.196 to
399.996 um) and VDD at x = 24.5 + 25 k um (23 straps, y 6.896 to
397.296 um). They are the supply pins of the abstract that ``make
top-views`` writes. The supply shapes that the DEF also lists on M1, M2,
M5, M6 and M8 at the die edges are the ends of the block's own grid, not
feed points.

The chip's bumps are taken at the chip's supply pitch of 50 um on every
second strap: VDD at x = 24.5 + 50 k um and VSS at x = 12 + 50 k um (12
straps each), in 8 rows at y = 25 + 50 k um, which gives 96 bumps a rail.
``signoff/xbar_top.feeds.toml`` models each bump as a 16 um pad of five
points 4 um apart. It was written by ``scripts/feed_points.py`` from the
routed top's straps.

The specification allows 2% of static IR drop per rail, shared as 1.2% in
the top's grid and 0.8% inside each partition, because the drops add. The
chip's own grid down to the bumps is outside this budget.

.. list-table::
   :header-rows: 1

   * - share
     - limit
     - measured, VDD / VSS
     - run
   * - top grid
     - 1.2%
     - 0.892% / 0.893% (the project's check, partitions' current spread over
       their pins), where sign-off's own check reads 10.02% / 10.23% (Open
       items)
     - top-ir-12, top-power-1
   * - each slice
     - 0.8%
     - 0.643% / 0.636%
     - signoff-slice-11
   * - scheduler
     - 0.8%
     - 0.31% / 0.38% (fix-sched-2)
     - signoff-sched-8
   * - sum per rail
     - 2%
     - at most 1.53% a rail
     - top-ir-12

Every row is of the frozen layouts of this note (route-top-19 with each
partition's power from its whole run). On the ECO revision, with each
partition's power from its revision's whole run, the top grid reads
0.908% / 0.909% by the project's check (top-ir-eco-1; sign-off's own
check 10.203% / 10.42%, eco-top-whole-2), each slice 0.659% / 0.651%
(eco-slice-whole-2), the scheduler 0.323% / 0.397% (eco-sched-whole-2),
and the sum at most 1.57% a rail (top-ir-eco-1).

Clocks
------

clk_core enters on the west edge (M4, y = 200.748 um) and clk_reg beside
it (y = 191.772 um). clk_core runs along the middle channel to the column
and fans out from there to the top's registers and to the five partitions'
clock pins. The block has no PLL or divider, and both clocks are
asynchronous to each other.

Insertion delay from the clk_core and clk_reg pins, measured on the routed
top with sign-off's parasitics and the committed constraints (run
clock-entry-4, ``make clock-entry`` on signoff-top-9, route-top-19). Early
and late arrivals carry the 5% derates. The mean is taken of each
register's mid-point between early and late arrival, as the port budgets
count it.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - SS early / mean / late (ps)
     - TT mean (ps)
     - FF early / mean / late (ps)
   * - clk_core, top's 4,987 registers
     - 651.4 / 703.3 / 753.6
     - 522.4
     - 385.7 / 417.8 / 455.7
   * - clk_reg, top's 92 registers
     - 116.0 / 124.9 / 134.0
     - 90.3
     - 65.5 / 71.0 / 76.5
   * - clk_core, slice clock pins (u_slice0 to 3)
     - mean 312.7 to 322.4
     - 240.6 to 245.2
     - mean 195.4 to 201.8
   * - clk_core, scheduler clock pin
     - mean 564.4
     - 421.0
     - mean 337.9

Sign-off's clock checks pass on route-top-19 (signoff-top-9), and the flat
clock report puts the slices' registers at a mean of 692.6 to 706.4 ps and
the scheduler's at 697.6 ps at SS (flat-9). The clock pin is timed with a BUFx4_ASAP7_75t_R driving it,
as every input. The chip should balance the clocks of the MACs' and the
fabric links' registers to the mean arrival above, because every port
budget counts from it. The core's Liberty models carry the insertion delay
in their arcs. They are written without a driver on clk_core, and their
``.latency`` files give the mean arrival at the top's registers as 692.4,
512.9 and 409.6 ps at slow, typical and fast on the flow's extraction of
route-top-19 (top-views-3), which the table's BUFx4 does not include.

For the 900.9 ps revision the tree is the frozen one, since the ECO keeps
every clock net and tree cell, and its insertion delay is within 0.1 ps
of the table above. From sign-off's parasitics of the revision
(clock-entry-eco-3, ``make clock-entry QUERY_REVISION=eco`` on
eco-top-signoff-12):

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - SS early / mean / late (ps)
     - TT mean (ps)
     - FF early / mean / late (ps)
   * - clk_core, top's 4,987 registers
     - 651.4 / 703.4 / 753.6
     - 522.4
     - 385.7 / 417.8 / 455.8
   * - clk_reg, top's 92 registers
     - 116.0 / 124.9 / 134.0
     - 90.3
     - 65.5 / 71.0 / 76.5
   * - clk_core, slice clock pins (u_slice0 to 3)
     - mean 312.8 to 322.5
     - 240.7 to 245.3
     - mean 195.5 to 201.9
   * - clk_core, scheduler clock pin
     - mean 564.4
     - 421.0
     - mean 337.9

The core's views of eco-top-12 give 692.3, 512.8 and 409.6 ps in their
``.latency`` files (top-views-eco-3).

Port budgets
------------

Every port is timed from the mean clock arrival of the top's registers,
with 10 fF on every output, 8 ps of hold uncertainty on both clocks, 28.1 ps
of setup uncertainty on clk_core and 120 ps on clk_reg, and derates of 0.95
and 1.05. The budget is the time that the chip may use outside the block.
Every input and output has a minimum delay of 0, so the chip must hold an
input until the mean clock arrival, and the block's outputs change no
earlier than it.

.. list-table::
   :header-rows: 1

   * - ports
     - func, frozen (934.5 ps)
     - func, ECO (900.9 ps)
     - shift (both clocks at 10 ns)
   * - ``mac_*`` streams
     - 40%, 373.8 ps
     - 40%, 360.4 ps
     - 40%, 4.0 ns
   * - ``fab_*`` streams
     - 50%, 467.3 ps
     - 50%, 450.5 ps
     - 40%, 4.0 ns
   * - ``reg_*`` (clk_reg, 4.0 ns)
     - 2.0 ns
     - 2.0 ns
     - 40%, 4.0 ns
   * - ``scan_in``, ``scan_out`` 0 to 47 (clk_core), 48 (clk_reg)
     - not timed (false path)
     - not timed (false path)
     - 40%, 4.0 ns
   * - ``rst_core_n``, ``rst_reg_n`` to their synchronizers
     - at most 934.5 ps and 4.0 ns, no hold check
     - at most 900.9 ps and 4.0 ns
     - at most 10 ns each
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 0
     - held at 1

In func mode the scan ports are false paths, because scan_en held at 0
keeps every scan flop on its D input. Sign-off met these budgets on the
frozen top (signoff-top-8, route-top-18): setup +5.3 ps at SS
(``fab_tx_ready[3]`` into slice 3) and hold +9.6 ps at FF
(``reg_wdata[20]`` into the register bridge) in both modes, output setup
+136.5 ps at SS (``fab_tx_data[203]``) and output hold +80.1 ps at FF in
func mode (``reg_rdata[11]``) and +73.8 ps in shift mode
(``scan_out[48]``). On the ECO revision sign-off meets them with setup
+5.2 ps at SS and hold +9.6 ps at FF in both modes (eco-top-signoff-11),
and flat timing reads +7.7 ps and +8.5 ps (flat-eco-2).

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and asserted low. Each
must be held low for at least 17 ns with both clocks running (the
specification, section Resets). The ports go to their reset values within
7 clk_core cycles of rst_core_n falling. After the core reset is released
the core initializes for 256 cycles, during which ``rx_ready``,
``tx_valid``, ``rdy_out_valid`` and ``rdy_in_ready`` stay low and register
accesses wait. Each reset is synchronized inside the block, so the chip
needs no synchronizer of its own, and the reset pins' only timing is the
bound in Port budgets.

Scan
----

The block is full scan with 49 chains, each on one clock and never longer
than 2,000 flops. The reset and crossing synchronizer stages are not on the
chains.

.. list-table::
   :header-rows: 1

   * - chains (scan_in / scan_out bit)
     - where
     - clock
     - longest chain (flops)
   * - 10k to 10k + 9
     - slice k (0 to 3)
     - clk_core
     - 1,334
   * - 40 to 43
     - scheduler
     - clk_core
     - 959
   * - 44 to 47
     - top, crossbar halves
     - clk_core
     - 1,246
   * - 48
     - top, register bridge
     - clk_reg
     - 86

Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
10 ns. ``test_mode`` opens every port clock gate and holds every memory's
enables off. In functional use both pins must be tied to 0. Every chain
was flushed by the project's scan flush on the routed netlists of the
frozen layouts (ci-dry-10) and of every level's ECO revision
(scan-flush-eco-5).

Power
-----

On the frozen layouts of this note, on the top's workload at TT, the
whole core takes 778.77 mW (top-power-1, with each partition's figure
from its whole run), of which 187.52 mW for each slice
(signoff-slice-11), 7.33 mW for the scheduler (signoff-sched-8) and
21.4 mW for the top's own cells. It rests on the SRAM macros' typical-only
models and is an estimate. On the ECO revision, on the workload at
900.9 ps, the whole core takes 793.61 mW (eco-top-whole-2, with each
partition's figure from its revision's whole run), of which 190.97 mW for
each slice (eco-slice-whole-2), 7.61 mW for the scheduler
(eco-sched-whole-2) and 22.1 mW for the top's own cells; an estimate
too.

Partition budgets
-----------------

The top hands each partition its port budgets, its clock, its share of
the drop, its layers and its pin sides. The budgets come from the top's
own (specification, section Partition budgets): a slice serves MAC and
fabric ports alike, so its stream ports take the fabric's 50% plus 5% for
the top's port buffer and the wire to the die edge. Between partitions
every output leaves a register and every input meets one within a quarter
period, so an output keeps 40% of the period inside and an input 30%,
which leaves 30% (280 ps) for about 200 um of wire across the column at the
top's repeater spacing. Cell words run register to register and keep 40%
inside in both directions.

Each budget counts from the mean clock arrival of the partition's own
registers. Every port has a minimum delay of 0, so a partition must hold
its inputs' data from the mean arrival on and must not change its outputs
earlier. Shift mode keeps the func shares at 10 ns, except scan at 50%.
The inside times below are the partition's share:

.. list-table::
   :header-rows: 1

   * - partition, ports
     - outside
     - inside, 934.5 ps
     - inside, 900.9 ps
   * - slice, ``rx_*``, ``tx_*``, ``rdy_*``
     - 55%
     - 420.5 ps
     - 405.4 ps
   * - slice, ``xi_cell``, ``xo_cell``
     - 60%
     - 373.8 ps
     - 360.4 ps
   * - slice ``sch_*`` and ``rb_*`` outputs, scheduler ``gnt_*``,
       ``crd_port_idle``, ``crd_out_en``, ``xsel_*``, ``rb_*`` outputs
     - 60%
     - 373.8 ps
     - 360.4 ps
   * - slice ``sch_*``, ``rb_*`` inputs and ``rst_n``, scheduler ``req_*``,
       ``gnt_empty``, ``crd_*``, ``rb_*`` inputs and ``rst_n``
     - 70%
     - 280.4 ps
     - 270.3 ps
   * - both, ``scan_in``, ``scan_out`` in shift mode
     - 50%
     - 5.0 ns
     - 5.0 ns

Clock. The top delays each partition's clock pin after its tree is built,
so that at SS the partition's registers meet the top's own at their mean
arrival. The partition reports that mean from its pin with its views (the
``.latency`` files, without a driver on the pin), and sign-off wants the
partition's registers on port paths within 5% of the period of their mean
(46.7 ps). The slice keeps them within 16.6 ps and the scheduler within
3.0 ps at SS (slice-layout-15, sched-layout-12), and the tree builder holds
skew inside each partition to 25 ps.

On route-top-19, the slices' clock pins (clock-entry-4) plus their view
latencies (380.0 ps at SS, 226.6 ps at FF) put the slices' registers 0.9
to 10.6 ps before the top's at SS and 4.2 to 10.6 ps after them at FF. The
scheduler (pin at 564.4 ps, latency 128.8 ps at SS, 337.9 and 76.1 ps at
FF) stands 10.1 ps before the top's registers at SS and 3.8 ps before them
at FF.

Hold. Because the top times a partition input from its own reference
register's early arrival to the partition pin's late arrival, the lateness
above counts against hold at FF. The slice's flow therefore keeps its
handshake inputs (``rx_valid``, ``tx_ready``, ``rdy_out_ready``,
``rdy_in_valid``) 35 ps longer after the tree than its constraints ask, and
times its stream inputs with 65% outside instead of 55% until the routed
ECO. Both margins live in the flow's own constraints, and the views and
sign-off read the committed ones.

Other budgets:

- Drop: 0.8% of each rail inside each partition (see Supply).
- Layers: the partitions route on M2 to M6 and use nothing above M6. Their
  supply pins are their M6 straps (10.8 um pitch in the slice, 5.4 um in
  the scheduler), on which the top lands its M8 straps through M7.
- Pin sides: the slice has its MAC ports on M5 along its south edge and its
  crossbar, scheduler, register bus, clock, reset and scan pins on M4 along
  its east (inner) edge. The top places it R0, MY, MX and R180 in the four
  quadrants. The scheduler has the requests, grants and credits of the west
  slices on M4 on its west edge and of the east slices on its east edge,
  the crossbar selects on M5 on its south (outputs 0 to 7) and north (8 to
  15) edges, and clock, reset, register bus and scan on M4 in the middle of
  its west edge.

Measured against the budgets: worst slack of the paths from each input
group and to each output group, in func mode, setup at SS and hold at FF
(runs port-slack-3 on the parasitics of signoff-slice-10 and
signoff-sched-8, and port-slack-eco-2 on those of eco-slice-signoff-7 and
eco-sched-signoff-12, ``make port-slack``), and the scan ports in
shift mode. The slice's scan figures come from sign-off's own path tables
of slice-layout-15, the same layout, because the script reads the slice's
scan registers as unclocked in shift mode (Open items). The worst of each
agrees with sign-off's slack check (slice +10.6 ps setup and +9.0 ps hold,
the latter on an internal path, and the scheduler +35.6 ps and +9.4 ps).
The slice's figures equal those measured before the scheduler's change,
since its layout did not change.

.. list-table::
   :header-rows: 1

   * - partition, group
     - frozen setup at SS (ps)
     - frozen hold at FF (ps)
     - ECO setup at SS (ps)
     - ECO hold at FF (ps)
   * - slice, stream inputs
     - +22.6 (``tx_ready[3]``)
     - +13.9 (``rx_data[215]``)
     - +23.1 (``tx_ready[2]``)
     - +14.5 (``rx_data[215]``)
   * - slice, stream outputs
     - +116.4 (``rdy_in_ready[3]``)
     - +68.3 (``tx_data[89]``)
     - +100.0 (``rdy_in_ready[3]``)
     - +67.6 (``tx_data[89]``)
   * - slice, ``xi_cell``
     - +25.8 (``xi_cell[280]``)
     - +13.3 (``xi_cell[286]``)
     - +22.2 (``xi_cell[116]``)
     - +13.9 (``xi_cell[286]``)
   * - slice, ``xo_cell``
     - +70.5 (``xo_cell[51]``)
     - +54.2 (``xo_cell[211]``)
     - +58.1 (``xo_cell[72]``)
     - +53.4 (``xo_cell[211]``)
   * - slice, partition inputs
     - +10.5 (``rb_req``)
     - +13.9 (``sch_gnt_out[4]``)
     - +14.1 (``sch_gnt_out[3]``)
     - +10.9 (``sch_gnt_out[4]``)
   * - slice, partition outputs
     - +66.0 (``sch_frame_vc[2]``)
     - +52.7 (``rb_ack``)
     - +63.0 (``sch_req_one[17]``)
     - +51.7 (``rb_ack``)
   * - slice, ``scan_in`` / ``scan_out``, shift
     - +4351.1 / +4353.3
     - +28.9 / +82.5
     - not measured
     - not measured
   * - scheduler, partition inputs
     - +35.6 (``req_one[42]``)
     - +9.4 (``gnt_empty[0]``)
     - +25.5 (``req_one[42]``)
     - +9.4 (``gnt_empty[0]``)
   * - scheduler, partition outputs
     - +116.9 (``xsel_in[38]``)
     - +56.7 (``crd_port_idle[14]``)
     - +103.4 (``xsel_in[38]``)
     - +56.7 (``crd_port_idle[14]``)
   * - scheduler, ``scan_in`` / ``scan_out``, shift
     - +4549.8 / +4443.1
     - +11.2 / +73.2
     - as frozen
     - as frozen

The scheduler's revision is its frozen layout, so its ECO column differs
only by the shorter period.

Handoff
-------

``make handoff`` writes ``build/handoff/REVISION/LEVEL/`` for both
revisions and all three levels: the GDS, the routed DEF and database, the
final netlist, the LEF, Liberty at slow, typical and fast with the mean
clock latency of each, SPEF at each corner, the constraints of each mode
and the top's pin map. A ``README`` in ``build/handoff`` describes the
layout, and each level has a ``PROVENANCE`` file with the source and
checksum of every file. ``HANDOFF_REVISIONS=frozen`` limits it to one
revision.

It builds nothing. The partitions' views come from ``make final-views``
(frozen) and ``make eco`` (ECO). The core's own views come from ``make
top-views`` (``TOP_VIEW_REVISION=eco`` for the ECO), which writes them
with OpenROAD from the routed top, the partitions' views of the same
corner and the flow's extraction. We do not use the flow's view stage for
the top, because its abstract closes M7 and M9 over the whole die, its fast
and typical models would read the partitions' slow views, and the top's
constraints would put their port driver into every arc. Our abstract keeps
the M7 shapes exactly, fails if one of them lies on a chip track
(``scripts/chip_abstract.py``), and gives the M9 straps as supply pins.

The SPEF and the per-corner constraints come from a sign-off run under
``build/signoff/`` whose recorded layouts, views and constraints equal the
handed-off files byte for byte, and that read the revision's own
constraints of every mode, such as the CI layout run
(``build/signoff/LEVEL.layout``) or a whole run. The committed constraints
of each mode are copied too, with the files they source, and they need the
sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``). The per-corner
files have its reference pins resolved and stand alone.

A result that is missing or stale fails the whole target, which then
lists every missing file and the make target that builds it and writes
nothing.

Open items
----------

- The frozen scheduler is signed off (SIGNOFF PASS, signoff-sched-8). The
  design is not signed off at every level: the slice ends SIGNOFF OPEN on
  its mutant figure alone (24 of 30 mutants caught by the top's bench, 85%
  wanted; signoff-slice-11), and the top ends SIGNOFF OPEN on its
  ``levels`` check alone, which the slice's open verdict keeps open
  (signoff-top-10; runs, Whole sign-off runs, After the link-reset
  change). No level of the 900.9 ps revision is signed off.
- The top's drop by sign-off's own IR check reads about 10% on each rail,
  because that check loads each partition's whole current onto the middle
  of its supply pin shapes. The project's check with the current spread
  over the pins stands in (0.892% / 0.893% on route-top-19, top-ir-12;
  0.908% / 0.909% on eco-top-12, top-ir-eco-1).
- Each level of the 900.9 ps revision has a whole sign-off run, and each
  ends SIGNOFF OPEN on listed items alone: the scheduler on its two
  ``tool:`` rows for a revision equal to its start (eco-sched-whole-2),
  the slice on the frozen slice's mutant figure (eco-slice-whole-2), and
  the top on its IR ``tool:`` rows and on levels, which the partitions'
  open verdicts keep open (eco-top-whole-2; runs, Timing ECO at 1.11 GHz,
  Whole runs after the link-reset change).
- Two ports in link reset together, one sending a frame to the other, end
  that frame as a discard with no R_RDY request, which the interface
  note's link-reset bound does not cover, and no testbench run makes it
  (design review L3 and I8).
- The core's views (``make top-views``) are written by a project script
  and nothing checks them against the layout. Sign-off judges the top with
  the partitions as models, but has no check of the top's own models.
- In shift mode ``make port-slack`` reads the slice's registers behind its
  port clock gates as unclocked, because the timer passes no clock edge
  through a gate whose test enable is held at 1 (runs, Flat timing), while
  sign-off's clock check finds every register clocked. The slice's
  shift-mode figures above are therefore taken from sign-off's tables.
- Sign-off records the hash of each mode's own constraint file but not of
  the files it sources (the slice's shared constraints), so ``make
  handoff`` cannot tell a stale per-corner SDC of the slice whose shared
  file changed.
