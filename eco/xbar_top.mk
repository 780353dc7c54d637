# TOP AT 900.9 PS
# The margins are the frozen routed ECO's: sign-off read a slice input 0.8 ps
# short of hold at FF where that ECO had read +4.1 ps, and the nets from the
# slices to the scheduler up to 15% over the slew limit where the flow read
# them within it. Setup keeps 10 ps, and sign-off read slice 3's fabric
# inputs 6.6 ps below the flow (eco-top-signoff-4).
# The hold margin is 7 ps: on the top laid out with the scheduler's
# request-bit reset, the hold pass lifted fab_tx_ready[0] into slice 3 to
# +7.56 ps at FF and could pad it no further, and at 8 ps it then ran out
# of buffers (RSZ-0060) on ends that already met hold. 7 ps still covers the
# 4.9 ps by which sign-off once read a slice input below the flow.
# One round: in eco-top-2 the second round added 102 hold buffers and
# resized 74 cells and gained nothing at either corner.
TIMING_ECO_ROUNDS = 1
TIMING_ECO_SETUP_MARGIN = 10
TIMING_ECO_HOLD_MARGIN = 7
TIMING_ECO_SLEW_MARGIN = 20
TIMING_ECO_THREADS = 3

# PARTITIONS
# The top times and merges the partitions' ECO revisions, and proves its
# netlist against their ECO views' pins.
TIMING_ECO_PARTITIONS = xbar_slice xbar_sched
TIMING_ECO_EQ_ENV = SLICE_VIEWS=$(abspath build/xbar_slice/eco/views) SCHED_VIEWS=$(abspath build/xbar_sched/eco/views)

# SHIFT MODE AND CLOCK TRIM
# The frozen route stage mends the scan inputs' hold in shift mode after
# its functional round, so each round here does the same with its scope.
# The delay buffers ahead of the blocks' clock pins, sized by the frozen
# trim, are clock tree cells and are held as they are.
TIMING_ECO_SHIFT_SDC = $(ECO_SHIFT_SDC)
TIMING_ECO_SHIFT_SCOPE = $(ECO_SHIFT_SCOPE)

# Nothing reads a timing view of the top.
TIMING_ECO_VIEWS = 0
