# laypnr stops its setup repair once the worst end looks out of reach, and
# the unregistered rst_n fanout of the partitions is such an end. Ends that
# can still meet are closed all the same.
set_opt_config -close_reachable 1
