# laypnr stops its setup repair once the worst end looks out of reach, which
# leaves ends that could meet unrepaired. They are closed all the same.
set_opt_config -close_reachable 1
