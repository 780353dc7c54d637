Placement at full size
======================

Slice, first RTL (place-slice-1)
--------------------------------

The slice was synthesized at NUM_VC = 4 (92,332 cells with 25 macros,
19,462 flops) and placed on a 248.8 x 185.8 um die derived at 62%
utilization of the core less macros. The four port columns each hold two
stacks of two banks facing a 20 um logic channel, with the link memory and
the egress FIFO in the channel, and the route table and interface logic in
a 34 um strip on the inner edge. Setup repair after legalization is part of
the stage: without it the worst slack was -218 ps, with it +37.3 ps.

The nearest paths were the egress order count (about 23 cell levels),
``xo_cell`` out and ``xi_cell`` in (+51 and +52 ps) and ``rst_n`` (+65 ps).
The slice's ports were then budgeted at 40% outside for ``sch_``, ``rb_``
and ``rst_n``.

Budgets of the specification (place-slice-2, place-sched-2)
-----------------------------------------------------------

The partition budgets were then fixed in the specification (section
Partition budgets): partition inputs 70% outside, outputs 60%, stream ports
55%. The scheduler met them (+9.4 ps). The slice missed by 160 ps, and
every one of its worst paths starts at ``rst_n``:

::

    Startpoint: rst_n (input port clocked by clk_core)
    Endpoint: gen_port[0].u_ctrl.rdy_count[1][0]$_SDFFE_PP0P_
                      654.2  654.2 ^ input external delay
    ...  15 buffers and inverters of the reset fanout ...
                             1034.7   data arrival time
                             -160.3   slack (VIOLATED)

``rst_n`` reached about 19,000 flops through a buffer tree without a
register, which breaks the rule that a partition input goes into a register
or through less than a quarter period of logic. The fix is in the RTL:
every partition now registers ``rst_n`` where it enters (commit after
e1d0cc9), and the scheduler does the same so that the slots stay aligned.
The slice has not been placed again with that change in this pass.

Top with stand-in views (place-top-1)
-------------------------------------

The top was placed with the real top RTL and stand-in LEF and Liberty views
of the partitions, before the partitions' own views existed. All 676
failing endpoints were ports or partition pins timed by the stand-in
budgets. The top's own paths met: register to register +152.9 ps, partition
to register +39.5 ps, register to partition +99.9 ps. The track plan put
570 and 566 trunks at the scheduler's row of the west and east bands, 51%
of each band's 1,123 tracks against a limit of 60%, and it fails as it
should on a 10 um band.

Not run: clock tree, routing, placement of the top with the partitions'
own views in a recorded run.

Top with the partitions' own views (place-top-2)
------------------------------------------------

With the slice's and the scheduler's own LEF and slow Liberty (each corner
written in a session of its own), the top placed at -39.0 ps, inside the
target. Its one failing endpoint is the recovery check of ``rst_core_n``
into the first stage of its reset synchronizer, through two slew buffers
from the west edge:

::

    Startpoint: rst_core_n (input port)
    Endpoint: u_reset_ctrl.u_core_sync.stage2$_DFF_PN0_
              (recovery check against rising-edge clock clk_core)

The synchronizer should sit at the west edge beside the pin. Not done in
this pass.

All levels in one CI run (place-slice-3, place-sched-3, place-top-3)
--------------------------------------------------------------------

From a clean clone of commit cd01e41, with ``rst_n`` registered at every
partition's entry, the slice's later fixes, the budgets of the
specification and the partitions' own views at the top, every level met
setup at placement at the slow corner:

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - flops
     - WNS (ps)
     - hold (ps)
   * - xbar_slice
     - 95,575
     - 19,499
     - +31.2
     - +29.0
   * - xbar_sched
     - 32,816
     - 5,052
     - +32.0
     - +21.2
   * - xbar_top
     - 19,091
     - 5,079
     - +59.0
     - +52.7

Before this run the slice missed by 160 ps on the ``rst_n`` fanout, and
also on ``sch_port_idle`` into the idle counters (-71 ps), on the
``sch_req_*`` output registers placed in the port columns about 200 um from
their pins (-57 ps) and on the register read mux (-64 ps); the RTL changes
removed them. Ideal clocks: no clock tree has been built.
