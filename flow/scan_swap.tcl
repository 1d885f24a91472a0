# Scan flop swap
source flow/settings.tcl
set load_from 1_floorplan
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin
# Flops with an asynchronous set or reset (the reset synchronizers) have no twin and stay plain.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin NULL
  foreach {plain scan} $scan_swap_map {
    if {[string match ${plain}* $name]} {
      set twin [$db findMaster [string map [list $plain $scan] $name]]
    }
  }
  if {$twin eq "NULL"} {
    if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $name]} {
      dict incr kept $name
    }
    continue
  }
  # The twin has more pins than the flop, so the instance is made anew under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  dict incr swapped [$twin getName]
}
dict for {master count} $swapped {
  puts "scan_swap: $count flops now $master"
}
dict for {master count} $kept {
  puts "scan_swap: $count flops stay $master"
}
if {[dict size $swapped] == 0} {
  error "scan_swap: no flop was swapped"
}

write_db $results_dir/2_scan_swap.odb
write_def $results_dir/2_scan_swap.def
