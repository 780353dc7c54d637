Sizing sweep at first synthesis
===============================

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

The plan is 330,000 cells. NUM_VC = 3 lies 41,220 above it and 2 lies
47,735 below, so 3 is nearest. Each VC adds about 14,500 cells to a slice
(the 16 queues of each port in flops and their request bits) and 5,000 to 7,000
to the scheduler. At 1 the core sheds 45% against 4, more than the third
that was estimated, because the queues and request lines are a larger
share of the slice than planned.

Not checked: the counts after placement, which add repair buffers and
taps (about 10% on the slice at NUM_VC = 4).
