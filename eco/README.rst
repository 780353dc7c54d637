Timing ECO at 1.11 GHz
======================

The 1.11 GHz bin runs clk_core at 900.9 ps instead of 934.5 ps. We reach it
by a timing ECO on each level's frozen routed database. The RTL, floorplan,
macros, pins, power grid and clock tree stay as they are, and each round may
only size cells, swap their threshold voltage (RVT, LVT, SLVT) and add or
remove buffers. At most 3% of a level's cells may be changed, added, removed
or moved, and SLVT stays at or below 25% of the cells.

The frozen level is left exactly as it is. Its RTL, constraints, settings
and scripts are not touched, so ``make final`` still rebuilds its database,
and the ECO is a script run on that database. No RTL or testbench change is
needed, so the ECO carries no patch.

Normal operation
----------------

.. code-block:: sh

   make eco LEVEL=xbar_sched
   make eco LEVEL=xbar_slice
   make eco LEVEL=xbar_top

The top's ECO reads the partitions' ECO revisions, so the slice and the
scheduler go first (side by side, on three and two threads). ``make eco``
builds the frozen level to GDS first, if it is not built, and then runs
``stage-eco``, which is redone only when the content of its inputs
changes, as the other stages are. Those inputs are the frozen
``6_final.odb`` and ``6_final.def``, the ECO's constraints, this folder, the
make files and the scripts that the stage reads.

The ECO starts from ``build/LEVEL/6_final.odb``, not from ``5_route.odb``.
It is the database that the frozen sign-off judged (its DEF is the sign-off
layout and the start of the ``[frozen]`` comparison), and at the slice and
the top ``5_route.odb`` is rewritten by the frozen routed ECO, so its date
says nothing about which layout was signed off.

Each round runs ``eco/round.tcl`` as a setup pass and a hold pass, each
in a layout session of its own, and at the top as a third pass in shift
mode. The setup pass loads the slow corner
alone, as sign-off times it. With both corners loaded, the port budgets
count from another register (the one nearest the mean arrival at both
corners), and the slice's outputs then read up to 13 ps better than in
sign-off's session. The hold pass loads both corners, so that hold repair
keeps setup. A pass runs these steps:

#. The libraries of every threshold voltage at its corners, the ECO's
   constraints with the tree built, and the extra Vt LEFs, which are read
   ahead of Liberty so that sizing pairs the twins up.
#. Every net that carries a clock, and every cell that drives one, is set
   dont_touch.
#. The layout is extracted, and the failing endpoints are counted by check
   and corner, with the slew, capacitance and fanout misses.
#. Fill is removed. The setup pass runs ``repair_design`` and
   ``repair_timing -setup`` with the moves of ``TIMING_ECO_SETUP_MOVES``, and then
   sizes each port buffer whose worst path is short of the setup margin,
   since the repairs leave those as they are. The hold pass runs
   ``repair_timing -hold``. The edits of each step are counted by kind.
   The shift pass reads the frozen shift constraints and the frozen top's
   repair scope (``flow/xbar_top/eco_shift_scope.tcl``), which leaves only
   the scan inputs' hold, and repairs hold as the frozen route stage's
   second round does.
#. Every cell that kept its master is locked, so that legalization moves
   only new and resized cells. Moved cells are counted, resized or not.
#. The wires of each net on a new or moved cell, or on a cell whose new
   master has other pins, are removed, and the incremental global route and
   ``detailed_route`` wire them again. A threshold swap keeps its wires.
#. Fill goes back, the layout is extracted and timed again, and the pass is
   written as ``round_N.PASS.odb`` with its DEF, netlist, SDC, report and
   log. The last pass's result is also the round's, ``round_N.odb``.

Each round, and the frozen layout as round 0, is then timed at each corner
in a session of its own by ``flow/common/report_timing.tcl``
(``round_N.slow.rpt``, ``round_N.fast.rpt``). The stage stops on router
violations left, on a change count over 3% and on a failed equivalence
proof of the round's netlist against the RTL. The last round then goes
through the stock final stages (fill, final database, netlist, DEF, GDS),
is timed at each corner, counted again, and gets its timing views (not at
the top, whose views nothing reads).

Top
---

At the top the partitions are placed as blocks, and their timing comes from
their views. ``eco/xbar_top.mk`` names the partitions, and every path under
a partition's build folder (``build/xbar_slice/views``,
``build/xbar_slice/6_final.gds`` and the like) is taken from the same place
under its ``eco/`` folder. The rounds and reports read the ECO views, the
GDS merge takes the ECO GDS, and the equivalence proof compares the blocks
at the pins of their ECO views. The stage's digest counts those views and
GDS, so a new partition revision redoes the top's ECO.

The frozen top sizes the delay buffer ahead of each block's clock pin on
the routed layout (``flow/xbar_top/block_clocks_trim.tcl``), and then runs
its routed ECO in functional mode and again in shift mode within a scope.
The trim buffers drive clock nets, so every pass holds them as the tree,
and the ECO does not size them again. The shift pass repeats the second
routed ECO, so that a functional edit cannot leave the scan inputs' hold
short in shift mode.

Constraints
-----------

``constraints/eco/LEVEL.func.sdc`` sources the frozen func constraints with
the period held at 900.9 ps. The frozen files set their period themselves,
inside the mode switch at the scheduler and the top and ahead of the shared
part at the slice, so a write trace on the period variable keeps it at the
ECO's value while they are read. Every port budget there is a share of the
period, the setup uncertainty stays at the specification's 28.1 ps and the
hold uncertainty at 8 ps. At the top only clk_core changes, and clk_reg and
the register port keep their frozen values. Shift mode runs at 10 ns and
reads the frozen shift constraints unchanged.

Settings
--------

The defaults are in ``tools/eco.mk``, and ``eco/LEVEL.mk`` sets a level's
own. Their names begin with ``TIMING_ECO_``, because the frozen route
stage's own routed ECO reads ``ECO_SETUP_MARGIN`` and its kin from the
level's settings, and must keep its values.

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - meaning
   * - ``TIMING_ECO_ROUNDS``
     - 2
     - rounds run, each from the one before
   * - ``TIMING_ECO_SETUP_MARGIN``
     - 10 ps
     - setup slack kept in hand at the slow corner
   * - ``TIMING_ECO_HOLD_MARGIN``
     - 0 ps
     - hold slack kept in hand (slice and scheduler -0.01 ps, top 8 ps)
   * - ``TIMING_ECO_SLEW_MARGIN``
     - 10%
     - slew and capacitance limits kept in hand
   * - ``TIMING_ECO_SETUP_MOVES``
     - unbuffer, sizeup, sizedown, vt_swap, buffer, split
     - setup moves allowed (no pin swap, clone or rebuilt logic)
   * - ``TIMING_ECO_USE_VT``
     - RVT LVT SLVT
     - threshold voltages that sizing may choose
   * - ``TIMING_ECO_THREADS``
     - 3
     - threads of every session of the stage, since results follow them
       (slice 3, scheduler 2, top 3)
   * - ``TIMING_ECO_PARTITIONS``
     - none
     - partitions whose ECO revisions the level places (top)
   * - ``TIMING_ECO_SHIFT_SDC``, ``TIMING_ECO_SHIFT_SCOPE``
     - none
     - shift-mode constraints and scope of the shift pass (top)
   * - ``TIMING_ECO_VIEWS``
     - 1
     - whether the revision gets timing views (0 at the top)
   * - ``TIMING_ECO_CHANGE_LIMIT``, ``TIMING_ECO_SLVT_LIMIT``
     - 3%, 25%
     - limits of the counts

Counts
------

``scripts/eco_count.py changes FROZEN.def REVISION.def`` compares the
components of two DEFs by instance name. A cell counts once if it was
resized (a threshold swap or another size), added, removed or moved, and
the share is taken of the frozen cells. Fill and decap cells are not
counted, because every round removes and replaces them. Tap cells belong
to the floorplan and are not counted either, but any change to one fails.
Every instance on a net that the DEF marks ``USE CLOCK`` (tree cells and
their sinks) must keep its master and place, and the clock nets must keep
their connections.

``scripts/eco_count.py slvt LAYOUT.def`` gives the SLVT share of the
standard cells, without fill, decap, taps and macros, and fails over 25%.
The bad inputs of both are in ``tests/cases/run.sh``.

Sign-off
--------

``signoff/xbar_sched.eco.toml`` and ``signoff/xbar_slice.eco.toml`` include
the same locked limits as the frozen configurations and judge the ECO's
final layout with its own func constraints. Their ``[frozen]`` table starts
from the frozen ``6_final.def`` and keeps the ports, the logic, the pins,
the outline and the clock tree. The revision's targets are goals: clk_core
at 0.9009 ns (``period_ns``) and the changed share of sign-off's own cell
figures at 3% at most. The synthesis netlist is the frozen one, since the
logic does not change.

``signoff/xbar_top.eco.toml`` judges the top's revision in the same way,
with the partitions' ECO views and GDS as its blocks.

What is not checked here
------------------------

- The ECO times the layout with the flow's extraction. On the third pass's
  layouts sign-off read the slice's revisions 10 to 15 ps below the flow on
  the scheduler's inputs, whose port buffers drive long wires, and on the
  closure pass's it read the top's fabric inputs into slice 3 7 ps below
  it. The setup margins (15 ps at the scheduler, 20 ps at the slice, 10 ps
  at the top) are meant to cover that. Only sign-off decides.
- Hold repair pads ends that meet hold narrowly whenever its margin is zero
  or more. With both corners loaded it cannot see what that costs a port
  path at SS, and the slice's padding once cost the top 47 ps of setup on
  slice 3's fabric inputs, so the partitions aim just below zero. The top
  keeps the frozen routed ECO's 8 ps. Its hold pass added 383 buffers for
  4 ends under that margin and left one of them at +3.5 ps, for reasons not
  yet found.
- An ECO that changes no cell writes the frozen layout again, and sign-off's
  ``frozen`` check then refuses it as its own start.
- The hold pass judges setup with both corners loaded, where the port
  budgets of the slow corner count from another register than in
  sign-off's session, so a hold buffer can cost a port path more setup than
  the pass sees. The next round's setup pass sees it.
- The counts compare DEFs by name. A cell renamed by a repair would count as
  removed and added, which errs on the safe side.
- The router may move wires of nets that no edit touched. The sign-off
  checks ``frozen`` and ``routing`` judge the result, not these scripts.
