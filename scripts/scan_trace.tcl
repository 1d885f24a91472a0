# Scan chain trace
source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set netlist $::env(SCAN_NETLIST)
set listing $::env(SCAN_CHAINS)
set table $::env(SCAN_TABLE)
puts "scan trace: netlist $netlist, chains listed in $listing"
read_verilog $netlist
link_design $top_module

set block [ord::get_db_block]
set failures 0
proc miss {text} {
  global failures
  puts "FAIL scan trace: $text"
  incr failures
}

# Read the stitch report
set listed [dict create]
set handle [open $listing r]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^chain (\d+) (\S+) (rise|fall) (\d+) } $line -> index clock edge length]} {
    error "scan trace: unparsed line in $listing: [string range $line 0 80]"
  }
  dict set listed $index [list $clock $edge $length]
}
close $handle
if {[dict size $listed] != $scan_chain_count} {
  error "scan trace: $listing lists [dict size $listed] chains, not $scan_chain_count"
}

# Tell buffers and inverters by their Liberty function, whatever their names
set kinds [dict create]
proc cell_kind {master} {
  global kinds
  if {![dict exists $kinds $master]} {
    set cell [get_lib_cells -quiet */$master]
    set kind other
    if {[llength $cell] == 1 && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[llength $cell] == 1 && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set kinds $master $kind
  }
  return [dict get $kinds $master]
}

# Find the scan loads of a net through buffers and inverters
# A load is the scan input of a flop, or a scan_out port behind a gate with one more
# input. Each load comes with the parity of the inverters on its way.
proc scan_loads {net parity depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> out]} {
      lappend found [list port $out $parity]
    }
  }
  if {$depth > 40} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]} $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $parity]
      }
      continue
    }
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    if {[cell_kind $master] eq "buffer"} {
      lappend found {*}[scan_loads $output $parity [expr {$depth + 1}]]
    } elseif {[cell_kind $master] eq "inverter"} {
      lappend found {*}[scan_loads $output [expr {1 - $parity}] [expr {$depth + 1}]]
    } elseif {[regexp {^AND2} $master]} {
      # Keep only what reaches a scan_out port, as a functional AND gate may also load the net.
      foreach load [scan_loads $output $parity [expr {$depth + 1}]] {
        if {[lindex $load 0] eq "port"} {
          lappend found $load
        }
      }
    }
  }
  return $found
}

# Trace every chain from scan_in to scan_out
# The flops are counted with their inversions, and the count must equal the stitch report.
set traced [dict create]
set seen [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "chain $index: no net on scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set parity 0
  set length 0
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      set end "broken after $length flops: [llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind target step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      set end [expr {$target == $index ? "ok" : "ends on scan_out\[$target\] after $length flops"}]
      break
    }
    if {[dict exists $seen [$target getName]]} {
      set end "flop [$target getName] is on chain [dict get $seen [$target getName]] too"
      break
    }
    dict set seen [$target getName] $index
    incr length
    # Each scan flop drives its next stage from QN, so it inverts.
    set parity [expr {$parity ^ 1}]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "broken after $length flops: QN of [$target getName] is open"
      break
    }
  }
  lassign [dict get $listed $index] clock edge listed_length
  if {$end ne "ok"} {
    miss "chain $index: $end"
    dict set traced $index [list $length -1]
  } elseif {$length != $listed_length} {
    miss "chain $index: $length flops in the netlist, $listed_length listed"
    dict set traced $index [list $length $parity]
  } else {
    puts [format "scan trace: chain %2d %-12s %s %5d flops, %s" $index $clock $edge $length \
      [expr {$parity ? "inverted" : "true"}]]
    dict set traced $index [list $length $parity]
  }
}

# Count the scan flops left off every chain
set total 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    incr total
  }
}
if {$total != [dict size $seen]} {
  miss "[expr {$total - [dict size $seen]}] of $total scan flops are on no chain"
}
puts "scan trace: [dict size $seen] of $total scan flops on $scan_chain_count chains"

# Write the chain table for the testbench
# Lengths and edges are the listed ones, which the simulation must confirm; an inversion
# of -1 marks a chain that the trace could not follow, whose polarity the simulation then
# takes from its first bit.
set lengths {}
set falls {}
set inversions {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lassign [dict get $listed $index] clock edge length
  lappend lengths $length
  lappend falls [expr {$edge eq "fall"}]
  lappend inversions [lindex [dict get $traced $index] 1]
}
set handle [open $table w]
puts $handle "localparam int CHAIN_COUNT = $scan_chain_count;"
puts $handle "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $handle "localparam bit CHAIN_FALL \[CHAIN_COUNT\] = '{[join $falls {, }]};"
puts $handle "localparam int CHAIN_INVERT \[CHAIN_COUNT\] = '{[join $inversions {, }]};"
close $handle
puts "scan trace: wrote $table"

# End with status 2 on a miss, so that the simulation still runs on the table
puts "scan trace: $failures misses"
if {$failures > 0} {
  exit 2
}
