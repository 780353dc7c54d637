Flat timing
===========

Run flat-1 timed the routed design flat in func mode at the slow and fast
corners (``scripts/flat_timing.sh``, one corner a session): the final
netlists of the top, the slice (four copies by instance path) and the
scheduler, each with the SPEF that the sign-off command extracted from its
routed layout, and the top's constraints with propagated clocks.

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - setup TNS (ps), endpoints
     - hold (ps)
     - hold TNS (ps), endpoints
   * - slow
     - -8.2
     - -54.5, 18
     - -18.4
     - -28.7, 4
   * - fast
     - +202.5
     - 0
     - +4.2
     - 0

The worst setup path enters slice 3 from ``fab_rdy_out_ready[1]``, and the
worst hold path runs from slice 3's crossbar outputs into
``u_xbar_north.input_reg``. Both follow from the skew between the top's
registers and the slices' own, as at the top's own sign-off (-98.5 ps
setup, -3.7 ps hold). The flat setup is less pessimistic than the top's,
because it times the slices' registers themselves rather than their
Liberty models with budgets from the top's mean arrival.

Not run: shift mode on the routed netlists, and the clock report
(``scripts/clock_report.tcl``) on them. 3,167 drivers had no parasitics in
the flat setup; 49 scan chain heads are unconstrained in func mode by
design (``scan_in`` is false-pathed there).

Run flat-2
----------

Run flat-2 timed the routed design of run route-top-4 flat in both modes
at both corners, with the SPEFs that the sign-off command extracted from
each routed level (``scripts/flat_timing.sh``). It is the first flat run
after the clock balance across the levels (runs, Clock balance across the
levels).

The timer passes no clock edge through a clock gate whose test enable is
held at 1, so in shift mode every register behind a clock gate was
unclocked, and 85,600 endpoints were unconstrained (49,000 SI and 26,000 D
pins). That was the unexplained finding of flat-1. The script now leaves
``test_mode`` free in shift mode, so the gates pass the clock and the
memory paths are timed as in func mode. What stays unconstrained is the
32 clock gates' SE pins, driven from ``test_mode``, and in func mode the 49
scan chain heads, whose ``scan_in`` is false-pathed there.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - setup TNS (ps), endpoints
     - hold (ps)
     - hold TNS (ps), endpoints
   * - func
     - slow
     - -10.7
     - -284.4, 41
     - +18.5
     - 0
   * - func
     - fast
     - +199.8
     - 0
     - +4.2
     - 0
   * - shift
     - slow
     - +3,281.5
     - 0
     - +18.5
     - 0
   * - shift
     - fast
     - +3,656.2
     - 0
     - -6.2
     - -12.4, 5

Every miss is on a stream input of slice 3 from the die edge. The worst
setup path runs from ``fab_tx_ready[1]`` into the slice's egress skid
register, and the worst hold path from ``fab_rx_valid[3]`` into
``in_data[6]`` of port 3, both against the top's mean clock arrival, where
the top's own sign-off misses hold at FF on the same pins with the slice's
Liberty view. The func hold at FF passes flat (+4.2 ps), which shows how
much the view's arcs give away against the slice's own registers. 3,167
drivers still carry no parasitics, as in flat-1.

Run flat-3
----------

The second pass's layouts (route-slice-4, route-sched-4, route-top-5,
commit f903dd4) with the parasitics of their whole sign-off runs, both
modes, ``scripts/flat_timing.sh timing``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold TNS (ps), endpoints
   * - func
     - slow
     - -3.2
     - -3.2
     - +11.7
     - 0
   * - func
     - fast
     - +195.2
     - 0
     - -3.1
     - -8.8, 5
   * - shift
     - slow
     - +3,400.1
     - 0
     - +11.7
     - 0
   * - shift
     - fast
     - +3,700.9
     - 0
     - -10.4
     - -333.2, 97

Every miss is again a fabric input of slice 3 from the die edge: setup
from ``fab_rx_valid[2]`` into ``in_data[63]`` of port 2, hold from
``fab_tx_ready[0]`` and ``fab_tx_ready[1]`` into the egress head and skid
registers, the same window as the top's listed misses. Flat hold is 4 to 15
ps better at FF in func mode than the top reads through the slice's view
(-18.3 ps), and shift mode, with its case settings, reaches 97 skid and head
registers. 2,987 drivers carry no parasitics.

Run flat-4
----------

The third pass's layouts (route-slice-5, route-top-6, and the scheduler of
route-sched-4 rebuilt unchanged, commit 8750e07) with the parasitics of
sign-off runs on them (slice-timing-8, top-timing-6, signoff-sched-4),
both modes, ``scripts/flat_timing.sh timing``:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold TNS (ps), endpoints
   * - func
     - slow
     - +9.5
     - 0
     - +22.1
     - 0
   * - func
     - fast
     - +212.3
     - 0
     - +8.6
     - 0
   * - shift
     - slow
     - +3,376.1
     - 0
     - +22.1
     - 0
   * - shift
     - fast
     - +3,706.2
     - 0
     - +0.7
     - 0

Flat timing meets setup and hold in both modes at both corners. The top,
timed through the slices' views, still reads -8.3 ps of hold at FF on
three fabric handshake inputs of slice 3 (run top-timing-6, listed): flat
timing gives the same inputs +8.6 ps at worst in func mode. Unconstrained,
as in flat-2: 49 endpoints in func mode (the scan chain heads) and 32 in
shift mode (the clock gates' SE pins). 3,171 drivers carry no parasitics,
so these figures are not complete for the nets of those drivers. Each run
took about 12 minutes and 6 GB.

After the link-reset change
---------------------------

Flat timing ran again on the layouts of the release clone (commit a9961d9:
route-top-19, fix-sched-2 and the unchanged slice, with sign-off's
parasitics of signoff-top-9, signoff-sched-8 and signoff-slice-10), one
mode and corner a session, and on the ECO revisions (eco-top-12,
eco-sched-8, eco-slice-8, with the partial sign-off runs' parasitics).

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - flat-9
     - func
     - slow
     - +15.1
     - +27.5
   * - flat-9
     - func
     - fast
     - +212.1
     - +9.0
   * - flat-9
     - shift
     - fast
     - +3,657.3
     - +9.0
   * - flat-eco-3
     - func
     - slow
     - +13.4
     - +27.1
   * - flat-eco-3
     - func
     - fast
     - +195.6
     - +8.5
   * - flat-eco-3
     - shift
     - fast
     - +3,648.0
     - +8.5

Unconstrained as before: 49 endpoints in func mode and 32 in shift mode.
The flat clock report of route-top-19 puts the top's registers at a mean of
703.3 ps at SS and the slices' at 692.6 to 706.4 ps, the scheduler's at
697.6 ps. Shift mode was timed at the fast corner only, for hold; its setup
at the slow corner was not run.
