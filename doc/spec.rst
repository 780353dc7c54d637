Jararaca-XBAR specification
===========================

Jararaca-XBAR is the switch core of one Fibre Channel port group in ASAP7.
It takes frames from 16 ports, checks their CRC, routes them on the
destination ID, stores them as 64-byte cells in a buffer per input port and
moves them through a 16x16 crossbar under a packet-mode iSLIP scheduler.
Every output moves one cell every 8 cycles. At 1.07 GHz (934.5 ps) that is
68.5 Gb/s against 51.2 Gb/s of payload on a 64GFC link. The second revision
runs at 1.11 GHz (900.9 ps), reached by timing ECO alone.

What is seen at the ports and registers is in the Jararaca-XBAR interface
note. This document is the plan behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - hardened
   * - port slice
     - ``xbar_slice``
     - ``u_slice0`` to ``u_slice3``
     - 70,000
     - yes, one block placed four times
   * - scheduler
     - ``xbar_sched``
     - ``u_sched``
     - 22,000
     - yes
   * - top
     - ``xbar_top``
     -
     - 28,000 of its own
     - top level

Slice k serves ports 4k to 4k+3 and slice 3 serves the fabric links. A
hardened block is instantiated without parameter overrides. ``NUM_VC`` is a
``localparam`` in ``rtl/xbar_params.vh``, which every level includes.

Partition ports
---------------

Inside a slice, port p (0 to 3) is bit p of every per-port vector and bits
``[72p+71:72p]`` of a cell bus. In the scheduler, input or output i = 4k+p
is bit i. A request vector is indexed ``(i*16 + j)*NUM_VC + v`` for input i,
output j and VC v (``(p*16 + j)*NUM_VC + v`` in a slice).

Slice (``xbar_slice``):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - clk_core, rst_n
     - 1, 1
     - in
     - clock, synchronous reset from the top's tree (asserted low)
   * - rx_valid, rx_ready, rx_data, rx_last, rx_half, rx_error, rx_vc
     - 4, 4, 256, 4, 4, 4, 8
     - in, out, in, in, in, in, in
     - receive streams of the four ports
   * - tx_valid, tx_ready, tx_data, tx_last, tx_half, tx_vc
     - 4, 4, 256, 4, 4, 8
     - out, in, out, out, out, out
     - transmit streams
   * - rdy_out_valid, rdy_out_vc, rdy_out_ready
     - 4, 8, 4
     - out, out, in
     - R_RDY requests to the MACs
   * - rdy_in_valid, rdy_in_vc, rdy_in_ready
     - 4, 8, 4
     - in, in, out
     - R_RDYs received by the MACs
   * - xo_cell
     - 288
     - out
     - cell words to the crossbar, 72 bits a port
   * - xi_cell
     - 288
     - in
     - cell words from the crossbar
   * - sch_req_wait
     - 64 NUM_VC
     - out
     - queue holds a frame that is not started
   * - sch_req_two
     - 64 NUM_VC
     - out
     - queue holds two or more frames that are not started
   * - sch_req_one
     - 64 NUM_VC
     - out
     - the queue's head frame is one cell long
   * - sch_req_last
     - 4
     - out
     - the next cell of the port's frame in progress is its last
   * - sch_gnt_valid, sch_gnt_out, sch_gnt_vc, sch_gnt_discard
     - 4, 16, 8, 4
     - in
     - grant: output (4 bits a port), VC (2 bits), discard
   * - sch_gnt_empty
     - 4
     - out
     - the grant found no cell
   * - sch_cell_free, sch_cell_vc
     - 4, 8
     - out
     - egress has read the last word of a cell: cell credit returned
   * - sch_read_start, sch_start_vc
     - 4, 8
     - out
     - egress has started reading a cell
   * - sch_frame_free, sch_frame_vc
     - 4, 8
     - out
     - an R_RDY was accepted on rdy_in
   * - sch_port_en, sch_port_rst
     - 4, 4
     - out
     - PORT_CTRL.enable, link reset in progress
   * - sch_port_idle
     - 4
     - in
     - the scheduler holds no frame of the port and no cell is in flight
   * - sch_out_en
     - 16
     - in
     - every output's enable, as the scheduler holds it
   * - rb_req, rb_write, rb_addr, rb_wdata
     - 1, 1, 12, 32
     - in
     - register bus request
   * - rb_ack, rb_rdata, rb_error
     - 1, 32, 1
     - out
     - register bus answer
   * - scan_en, test_mode, scan_in, scan_out
     - 1, 1, 10, 10
     - in, in, in, out
     - scan

Scheduler (``xbar_sched``): ``clk_core``, ``rst_n``; ``req_wait``,
``req_two``, ``req_one`` (256 NUM_VC each) and ``req_last`` (16) in;
``gnt_valid`` (16), ``gnt_out`` (64), ``gnt_vc`` (32), ``gnt_discard`` (16)
out, ``gnt_empty`` (16) in; ``crd_cell_free`` (16), ``crd_cell_vc`` (32),
``crd_read_start`` (16), ``crd_start_vc`` (32), ``crd_frame_free`` (16),
``crd_frame_vc`` (32), ``crd_port_en`` (16), ``crd_port_rst`` (16) in;
``crd_port_idle`` (16) and ``crd_out_en`` (16) out; ``xsel_valid`` (16) and
``xsel_in`` (64, 4 bits an output) out; the register bus ``rb_*`` as the
slice's; ``scan_en``, ``test_mode``, ``scan_in`` (4), ``scan_out`` (4).

The top joins slice k's ``sch_*`` vectors to bits 4k to 4k+3 of the
scheduler's (and of ``req_*`` to its slice of 64 NUM_VC bits), and joins
``xo_cell`` of every slice to the crossbar inputs and its outputs to
``xi_cell``. ``sch_out_en`` of every slice is the scheduler's
``crd_out_en``. Every partition output is driven by a register, and every
partition input goes to a register or to logic of less than a quarter of the
period ahead of one.

Register bus. ``rb_req`` is a one-cycle pulse with ``rb_write``,
``rb_addr`` (``reg_addr[11:0]``) and ``rb_wdata``. The unit answers with a
one-cycle ``rb_ack`` pulse carrying ``rb_rdata`` and ``rb_error``, one or
more cycles later. The top issues one access at a time. A slice answers no
access until its initialization after the core reset is done.

Partition budgets
-----------------

The top's port budgets are the specification's: MAC streams 40% of the
period outside the core, fabric links 50%, the register port 2.0 ns of
clk_reg, scan 40% in shift. A slice serves MAC ports and fabric links
alike, so its stream ports take the fabric's 50% plus 5% for the top's port
buffer and the wire to the die edge.

Between partitions every output comes from a register and every input goes
into a register or through less than a quarter period of logic. We give a
partition output 40% of the period inside (60% outside) and an input 30%
inside (70% outside), which leaves 30% (280 ps) for the wire across the
column, about 200 um at the top's repeater spacing. The crossbar words
leave and enter the slice at registers at both ends, and get 60% outside in
both directions. ``rst_n`` enters every partition at a register, so it is
timed as an input.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - outside share of the period
   * - slice
     - ``rx_*``, ``tx_*``, ``rdy_*``
     - 55%
   * - slice
     - ``xo_cell``, ``xi_cell``
     - 60%
   * - slice, scheduler
     - partition outputs (``sch_*``, ``gnt_*``, ``crd_port_idle``,
       ``crd_out_en``, ``xsel_*``, ``rb_ack``, ``rb_rdata``, ``rb_error``)
     - 60%
   * - slice, scheduler
     - partition inputs (``sch_*``, ``req_*``, ``crd_*``, ``gnt_empty``,
       ``rb_req``, ``rb_write``, ``rb_addr``, ``rb_wdata``, ``rst_n``)
     - 70%
   * - every level
     - ``scan_in``, ``scan_out`` in shift mode
     - 50%

Sizing
------

``NUM_VC`` moves the size most, because it multiplies the queues of every
input and the scheduler's request lines. We synthesized the slice and the
scheduler at every value (the top's own logic does not depend on it) and
took the value whose total comes nearest the planned 330,000 cells. The
first sweep, on an early RTL, put 3 nearest (371,220 cells against 282,265
at 2). The RTL grew with the review fixes, so the sweep was repeated on the
RTL as it stands before the value was set:

.. list-table::
   :header-rows: 1

   * - NUM_VC
     - slice
     - scheduler
     - top
     - total (4 slices)
   * - 1
     - 49,337
     - 19,786
     - 19,086
     - 236,220
   * - 2
     - 65,755
     - 24,774
     - 19,086
     - 306,880
   * - 3
     - 79,584
     - 33,073
     - 19,086
     - 370,495
   * - 4
     - 95,575
     - 37,880
     - 19,086
     - 439,266

``NUM_VC`` is therefore 2: its total lies 23,120 cells below the plan, and
3 lies 40,495 above. Placement adds taps, scan and repair buffers, which
brings the placed total to about 353,000 cells (73,832 a slice, 27,520 in
the scheduler and 30,319 at the top, counted on the placed layouts).

The scheduler is above its planned 22,000 cells, because it captures three
request bits of every queue (768 NUM_VC flops) and keeps a credit state for
every output and VC. The top's own logic is below its planned 28,000. The
counts are those of the synthesis runs recorded in the run table.

Cell word
---------

A cell is 8 words of a frame, moved one word a cycle. A frame of n words
has ``ceil(n/8)`` cells, and the largest frame (269 words) has 34. On
``xo_cell`` and ``xi_cell`` a word is 72 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - data
   * - [64]
     - valid
   * - [65]
     - sof: first word of the frame
   * - [66]
     - eof: last word of the frame
   * - [67]
     - half: the last word holds 4 bytes
   * - [68]
     - cell_last: last valid word of the cell
   * - [70:69]
     - VC of the output queue (``tx_vc``)
   * - [71]
     - spare, 0

Slot and pipeline
-----------------

Every partition counts the 8 cycles of a slot from the end of ``rst_n``,
which reaches every partition in the same cycle. Every partition registers
``rst_n`` where it enters, and the first cycle with that register high is
cycle 0 of a slot. Cycle 0 of a slot is the
cycle in which the scheduler's grant registers hold a new grant. The
scheduler captures the request bits into registers at the same edge. Its
three grant and accept iterations use cycles 1 to 6 and the cell credit is
checked in cycle 7, so the grant of a match formed from the capture at cycle
0 is issued at cycle 8.

.. list-table::
   :header-rows: 1

   * - step (grant of slot n at cycle 0)
     - cycle
   * - grant registered in the slice
     - 1
   * - queue head selected, bank address registered
     - 2
   * - bank 0 read, output registered
     - 3, 4
   * - slice cell-out register (``xo_cell``, word 0 to 7)
     - 5 to 12
   * - scheduler ``xsel_*`` for the output
     - 5 to 12
   * - crossbar input, premux or delay, output registers (word 0)
     - 6, 7, 8
   * - slice egress input register, FIFO write of word 0
     - 9, 10
   * - word 0 on tx (tx_ready high)
     - 12
   * - word 7 read, cell space free
     - 19
   * - credit out of the slice, into the scheduler, counter updated
     - 20, 21, 22
   * - request capture for slot n+4 (new frame)
     - 24
   * - grant issue for slot n+4 (cell credit checked here)
     - 32

With ``tx_ready`` always high the loop has 10 cycles to spare. Any stage
added later comes out of that spare, and the testbench measures the loop at
the ports (``credit_loop_cycles``, at most 32).

Request bits. The slice drives ``sch_req_*`` from registers. The values
captured at cycle 0 of a slot must reflect every grant issued up to cycle 0
of the previous slot, and the grant issued in the capture cycle itself is
not yet reflected. The slice therefore has from cycle 1 to cycle 7 to
update a queue's bits after a grant. For each queue (p, j, v):

* ``wait``: at least one frame is queued that has not been started;
* ``two``: at least two such frames;
* ``one``: the oldest such frame is one cell long;

and for each port p, ``last``: the next cell of the frame in progress on that
input (the oldest cell that has not been granted) is its last cell.

A frame counts as queued once its last word and a good CRC are in, and as
started once its first cell has been granted.

Scheduler rules
---------------

* Request (i, j) is the OR over v of "queue (i, j, v) requests and output j
  can take a new frame on v". Queue (i, j, v) requests when ``wait`` is set,
  except in the slot after a frame was started on it (its first grant issued
  in the capture cycle), when it requests only if ``two`` is set. An output
  that is disabled or in link reset can always take a new frame, as a
  discard, whatever its credits.
* Output j can take a new frame on v at a capture when frames outstanding,
  plus one if a new-frame grant on (j, v) issues in that same cycle, are
  below TX_CREDIT[j][v], and it has cell credit: the cell credit count, less
  one for a grant on (j, v) issuing in that cycle, is above zero, or the
  egress has started reading a cell of v whose credit has not come back.
* Three iterations of grant and accept, each phase in its own cycle, with 16
  grant and 16 accept round-robin arbiters. Pointers move only on matches
  accepted in the first iteration. The accept picks the VC by round robin
  among the eligible VCs of the accepted output.
* A match is held from the first cell of a frame to its last and takes no
  part in the iterations. Whether the cell issued at a capture is the last
  of its frame is read at that same capture: ``one`` of the queue for a
  frame's first cell, ``last`` of the input for later cells. A match whose
  issued cell is the last is released for the iterations that follow.
* At issue, each matched (held or new) cell needs one cell credit of (j, v).
  A grant without credit is withheld for one slot, the match kept and
  counted in WITHHELD[j]. Issue lowers the cell credit and, for a first
  cell, raises frames outstanding.
* ``gnt_empty`` from the slice (a grant that found no cell, 3 cycles after
  issue) returns the cell credit and, for a first cell, the frame credit of
  that grant, and releases the match.
* Port control. A disabled input (``crd_port_en`` low) goes on taking part
  in matches, so that its buffer drains. An input in link reset
  (``crd_port_rst`` high) takes part in no new match, and the request
  capture takes none of its queues' ``wait`` and ``two`` bits. Its ``one``
  and ``last`` bits are still read, so its frame in progress to another
  output finishes normally. Discard is a property of a
  match. It is decided when the match's first cell issues (a match withheld
  before its first cell is not yet decided): the match is a discard when its
  output is then disabled or in link reset, or was disabled or in link reset
  at the capture from which the match was formed (its frame credit was not
  checked there). An enable that rises after that capture does not change
  this, even when it comes before the accept. It also becomes a discard when
  ``crd_port_rst`` of its output rises during the frame. It is then kept to
  the frame's last cell whatever the output does next. Every grant of a
  discard match is a discard grant (``gnt_discard``), which needs no credit,
  consumes none and moves no crossbar select. A frame whose first cell was
  sent normally goes on normally to its end when its output is disabled.
  While ``crd_port_rst`` is high the port's frames outstanding are held at
  zero and its cell credits at 4, and its received R_RDYs are ignored.
  ``crd_port_idle[i]`` is high when port i has no match as input or output
  and no grant for it as input or output was issued in the last 24 cycles.
  A match counts from its accept, so a first cell withheld for credit keeps
  both ports busy. While ``crd_port_rst[i]`` is high the port is also held
  busy until the cycle after the first phase 0 that follows a request
  capture made with the link reset already registered, and the hold starts
  again with every link reset. Every grant made from requests captured
  before the link reset is then issued, and seen as a grant, before the port
  reads idle, so the slice's drain can clear the input's queues with no grant
  left to come for them. ``crd_port_idle`` is a register that reads the
  ``crd_port_rst`` pin directly, so it falls in the cycle after the pin
  rises and the slice sees at most one stale idle cycle, against the three
  quiet cycles that its drain needs.
  ``crd_out_en`` is ``crd_port_en`` registered.
* Credits. Cell credits are 4 per output and VC after reset, returned by
  ``crd_cell_free``. Frames outstanding fall at ``crd_frame_free`` for a VC
  below NUM_VC with a count above zero, and the R_RDY is otherwise counted in
  TX_CREDIT_ERR.
* ``xsel_valid[j]`` and ``xsel_in[j]`` (the input port) are driven from
  registers in cycles 5 to 12 after a grant to output j that is not a
  discard grant, and are low otherwise.

Slice rules
-----------

Receive, per port. CRC-32 over the whole frame, D_ID from word 0, route
lookup in the shared 256x32 table, checks as the interface note lists. Words
are packed into cells as they arrive. Cells are linked as they arrive, and
the whole frame is appended to its virtual output queue only after its last
word and a good CRC (store and forward). A dropped frame returns its chain
to the free list in one step.

Buffer, per port. Four 256x128 banks hold 256 cells. A cell lives at one
address across the four banks, and bank b holds words 2b and 2b+1. Each bank
is single-port. Bank b is read in one fixed cycle of the slot (bank 0 in
cycle 3 after a grant, bank b two cycles later than bank b-1), and it can be
written in any of the other seven. Receive stages one half-line (two words)
for each bank and writes it in the cycle after it is complete, or one cycle
later when that is the bank's read cycle. Receive must store up to 1.78
cells a slot (9-word frames at one word a cycle), so a fixed write cycle a
slot for each bank would not do. A half-line whose write is deferred by the
read cycle must not be overwritten by the next word for its bank, which can
arrive in the very next cycle when a frame of 9, 10, 17 or 18 words is
followed at once by word 0 of the next frame, so bank 0 holds a second
staged word for that case.

Link memory, per port (256x32). Each entry holds the next pointer together
with the descriptor of the cell that it points to (sof, eof, words, half and
the frame's ``rx_vc``), and each queue keeps its head descriptor in flops. An
L-cell frame therefore costs L writes. The free list is threaded through the
same memory. The dequeue read and the free push have fixed cycles in the
slot. The other six cycles serve, on demand and in this order, the return of
a dropped chain, receive writes and free pops, so that two cell starts and
one chain return fit in every slot. A small queue of popped free cells in
flops hides the pop latency from receive. No pop is in flight in the cycle
of a free push or a chain return, so the free head that they link to is
always current. A dequeue read of a cell whose entry write is still waiting
(the link from an old tail to an appended frame) takes the waiting entry
and drops the write, whenever the append happened, and the frame becomes
the queue's head. The free push of a dequeued cell therefore never meets a
later write to that cell.

Queues, per port. 16 x NUM_VC virtual output queues in flops (head, tail,
head descriptor, frames queued, frames not started). A grant dequeues the
head cell of queue (gnt_out, gnt_vc). With ``gnt_discard`` the cell is freed
and not sent (``xo_cell`` words invalid). When the last cell of a frame
leaves the buffer, its ``rx_vc``'s frame count falls and an R_RDY request is
made on that VC (none during a link reset).

Egress, per port. One 128x64 two-port FIFO of 16 cells, 4 of 32 words for
each VC (VC v uses cells 4v to 4v+3). Cells are written as they arrive and
sent on cut-through, in arrival order. The egress raises ``sch_read_start``
when it reads word 0 of a cell and ``sch_cell_free`` when it has read the
cell's last valid word.

Port control, per port. PORT_CTRL, the drain, the idle condition and the
link reset are as the interface note says. The port's receive and egress
logic runs behind its own clock gate (kit ICG, test enable on test_mode),
open in reset, during a link reset and whenever the port is enabled or not
idle. Received R_RDYs are counted outside the gate, and the port's outputs are
qualified by the ungated enable.

Link reset sequence, per port: ``sch_port_rst`` rises, ``tx_valid`` falls,
receive finishes its frame, pending R_RDY requests are cleared and new ones
suppressed. Once
``sch_port_idle`` is high and no cell for the port is in the egress
pipeline, the port clears its queues, frame counts and egress FIFO and
rebuilds its free list (256 cycles), and then lowers ``sch_port_rst``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - per slice
     - total
     - wrapper
   * - fakeram_256x128
     - cell buffer banks
     - 16
     - 64
     - ``xbar_sram_256x128``
   * - fakeram7_256x32
     - link memory (one per port), route table (one)
     - 5
     - 20
     - ``xbar_sram_256x32``
   * - fakeregfile_128x64
     - egress FIFO (two-port)
     - 4
     - 16
     - ``xbar_sram_128x64_2p``

The macros' Liberty is typical-only, so every timing and power figure that
rests on it is an estimate and carries the 10% derate. The kit's fakeram
model ORs a write into the old word, and the regfile's model has the wrong
ports, so the project has its own models in ``rtl/models``. Every wrapper
holds its memory's enables off while ``test_mode`` is high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - clk_core
     - 934.5 ps (900.9 ps after ECO)
     - everything but the register port's side of the bridge
   * - clk_reg
     - 4.0 ns, asynchronous to clk_core
     - register port and its half of the bridge (top only)

rst_core_n and rst_reg_n are each synchronized in their own domain at the
top. The clk_core reset then passes a registered tree, so each partition
sees a synchronous ``rst_n``, released in the same cycle everywhere. The
design uses synchronous resets everywhere else, because ASAP7 has no scan
flop with an asynchronous reset. Each reset is also synchronized into the
other domain, as a listed reset crossing, so that each half of the register
bridge learns of the other's reset without being reset by it. A register
reset makes the core half drop its link to the register side, finish a unit
access in progress and discard the answer. A core reset makes the register
half end an access in progress with reg_error once the core half is idle.
The core half answers no new access while the core is in reset or
initializing.

Resets
------

Both resets are asynchronous at the pins and asserted low. Each is
synchronized in its own domain by a reset synchronizer (asynchronous assert,
release on the second edge). The clk_core reset then passes a tree of three
register levels, whose eight leaves (four slices, the scheduler, two
crossbar halves and the top's own logic) release in the same cycle. The
bridge's leaf is synchronized into clk_reg by a two-flop synchronizer, and
the clk_reg synchronized reset into clk_core the same way. These two are the
listed reset crossings.

Minimum lengths, with both clocks running:

* rst_core_n. The clk_reg side must see the bridge's leaf low, and the leaf
  stays low for the pulse width plus one clk_core cycle of the tree. A
  two-flop synchronizer on clk_reg needs the level for a whole clk_reg period
  plus setup and hold, so the pulse must be longer than 4.0 ns less one
  clk_core cycle plus margin. We take three clk_reg periods plus the tree's
  depth and two synchronizer cycles (five clk_core cycles): 17 ns.
* rst_reg_n. The clk_core side sees any pulse, because its synchronizer
  asserts asynchronously, but the core half must hold the abandoned access
  until the register half has dropped its request. That needs about 1.5
  clk_reg periods. We use the same 17 ns for both resets.

The ports are low from the second clk_core edge after rst_core_n falls
(synchronizer) plus three cycles (tree), one (the partition's entry
register) and one (the port's output register), so up to 7 cycles of
clk_core after the pin falls. A testbench
must not expect ``rx_ready``, ``tx_valid``, ``rdy_out_valid`` or
``rdy_in_ready`` low before then. After the tree releases ``rst_n`` the slices
initialize for 256 cycles, and the core half of the bridge starts no access
until then.


Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - clk_core 934.5 ps, clk_reg 4.0 ns
     - scan_en = 0, test_mode = 0
   * - shift
     - both at 10 ns
     - scan_en = 1, test_mode = 1

Credit loop budget
------------------

The loop runs from a grant through the slice's bank read, the crossbar and
the egress FIFO, back to the scheduler's cell credit. Four cells of one VC
must keep an output busy, so the credit of a cell must be back before the
grant of the fourth cell after it, 32 cycles later. The table of section
Slot and pipeline gives 22 cycles to the counter update and 24 to the next
capture, which leaves 10 cycles to spare with ``tx_ready`` high.

After a transmit stall the credits come back out of step with the slot.
Cell credit is checked at grant issue, and an egress read that has started
already counts at capture, so the capture that follows a credit can form the
match and the issue 8 cycles later can use it. Word 7 of the cell that was
waiting leaves 7 cycles after ``tx_ready`` rises, its credit is in the
counter 3 cycles later, and in the worst phase the credit check follows 7
cycles after that. The fifth cell then reaches the egress within 30 cycles
of ``tx_ready`` rising, in every phase, so its word 0 leaves 32 cycles after
it. The
testbench measures the loop at the ports and prints
``FIGURE credit_loop_cycles``.

Buffer sizing. A port's buffer holds 256 cells. The largest frame takes 34
cells, so 7 credited frames of that size (238 cells) fit with 18 cells left
for the frame being received beyond its credit check and for cells still on
their way to the free list. This is why the sum of the receive credits over
the VCs is at most 7.

Link memory. At one word a cycle the worst frame for the receive side is
the 9-word frame, two cells in 9 cycles or 1.78 cell starts a slot, and the
smallest (5 words) gives 1.6. Each cell start needs one entry write and one
free pop, and a dropped frame one chain return. With the dequeue read and
the free push in fixed cycles, six cycles a slot are left for at most 1.78
writes, 1.78 pops and one return.

Throughput. Every output moves one cell every 8 cycles, 68.5 Gb/s. The
largest frame (2112 bytes of payload in 34 cells) gives 66.5 Gb/s of payload
at the crossbar, against 51.2 Gb/s required and 56 Gb/s offered by a 64GFC
link. The workload run measures the lowest output's payload rate with
every input offered the 64GFC line rate, four frames in five of the
largest size and the fifth of any size, sent to the other fifteen ports
in turn so that every output is offered the same load. Frames
that fill their last cell badly run below the line rate at the output. The
worst is the 9-word (68-byte) frame, two cells for 8.5 words, which a 64GFC
link sends every 14.4 ns against 15.0 ns for two slots, so such an output
runs at 96% of the line rate and the link partner is held back by its
buffer-to-buffer credit. Receive never throttles, because it stores up to
1.78 cells a slot.

Floorplan
---------

The die is a rectangle of about 1.5:1, 600.264 x 401.49 um (1.495:1). The
four slices sit in the quadrants, each with its MAC edge on the die edge
(ports 0 to 7 south, 8 to 15 north) and its crossbar edge facing a column in
the middle of the die:

.. list-table::
   :header-rows: 1

   * - instance
     - quadrant
     - orientation
   * - ``u_slice0``
     - south-west
     - R0
   * - ``u_slice1``
     - south-east
     - MY
   * - ``u_slice2``
     - north-west
     - MX
   * - ``u_slice3``
     - north-east
     - R180

The slices keep their 62% starting utilization (218.538 x 185.76 um) and the
scheduler its 60% (55.08 x 94.77 um). The height is set by two slices' bank
stacks and three 9.99 um channels, 401.49 um. A 1.5:1 die would then be
602.2 um wide. The width is taken as a whole number of sites that is also
0.024 um past a multiple of the 48 nm M5 pitch, so that the MAC pins of the
mirrored slices land on the top's tracks. These widths step by 0.432 um, and
600.264 um is the nearest below 602.2 um. Less the 10.8 um west channel and
two slices, this leaves a column of 152.388 um.

The column runs the die's full height. It holds the scheduler at the die
centre, the south crossbar half below it, the north half above it, the
register bridge and the reset synchronizers. The slices' crossbar, scheduler
and register pins are on their inner edges, level with the crossbar half that
they meet. Beside the scheduler lie 48.9 um (west) and 48.4 um (east) of
column in the scheduler's row.

The 1,152 trunks between the crossbar halves, 576 on each side, cross the
scheduler's row over placed column logic, on M5 and the free M7 tracks. M3 is
left to the cells placed there. After the top's straps a side has about 950
M5 and 465 M7 tracks, so the trunks use about 41%, and the track plan fails
above 60%. No band is kept free of cells and the rows run on to the slices.
M7 over the scheduler carries no trunks and is kept for its supply landings.
The track plan assigns each trunk a track by the left-edge method
("Left-edge algorithm", Hashimoto and Stevens). Since every trunk of a side
crosses the row's middle, no two share a track, and trunk *t* of *n* takes
the free track *t N / n* of the side's *N*, spread evenly across the side.
Each trunk's two end registers are placed right under its track in the
scheduler's row, the south ends in the row's south half and the north ends
in its north half, dealt in track order to rows spread evenly over the half.
Every part of a side's width thus carries registers, and no cell-free strip
runs between the scheduler and a slice. The column's other logic is spread
by a low placement density (0.10, against about 8% of the column filled),
so that it does not gather along the slices' edges. The ends of the column
beyond the crossbar halves, between the scheduler and the south and north
edges, hold no logic and stay open.

The widening adds 52.9 um to every path that crosses the column, up to
about 100 um more wire on a crossbar path from a slice 1 pin to a west end
register. These paths keep 60% of the period outside the slices (560.7 ps at
934.5 ps), and their slack is measured at placement and after routing.

Plain channels are at most 12 um wide: one between the south and north
slices (clk_core, the register port and scan from the west edge to the
column, 9.99 um), one along the west edge for the register port, clock,
reset and scan pins (10.8 um), and one along the south and north edges for
the MAC port buffers (9.99 um). The floorplan check measures every gap
between blocks, and every channel between a block and the die edge, at the
top, and fails on a cell-free strip across it wider than 12 um. It also holds the
outline to 1.45 to 1.55.
Inside a slice each port has a column from the MAC edge inward, with its
four banks as two stacks of two facing a logic channel (pins toward the
logic) and its link memory and egress FIFO in that channel. The route table,
the register interface and the crossbar and scheduler interface registers
sit in a strip along the slice's inner edge.

Layers. The partitions route on M1 to M6. The top routes up to M7 but never
on every third M7 track, which the chip owns over the whole die. The top
floorplan blocks those tracks. M8 and M9 carry power only.

Power. Each partition has M1/M2 rails and M5/M6 straps, and its M6 straps
are its supply pins. The top has an M8/M9 mesh, with M8 straps above the
partitions' M6 pins and M8-to-M6 via stacks whose M7 landings stay off the
chip's tracks. Feed points sit on the M9 straps at the chip's supply pitch,
50 um for each rail, which gives 96 bumps a rail on the 600.264 um die. The
2% static IR drop per rail is shared out as 1.2% at
the top and 0.8% inside each partition, because the drops add.

Clock tree. clk_core enters on the west edge, runs in the middle channel to
the column and fans out from there to the scheduler, the column's registers
and the four slices, whose clock pins sit at their inner corners nearest the
centre. The die centre lies inside the scheduler and the top has no
horizontal layer over a partition, so the east slices are reached around
the scheduler, about 470 um of wire from the pin against about 234 um for
the west slices. Each partition's own tree is built in its flow, and the
top balances against the insertion delay of the partitions' timing views.
The tree builder balances a block by the latest register in its view (for
the slice 460 ps at SS), while the block's port budgets count from the mean
arrival of its registers (353 ps at SS, 216 ps at FF). After the tree is
built, buffers are put ahead of each block's clock pin until, at SS, the
block's registers meet the top's own at their mean arrival, within half a
buffer. The mean comes with each block's views. The top's registers scale
by 1.73 from FF to SS, the top's path to a slice's clock pin by 1.59 and
the slice's own tree by 1.69 (flat timing of the third pass, run flat-5),
so slices that stand 3 to 16 ps before the top's mean at SS sit 7 to
20 ps after it at FF, slice 3 latest. The SS corner is chosen because setup on the
stream inputs into the slices binds. Sign-off times a slice input from the
top's reference register at its early arrival to the slice's clock pin at
its late arrival, so 10% of the 188 ps to the pin at FF counts against
hold there as well, and slice 3's fabric handshakes, which come from the
die edge through a port buffer alone, are left with no hold margin at FF
(runs, Hold at the fast corner).

Scan
----

Full scan, with the reset and crossing synchronizer stages left off the
chains. Chains never mix clocks and hold at most 2,000 flops. The scheduler
has about 6,000 flops at NUM_VC = 4 (3,072 request capture registers alone),
so it has four chains, and the core has 49 in all.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan_in bits at the top
   * - slice (each)
     - 10 on clk_core
     - 10k to 10k+9
   * - scheduler
     - 4 on clk_core
     - 40 to 43
   * - top
     - 4 on clk_core (crossbar), 1 on clk_reg
     - 44 to 47, 48

Scan ports are declared in every level's RTL with their outputs tied low,
and the flow stitches the chains after the first global placement.

RTL freeze
----------

The RTL is frozen at commit 243e434, the last change to ``rtl/``. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and names it in its commit message. Four such changes have
been made since:

1. Idle disable. A port that was enabled with no traffic and then disabled
   kept ``rx_ready`` high, because its clock gates closed in the cycle the
   enable fell, before the gated input register could clear ``rx_ready``
   (reason: the testbench run ``disable_idle`` failed). The port control now
   holds its gates open for one cycle after the enable and the link reset
   have fallen. ``disable_idle`` passes and is a sign-off testbench run.
2. Egress index widths. The egress indexed its eight-entry cell arrays with
   a VC number two bits wide at NUM_VC = 2, so that from start states that
   no reset reaches a VC of 2 or 3 wrote past the arrays' end (reason:
   sign-off's RTL check found 244 registers and 16 memory address inputs
   different from the RTL there). The per-VC arrays are now indexed at the
   width that NUM_VC needs and sized to a power of two; the memory's unused
   address bit is tied low.
3. Request bits in reset. The scheduler's captured request bits had no
   reset, so the slot after a reset iterated on what they held: unknown
   contents after power-on, or the requests from before a core reset,
   which became grants that found no cell (reason: the four-state reset
   check, run on a gate netlist, kept the scheduler's match state and the
   ports' control outputs unknown after reset, and on the RTL read
   EMPTY_GRANTS 1 after a core reset in traffic). The scheduler's reset now
   clears them. The slice and the top's own logic are unchanged.
4. Idle in link reset. A link reset written to an idle input just as the
   scheduler captured the request of a frame newly queued there let the
   scheduler match the input in the slot that iterated on that capture,
   after the slice's drain had already cleared the input's queues: the grant
   found no cell, EMPTY_GRANTS read 1 after the link reset, and an R_RDY
   that the output's partner did not owe could be taken as credit (reason:
   the testbench's ``link_reset_idle`` sweep failed at 4 of its 24 offsets).
   The scheduler now captures no request bit of an input in link reset and
   reports such a port idle only once every grant from earlier captures has
   issued (Scheduler rules). The slice and the top are unchanged.

The misses left open at the top are in the clock balance across the levels,
the partitions' constraints and the top's supply grid, and none of them
needs the RTL to change.
