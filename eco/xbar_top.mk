# TOP AT 900.9 PS
# Setup keeps 13 ps: sign-off read slice 3's fabric inputs 6.6 ps below the
# flow in eco-top-signoff-4 and 11.1 ps below it in eco-top-signoff-10
# (fab_rdy_out_ready[0] at -0.35 ps where the flow read +10.7 ps), since its
# extraction puts clk_core later at the register that those inputs' budgets
# count from. Those same inputs cannot be padded for hold: at setup margins
# of 10 and 15 ps the hold pass left fab_tx_ready[0] at +7.56 ps and
# fab_tx_ready[2] at +4.74 ps at FF and then ran out of buffers (RSZ-0060)
# at its 8 and 7 ps margins. Hold therefore keeps 4 ps; sign-off read hold
# 1.3 ps below the flow's final report in eco-top-signoff-10 (+10.3 ps).
# The nets from the slices to the scheduler were read up to 15% over the
# slew limit by sign-off where the flow read them within it: 20% in hand.
# One round: in eco-top-2 the second round added 102 hold buffers and
# resized 74 cells and gained nothing at either corner.
TIMING_ECO_ROUNDS = 1
TIMING_ECO_SETUP_MARGIN = 13
TIMING_ECO_HOLD_MARGIN = 4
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
