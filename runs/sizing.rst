Sizing sweeps
=============

First sweep
-----------

We synthesized the slice and the scheduler at every accepted value of
``NUM_VC`` from the same RTL (commit 0c2f2f8's sources), with the
synthesis script and settings of the flow, 4 threads each, and read the
counts that the synthesis script writes (cells include flops, buffers,
inverters and the 25 macros of a slice). The top's own logic does not
depend on ``NUM_VC`` and was counted once (19,094 cells).

.. list-table::
   :header-rows: 1

   * - NUM_VC
     - slice cells
     - slice flops
     - scheduler cells
     - scheduler flops
     - total, 4 slices
   * - 1
     - 48,657
     - 10,226
     - 23,948
     - 4,283
     - 237,670
   * - 2
     - 63,316
     - 13,306
     - 29,907
     - 5,403
     - 282,265
   * - 3
     - 78,539
     - 16,386
     - 37,970
     - 6,523
     - 371,220
   * - 4
     - 92,332
     - 19,462
     - 41,600
     - 7,643
     - 430,022

In that sweep NUM_VC = 3 lay 41,220 above the plan of 330,000 cells and 2 lay
47,735 below, so 3 was nearest. Each VC adds about 14,500 cells to a slice
(the 16 queues of each port in flops and their request bits) and 5,000 to 7,000
to the scheduler. At 1 the core sheds 45% against 4, more than the third
that was estimated, because the queues and request lines are a larger
share of the slice than planned.

Not checked: the counts after placement, which add repair buffers and
taps (about 10% on the slice at NUM_VC = 4).

Second sweep
------------

The RTL grew with the review fixes (the slice from 92,332 to 95,575 cells
at NUM_VC = 4), so before the value was set we ran the sweep again on the
RTL as it stands (the reworked scheduler included), with the same script
and settings, 2 threads each. The top's own logic counted 19,086 cells.

.. list-table::
   :header-rows: 1

   * - NUM_VC
     - slice cells
     - slice flops
     - scheduler cells
     - scheduler flops
     - total, 4 slices
   * - 1
     - 49,337
     - 10,251
     - 19,786
     - 3,180
     - 236,220
   * - 2
     - 65,755
     - 13,335
     - 24,774
     - 3,804
     - 306,880
   * - 3
     - 79,584
     - 16,419
     - 33,073
     - 4,428
     - 370,495
   * - 4
     - 95,575
     - 19,499
     - 37,880
     - 5,052
     - 439,266

NUM_VC = 2 now lies 23,120 below the plan and 3 lies 40,495 above, so the
design is built at NUM_VC = 2. The placed layouts at that value hold 73,832
standard cells a slice, 27,520 in the scheduler and 30,319 at the top (taps
included, macros not), about 353,000 in all.

The slice's floorplan was derived again for the smaller logic: the port
channels went from 20 to 16 um and the slice from 259.686 to 218.538 um
wide, the scheduler from 132.30 to 94.77 um high, and the top from 629.208
to 547.128 um wide.
