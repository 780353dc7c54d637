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
