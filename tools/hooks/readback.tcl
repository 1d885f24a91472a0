# Verdict of a read-back session
# The run is judged on the note that the script leaves and, where the session has clocks, on
# every register being clocked. A note alone still judged the layout's setup, which belongs to
# sign-off, so the timing sessions name their check.
set readback_checks [expr {[llength [all_clocks]] > 0 ? {clocked} : {}}]
check_run {*}$readback_checks -note [list readback pass $readback_summary]
