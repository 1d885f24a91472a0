# Checks that end the placement report
# The run fails on an illegal placement, an unjoined supply or an unclocked register, and
# leaves slack to the reports, as placement comes before the tree. Ends that no constraint
# reaches stop the run earlier, at check_setup under --no-guess, where the forwarded clock's
# own port is the one end let pass.
check_run {placement power_grid clocked}
