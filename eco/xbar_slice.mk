# SLICE AT 900.9 PS
# Sign-off read the frozen slice 5.1 ps short of the flow's setup slack
# (+1.3 against +6.4 ps), and the first revision at 10 ps in hand 14.7 ps
# short on the scheduler's grant inputs (-0.6 against +14.1 ps), where its
# extraction loads the port buffers' long wires more. The ECO keeps 20 ps.
TIMING_ECO_ROUNDS = 3
TIMING_ECO_SETUP_MARGIN = 20
# Hold repair pads ends that meet hold narrowly unless its margin is below
# zero. In eco-slice-5 all 92 hold buffers were such padding, on the fabric
# and scheduler inputs among others, and the top then read slice 3's
# rx_data inputs 47 ps later at SS (34 ps short). A hundredth of a ps below
# zero keeps real hold repair and drops the padding.
TIMING_ECO_HOLD_MARGIN = -0.01
TIMING_ECO_SLEW_MARGIN = 10
# Three threads beside the scheduler's two keep both ECOs within five cores.
TIMING_ECO_THREADS = 3
