Mutants by the top's testbench
==============================

A release counts each partition's mutants by the top's testbench with the
partition in place (``dut.u_slice0`` to ``u_slice3``, ``dut.u_sched``), so
the partitions' own benches are no longer extra benches in
``signoff/xbar_slice.toml`` and ``signoff/xbar_sched.toml``. They stay in
``tests/unit``. Each level was run with

::

    signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 2 --out DIR

once before the new tests and once after. The slice and the scheduler ran
side by side, two cores each, on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - over all modules
     - control logic
     - wall time
   * - mut-slice-5
     - slice
     - 92cc33e with the extra benches removed
     - 24 of 30 (80%)
     - 16 of 20 (80%)
     - 1 h 11 min
   * - mut-sched-4
     - scheduler
     - 92cc33e with the extra benches removed
     - 25 of 30 (83.3%)
     - 15 of 20 (75%)
     - 1 h 16 min
   * - mut-slice-6
     - slice
     - 3fdec68
     - 24 of 30 (80%)
     - 18 of 20 (90%)
     - 1 h 34 min
   * - mut-sched-5
     - scheduler
     - 3fdec68
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 1 h 33 min
   * - mut-slice-7
     - slice
     - d2ddf81
     - 24 of 30 (80%)
     - 18 of 20 (90%)
     - 1 h 32 min

Design, bench and coverage passed in all four runs, and lock in the last
two. The first two ran on limits files that lacked the die-area goals of
the locked copies, which commit 4d8fa9f restores. Coverage by the top's bench
alone is 99.6% of lines and 99.2% of branches in the slice and 100% of both
in the scheduler. The scheduler now passes both bars. The slice stays at
24 of 30:

::

    OPEN  mutants      1 of 2 items passed, 5649 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The ten runs of the partitions' bench took 17.1 s together in mut-slice-6
(frames 4.6 s, buffer 2.3 s). The top's eleven runs, with ``disable_idle``,
pass in run top-bench-1 (``signoff run signoff/xbar_top.toml --only
lock,design,bench -j 2``, 15 of 15 bench items, 19.8 s together).

Run mut-slice-7 counts the bench of commit d2ddf81, which has the amended
link-reset bound and the egress check of ``ports`` (see below). Lock,
design, bench (13 of 13 items) and coverage pass, with 99.56% of lines and
99.16% of branches, and the count is unchanged. It ran with two cores on
a shared machine, and the ten runs took 13.6 s together.

::

    OPEN  mutants      1 of 2 items passed, 5499 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

No scheduler run was made on this bench, because a run takes as long as
the time that was left. Instead, the 43 mutants that mut-sched-5 caught were
run again in a scratch build of the bench of commit d2ddf81 with the mutated
scheduler that sign-off had written from the same RTL, and each still fails
one of the ten runs. The seven survivors of mut-sched-5 pass ``link_reset``
as well. This is no sign-off count.

New tests
---------

- ``frames`` now ends with three-cell and one-cell frames on the two VCs
  of one input to one output, arranged so that each three-cell frame starts
  with a one-cell frame at the head of the other VC's queue, and with two
  frames from every input to a single output at every shift, so that the
  one output granting an input lies below the input's accept pointer.
- ``buffer`` is a new sign-off run at every level. It makes a stored
  frame's pending link write and a bad frame's chain return wait for the
  same free cycle of the link memory, holds 140 frames in one queue and
  sends them in order, and has the receive partners refuse R_RDY requests
  for a while with several owed on each VC.
- ``link_reset`` resets port 11 and fabric port 13 in traffic against the
  interface's 300-cycle bound. It failed on the RTL and was a listed miss
  until the bound counted the discards of queued frames (see Link reset in
  traffic below).
- ``tb/gate_check.sv`` checks that no port's clock gate gives an edge while
  the port reports its gates closed. ``tools/simulation/gate_check.sh``
  runs it in ``reset_core``, ``ports`` and ``disable_idle``, and on a copy
  of the port control with its receive gate held open, which fails as it
  must; ``make signoff`` and CI run the script.

The model also stopped counting an undelivered frame as surely discarded
when it may have been dropped at its checks instead. Frames that reached
an output in the cycles after its link reset began were dropped as for a
disabled output, and the model had expected RX_DISCARDED one or two higher
on four ports.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant (mut-slice-5 / mut-sched-4 numbering)
     - before
     - after
     - caught by, or why not
   * - slice 10: receive clock gate's enable held at 1 (gen_port[1])
     - survives
     - survives in sign-off
     - the gate check, ``reset_core``; sign-off's design check refuses it
   * - slice 17: pending link write taken in a chain return's cycle (gen_port[3])
     - survives
     - survives
     - no meeting at port 3 in the 40 cycles after an initialization (bounded proof), see below
   * - slice 20: link memory write enable held outside its writes (gen_port[2])
     - survives
     - survives
     - extra writes are rewritten before they are read
   * - slice 24: route answer taken by a short frame (gen_port[1])
     - survives
     - survives
     - never reached on port 1 (unbounded proof), see below
   * - slice 3: egress empty without its order count (gen_port[2])
     - survives
     - survives
     - seen only through the filtered idle status
   * - slice 4: R_RDY VC register loaded without rdy_in_valid (gen_port[2])
     - survives
     - survives
     - read only with the pulse that loads it
   * - slice 93 (control): frames-not-started count above 128
     - survives
     - caught
     - ``buffer``, 140 frames in one queue
   * - slice 94 (control): R_RDY request replaced while on offer
     - survives
     - caught
     - ``buffer``, R_RDY requests held back
   * - slice 91 (control): PORT_CTRL write taken in any state
     - survives
     - survives
     - a write reaches the port only with link_reset 0, which is state RUN
   * - slice 101 (control): idle taken after one quiet cycle
     - survives
     - survives
     - not analysed further
   * - scheduler 8 and 19: match released after the first cell (input 6 to ports 4 and 11)
     - survive
     - caught
     - ``frames``, three-cell and one-cell frames on two VCs
   * - scheduler 18: accept arbiter of input 5 never wraps to output 7
     - survives
     - caught
     - ``frames``, two frames to one output alone
   * - scheduler 5: a grant keeps port 2 busy for up to 7 more cycles
     - survives
     - survives
     - shifts the port's idle time inside the 300-cycle bound
   * - scheduler 24: frame credit returned by an empty grant at a zero count
     - survives
     - survives
     - needs an empty grant, which traffic never causes
   * - scheduler 96, 100 and 106 (control): every cycle taken as the capture
     - survive
     - survive
     - not analysed further
   * - scheduler 98 (control): grant pointers moved in every iteration
     - survives
     - survives
     - not analysed further
   * - scheduler 109 (control): a grant keeps its ports busy 19 cycles, not 23
     - survives
     - survives
     - not analysed further

The clock gate. The interface asks that a disabled idle port's clock gates
close, and PORT_STATUS reports them closed from the port control's own
enable, ahead of the gate cell. Nothing at the core's pins changes when the
gate stays open. A first version of the check watched the gate cells from
the top's bench through a bind, and it caught the mutant, but sign-off's
design check then failed (``fail bench/inside: 1 places where the bench
reaches inside the design``). The check therefore stands outside sign-off.

The link-memory meeting. A stored frame appended to a queue that holds
frames leaves its link write pending, and the write waits for a free cycle
of the link memory, after a chain return. A pending write and a chain meet
only when the stored frame and a bad frame are resolved two cycles apart,
the first of them at slot phase 0, so that phases 2 and 3 hold the first
until the second is there. That needs route answers 8 and then 5 cycles
after word 4. A port waits longest for its own phase of the route table,
and an 8-cycle answer that ends at slot phase 0 falls on port 1 of a slice
only. ``buffer`` makes the meeting four times in every slice, on port 1. A
search with random 5-word stored and bad frames on all ports, run in a
scratch copy of the bench with a monitor on each port's link-memory signals
and not kept, found 82 meetings on port 1 of the slices among about 63,000
pending writes, and none among as many on ports 0, 2 and 3.

The short frame's route pop. The mutant takes a route answer off its queue
when a short frame is resolved, which matters only if the answer of a later
frame is already there. That frame's word 4 comes at least five cycles
after the short frame's last word, and its answer at least five after
that, so the short frame must wait eight cycles behind the frames ahead of
it. A 5-word frame ahead waits at most six for its own answer, and we found
no sequence in which stalls of the stage behind it add the other two. The
same search, with runts and 6-word frames added, never saw a short frame
resolved with an answer waiting.

The other slice survivors. The R_RDY VC register is read by the scheduler
only with the frame-free pulse that is loaded in the same cycle. The
egress's empty term counts only in the idle filter, where the scheduler's
port idle, low for 24 cycles after every grant to the port, already covers
every cell on its way through the egress. The held write enable writes 0
into the popped cell's entry and into the dequeued cell's entry, and both
entries are written again before they are next read (the cell's own link,
the free push in the next cycle). This is reasoning, not proof: sign-off
could not prove any of them equivalent at the slice's outputs.

Slice survivors at the pins
---------------------------

Every slice survivor was tried once more against the core's pins, with the
survivors built into a scratch copy of the bench (the mutated slice of a
sign-off run, selected by its number) and with monitors on the slice's
internal signals in a second scratch copy. Neither copy is kept. One check
came out of it:

- ``ports`` holds a frame of 17 words in the egress of port 2 with
  ``tx_ready`` low, and 200 cycles after the frame was sent it expects
  PORT_STATUS.idle 0, which the interface asks for while the egress is not
  empty. No run had checked it. With the frame let out first, the check
  fails as it must.

It does not catch slice 3, whose status reads 0 there too. With
``tx_ready`` low the three transmit registers stay full, and the mutant's
term still needs them empty. The term differs only while a cell is being
written into the egress or its first word fetched, and the monitor saw
the last word of a frame on tx 13 cycles after its last grant, so those
cycles fall inside the scheduler's 24 quiet cycles.

Slice 17 needs a stored frame and a bad frame resolved two cycles apart,
the first at slot phase 0. The first must wait for its route answer, and a
lookup of port 3 still open at phase 3 or 7 is served there, so a long wait
ends at a phase from which the answer cannot resolve at phase 0 (reasoning,
not proof). A scratch search made the meeting with stored and bad 5-word
pairs on one port of every slice, with the other three ports' lookups at
random offsets and gaps. Over 24 seeds of 8 rounds it met on port 1 in 14
seeds and on port 3 in none. With stored and bad frames in random order on
port 3 it never met either (20 runs).

Slice 24 needs a short frame resolved after the answer of a later frame has
arrived. In a search with 5- and 6-word stored and bad frames and runts on
port 1, the closest answer came 4 cycles after a short frame was resolved.

Slice 101 differs only where the idle conditions hold for one or two cycles
and then fail again. A monitor on port 0 of every slice saw that only at
the end of an initialization, four times a port, with every port disabled.
The mutant then reports idle a few cycles early. The interface gives no
time in which idle must follow its conditions, so no check derived from
it tells the two apart.

Slices 4, 10, 20 and 91 keep the reasons given above. Random traffic
(``link_reset`` and ``reset_core`` at seeds 1 to 8, and a random mix of
stored, bad and short frames at seeds 1 to 20) caught none of slices 3,
17, 20, 24 and 101.

Slice survivors by proof
------------------------

Slices 17 and 24 were then taken to proofs on one port of a slice, with the
slice's slot counter and route table around it. The model and its checks
are in ``tests/formal`` and run with ``tests/formal/run.sh``. The port and
the route table leave reset together, the inputs are held quiet for 300
cycles, and every check starts from the state reached then, with both
initializations done. From there the port's stream pins, the scheduler's
grants, rx_enable, the output enables, RX_CREDIT and the register bus's
route accesses are free in every cycle. The other three ports' lookups are
free as well, but at least five cycles apart, as their word 4 comes. The
CRC unit and the memories are cut, so a frame's CRC result, a route entry
and a word read from the link memory can take any value. The bounded
checks also free the queues' empty flags, the pending write's bypass
match, the free list's flag of a cell left, the receive credit room, a
chain's cell count and the long-frame check. Each cut only adds behaviour,
so a condition that no trace of the model reaches within a bound is not
reached in the slice within as many cycles of the end of an initialization
either. A link reset returns the port to the state after its
initialization, and the slot phase at which it does so does not matter,
because the inputs may stay quiet for any number of cycles. The port's clock
gate is left out, since it closes only while the port is idle.

The searches for a trace keep the queue logic whole. They hold the grants
and the register bus off and the data, credits and enables fixed instead,
as a testbench can. Step 0 is the first cycle after the quiet ones. The
conditions are the cycles in which the mutants act: slice 17 then writes
the pending link word in place of the chain return's, and slice 24 pops the
answer of a later frame. Run formal-1 (commit f50f57d, 6 min on one core)
gave:

.. list-table::
   :header-rows: 1

   * - check
     - condition
     - port
     - result
   * - ``chain_p1_bmc``
     - a pending link write and a chain return in one cycle
     - 1
     - trace at step 24, as it must (the meeting that ``buffer`` makes)
   * - ``chain_p1_deep``
     - the same, bounded check
     - 1
     - trace at step 24, as it must
   * - ``chain_p3_deep``
     - the same (slice 17)
     - 3
     - none in steps 0 to 39
   * - ``short_near_p1_bmc``
     - a short frame resolved while a later frame's lookup is open
     - 1
     - trace at step 13, as it must
   * - ``short_near_p1_deep``
     - the same, bounded check
     - 1
     - trace at step 13, as it must
   * - ``short_pop_p1_deep``
     - a short frame resolved with a later frame's answer queued (slice 24)
     - 1
     - none in steps 0 to 31

Longer runs of the two bounded checks, stopped by hand, found nothing up to
step 42 on port 3 and up to step 34 for the short frame. The searches with
the queue logic whole found no meeting up to step 35 on port 3 and no
short-frame pop up to step 28 on port 1. The same search found no meeting
on port 0 or port 2 up to step 41, which agrees with the earlier finding
that only port 1 makes it, as far as that bound goes.

An unbounded proof with ABC's PDR, on the bounded checks' model, settled
the short frame. Run formal-2 (task ``short_pop_p1`` of commit f50f57d,
which ``TASKS=short_pop_p1 tests/formal/run.sh`` runs) proved in 29 minutes
on one core that no short frame is ever resolved on port 1 with a later
frame's answer queued. In no cycle does slice 24's route_pop then differ
from the RTL's, so the mutant changes no output of the slice under the
inputs stated above. It still counts as a survivor in sign-off, whose own
proof of it did not finish. The same proof
of the meeting on port 3 did not finish. We stopped it after 16 minutes
(frame 18) and again after 22 minutes (frame 21), so slice 17 rests on
its bound. A 16-step induction on the short frame, with invariants on the
queues' counts and on the number of route answers owed, had failed before
on a state with seven frames waiting for resolution and four answers
queued. Those invariants were not kept. This work changed no testbench
run, and sign-off's count stays at 24 of 30.

Why neither condition is reached (reasoning, not proof). Counted from
the cycle in which a word is in the port's input register, a route answer
comes 5 to 8 cycles after word 4, and two answers of one port come at least
2 cycles apart. A short frame takes a later frame's answer only after
waiting 8 cycles, so the last frame with a lookup ahead of it must be
applied 11 or more cycles after its own last word. That frame must then
stall 2 cycles or more with its answer at the latest, or follow a frame
that was later still. A stall needs a pending write or a full chain queue
left by the frames applied just before, and a write waits only for phases 2
and 3 and for chain returns, so those frames were late as well. The
meeting needs a stored frame and a bad frame applied within three cycles of
each other. Port 3's latest answers fall at phases 2 and 6, and from there
the stored frame's write is flushed, or the bad frame's cells are returned,
before the other frame is applied. We found no other arrangement of its
answers that lines up without a late frame, but did not go through all of
them. In both cases lateness has to be carried from frame to frame, and
the first frame after a quiet input is never late. For the short frame the
proof above covers this step, and for the meeting the bound covers six to
eight 5-word frames.

Link reset in traffic
---------------------

In ``link_reset`` (run link-reset-1) every port sends and receives mixed
frames, and port 11 and then fabric port 13 are each reset while receiving
and sending a frame. The simulator gives the same figures, one cycle later.

::

    [7811] link_reset: link reset of port 11 done after 779 cycles
    ERROR 7811: link reset of port 11 still in progress 582 cycles after the last word sent of a held frame (cycle 7169), limit 300
    [10556] link_reset: link reset of port 13 done 289 cycles after the last word received, last seen in progress 230 after

Port 11 misses the interface's bound by 282 cycles. The slice clears a port
only once the scheduler's ``crd_port_idle`` for it is high, which needs no
match on the port as input or as output and no grant for 24 cycles. When
the reset began, inputs 1 and 2 held frames for port 11 that had not
started (27 and 25 cells, one of them still being received). The
scheduler matched them after the start as discards, one cell a slot, until
cycle 7500, and the port's idle rose at 7525. The clear and the free-list
rebuild then took the rest, and the poll read 0 at 7811. The interface
counts from the last word of the frame in receive, the held frames' last
words and the R_RDY requests of frames being sent to the port, and none of
these covers frames that other inputs had queued for the port but not
started. Port 13's reset met the bound because its two queued frames (32
cells) were matched only after its idle had been seen, and were discarded
during its clear.

We left the RTL unchanged and listed the run. Either the clear had to stop
waiting for discards of frames not yet started, or the interface had to add
their R_RDY requests to the events of the bound.

The bound amended
~~~~~~~~~~~~~~~~~

The interface now takes the second way. Its third event is the R_RDY request
of each frame that another input was sending to the port or had queued for
it, and that was discarded while the link reset was in progress. A queued
frame whose first cell leaves after the end does not count, and it is
discarded or sent on the new link by the rule for a disabled output.

At the pins the bench cannot tell which frame an R_RDY request belongs to,
because requests wait in a count per VC. It therefore logs every request
taken on every input from the write to the end of the link reset, together
with the last word on tx of every frame sent on another output and the
lookup of every frame dropped at its checks. Each sent frame then explains
the earliest free request of its input and rx_vc in the 64 cycles before
its last word, and each dropped frame the earliest in the 32 cycles after
its lookup, taken in order of those deadlines. What is left on an input that
held frames for the port counts as discard requests, and the latest of them
is the event. Requests up to eight cycles a cell of the longest such frame
after the end are included, since a discard that began before the end may
answer after it. Each of these choices can only move the event later and
so loosen the bound (reasoning, not proof). A frame whose fate the model
leaves open (dropped or stored) explains no request, so its drop counts as
a discard.

A monitor on the scheduler's discard grants, in a scratch copy of the bench
and not kept, gave the true last discard of each link reset in ``link_reset``
and ``ports``. The bench found the same request within one cycle in three
of the four, and for port 11 in ``link_reset`` a request on port 14 at cycle
7537, where the last discard (input 3, after 27 cells of input 1 and the
frame that input 2 was sending) asked for its R_RDY at 7509.

Run link-reset-2 is the bench of commit d2ddf81, built as sign-off builds it
but without optimization, and the simulator gives the same figures one cycle
later. Run link-reset-3 is the bench of commit ffe7584, whose ``link_reset``
is the same, with the new event dropped. It fails as it must.

::

    link-reset-2:
    [7811] link_reset: link reset of port 11 done after 779 cycles
    [8098] link_reset: link reset of port 11 done 274 cycles after the R_RDY request on port 14 of a frame discarded for the port, last seen in progress 214 after
    [10385] link_reset: link reset of port 13 done after 509 cycles
    [10624] link_reset: link reset of port 13 done 91 cycles after the R_RDY request on port 11 of a frame discarded for the port, last seen in progress 31 after
    BENCH PASS

    link-reset-3:
    ERROR 8098: link reset of port 11 still in progress 582 cycles after the last word sent of a held frame (cycle 7169), limit 300
    ERROR 10624: link reset of port 13 still in progress 328 cycles after the last word sent of a held frame (cycle 9997), limit 300
    BENCH FAIL

.. list-table::
   :header-rows: 1

   * - link reset, last seen in progress
     - before, old bound
     - after, amended bound (link-reset-2)
   * - port 11 in ``link_reset``
     - 582 cycles after the last held word, fails (link-reset-1)
     - 214 cycles after the last discard request, passes
   * - port 13 in ``link_reset``
     - 230 cycles after the last word received, passes (link-reset-1)
     - 31 cycles after the last discard request, passes
   * - port 10 in ``ports``
     - passes (top-bench-1)
     - 202 cycles after the last discard request, passes
   * - port 11 in ``ports``
     - passes (top-bench-1)
     - 266 cycles after the last discard request, passes

The bench now waits the 64 cycles and the longest frame's tail after each
link reset before it judges it, so port 13 is reset about 290 cycles later
in the run than in link-reset-1. Its queued frames were then discarded
during its clear, and by the old bound alone it would fail at 328. Seeds 2
to 9 of ``link_reset`` pass as well. ``link_reset`` passes, so it is no
longer a listed miss, and the listed-miss script in ``tools/`` lists no run.
It is still not one of sign-off's bench runs.

The top's eleven sign-off runs pass with the new bench in run top-bench-2
(commit 40e1f47, 15 of 15 bench items, 21.3 s together, 29 min wall time,
nearly all of it building the bench), and again with the egress check of
``ports`` in run top-bench-3 (commit d2ddf81, 15 of 15, 13.4 s together,
26 min wall time).

Not run: a whole sign-off of either level with the new bench (gate-level
simulation has not seen ``buffer`` or the amended ``link_reset``), the
scheduler's mutant run on it (mut-sched-6), and the top's own mutant run.
``link_reset`` is not among sign-off's bench runs yet.

Scheduler after the request-bit reset
-------------------------------------

With the scheduler's captured request bits cleared in reset (commit
57e0c7b), its whole run signoff-sched-7 (in make-signoff-3) catches 27 of
30 mutants (90%, at least 85) and 15 of 20 in control logic (75%, at least
70), against 28 of 30 in make-signoff-2. The survivors are 1 (the empty
output term without ``out_live``), 5 (a grant keeps port 2 busy longer)
and 24 (frame credit returned by an empty grant at a zero count). Mutant
24 needs a grant that finds no cell. Before the fix, the bench's core
resets in traffic left stale request bits, which make such grants after
the reset (EMPTY_GRANTS read 1 in the four-state check), and that is the
likely way it was caught in make-signoff-2; its run logs of that time are
not kept.

We then worked through the legal sequences at the core's pins with a
directed bench of our own, outside the project's bench (run m24-1,
one clk_core and clk_reg alignment per case). One race still makes an
empty grant. A PORT_CTRL link reset of an input that the scheduler sees
as idle (no match or grant for 24 cycles) reaches the port control in the
cycle before, or the cycle of, the scheduler's first request capture of a
frame just queued on that input. The scheduler learns of the link reset
two cycles later, so it still matches the input in that slot, while the
port's drain sees the port idle and clears its buffer. The grant then
finds no cell, and EMPTY_GRANTS reads 1 once PORT_CTRL.link_reset reads 0,
against the interface note (Register port, and Port enable, disable and
link reset). In a sweep of 32 write timings by 15 frame timings, 72 of 480
cases made the empty grant. The project's ``link_reset`` test resets only
busy ports, so it never meets the race. The race was listed in
``signoff/pending`` (``link-reset-idle-empty-grant``) until the RTL was
changed (see the end of this record).

The directed bench of run m24-1 is not kept in the repository. The
project's bench now has the test ``link_reset_idle``, which sends one
frame to an idle port 1 and writes its link reset 1 to 3 clk_reg cycles
later, at every phase of the slot (24 offsets). On the RTL it fails at 4
of them (run known-misses-1)::

    ERROR 20185: EMPTY_GRANTS of port 1 went from 0 to 1

The other 20 offsets pass every check, and the other tests give the same
results with the new test in the bench. It is not among sign-off's bench
runs. ``tools/simulation/known_misses.sh`` runs it in CI and in ``make
signoff`` and fails if it passes, which we saw once with a passing test
(``disable_idle``) listed in its place.

The empty grant still does not expose mutant 24. The return of an empty
first cell finds the frame count raised by that cell's own start, so the
count is at least 1 on the mutated line in the RTL and the mutant alike.
It can be 0 there only if an R_RDY lowers it in phase 2 or 3 of the
grant's slot, and no frame has left that output for the R_RDY to answer.
With one such R_RDY that the partner does not owe, the mutant leaves
TX_OUTSTANDING at 255 and stops the output, while the RTL reads 0:

.. list-table::
   :header-rows: 1

   * - sweep (run m24-1)
     - cases
     - RTL fails
     - mutant 24 fails
   * - link reset and frame timing, no extra R_RDY
     - 480
     - 0
     - 0
   * - the same with one R_RDY that is not owed
     - 512
     - 0
     - 64

The 64 are the two R_RDY cycles of each of 32 timing pairs. A bounded
model check of the credit unit against its mutant, under legal R_RDYs
only, passed 15 steps and was stopped in step 16 after 25 minutes (the
case needs about 28), and an unbounded proof stopped at its 10-minute
limit. Whether a legal sequence kills mutant 24 is therefore undecided,
and reasoning says it needs an R_RDY that the interface treats as an
error. Sign-off's own proof of the mutant stopped at 7 steps, before any
grant can issue, so its "survived" rests on no proof either. The
scheduler passes both mutant limits with it counted as a survivor.

After the link-reset fix
------------------------

The scheduler now captures no request of an input in link reset and holds
the port busy until the grants of earlier captures have issued (RTL freeze,
change 4). The sweep became ``link_reset_idle_sweep``, which also gives
output 6 48 R_RDYs that its partner does not owe from the write on, and
checks TX_CREDIT_ERR (+48), TX_OUTSTANDING (0) and EMPTY_GRANTS (0). It
runs at the end of sign-off's ``link_reset`` run and as
``+test=link_reset_idle``. On the RTL before the change it fails at 4 of
its 24 offsets (run lr-idle-1)::

    ERROR 22061: TX_CREDIT_ERR of port 6 rose by 47 over 48 R_RDYs not owed (phase 4, lead 2)

With the change it passes (lr-idle-2), and the list of known misses is
empty. The scheduler's unit bench gained a model of the slice's drain and
the 192 cases of scenario L1, which fail 9 times on the old RTL (unit-l1-1)
and pass at NUM_VC 1 to 4 (unit-l1-2).

