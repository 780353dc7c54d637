# SCHEDULER AT 900.9 PS
# Sign-off read the frozen scheduler 1.2 ps short of the flow's setup slack,
# but the slice's ECO revisions 10 to 15 ps short on their port inputs, which
# also bind here. The ECO keeps 15 ps in hand.
TIMING_ECO_ROUNDS = 2
TIMING_ECO_SETUP_MARGIN = 15
# As at the slice, hold repair only mends misses and pads no end.
TIMING_ECO_HOLD_MARGIN = -0.01
TIMING_ECO_SLEW_MARGIN = 10
TIMING_ECO_THREADS = 2
