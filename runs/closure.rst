Clock balance across the levels
===============================

The routed top of run route-top-3 missed setup by 98.5 ps at SS, on the
stream inputs into the slices, and hold by 3.7 ps on a crossbar word out of
slice 3. Both came from where the top's tree put the slices' clock pins.

Cause
-----

The tree builder balances a hardened block by the latest register in its
timing view. For the slice that is the view's ``max_clock_tree_path``,
460 ps at SS, set by the clock-gated branches and the memories, which stand
40 to 180 ps after the rest of the slice's tree. The slice's port budgets
count from the mean arrival of its registers, 353.1 ps at SS and 215.6 ps
at FF in the routed slice. Timed at the tree stage, the top's registers
stood at 720.3 ps (SS) and the slice pins at 260 to 265 ps, so the slices'
registers ran 107 ps ahead of the top's at SS and 34 ps at FF. The
scheduler was already within 9 ps.

::

    macro u_sched/clk_core 581.9
    macro u_slice0/clk_core 260.4
    macro u_slice3/clk_core 265.3
    u_xbar_north   n= 2400 min 719.7 med 720.9 max 723.2
    u_xbar_south   n= 2400 min 718.2 med 720.5 max 722.7

Fix
---

Each partition's view stage now writes the mean arrival of its registers
with the views (``xbar_slice_slow.latency`` and so on). After the tree is
built, the top's hook (``flow/xbar_top/block_clocks.tcl``) puts BUFx4
buffers ahead of each block's clock pin, one at a time, until the block's
registers meet the top's mean at SS within half a buffer:

::

    block clock: u_sched 0 buffers, pin 581.8 to 581.8 ps at the slow corner; registers -9.2 ps (slow), -1.7 ps (fast) from the top's mean
    block clock: u_slice0 3 buffers, pin 260.4 to 370.4 ps at the slow corner; registers +2.7 ps (slow), +21.8 ps (fast) from the top's mean
    block clock: u_slice3 3 buffers, pin 265.3 to 374.8 ps at the slow corner; registers +7.1 ps (slow), +31.0 ps (fast) from the top's mean

The top's register tree scales by about 1.76 from FF to SS and the path to
a slice's registers by about 1.63, so the slices cannot meet the top's mean
at both corners. We align at SS, where setup on the stream inputs binds.

Repair at global route was tried once more at the top. It buffered 3,164
long nets and added 2,271 hold buffers, and global routing then failed on
congestion at the die's centre (GRT-0232), so it stays off. A timing ECO on
the routed top (``tools/eco.tcl``, before fill) now repairs slew and load
limits and the hold misses that setup allows: it added 317 buffers on long
nets and 496 hold buffers, and brought the pins at or over their limits
from 557 to 122.

Results
-------

Run route-top-4 (commit 4a2c4e9), against route-top-3. Flow figures are the
flow's own report on its extraction; sign-off figures come from
``signoff run --only slack,electrical,clocks`` on the routed top.

.. list-table::
   :header-rows: 1

   * - figure
     - route-top-3
     - route-top-4
   * - setup, SS, flow report
     - -100.0 ps
     - +0.9 ps (+8.1 before the ECO)
   * - hold, FF, flow report
     - +6.7 ps
     - -18.2 ps
   * - sign-off setup, every mode and corner
     - -98.5 ps at SS (63 endpoints)
     - met
   * - sign-off hold, SS
     - -3.7 ps (1 endpoint)
     - met
   * - sign-off hold, FF
     - met
     - -18.8 ps (11 endpoints, 77.7 ps in all)
   * - sign-off hold, TT
     - met
     - -6.2 ps (1 endpoint)
   * - sign-off electrical
     - not run
     - passes

The project's flat clock report (``scripts/flat_timing.sh clocks``) read
the routed netlists of every level with their sign-off SPEFs. At SS the
four slices' registers now meet the top's and the scheduler's within 8 ps
of mean arrival; at FF they stand 19 to 25 ps later, as expected from the
corner ratios. The skew inside each slice (169 ps at SS) is that of its
clock-gated branches and memories against the rest of its tree.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean, SS (ps)
     - min to max, SS (ps)
     - mean, FF (ps)
   * - top
     - 4,987
     - 712.2
     - 663.9 to 762.4
     - 408.4
   * - scheduler
     - 3,804
     - 707.5
     - 660.7 to 754.7
     - 407.9
   * - each slice
     - 13,335
     - 719.4 to 720.2
     - 656.1 to 825.7
     - 427.5 to 433.8
   * - memories
     - 100
     - 769.4
     - 686.3 to 873.4
     - 467.0

What is left
------------

The 11 hold misses at FF are all stream inputs of slice 3, the fabric links,
which reach the slice from the die edge through one port buffer
(``fab_rx_valid[3]`` into ``u_slice3/rx_valid[3]`` is the worst). With the
slices 22 to 31 ps late at FF, and the 5% derates on 410 ps of the top's
latency, the slice's hold arcs want more than the port path gives. Their
setup slack at SS (8 to 32 ps) is too small for hold buffers on the top's
side, which delay the long and the short paths from the pin alike.

The cure inside the slice was tried: its stream inputs kept hold for data
that changes 25 ps before its mean (``set_input_delay -min -25``), so that
the slice pads only the short paths. The slice's hold repair then filled the
band under port 3 and detailed routing ended with 434 violations, so the
change was withdrawn. The misses stay listed in ``signoff/pending``. The
next steps are a smaller padding with room made for it in that band, or a
slice tree whose gated branches and memories stand nearer its mean, which
would lower the top's latency and its derate terms with it.

The review of this change (design review, Review of the clock balance) found
that the -25 ps padding would not have been enough for the latest slice in
any case (31 to 40 ps would be needed).

Boundary paths of route-top-4 by start and end level, on the flow's
extraction (``scripts/boundary_report.tcl``):

.. list-table::
   :header-rows: 1

   * - paths
     - setup, SS (ps)
     - hold, FF (ps)
   * - input to slice
     - +0.9
     - -18.2
   * - slice to output
     - +23.6
     - +66.9
   * - slice to top register
     - +102.5
     - +66.9
   * - top register to slice
     - +160.7
     - +49.7
   * - scheduler to slice
     - +107.8
     - +60.1
   * - slice to scheduler
     - +324.0
     - +87.1
   * - top register to top register
     - +202.1
     - +11.2

Closure of the second pass
==========================

Every level was rebuilt from the RTL with the two changes after the freeze
(``doc/spec.rst``, RTL freeze) and the flow and grid changes below. The
layouts are runs route-slice-4, route-sched-4 and route-top-5 (commit
f903dd4, built with the thread counts of CI: 10, 6 and 8). Figures marked
sign-off come from ``signoff run --only slack,electrical`` on those layouts;
the whole runs are in ``runs/signoff.rst``.

Changes, each with its cause
----------------------------

- Memory clock pins. The flow hung each memory's clock pin on the nearest
  register leaf, and three memories of port 1 shared one BUFx8 leaf with its
  registers: 217 register clock pins saw 128.5 ps of slew at TT (limit 60)
  and five port registers stood 59 ps after the mean. Each memory now gets
  a BUFx4 of its own beside its clock pin, fed from the net ahead of the
  nearest register leaf (``flow/common/cts_after.tcl``). The slice's clocks
  check passes (run on the first layout with this change).
- Port buffers. Timing repair at placement took the port buffer of
  ``sch_gnt_discard[3]``, and later repairs took others. After the tree the
  flow puts a buffer back on every bare input and leaves the input nets
  untouched from then on. The slice's electrical check passes.
- Router rounds. After the RTL change the slice's detailed routing ended
  with 6 violations at pins of one memory, hemmed in by wires routed around
  them. After the router, the nets named in its report lose their wires and
  are routed again, up to two rounds (``flow/common/route_after.tcl``); every
  level then routes with no violation.
- Handshake hold. The top delays each slice's clock pin until its registers
  meet the top's mean at SS, which leaves them 13 to 26 ps late at FF, and
  slice 3 gets the fabric handshake inputs straight from the die edge. The
  top has no setup slack on these inputs for hold buffers of its own. The
  slice's repair after the tree now keeps its handshake inputs
  (``rx_valid``, ``tx_ready``, ``rdy_out_ready``, ``rdy_in_valid``) 35 ps
  longer on their short branches than its constraints ask
  (``FLOW_HOLD_MARGIN``); sign-off and the views read the constraints
  without it. On the layout before the routed ECO below, the top then met
  hold at every corner in sign-off.
- Slice slew. Sign-off's extraction found two pins of a 150 um net 2% over
  the slew limit at SS, and the top, timing the slice by its view, read
  366 ps at ``sch_req_one[99]``, driven across 128 um of the slice. The
  slice's outputs now leave with 200 ps of slew at most, and a routed ECO
  repairs limits with 10% in hand (the top's with 20%). The slice's
  electrical check passes.
- Top grid. The static drop of the top, fed from its bumps, was 14.6% VDD
  and 15.0% VSS (run ir-top-1). A probe with the same solver found the
  outermost rails without M5 vias, since the M5 straps were cut back from
  the die-edge pins, and thin M8 and M9. The rows now stop four rows short
  of the north and south edges, the M5 straps run to the die edge, M8 is
  1.6 um wide and M9 2.0 um (its widest), one M9 strap a rail every 25 um,
  with the bumps on their 50 um array. The project's check
  ``scripts/top_ir.py`` (the solver that sign-off uses, with each
  partition's supply pins cut into 5.4 um pieces so that their current
  spreads) reads 0.89% VDD and 0.90% VSS on this grid (share 1.2%), against
  4.3% VDD on the old one. Sign-off's own check loads each partition's
  current onto the middle of its pin shapes, which the same solver puts at
  9.96% on this grid; it stays a ``tool:`` row. Sign-off's runs on this
  grid read 0.57% and 0.52%, but counted the top's own cells alone
  (19.6 mW), because the partitions' whole-run reports, which give their
  power, were not yet written.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - flow, setup SS / hold FF (ps)
     - sign-off slack
     - sign-off electrical
   * - slice (route-slice-4)
     - +10.0 / +2.6
     - passes (+18.9 setup, +4.4 hold)
     - passes
   * - scheduler (route-sched-4)
     - +21.3 / +9.7
     - passes (+20.1, +9.8)
     - passes
   * - top (route-top-5)
     - +2.4 / -26.6
     - setup -0.7 ps at SS (1 endpoint), hold -18.3 ps at FF (4), -0.15 ps
       at TT (1), all fabric handshake inputs of slice 3 (listed)
     - 2 pins over at SS (listed)

Tried and withdrawn
-------------------

- The same hold margin in the routed ECO of the slice (so that the ECO
  would not trade it for setup): the slice then missed setup by 19.7 ps
  after its ECO and 10.9 ps after fill, and the top still missed hold at FF
  by 15.4 ps. Withdrawn; without it the slice's ECO gives part of the margin
  back, which is the top's listed hold miss.
- A 35 ps hold budget in the slice's constraints themselves, so that
  sign-off would hold the slice to it: the slice missed setup by 34.5 ps in
  its own view. Withdrawn.

What is left
------------

The fabric handshake window of slice 3 is the one timing miss at the top:
its setup and hold sides now both touch zero. The cure left is a slice
clock tree nearer the top's at FF, or handshake inputs registered at the
slice's edge, which would be an RTL change. The slice's own drop (1.06%
VDD, 1.53% VSS against 0.8%) is in its grid from the M6 pins down to the
egress FIFO memory of port 3; the top's share is met by the project's
check only.

Closure of the third pass
=========================

The slice and the top were rebuilt with the changes below; the scheduler's
layout is unchanged (rebuilt from commit f3c71e2, equal to route-sched-4
file for file). The layouts are runs route-slice-5 and route-top-6 (commit
8750e07, built with the thread counts of CI: 10 and 8); figures marked
sign-off come from ``signoff run --only`` on those layouts (runs
slice-timing-8 and top-timing-6), the whole runs are in
``runs/signoff.rst``.

Changes, each with its cause
----------------------------

- Slice grid. Sign-off's IR check loads each memory's current at one node
  on its supply pins, and at port 3's egress FIFO memory the node lay where
  one M5 strap carried all of it: 1.07% VDD and 1.54% VSS against the
  slice's share of 0.8%. The M5 straps now stand at a 2.7 um pitch instead
  of 5.4 (``flow/xbar_slice/pdn.tcl``). Sign-off's own solver script, run
  on the placed slice with the grid rebuilt (a probe, not kept), read
  0.65% VDD and 0.64% VSS; 0.216 um straps at the old pitch read 0.63% and
  0.84%. The slice routes with no violation at the new pitch.
- Test port nets. With the new grid, sign-off read the receive clock gates'
  test pins on ``test_mode`` at 437 ps of slew against 320 ps (12 pins),
  and on the top ``u_sched/scan_en`` at 275.5 ps against its view's
  222.9 ps and a buffer on ``test_mode``'s wire across the die at 331.7 ps.
  The constraints hold the test ports constant in each mode, so timing
  gives their nets no slew and no repair saw them (the routed ECO's own
  timing read 0 ps on both top pins). After the tree, the flow now lifts
  the case analysis on the ports named in ``TEST_PORT_NETS`` (scan_en and
  test_mode, at the slice and the top), repairs slew and capacitance once
  (10% in hand at the slice, 20% at the top) and reads the constraints
  again (``flow/common/cts_after.tcl``). The slice's and the top's
  electrical checks pass.
- Stream input budget in the flow. On the new slice the stream inputs used
  their whole budget (55% of the period outside, from the specification),
  and its view's setup arcs on them grew by about 90 ps; the top, which
  reaches slice 3's fabric inputs from the die edge and clocks the slices
  up to 21 ps before its own registers at SS, then missed setup there by
  62 ps in its flow. The slice's flow now times the stream inputs with 65%
  outside (``FLOW_STREAM_INPUT_SHARE``) until the routed ECO; sign-off, the
  views and the ECO read 55%. The top's flow then read +2.2 ps setup at SS
  and -1.8 ps hold at FF. Setting 65% in the constraints themselves (a
  probe) left the slice 25.7 ps short of its own tighter budget, which
  sign-off would have judged. make exports the slice's settings into the
  environment of whatever it runs when it includes them, so
  ``scripts/ci.sh`` and ``scripts/signoff.sh`` unset the variable before
  they call the sign-off command; a sign-off run started by hand from a
  shell that has it set would time the slice at 65%.
- Slice ECO setup margin. Sign-off then read the scheduler's discard grant
  into port 2 (``sch_gnt_discard[2]``) 1.2 ps short at SS, which the ECO
  had read as met; the ECO now keeps 5 ps in hand, and the slice's slack
  passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - flow, setup SS / hold FF (ps)
     - sign-off slack
     - sign-off electrical
   * - slice (route-slice-5)
     - +6.4 / +6.3
     - passes (+1.3 setup, +8.6 hold; slice-timing-8, with clocks)
     - passes
   * - scheduler (route-sched-4, rebuilt)
     - +21.3 / +9.7
     - passes (whole run signoff-sched-4)
     - passes
   * - top (route-top-6)
     - +2.2 / -1.8
     - setup +6.4 ps at SS, hold -8.3 ps at FF (3 fabric handshake
       inputs of slice 3, -12.6 ps in all, listed), +12.0 ps at TT
     - passes

The top's clocks, corners, parasitics and routing checks pass too (run
top-timing-6): clock skew 13.5 ps, port skew 4.3 ps, latency 661 ps.

Tried and withdrawn
-------------------

- 8 ps of hold in hand in the top's routed ECO: it added 862 hold buffers,
  found that the round lost more than it won, and undid it, so the layout
  came out as before. ``fab_tx_ready[2]`` has 6.4 ps of setup slack at SS,
  less than any buffer there costs.
- A probe of the views: the slice's fast view written with the clock
  uncertainty set to 0 equals the one written from the constraints (the
  view leaves uncertainty to the top), and one written with no derates has
  check arcs 15 to 18 ps easier (the view carries the slice's own derates,
  once). Neither explains the 5 to 15 ps by which the top, timed by views,
  reads this hold worse than flat timing does.

What is left
------------

The fabric handshake window of slice 3 is still the one timing miss at the
top (-8.3 ps hold at FF, from -18.3). Its two sides now touch zero at
different corners: the slices' trees scale more steeply from SS to FF than
the top's, so a slice balanced at SS is late at FF, and a buffer that helps
hold at FF costs about twice its delay in setup at SS. The cures left are a
slice clock tree nearer the top's ratio from SS to FF, or the handshake
inputs registered at the slice's edge, which is an RTL change.
