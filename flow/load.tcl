# Design loading

# The repair steps that take the layout tool's own options
source $::env(PNR_REPAIR_HOOK)

# Read the libraries, with the fast corner beside the slow one where a stage asks for it
if {[info exists load_corners] && $load_corners eq "slow fast"} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Read the design, from the netlist or from the previous stage
if {$load_from eq "netlist"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist_file
  link_design $top_module
} else {
  read_db $results_dir/$load_from.odb
}

# Read the constraints and wire values
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
