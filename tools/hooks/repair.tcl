# Repair steps that take the layout tool's own commands and options
# The layout scripts call these procedures by what they do; the commands and options stand here.
# The flow sources this file from PNR_REPAIR_HOOK, which tools/pnr.mk sets for every stage.

# Slew, capacitance and fanout repair on nets that the constraints hold by case analysis
# -case_ports repairs the nets of ports under case analysis too.
proc repair_design_held_ports {slew_margin} {
  repair_design -case_ports -slew_margin $slew_margin
}

# Setup, hold and limit repair on extracted wires, routing each round again and undoing a
# round that loses
proc repair_on_extracted_wires {rounds setup_margin slew_margin rules} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin 0 \
    -design_args [list -case_ports -slew_margin $slew_margin] -extract_args [list -ext_model_file $rules]
}

# Hold repair alone on extracted wires, at the ends that miss the margin
# Without -hold_missed_only the repair also pads ends that meet the margin; -skip_cell_moves
# leaves every other cell where it stands.
proc repair_hold_on_extracted_wires {rounds hold_margin rules} {
  repair_routed_timing -rounds $rounds -skip_design -skip_layers -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only -skip_cell_moves] -extract_args [list -ext_model_file $rules]
}

# Setup and hold repair of an ECO round, moving no cell that stays
proc repair_eco_timing {hold_margin} {
  repair_timing -setup -skip_cell_moves -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}
