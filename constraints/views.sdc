# xdec timing views

# Read the functional constraints without their driving cells
# The timing model counts the driving cell of each input into every arc from it, and the top
# level counts its own driver again, so the inputs are left undriven for the views alone.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
