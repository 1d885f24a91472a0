# Netlist, parasitics and constraints of the hand-off in the timer
source flow/settings.tcl
source flow/handoff_corners.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Read the corner's libraries and the hand-off netlist
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/xdec.v
link_design xdec
puts "readback: $handoff_dir/xdec.v linked, [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# Read the parasitics, then the mode's constraints on the built tree
# The port budgets count from the mean clock arrival, which needs the parasitics first.
set spef $handoff_dir/xdec_$corner.spef
read_spef $spef

# Check that every driver without parasitics drives nothing
# An output that no cell reads has no wire, so the extraction leaves it out. Any other
# driver without parasitics is a net that the parasitics failed to match.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "readback: unannotated driver $name is no pin of the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ni {"" NULL}} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] > 0} {
    error "readback: $name drives [llength $loads] pins, and its net has no parasitics in $spef"
  }
  incr unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $text -> found] || $found != $unannotated} {
  error "readback: unparsed parasitics annotation report: $text"
}
puts "readback: $spef annotates every driven net; $unannotated outputs that nothing reads have no parasitics"
set ::clock_tree_built 1
read_sdc $handoff_dir/$mode.sdc
set_propagated_clock [all_clocks]
puts "readback: $handoff_dir/$mode.sdc read, [llength [all_clocks]] clocks"

# Time the block and report its worst paths
report_checks -path_delay max -format end -group_count 5
report_checks -path_delay min -format end -group_count 5
check_setup -verbose
with_output_to_variable setup_text {report_worst_slack -max}
with_output_to_variable hold_text {report_worst_slack -min}
puts "readback: $mode at $corner timed, [string trim $setup_text], [string trim $hold_text] (the layout's own figures, which sign-off judges)"

# Leave the read-back's verdict to the tool hook
set readback_summary "xdec.v, [file tail $spef] and $mode.sdc loaded at $corner"
if {[info exists ::env(HANDOFF_READBACK_HOOK)]} {
  source $::env(HANDOFF_READBACK_HOOK)
}
