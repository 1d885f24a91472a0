# Hold repair in scan shift
source flow/settings.tcl
set load_from 4_cts
set load_corners {slow fast}
set ::clock_tree_built 1
set sdc_file $shift_sdc_file
source flow/load.tcl
set_propagated_clock [all_clocks]
source flow/units.tcl
keep_transmit_room
source flow/stage_report.tcl

# Repair hold under the shift constraints at both corners
# Functional constraints hold the scan inputs by case analysis, so the paths from scan_in to
# the first flop of each chain, and what the test clock's own tree leaves between domains,
# are repaired here alone.
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Lower the west and south inputs' hold bounds for the repair alone
# Placement estimates misjudge the long wires from the scan and control pins on the west edge
# to their first flops, and the test clock's balancing chain into the control domain, by up
# to 80 ps of hold against the extracted layout. These paths alone are repaired against a
# bound lowered by more than that. The root-port inputs on the south edge came out of the
# routed layout of commit 5d0c664 up to 5 ps below this stage's estimate at FF (shift hold
# -0.05 ps at rp0_data_credit), because their flops are clocked up to about 43 ps after the mean
# arrival that their budget counts from; they are repaired against a bound lowered by 10 ps.
# Every other end keeps the small margin, since the hops between neighbouring flops of a
# chain hardly change once routed.
set south_input_hold_allowance 10
set scan_outside [at_mean_arrival scan_clk]
set falling_ends [all_registers -fall_clock scan_clk -edge_triggered -data_pins]
proc edge_inputs {ports} {
  global falling_ends
  set items {}
  foreach port $ports {
    set edge {}
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {$pin in $falling_ends} {
        set edge -clock_fall
      }
    }
    lappend items [list $port $edge]
  }
  return $items
}
set west_inputs [edge_inputs [get_ports {scan_in* cfg_req cfg_write cfg_addr* cfg_wdata*}]]
set south_inputs [edge_inputs [get_ports {rp*_hdr_credit rp*_data_credit rp*_snp_valid rp*_snp[*]}]]
proc set_input_hold {items bound} {
  global scan_outside
  foreach item $items {
    lassign $item port edge
    set_input_delay {*}$scan_outside {*}$edge -min $bound $port
  }
}
proc set_repair_bounds {} {
  global west_inputs south_inputs west_input_hold_allowance south_input_hold_allowance
  set_input_hold $west_inputs [expr {-$west_input_hold_allowance}]
  set_input_hold $south_inputs [expr {-$south_input_hold_allowance}]
}
proc set_constraint_bounds {} {
  global west_inputs south_inputs
  set_input_hold $west_inputs 0
  set_input_hold $south_inputs 0
}
set_repair_bounds
repair_timing -hold -hold_margin $shift_hold_margin

# Repair the slew of the scan input paths, then their hold again
# Functional mode holds the scan inputs, so only this stage sees the slew on their long
# wires, where hold repair may have left a small driver.
repair_design -slew_margin $place_slew_margin
repair_timing -hold -hold_margin $shift_hold_margin
set_constraint_bounds

# Keep the hold buffers of the scan inputs as built
# Later stages time the functional mode, in which the scan inputs are held, and would see
# nothing to keep on these paths.
set kept {}
foreach port [get_ports scan_in*] {
  set net [get_nets -of_objects $port]
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $loads]
    if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      break
    }
    lappend kept $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  }
}
set_dont_touch $kept
puts "shift_hold: [llength $kept] buffers on the scan input paths kept as built"
join_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
stage_summary 4_shift scan_clk
write_db $results_dir/4_shift.odb
write_def $results_dir/4_shift.def
