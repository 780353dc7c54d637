CI time
=======

CI ran from a clean clone of commit c4949a6 with an empty home folder, as
``.ci/run`` does, on the 15-core machine (run ci-dry-9). Two other jobs of
about 3 threads each ran beside it for most of the run, so the times are on
the high side. Every step passed, in 3,193 s (53 min) against 5,225 s
(87 min) for the third pass's CI, where the bench lanes waited for the flows.

::

    step                            time    result
    partitions to GDS                 382 s  pass
      xbar_slice                      382 s  pass
      xbar_sched                      110 s  pass
    xbar_top to GDS                   177 s  pass
    xbar_slice equivalence             21 s  pass
    xbar_sched equivalence              9 s  pass
    xbar_top equivalence                7 s  pass
    equivalence bad case               94 s  pass
    sign-off and own checks          2503 s  pass
      early                           907 s  pass
      layout_slice                   2502 s  pass
      layout_sched                   1293 s  pass
      layout_top                     1921 s  pass
      own                            2015 s  pass
    bench lanes                         0 s  pass
      function                       2371 s  pass
      mutants                        2283 s  pass
    total 3193 s

The bench lanes (the top's bench and coverage, and its mutants in a run of
their own) start with the flows and end inside the sign-off step, so the
slice's layout lane (2,502 s, its clocks check alone about 1,600 s) sets the
total. The layouts that CI built equal the ones this commit's figures come
from: the DEFs of route-slice-15, route-sched-12 and route-top-15 match CI's
byte for byte, since each level's thread count is pinned in its settings.
The ECO stages of the 1.11 GHz revision are not in CI yet; at about 65 min
to spare against the 120 min aim, they fit if they stay under an hour.

After the link-reset fix
------------------------

Run ci-dry-10 ran ``.ci/run`` from a clean clone of commit 02bd11f, with an
empty home folder and nothing but ``PATH`` and the kit's variables in the
environment. Every step passed in 5,310 s (89 min). Two whole sign-off runs
of the release clone (the scheduler and the slice) and the release clone's
layouts ran beside it, so the bench lane, whose testbench compile alone
took about an hour, set the total. The clone stood where no
specification lock is found, so its lock check read N/A. The lock was
compared from the work tree instead, and passed.

::

    step                            time    result
    partitions to GDS                 374 s  pass
      xbar_slice                      374 s  pass
      xbar_sched                      113 s  pass
    xbar_top to GDS                   223 s  pass
    xbar_slice equivalence             26 s  pass
    xbar_sched equivalence             10 s  pass
    xbar_top equivalence                9 s  pass
    equivalence bad case               38 s  pass
    sign-off and own checks          3443 s  pass
      early                          1140 s  pass
      layout_slice                   3061 s  pass
      layout_sched                   1609 s  pass
      layout_top                     2589 s  pass
      own                            3443 s  pass
    bench lanes                      1186 s  pass
      function                       5310 s  pass
      mutants                        3972 s  pass
    total 5310 s

The layouts CI built give the same flow figures as the release clone's
(scheduler +34.7 ps setup at SS, top +7.4 ps setup at SS and +9.9 ps hold
at FF). The top's mutants read 28 of 30 (93.3%) and 19 of 20 in control
logic, and the bench passed 16 of 16 items (payload 53.53 Gb/s, credit loop
32 cycles). The full build folder held about 14 GB.
