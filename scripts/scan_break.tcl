# Broken scan netlist

set arguments $argv
set output [lindex $arguments end]
set listing [lindex $arguments end-1]
set netlist [lindex $arguments end-2]
set mode [lindex $arguments 0]

# Read the chains
set chains [dict create]
set handle [open $listing r]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ \d+ (.*)$} $line -> index names]} {
    dict set chains $index [split [string trim $names] " "]
  }
}
close $handle

set handle [open $netlist r]
set text [read $handle]
close $handle

# Find the span of a flop's SI net in the netlist text
proc si_span {name} {
  global text
  set escaped "\\[string map {\\[ [ \\] ]} $name] "
  set start [string first $escaped $text]
  if {$start < 0} {
    error "scan break: no instance $name in the netlist"
  }
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} {
    error "scan break: no SI pin on $name"
  }
  set first [expr {$pin + 4}]
  set last [expr {[string first ")" $text $first] - 1}]
  return [list $first $last]
}
proc flop {chain position} {
  global chains
  if {![dict exists $chains $chain] || $position >= [llength [dict get $chains $chain]]} {
    error "scan break: chain $chain has no flop $position"
  }
  return [lindex [dict get $chains $chain] $position]
}

# Rewrite the chosen connections
# bypass CHAIN POSITION gives that flop the scan input of the flop before it, so the chain
# loses one flop. cross CHAIN OTHER POSITION swaps the scan inputs of the two chains' flops
# there. The later span is replaced first, so that the earlier one stays valid.
switch $mode {
  bypass {
    lassign [lrange $arguments 1 2] chain position
    set target [si_span [flop $chain $position]]
    set source [si_span [flop $chain [expr {$position - 1}]]]
    set net [string range $text {*}$source]
    set text [string replace $text {*}$target $net]
    puts "scan break: chain $chain flop $position [flop $chain $position] now takes $net"
  }
  cross {
    lassign [lrange $arguments 1 3] chain other position
    set spans [lsort -integer -index 0 -decreasing [list [si_span [flop $chain $position]] [si_span [flop $other $position]]]]
    set later [string range $text {*}[lindex $spans 0]]
    set earlier [string range $text {*}[lindex $spans 1]]
    set text [string replace $text {*}[lindex $spans 0] $earlier]
    set text [string replace $text {*}[lindex $spans 1] $later]
    puts "scan break: flops $position of chains $chain and $other swap scan inputs $earlier and $later"
  }
  default {
    error "scan break: unknown mode $mode"
  }
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "scan break: wrote $output"
