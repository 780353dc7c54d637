First routing pass
==================

All three levels were taken from their placed databases through the clock
tree, global and detailed routing, fill and GDS with the flow's new stages
(``make final``). The partitions' views for the top were then written from
their routed databases (``make final-views``). Timing below is the flow's
own report on the extracted layout, one corner a session; the sign-off
command's figures follow at the end.

Scheduler
---------

The scheduler routed clean at the first attempt (1,754 router violations
after the first pass, none after the fifth). Its tree has 153 to 156 ps of
insertion and 3 ps of skew. The first timing report read the extraction
without wires, because the extracted parasitics reach the timer only
through a SPEF. The report and view scripts now write one and read it back.

Slice
-----

The first slice run left 8 router violations, all metal spacing on M4 at
y = 101.18 um, one for each lower bank:

::

    violation type: Metal Spacing
      srcs: net:_013592_ inst:gen_port\[0\].u_port_in.g_bank\[1\].u_bank.u_ram
      bbox = (17.1280, 101.1840) - (17.1520, 101.2320) on Layer M4

The banks of a stack abutted, and the wire to the lower bank's top pin came
too close to the upper bank. The banks now stand 0.576 um (twelve M4
tracks) apart. Global routing had ended with 1,109 tracks of overflow, most
of it in the band under port 3's column, where the crossbar nets from the
east edge meet the port logic; the detailed router resolved it.

The same run failed hold at the slow corner on a register-bus input
(``rb_req`` to ``u_regs.state[1]``, -7.1 ps): the tree had placed that
register 78 ps after the clock's mean arrival, from which the port budgets
count. The tree builder now has a skew bound of 25 ps. The first attempt
at it had no effect, because the make variable that carries it was set
after the line that used it; the log showed the command without the bound,
and the order was corrected.

Top
---

The top's first global route overflowed by about 17,000 tracks, nearly
all vertical, in the two trunk bands beside the scheduler. The slices'
scheduler pins were spread over the upper half of their east edge, in an
order of their own, while the scheduler's pins face them over 43 um in
another order, so about 1,900 request and grant nets ran along the bands.
The slice now places those pins in the scheduler's order in the 43 um that
face it, and the scheduler reverses the order for the mirrored north
slices. The next global route overflowed by 102 tracks.

That run then stopped in the repair at global route: with 414 setup and
1,281 hold endpoints failing, the repair added 8,935 hold buffers, and the
router gave up on congestion (GRT-0232, 1,271 tracks over). The hold
misses come from the skew between the top's registers and the partitions':
the tree spreads the top's clock from 260 to 707 ps to meet the slices'
own 390 ps of insertion, and the timer puts the registers of the three
levels 168 ps apart. The repair at global route is now left out at the top
(``SKIP_INCREMENTAL_REPAIR``), the top routes clean, and its timing misses
are listed until the tree is balanced across the levels.

The final report then stopped on the ground grid (PSM-0069): the grid
builder had drawn 4 of the 238 M7 ground straps, so slices 0 and 2 and the
scheduler were cut off from the top's VSS. A test of the grid alone showed
that the straps are dropped while the blocks over the chip's M7 tracks
stand, although the straps lie on the free tracks. The blocks are now made
after the grid (``POST_PDN_TCL``), and both nets are whole.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS (ps)
     - TNS, SS (ps)
     - hold, FF (ps)
     - overflow after global route
     - router violations
   * - xbar_sched
     - +20.8
     - 0
     - +9.8
     - 0
     - 0
   * - xbar_slice
     - +10.6
     - 0
     - +3.5
     - 1,109 (resolved in detailed routing)
     - 0
   * - xbar_top
     - -100.0
     - -1,960.8
     - +6.7 (-4.4 at SS)
     - 102
     - 0

The sign-off command's layout and timing checks on the routed top
(``--only placement,macros,grid,routing,parasitics,slack``) pass but for
slack:

::

    FAIL  slack        39 of 42 items passed
      fail setup/func/SS: -0.098459 ns (at least 0), fab_tx_ready[2] to u_slice3/tx_ready[2];
           63 of 14530 endpoints miss, by 1.859 ns in all
      fail hold/func/SS: -0.003707 ns (at least 0), u_slice3/xo_cell[93] to
           u_xbar_north.input_reg[381]$_DFF_P_/D; 1 of 14526 endpoints miss

The same checks pass on the routed scheduler, with constrained and sdc
too. The top's figures above come from the last run, after the
scheduler's register fix; the run before it, with the earlier scheduler
views, read -72.7 ps, so the top's slack moves by some 30 ps with small
changes in the views.

Not run in this pass: timing repair at the top after the tree is balanced,
an ECO on the routed top, and the top's views rebuilt from the routed
partitions after the scheduler's last RTL change.
