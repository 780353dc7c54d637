Four-state reset check
======================

The requirements ask for a short four-state simulation in which no control
output is unknown after reset. ``tests/xcheck/xcheck_tb.sv`` is that bench,
and ``tools/simulation/xcheck.sh`` runs it; ``make signoff`` and CI run the
script among their own checks.

What the check does
-------------------

Every register and memory starts unknown, and every input is known except
the two resets, which start unknown. Both resets are held for 17 ns, the
specification's minimum (section Resets), and released in one of three
orders (core first, register first, together). After the release the bench
reads and writes every unit, then programs routes, credits and enables on
all 16 ports and sends four frames on each input (payloads of 0, 36, 512
and 2112 bytes, to other outputs in turn, on both VCs), taking every word
on tx with ``tx_ready`` high 7 cycles in 8, answering each frame with an
R_RDY on ``rdy_in`` 12 cycles after its last word, and taking every
``rdy_out`` request, until all frames and all R_RDY requests are through.
A core reset alone then comes in the middle of a register access and of a
second round of traffic, and a register reset alone in the middle of an
access, each followed by another round. In every clk_core cycle from 16
cycles after power-on it requires ``rx_ready``, ``tx_valid``,
``rdy_out_valid``, ``rdy_in_ready`` and all 49 bits of ``scan_out`` known,
and ``tx_data``, ``tx_last``, ``tx_half``, ``tx_vc`` and ``rdy_out_vc``
known while their valid is high; in every clk_reg cycle ``reg_ack`` and
``reg_error`` known, and ``reg_rdata`` with ``reg_ack``. At each rising
edge of every clock gate its latched enable must be known, so that no
register is clocked by an unknown gated edge. ``scan_in`` drives all 49
bits with ``scan_en`` and ``test_mode`` low. It also requires EMPTY_GRANTS
of every port to read 0 after each reset and after each round, every
``rx_ready`` to be high when the ``reg_ack`` of its enable rises and low
when that of an idle port's disable rises, and ``rdy_in_ready`` to rise at
the 265th rising clk_core edge after ``rst_core_n`` rises.

The bench runs twice for each order. On the RTL, an ``if`` whose
condition is unknown takes its else branch, which can hide an unknown. So
it runs again on a generic gate netlist of the same RTL
(``tests/xcheck/netlist.sh``: Yosys, hierarchy kept, no ABC, every
register legalized to a plain D flop, so that a synchronous reset or an
enable with an unknown value reaches the flop as an unknown through
gates). Both runs use SRAM models of the check's own
(``tests/xcheck/sram_models.v``), whose read data and written words go
unknown when an enable, write enable or address is unknown.

Three bad cases must fail: an unknown forced onto one ``rdy_out_valid``
for one cycle (``+inject=1``), and a copy of the scheduler whose request
bits keep their value through reset, on the RTL and on its netlist.

Not covered: the netlist is Yosys's generic netlist of the RTL, not the
laid-out netlists (the synthesized cells, scan chains, the ECO's buffers); those
are proved equal to the RTL by the equivalence runs, which take every
register as a known value. Scan shift and capture are not simulated here
(the scan flush does that on the routed databases). The SRAM models are
the project's, not the kit's.

Run xcheck-net-1: the gate netlist before the fix
-------------------------------------------------

The bench as above (without the EMPTY_GRANTS, latency and release checks,
added later) on the RTL of commit 44c50f7 and its generic netlist (443,313
cells), order 0:

- RTL: passes, 64 frames delivered in each of the three rounds.
- Netlist: fails. From the end of initialization every port's clock-gate
  enables are unknown, and no frame is delivered in any round (0 of 64,
  each round stopped after 40,000 cycles), with 430,303 errors.

Probes bound into the scheduler of the netlist (a throwaway file) showed
the cause. During the reset all 256 request lines of the iterations are
unknown, because ``queue_bits`` in ``xbar_sched_request`` has no reset and
is loaded only at the capture edge (phase 7). The slot that starts when
the scheduler's reset ends iterates on them before the first capture: at
phase 3 of that slot the accept matrix has made ``match_out``,
``held_in`` and ``held_out`` unknown, from phase 4 every port's
``crd_port_idle`` is unknown, and none of them ever becomes known again,
because a held match is released only by the match logic itself. The
slices' idle flags, and through them the clock-gate enables and ``rx_ready``,
follow. The requests become known at the first capture edge, but the
match state does not.

This is not pessimism of the simulation alone. In the RTL, the same slot
iterates on whatever the bits held: after power-on that is arbitrary, and
after a core reset it is the requests from before the reset. A core reset
in the middle of traffic (the second round of the bench as it now stands)
makes grants that find no cell: on the RTL of commit 44c50f7 EMPTY_GRANTS
reads 1 on every port after the core reset, in all three orders (16
errors after the reset and 16 after the next round).

Fix and runs after it
---------------------

Commit 57e0c7b clears ``queue_bits`` in the scheduler's registered reset.
A trial layout of the scheduler with it (run fix-sched-1, at 934.5 ps)
closed with setup +25.7 ps at SS and hold +8.2 ps at FF in the flow's own
report, against +11.8 ps at SS before; the new reset sits beside the
capture multiplexer on the path from ``req_wait``.

Run xcheck-2 (``tools/simulation/xcheck.sh`` at commit 5a9b9f1, 4 min 21 s
on 4 threads):

::

    xcheck: RTL, order 0: pass, order 0: 34294 core and 8008 register cycles checked, 220 frames
    xcheck: RTL, order 1: pass, order 1: 34282 core and 8005 register cycles checked, 220 frames
    xcheck: RTL, order 2: pass, order 2: 34252 core and 7998 register cycles checked, 220 frames
    xcheck: netlist, order 0: pass, order 0: 34294 core and 8008 register cycles checked, 220 frames
    xcheck: netlist, order 1: pass, order 1: 34282 core and 8005 register cycles checked, 220 frames
    xcheck: netlist, order 2: pass, order 2: 34252 core and 7998 register cycles checked, 220 frames
    xcheck: bad case inject fails as it must: ... unknown core control output ...
    xcheck: bad case request bits kept through reset, RTL fails as it must: ... read 0119 gave 00000001 ...
    xcheck: bad case request bits kept through reset, netlist fails as it must: ... unknown enable of clock gate ...
    xcheck: PASS

The RTL and the netlist take the same number of cycles in every round of
every order, so no unknown is left for either to resolve differently. A
copy of the bench that expects 264 edges and ``rx_ready`` low at an
enable's ``reg_ack`` failed with 66 errors, so those two checks can fail.

The port clock-gate check (``tools/simulation/gate_check.sh``) runs beside
it in the same places: ``reset_core``, ``ports`` and ``disable_idle`` pass
with all 16 ports watched, and its bad case (a receive gate held open)
fails.

Laid-out netlists
-----------------

The check now also runs on the frozen layouts' final netlists (route-top-18
and the slice and scheduler of make-signoff-3), with four-state models of
their 243 cell types that ``tests/xcheck/cell_models.py`` writes from the
kit's typical Liberty. Flops start unknown, an edge that may or may not
have happened keeps only what the old and the sampled value agree on, and
an unknown clock gate enable reaches the gated clock. The combinational
models were compared with Yosys's own reading of the same Liberty, and
all 231 were equal (a one-off check, not kept).

On the first runs every order failed in every checked cycle, always on
``scan_out`` and never on a functional output. The RTL ties the
partitions' ``scan_out`` to 0, while the layouts drive each bit from the
last flop of its chain, and several chains end on data registers without
reset (``u_reg_bridge.hold_wdata[26]`` at the top, and in each slice
``st_desc``, ``st_cause``, ``st_queue``, ``p_addr``,
``g_queue_state[28].tail`` and ``u_route.reg_wdata`` bits). In the RTL the
same registers stay unknown to the end of the run as well, so this is
neither a design fault nor pessimism of the gate models. ``scan_out`` is a
test output, and in functional mode it is not judged on the laid-out
netlists (``+stitched=1``); the scan flush checks the chains.

Run xcheck-3 (``tools/simulation/xcheck.sh`` on 2 threads, 12 min 44 s, 3.8 GB at most):

::

    xcheck: RTL, order 0: pass, order 0: 34294 core and 8008 register cycles checked, 220 frames
    xcheck: RTL, order 1: pass, order 1: 34282 core and 8005 register cycles checked, 220 frames
    xcheck: RTL, order 2: pass, order 2: 34252 core and 7998 register cycles checked, 220 frames
    xcheck: netlist, order 0: pass, order 0: 34294 core and 8008 register cycles checked, 220 frames
    xcheck: netlist, order 1: pass, order 1: 34282 core and 8005 register cycles checked, 220 frames
    xcheck: netlist, order 2: pass, order 2: 34252 core and 7998 register cycles checked, 220 frames
    xcheck: laid-out netlists, order 0: pass, order 0: 34294 core and 8008 register cycles checked, 220 frames
    xcheck: laid-out netlists, order 1: pass, order 1: 34282 core and 8005 register cycles checked, 220 frames
    xcheck: laid-out netlists, order 2: pass, order 2: 34252 core and 7998 register cycles checked, 220 frames
    xcheck: bad case inject, laid-out netlists fails as it must: ... unknown core control output ...
    xcheck: bad case inject fails as it must: ... unknown core control output ...
    xcheck: bad case request bits kept through reset, RTL fails as it must: ... read 0119 gave 00000001 ...
    xcheck: bad case request bits kept through reset, netlist fails as it must: ... unknown enable of clock gate ...
    xcheck: PASS

The laid-out netlists take the same number of cycles as the RTL in every
round of every order. Each layout run takes about 3 minutes and 2.8 GB.
The runs are zero delay, without SDF, and scan mode is not run. The bad
case of the request bits kept through reset is run on the RTL and the
generic netlist only, because it needs a layout of the faulty RTL.
