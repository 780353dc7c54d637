Handoff of the frozen revision
==============================

``make handoff`` collects each revision's built results for the chip team
(Jararaca-XBAR integration, section Handoff). We ran it on the layouts that
this commit builds (route-top-15, route-slice-15, route-sched-12), with the
sign-off runs top-timing-15, slice-layout-15, sched-layout-12 and
sched-handoff-1 in ``build/signoff``, whose recorded layouts equal them.
The ECO revision is not built, so only its failure was seen. Every run used
at most 2 threads.

The core's own views
--------------------

The flow writes timing views for the partitions alone. The first try at
the core's, with the flow's own view settings (``write_abstract_lef
-bloat_occupied_layers``), gave an abstract that closes M7 and M9 over the
whole die:

::

    LAYER M7 ;
     RECT  0 0 600.264 401.49 ;
    LAYER M9 ;
     RECT  0 0 600.264 401.49 ;

so the chip could neither route its M7 tracks nor reach its feed points.
With the default bloat the tool merged neighbouring shapes, and 1,067 of
the 2,154 M7 rectangles then covered a chip track. The abstract is now written
exactly (``-bloat_factor 0``, 92 MB), after the chip-track obstructions of
the top's database are removed and the M9 straps added as supply pins, and
``scripts/chip_abstract.py`` closes every layer but M7 and M9 and checks
that no M7 shape touches a chip track. Moved onto x = 0.208 um, one shape
fails it:

::

    ABSTRACT FAIL: M7 shape (0.19, 10.0, 0.21, 20.0) lies on the chip's track at x = 0.208 um

The top's constraints put a BUFx4 driving cell on every input, which the
model would count into every arc, so ``scripts/top_views.tcl`` reads them
with the command switched off. It also reads the parasitics before the
constraints: with the constraints first, their port budgets counted from
another reference register and the slow model's worst setup read 29.0 ps
instead of 19.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first try
     - top-views-1
   * - M7 in the abstract
     - closed over the die
     - 7,521 exact shapes, none on a chip track
   * - M9 in the abstract
     - closed over the die
     - 23 VDD and 24 VSS strap pins
   * - worst setup / hold, slow
     - +29.0 / +31.8 ps
     - +19.6 / +35.3 ps
   * - worst setup / hold, fast
     - +225.1 / -1.9 ps
     - +219.9 / +2.7 ps
   * - mean clock arrival, slow / typical / fast
     - 678.0 / 505.1 / 405.7 ps
     - the same

These are the views' own sessions on the flow's extraction, without the
port driver. Sign-off reads the top's hold +4.8 ps at FF. top-views-1 took
4.4 min and 1.9 GB.

Read back in OpenROAD, the handed-off abstract gives one master of
600.264 x 401.49 um with 2,574 pins, and the three models load.

A probe (not kept) placed the abstract's M7 shapes and signal pins in each
orientation and counted them against the chip's grids, taken at the kit's
offsets (M7 0.016 um, M4 and M5 0.012 um):

::

    R0    origin (0.000, 0.000): M7 shapes on chip tracks     0 of 7521, M5 pins off track    0 of 2384, M4 pins off track   0 of 188
    R0    origin (0.096, 0.000): M7 shapes on chip tracks   261 of 7521, M5 pins off track    0 of 2384, M4 pins off track   0 of 188
    MX    origin (0.576, 0.006): M7 shapes on chip tracks     0 of 7521, M5 pins off track    0 of 2384, M4 pins off track   0 of 188
    MX    origin (0.576, 0.000): M7 shapes on chip tracks     0 of 7521, M5 pins off track    0 of 2384, M4 pins off track 188 of 188
    MY    origin (0.152, 0.000): M7 shapes on chip tracks     0 of 7521, M5 pins off track 2384 of 2384, M4 pins off track   0 of 188
    MY    origin (0.192, 0.000): M7 shapes on chip tracks  3795 of 7521, M5 pins off track    0 of 2384, M4 pins off track   0 of 188

which is the placement rule of the integration note: R0 or MX with the
origin x at a multiple of 0.192 um, and no mirror about y.

Measurements for the integration note
-------------------------------------

- clock-entry-1: ``make clock-entry`` on top-timing-15. The mean arrival of
  the top's 4,987 clk_core registers is 695.4, 520.5 and 419.7 ps at SS, TT
  and FF, as sign-off's own figures. The slices' clock pins stand at 317.7
  to 321.1 ps at SS and the scheduler's at 591.5 ps.
- port-slack-1: ``make port-slack`` on slice-layout-15 and sched-layout-12.
  The worst group figures equal sign-off's worst paths at the scheduler
  (+17.7 ps setup, +10.3 ps hold) and the slice's setup (+10.5 against
  +10.6 ps). In shift mode our session leaves the slice's registers behind
  its port clock gates unclocked (runs, Flat timing), so those figures are
  not used.
- scan-flush-h1: ``scripts/scan_flush.py`` on the three layouts passes:
  the slice's 10 chains (1,334 flops at most), the scheduler's 4 (951) and
  the top's 49, of which 44 to 47 hold 1,245 or 1,246 flops and 48 holds
  86 on clk_reg.

The runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - sched-handoff-1
     - ``signoff run signoff/xbar_sched.toml --only parasitics,slack``, the
       run that ``make handoff`` asks for when none matches
     - PARTIAL, both checks pass (setup +17.7 ps, hold +10.3 ps), 2.9 min
   * - handoff-1
     - ``make handoff HANDOFF_REVISIONS=frozen``
     - 67 files, 1.9 GB in 7.4 s, and ``sha256sum -c SHA256SUMS`` passes.
       The scheduler's SPEF is taken from sched-handoff-1, the newest match
   * - handoff-2
     - the top's ``6_final.v`` removed
     - fails: ``frozen xbar_top: missing build/xbar_top/6_final.v (built by
       make final LEVEL=xbar_top)``, nothing written
   * - handoff-3
     - a comment added to the top's func constraints
     - fails on the core's views (written from other constraints) and on
       top-timing-15 (``recorded inputs changed since``)
   * - handoff-4
     - ``make handoff``, both revisions
     - fails with 34 missing ECO results and no SPEF for any of the three
       levels

The first try of handoff-1 compared every input that a sign-off run records
and refused all three runs, since the design files gained a bench run
after them. It now compares the layouts, views and constraints alone,
which are what the parasitics and constraints depend on.

Layouts of make-signoff-3
-------------------------

``make handoff`` was run on the layouts of make-signoff-3 and their ECO
revisions, each revision in the build folder that holds its sign-off
runs:

.. list-table::
   :header-rows: 1

   * - run
     - revision, build
     - result
   * - handoff-5
     - frozen: route-top-18 and the partitions of make-signoff-3, with
       signoff-top-8, signoff-slice-9 and signoff-sched-7 and the core's
       views top-views-2
     - ``HANDOFF DONE``: 23, 22 and 22 files for the slice, the scheduler
       and the top; ``pins.csv`` holds 2,572 pins
   * - handoff-6
     - ECO: eco-top-11, eco-slice-7 and eco-sched-7, with
       eco-top-signoff-11, eco-slice-par-2, eco-sched-signoff-11 and the
       core's views top-views-eco-2
     - ``HANDOFF DONE``: 24, 23 and 23 files

A first try of the frozen revision in the work tree failed on the slice:
its GDS there is a second build of the same layout, whose time stamps
differ from those that the release clone's sign-off run recorded
(``recorded inputs changed since``).

Layouts after the link-reset change
-----------------------------------

``make handoff`` ran in the release clone (commit 3c4541b, the layouts of
a9961d9), where both revisions' sign-off runs lie in one build folder:
signoff-slice-11, signoff-sched-8, signoff-top-10, eco-slice-signoff-7,
eco-sched-whole-2 and eco-top-signoff-12, with the core's views
top-views-3 and top-views-eco-3.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
   * - handoff-7
     - ``make handoff``, both revisions
     - ``HANDOFF DONE``, but the frozen scheduler's SPEF and per-corner
       constraints came from eco-sched-whole-2: its SDC has clk_core at
       0.9009 ns. The scheduler's ECO run records the frozen DEF as its
       start, and its own DEF equals it byte for byte, so the newest run
       that listed the DEF won
   * - handoff-8
     - the same, after the fix: a run counts only if it read the
       revision's own constraints of every mode
     - ``HANDOFF DONE``: 23, 22 and 22 files (frozen), 24, 23 and 23 (ECO);
       the frozen scheduler's files from signoff-sched-8 (clk_core
       0.9345 ns), the ECO's from eco-sched-whole-2 (0.9009 ns);
       ``sha256sum -c SHA256SUMS`` passes in both revisions
   * - handoff-9
     - frozen only, with signoff-sched-8 moved out of ``build/signoff``
     - fails, writing nothing: ``no sign-off run under build/signoff
       matches build/xbar_sched/6_final.def``, with the reason
       ``build/signoff/xbar_sched.eco: did not read
       constraints/xbar_sched.func.sdc``
   * - handoff-10
     - both revisions at commit 1fa2130 in the release clone, after the
       whole runs eco-slice-whole-2 and eco-top-whole-2 (its PROVENANCE
       says "with uncommitted changes": those runs' lines in
       ``runs/signoff.csv``)
     - ``HANDOFF DONE``: 23, 22 and 22 files (frozen), 24, 23 and 23 (ECO);
       every ECO level's parasitics and per-corner constraints from its
       whole run; ``sha256sum -c SHA256SUMS`` passes in both revisions

Not run, and open
-----------------

- No check compares the core's views with its layout, and no chip-level
  tool has read the abstract. The abstract's M7 shapes were checked against
  the chip's tracks only.
- Sign-off records the hash of each mode's own constraints, not of the
  files they source, so a stale per-corner SDC of the slice whose shared
  constraints changed would not be found.
