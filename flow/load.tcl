# Design loading

# Read the libraries
foreach lib $slow_libs {
  read_liberty $lib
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
