Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation (O), limits, errors and mode changes (L) and budgets (B). A second
round of cases (R) was worked from the plan and the requirements later, and
the changed plan was then reviewed again by a reviewer who had only the
requirements and the changed plan (C). Every finding was checked against the
plan, and the plan was changed where it held.

The last column names the testbench run (``+test=NAME`` of ``xbar_top_tb``)
or the flow run that covers the case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A one-cell frame's grant leaves in the capture cycle of the next slot,
       so the match is held a slot too long and one-cell frames run at one
       cell per 16 cycles.
     - serious
     - The slice sends "head frame is one cell" per queue, a match formed on
       it is not held, and link entries carry the next cell's descriptor.
     - frames
   * - O2
     - Request bits a slot stale grant a queue that the previous grant
       emptied, and the frame and cell credits of that grant never return.
     - serious
     - The request bit means a frame not yet started, the slice also sends
       "two or more waiting", and a grant that finds no cell returns both
       credits and is counted.
     - frames
   * - O3
     - After a transmit stall a new frame waits for the next capture and its
       word 0 leaves 30 to 37 cycles after ``tx_ready`` rises.
     - serious
     - Cell credit is checked at grant issue, an egress read that has
       started counts at capture, and a grant still without credit is
       withheld with the match kept. Worst case 29 cycles.
     - credit_loop
   * - O4
     - An L-cell frame needs L+1 link-memory writes, 1.4 writes a slot
       against one write cycle at the smallest frames.
     - serious
     - An entry holds the next pointer and the descriptor of the cell it
       points to, queues keep the head descriptor in flops, and one
       pending-write register with a bypass takes the frame's end.
     - frames
   * - L1
     - Disabling a port by its clock gate freezes it mid-frame with
       ``rx_ready`` and ``tx_valid`` high, and its credits never return.
     - serious
     - Disable is a drain, the gate closes only when the port is idle,
       outputs are qualified by the ungated enable, R_RDYs are counted
       outside the gate and the gate is open in reset.
     - ports
   * - L2
     - The route table is unknown when receive opens, so a random entry
       routes the first frame, and four-state simulation spreads X.
     - serious
     - The table is cleared during the 256-cycle free-list build, and frames
       ahead of their route are counted invalid-route drops.
     - reset_core, four-state simulation
   * - L3
     - A frame credit kept as a count that software loads overruns the
       partner when old R_RDYs return, and a write in the cycle of an R_RDY
       loses an update.
     - serious
     - The register is a limit, the scheduler counts frames outstanding, a
       surplus R_RDY is dropped and counted, and the same-cycle order is
       specified.
     - credits
   * - L4
     - A core reset alone leaves the link partner out of step (lost R_RDYs,
       stale R_RDYs after the new limits, ``rdy_in`` taken in reset, a cut
       frame spliced to the next).
     - serious
     - A core reset is a link reset of every port, ports come up disabled,
       ``rdy_in_ready`` was added, and the MACs must see the core reset.
     - reset_core
   * - L6
     - A core reset can cut the bridge's ``reg_ack`` to a pulse that clk_reg
       samples a quarter of the time.
     - minor
     - Each reset is also synchronized into the other domain, an access
       caught by a core reset ends with ``reg_error``, and rst_core_n has a
       minimum length.
     - reset_reg, reset_bridge
   * - L7
     - A VC at or above ``NUM_VC`` indexes a queue or a counter that does
       not exist.
     - minor
     - Such a route is invalid and such an R_RDY is a counted credit
       violation.
     - errors (reachable only with NUM_VC below 4)
   * - L8
     - Receive credits not enforced per VC let one VC fill the buffer, and a
       legal frame of another VC is dropped for no buffer.
     - minor
     - Frames in the buffer are counted per VC, and a frame over its VC's
       credit is dropped at word 0.
     - errors
   * - B1
     - The 1,152 trunks do not fit on the free M7 tracks of an 80 um column
       (833 tracks).
     - serious
     - A 100 um column, the scheduler at most 55 um wide, and the trunks in
       two cell-free bands beside it on M3, M5 and M7 under a track plan
       that fails above a set use.
     - track plan run, top global route
   * - B2
     - With trunks on every free M7 track over the scheduler its M6 straps
       are fed only at their ends, about 12 mV against 5 mV allowed.
     - serious
     - M7 over the scheduler is kept for its supply landings.
     - IR drop of the scheduler and the top
   * - B3
     - The top's 4,608 crossbar flops exceed two chains of 2,000 (also found
       as L5).
     - minor
     - 4 clk_core chains and 1 clk_reg chain at the top, 47 in all.
     - CI scan check, scan flush simulation

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The streams carried no VC, so the R_RDY of a frame dropped for an
       invalid route or a bad CRC, or of a frame whose sender's table gives
       another VC, returned on the wrong VC and stopped that VC for good.
     - serious
     - ``rx_vc`` and ``tx_vc`` on the streams. ``rx_vc`` is stored with the
       frame for receive credit and the R_RDY, and the route entry's VC only
       selects the queue and ``tx_vc``.
     - errors
   * - R2
     - Frames queued for a disabled output were never granted, so their
       cells and R_RDYs were held and their input's partner ran out of
       credit on every output.
     - serious
     - Frames arriving for a disabled output are dropped with their R_RDY,
       and frames already queued for it are discarded by discard grants.
     - ports
   * - R3
     - One link could not be reinitialized without a core reset, because
       frames outstanding kept their old count and the buffered frames still
       held receive credit of the old login.
     - serious
     - A link reset per port discards the buffered frames, clears pending
       R_RDYs, empties the egress and restarts frames outstanding at zero.
       The idle condition includes an empty buffer.
     - ports
   * - R4
     - SOF and EOF types were lost between receive and transmit, so frames
       left with the wrong class or sequence delimiters.
     - serious
     - The SOF and EOF words travel in both streams and in the buffer,
       outside the CRC. The largest frame is 2148 bytes, 269 words, 34 cells.
     - errors
   * - R5
     - The one-cell bit read at the capture that formed a match could
       describe the previous frame of the queue, so a two-cell frame was
       taken for one cell, not held, and its second cell was stranded.
     - serious
     - Whether a match is held is read at the capture at which its cell
       issues, when the slice has updated the bit for the new head frame.
     - frames
   * - R6
     - Two one-cell frames for one output and VC with a frame limit of 1
       could both start, because the first grant's rise of the outstanding
       count was not seen by the capture in its own cycle.
     - serious
     - At capture, a new-frame grant issuing in the same cycle counts in the
       frames outstanding.
     - credits

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Seven 9-word frames back to back at one word a cycle start 14 cells in
       63 cycles, but each bank had one write cycle a slot and the link
       memory one receive write and one pop, so words were lost with
       ``rx_ready`` held high.
     - serious
     - A bank is written in any cycle but its read cycle from one staged
       half-line, and the link memory serves receive writes, pops and chain
       returns on demand in the six cycles that the dequeue read and the
       free push leave. Receive stores up to 1.78 cells a slot.
     - frames
   * - C2
     - A frame appended to a queue whose one-cell tail is dequeued in the
       same slot left a pending write to that cell after its free push, so a
       live cell joined the free list.
     - serious
     - An append to a queue whose tail is being dequeued makes the frame
       the queue's head and drops the pending write.
     - frames, errors
   * - C3
     - The scheduler holds about 6,000 flops at NUM_VC = 4, more than two
       chains of 2,000.
     - serious
     - Four scheduler chains, 49 in the core.
     - CI scan check
   * - C4
     - A core reset alone also reset the register half through its
       cross-synchronized copy, so a held ``reg_req`` either ran the access
       again without error or hung.
     - serious
     - A cross-synchronized reset never resets the other half. The register
       half ends the access with ``reg_error`` once the core half is idle.
     - reset_core, reset_bridge
   * - C5
     - A register reset alone idled the core half while a slice still owed
       an answer, which later completed another access.
     - serious
     - The core half finishes the unit access in progress and discards its
       answer before it takes a new one.
     - reset_reg, reset_bridge
   * - C6
     - A port enabled again during the discard of a frame for it sent the
       frame's last cells as a fragment.
     - serious
     - Discard is a property of a match, kept to the frame's last cell.
     - ports
   * - C7
     - A link reset cut a frame on ``tx`` with no last word and no rule for
       the MAC.
     - minor
     - ``tx_valid`` falls at the start of a link reset and the MAC must abort
       the frame, as for a core reset.
     - ports
   * - C8
     - The 68.5 Gb/s budget holds only for full cells. 9-word frames run an
       output at 96% of the 64GFC line rate.
     - minor
     - None in the design. The specification states the loss and its case,
       the payload goal is for the largest frames, and the link partner is
       held back by its buffer-to-buffer credit.
     - workload
   * - C9
     - Frames for a disabled output with a frame limit of zero never
       requested, so they were never discarded. A receive credit lowered
       below the frames held let the next frame in.
     - minor
     - An output that is disabled or in link reset takes frames as discards
       whatever its credits. The credit check is "at or above".
     - ports, errors
   * - C10
     - The minimum reset lengths and the delay to the ports going low were
       not given.
     - minor
     - Section Resets of the specification derives them.
     - reset_core, reset_reg, reset_bridge
   * - C11
     - A write of enable during a link reset could open receive on a half-built
       free list, and the limits' fate at a link reset was not stated.
     - minor
     - Writes to PORT_CTRL during a link reset are refused with
       ``reg_error``, and a link reset leaves the limits as they are.
     - ports
   * - C12
     - A disabled input that held frames for busy outputs could never go
       idle, and ``rdy_in_ready`` falling at idle refused R_RDYs that the
       partner still owed.
     - minor
     - A disabled input keeps taking part in matches until its buffer is
       empty, and ``rdy_in_ready`` is high whenever the port is out of reset
       and link reset.
     - ports

Second review of the changed plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A 9-word frame ends on word 0 of a cell, its bank 0 write is deferred
       by the read cycle, and the next frame's word 0 lands in the same
       staged half-line in the next cycle.
     - serious
     - Bank 0 holds a second staged word for that case. Frames of 9, 10, 17
       and 18 words back to back are tested at every slot phase.
     - frames
   * - D2
     - A free push or chain return in the cycle of an in-flight pop links to
       a free head that the pop has already taken, and cells leak.
     - serious
     - No pop is in flight in the cycle of a free push or a chain return.
     - frames, workload
   * - D3
     - Without minimum reset lengths a 3 ns core reset is missed by the
       clk_reg side, and a held write is carried out with no error.
     - serious
     - Section Resets derives each minimum length and states which
       crossings assert asynchronously.
     - reset_bridge
   * - D4
     - A link reset during a long frame on receive rebuilt the free list
       while receive still held popped cells.
     - serious
     - The clear waits for receive idle, and the 300-cycle bound counts from
       the later of that and the held frames.
     - ports
   * - D5
     - A frame appended in the cycle of a grant to its queue's one-cell tail
       left the old-tail link queued while the dequeue read the stale entry.
     - serious
     - A dequeue read of a cell whose entry write is still waiting takes the
       waiting entry and drops the write.
     - frames
   * - D6
     - A match withheld before its first cell and then sent after its output
       was disabled transmitted a frame that the drain should discard.
     - minor
     - Discard is decided when the first cell issues.
     - ports
   * - D7
     - An R_RDY held by the MAC across a link reset had no defined count.
     - minor
     - ``rdy_in_ready`` stays high in a link reset, and R_RDYs taken then
       are ignored.
     - ports
   * - D8
     - Same-cycle meetings of RX_CREDIT writes, enable changes and the end of
       a link reset with traffic had no stated outcome.
     - minor
     - The interface note gives the outcomes and the 8-cycle window.
     - errors, ports
   * - D9
     - The stall case of the credit loop is 30 cycles by the table, not 29.
     - minor
     - The specification states 30 and derives it.
     - credit_loop

Findings during verification
----------------------------

These came from the testbench runs and from reworking the scheduler, not
from a review round.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A match formed while its output was disabled skips the frame-credit
       check. If the output is enabled again before the first cell issues,
       the frame is sent and frames outstanding can pass TX_CREDIT.
     - major
     - Such a match is a discard from the start (specification, Scheduler),
       and the rule now names the capture that formed the match, whatever
       the enable does before the accept.
     - scheduler unit bench, case F1 (81 cases, every slot phase; the
       scheduler's RTL holds, and a copy that reads the enable at the
       accept fails it)
   * - V2
     - The link-reset bound counted from "the end of the port's held frames",
       which no port shows, so a frame sent on by cut-through to another
       output could end after the bound started.
     - minor
     - The bound counts from the latest of the last word received, the
       last word on its output of each held frame, and the R_RDY request
       of each frame that another input was sending to the port, which
       that input discards at one cell per slot.
     - ports
   * - V3
     - The credit-loop derivation gave word 0 of the fifth cell at 30 cycles
       after ``tx_ready`` rises, while the fifth cell reaches the egress at
       30 and its word 0 leaves at 32.
     - minor
     - The specification states 32, the goal.
     - credit_loop
   * - V4
     - A port enabled with no traffic and then disabled keeps ``rx_ready``
       high, because the receive clock gate closes in the cycle the enable
       falls, before ``rx_ready`` is cleared. A MAC could then hand words to
       a port whose logic is not clocked.
     - major
     - The port control holds its clock gates open for one cycle after the
       enable and the link reset fall (first RTL change after the freeze).
     - disable_idle (passes since the change)

Review of the clock balance
---------------------------

The top's clock balance across the levels and a hold padding of the
slice's stream inputs were reviewed by a reviewer who had only the
requirements and the text of the change. The padding was withdrawn before
the review ended, because the slice no longer routed with it (runs, Clock
balance across the levels). Figures come from run route-top-4, timed by the
level that each path starts and ends in (``scripts/boundary_report.tcl``)
on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - With the latest slice 31 ps after the top's mean at FF, a stream
       input needs 31 to 40 ps of hold padding in the slice, more than the
       25 ps proposed.
     - serious
     - None in this pass. The padding broke the slice's routing and was
       withdrawn, and the 11 fabric inputs that miss hold at FF are listed.
     - top sign-off slack (listed miss)
   * - K2
     - The setup gain quoted at the tree stage (+8 ps) does not follow from
       a capture clock that gets only 0.95 of the added delay.
     - minor
     - Figures are quoted from the routed run. The ECO leaves +0.9 ps at SS
       in the flow's report, and sign-off setup is met in every mode.
     - route-top-4
   * - K3
     - Alignment within half a buffer lets a slice stand up to 18 ps before
       the top's mean, where the stream inputs' setup would fail.
     - minor
     - None. The hook prints each block's offset at both corners, and the
       slices stand 2.7 to 7.1 ps after the mean at SS.
     - top tree stage log
   * - K4
     - A new slice view whose latest register moves would leave the buffer
       chain stale.
     - none
     - No change. The chain is counted in the flow from the block's pin
       arrival after the tree and the mean written with its views, so it
       follows a new view.
     - top tree stage log
   * - K5
     - Slice outputs to the top's output ports lose the early launch that
       hid their budget before, and may miss setup at SS.
     - minor
     - None needed. They keep +23.6 ps at SS.
     - route-top-4
   * - K6
     - Slice to scheduler setup at SS swings by about 110 ps.
     - minor
     - None needed. Slice to scheduler keeps +324.0 ps and scheduler to
       slice +107.8 ps at SS.
     - route-top-4
   * - K7
     - Slice inputs other than the streams keep ``-min 0`` while the slices
       now capture 22 to 31 ps after the top at FF, so short crossbar or
       grant wires may miss hold.
     - minor
     - None needed. Top registers to slices keep +49.7 ps of hold at FF and
       the scheduler to the slices +60.1 ps.
     - route-top-4

Review of the wider column
--------------------------

The top's outline was brought back to about 1.5:1 by widening the column,
and the trunk bands beside the scheduler gave way to trunks over placed
logic (specification, Floorplan). The changed plan was reviewed by a
reviewer who had only the requirements and the changed plan, before the
layout work. The plan's figures for the die, the column, the tracks per
side, the rows for the end registers and the port budgets were recomputed
and agreed. The width then moved from 600.024 um to 600.264 um, because the
core must be a whole number of sites.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Every trunk of a side crosses the row's middle, so the left-edge
       method gives each its own track. Taken in order, 576 tracks fill
       only 19.9 um of the 48.4 um side, and the registers under them leave
       28.6 um free of cells.
     - serious
     - The plan now states that trunk *t* of *n* takes free track *t N / n*
       of the side's *N*, spread over the whole side. The track plan did so
       already. The registers are dealt in track order to rows over each
       half.
     - place-top-7 (widest cell-free strip 1.08 um beside the scheduler)
   * - W2
     - A crossbar path from a slice 1 pin to a west end register gets up to
       100 um more wire, which the 1.11 GHz revision's smaller share may not
       carry.
     - minor
     - None in the plan. The slack of these paths is measured after
       placement and routing, and in the 1.11 GHz revision.
     - place-top-7, route-top-7
   * - W3
     - The die centre lies inside the scheduler, and the top has no
       horizontal layer over a partition, so clk_core reaches slices 1 and 3
       around the scheduler, about 470 um from the west pin, against 234 um
       for slices 0 and 2. The balance then rests on more delay ahead of
       the west slices, which drifts between corners.
     - minor
     - The plan's clock distances are corrected. The tree builder takes the
       route around the scheduler, and the block clock delays balance the
       slices at SS. Insertion delay, skew and hold at FF are measured by
       the clock report and by sign-off.
     - route-top-7, flat timing
   * - W4
     - The column logic fills about 7% of the column. At a placement
       density of 0.6 it would gather along the slices' edges and leave
       cell-free strips far over 12 um under and over the scheduler.
     - serious
     - The top's placement density is set to 0.10, near the column's fill,
       and the floorplan check measures every gap on the placed and routed
       top. The column's ends beyond the crossbar halves stay open (about
       60 um between the scheduler and each die edge), as no logic belongs
       there; 0.075 narrowed them to 22 and 32 um at a cost of 66 ps of
       placed setup.
     - place-top-7 (widest cell-free strip between blocks 1.19 um)
   * - W5
     - The die width is not a whole number of the chip's M7 period
       (0.192 um), so cores abutted at the die's width would put the
       chip's tracks off the blocked ones.
     - minor
     - None in the block. The integration notes give the origin rule for
       each orientation.
     - integration notes

Review of the link-reset bound
------------------------------

The testbench run ``link_reset`` showed that a link reset waits for the
discards of frames that other inputs had queued for the port, which the
interface's bound did not count. The RTL stays as it is, and the interface
note states the behaviour instead. The changed section was given, with the
requirements alone, to a reviewer who worked concrete cases against it,
and its findings changed the text as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The draft said that a link reset with N cells queued for the port
       lasts at least 8N cycles. An input that holds frames for the port
       and for another output can accept the other output for a whole
       frame, the port's idle then rises after 24 cycles, and the link
       reset ends with cells for the port still queued. If the port is
       enabled again before their first cell issues, they are sent on the
       new link.
     - major
     - The 8N sentence is removed. The bound counts only the R_RDY requests
       of frames discarded while the link reset is in progress, and the note
       says that frames still queued when it ends follow the discard rule
       and are sent once the port is enabled again. Software that must not
       send them keeps the port disabled, and no status tells it when no
       frame for the port is left queued (left open, below).
     - link_reset
   * - L2
     - "N is fixed when the link reset begins" is wrong for a frame still
       being received at another input, whose cells are queued as they
       arrive.
     - major
     - The sentence is removed. Such a frame is discarded with its R_RDY
       like any other queued frame, and its R_RDY request is one of the
       bound's events when it comes during the link reset.
     - link_reset
   * - L3
     - With two ports in link reset together, frames that one holds for the
       other are cleared with its own buffer, without R_RDY, and never pass
       through the other's output.
     - major
     - The note says so. A frame that the input was already sending to the
       other port ends as a discard with no R_RDY request, and the bound
       does not cover that case. It is left open.
     - not run (no testbench case resets two such ports together)
   * - L4
     - The start of a link reset is not defined at the ports, so a frame
       routed to the port in the cycles of the write may be dropped or
       queued.
     - minor
     - Either is allowed. The note says that a frame whose route answer
       comes in the write's first cycles may be dropped or queued.
     - not run
   * - L5
     - Software cannot see N or the other inputs' R_RDYs and needs a poll
       time-out.
     - minor
     - The note gives the worst case as a time-out: every input's buffer
       (256 cells) queued for the port, 15 x 256 x 8 + 300 = 31,020 cycles,
       about 29 us at 934.5 ps. An output that holds an input ends that
       input's discards early, so it shortens the link reset.
     - reasoning, not run
   * - L6
     - The run's event times were not given, so the 582 cycles could not be
       checked against the new text.
     - minor
     - The bench now takes the R_RDY request of every frame discarded for
       the port during the link reset as an event and prints the latest.
     - link_reset
   * - L7
     - "One cell per slot in all" was stated without support in the
       scheduler's rules.
     - minor
     - A discard is a property of a match, and an output has at most one
       match a slot (specification, Scheduler rules). The draft's sentence
       is removed with the 8N claim.
     - reasoning
   * - L8
     - The drop rule for frames arriving for a disabled output was repeated.
     - minor
     - The repeat is removed, and the events are given as a list.
     - none needed

Left open. No register tells software that no other input holds a frame
for a port, so software that must not send old frames on a new login can
only keep the port disabled and wait. An input that another output holds
keeps its frames for the port until that output drains, so no wait is
sure. A status bit would need a change to the RTL and is not made.

Review of the idle report in link reset
---------------------------------------

The testbench's ``link_reset_idle`` sweep showed a grant that found no cell
after the link reset of an idle input (RTL freeze, change 4). The scheduler
now captures no ``wait`` or ``two`` bit of an input in link reset and holds
the port busy until the grants of earlier captures have issued. The changed
sections of the specification and the interface note were given, with the
requirements alone, to a reviewer who worked concrete cases against them.
It reported five faults and two cases it could not decide from the text. We
checked each against the RTL and the bench. None needs the RTL to change
again, and the text was made precise where the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - I1
     - The write at every phase of the slot against the first capture of
       a new one-cell frame. A write seen before the capture masks the
       frame, a later one lets it be granted at the next phase 0, and the
       24-cycle quiet count then keeps the port busy.
     - none
     - No fault. Whether the capture in the write's own cycle reads the pin
       or the register was open in the text. It reads the register, which
       is safe either way.
     - link_reset_idle (24 offsets), unit bench L1 (192 cases)
   * - I2
     - The slice could see the idle report from before the link reset
       reached the scheduler and drain early.
     - none
     - Not decidable from the text. In the RTL ``sch_port_rst`` reaches the
       scheduler in the cycle after the write with no register on the way,
       and ``crd_port_idle`` falls one cycle later, so the slice sees one
       stale cycle against the three quiet cycles its drain needs. The
       specification now says so.
     - link_reset_idle
   * - I3
     - A frame matched before the link reset reached the scheduler is sent
       whole although its first cell leaves after the write, which the
       new sentence of the interface note did not allow.
     - minor
     - Behaviour unchanged from before the fix and expected. The interface
       note now says that a frame is sent whole when the scheduler had
       matched it before the link reset reached the scheduler.
     - link_reset_idle, link_reset
   * - I4
     - The same with a frame of 34 cells. The bound's events did not name
       such a frame, so the link reset could last past 300 cycles.
     - minor
     - The bench already counts such a frame as a held frame and measures
       the bound from its last word. The interface note's list of events
       now names frames that the scheduler had matched when the link reset
       began.
     - link_reset (held frames in traffic)
   * - I5
     - A first cell withheld for credit. If the match did not count until
       its first cell, the drain could clear the queue before it issued.
     - none
     - No fault. The match counts from its accept (``held_in`` is the match
       state), so the port stays busy until the cell issues. A dead output
       keeps such an input's link reset waiting, as before the change. The
       specification now says that a match counts from its accept.
     - reasoning on the RTL, not run
   * - I6
     - Which captured bits are masked decides whether a frame in progress
       ends at its last cell.
     - none
     - Not decidable from the text. Only the queues' ``wait`` and ``two``
       bits are masked, and ``one`` and ``last`` are read as before. The
       specification now says so.
     - link_reset (frames in progress)
   * - I7
     - The port as an output during its own link reset.
     - none
     - No fault. The discards and their R_RDY requests are unchanged.
     - link_reset
   * - I8
     - Two ports in link reset. A frame captured before the second link
       reset as a discard to the first port is discarded without an R_RDY
       request, so the first port's bound has no event for it.
     - major
     - The case of the listed open item (two ports in link reset together,
       review row L3), which the change does not alter. Left open.
     - not run
   * - I9
     - A link reset that ends and a new one soon after.
     - none
     - No fault. The hold registers clear while ``crd_port_rst`` is low,
       so the hold starts again with every link reset. The specification
       now says so.
     - reasoning on the RTL, not run
   * - I10
     - A core reset during a link reset.
     - none
     - No fault. The reset clears the hold and the port control alike.
     - reasoning, not run
   * - I11
     - The bound of a link reset with nothing queued counts from the write,
       and the hold adds 9 to 16 cycles to it.
     - minor
     - Measured. In the sweep the link reset was last seen in progress at
       most 240 cycles after the write (bench run lr-idle-2), against 300.
     - link_reset_idle
   * - I12
     - Credit loop, payload rate and the timing of the new pin path.
     - none
     - The mask is one gate at the capture and the loop is unchanged. The
       bench's credit loop and payload figures and the scheduler's layout
       checks give the figures (runs, Sign-off).
     - credits, workload, layout checks
   * - I13
     - Whether the idle report can stay low for ever.
     - none
     - Only behind a dead output that holds the input's match (I5), as
       before the change. A capture comes every slot, so the hold itself
       ends within two slots.
     - reasoning
