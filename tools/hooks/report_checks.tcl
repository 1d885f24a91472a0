# Checks that end the placement report
# The run fails on an illegal placement, an unjoined supply, an unclocked register or an
# unconstrained end, and leaves slack to the reports, as placement comes before the tree.
check_run {placement power_grid clocked timed}
