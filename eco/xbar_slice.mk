# SLICE AT 900.9 PS
# Sign-off read the frozen slice 5.1 ps short of the flow's setup slack
# (+1.3 against +6.4 ps), and the first revision at 10 ps in hand 14.7 ps
# short on the scheduler's grant inputs (-0.6 against +14.1 ps), where its
# extraction loads the port buffers' long wires more. The ECO keeps 20 ps.
TIMING_ECO_ROUNDS = 3
TIMING_ECO_SETUP_MARGIN = 20
TIMING_ECO_HOLD_MARGIN = 0
TIMING_ECO_SLEW_MARGIN = 10
# Three threads beside the scheduler's two keep both ECOs within five cores.
TIMING_ECO_THREADS = 3
