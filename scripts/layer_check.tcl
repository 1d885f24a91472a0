# Routing layers of the supply and signal wires
lassign $argv def tech_lef
set supply_top M8
foreach file [list $def $tech_lef] {
  if {![file exists $file]} {
    error "layer check: missing input $file"
  }
}
puts "layer check: reading $def"

# Order the routing layers and find each via's layers in the technology LEF
set layer_rank [dict create]
set via_layers [dict create]
set handle [open $tech_lef r]
set current_layer ""
set current_via ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    if {$current_via ne ""} {
      dict lappend via_layers $current_via $name
    } else {
      set current_layer $name
    }
  } elseif {$current_layer ne "" && ![dict exists $layer_rank $current_layer] && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
    dict set layer_rank $current_layer [dict size $layer_rank]
  } elseif {[regexp {^\s*VIA\s+(\S+)} $line -> name]} {
    set current_via $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name]} {
    if {$name eq $current_via} {
      set current_via ""
    }
    if {$name eq $current_layer} {
      set current_layer ""
    }
  }
}
close $handle
if {![dict exists $layer_rank $supply_top]} {
  error "layer check: no routing layer $supply_top in $tech_lef"
}

# Read the layout's own vias
set handle [open $def r]
set text [read $handle]
close $handle
set vias_at [string first "\nVIAS " $text]
if {$vias_at >= 0} {
  set vias_end [string first "\nEND VIAS" $text $vias_at]
  foreach statement [split [string range $text $vias_at $vias_end] ";"] {
    if {[regexp {^\s*(?:VIAS\s+\d+\s*)?-\s+(\S+)(.*)$} [string trim $statement] -> name body]} {
      set layers {}
      foreach {- names} [regexp -all -inline {\+\s*LAYERS\s+(\S+\s+\S+\s+\S+)} $body] {
        lappend layers {*}$names
      }
      foreach {- layer} [regexp -all -inline {\+\s*RECT\s+(\S+)} $body] {
        lappend layers $layer
      }
      dict set via_layers $name [lsort -unique $layers]
    }
  }
}

# Collect the routing layers of each wiring statement
# A statement names its layer after ROUTED, NEW, or a supply net's RECT or POLYGON, and each
# via adds its own metal layers. Every layer found must be a routing layer.
proc wiring_layers {body} {
  global layer_rank via_layers
  set found {}
  foreach {- layer} [regexp -all -inline {(?:\m(?:ROUTED|NEW|FIXED|COVER)|\+\s*SHIELD\s+\S+|\+\s*(?:RECT|POLYGON))\s+([^\s(]+)} $body] {
    if {![dict exists $layer_rank $layer]} {
      error "layer check: unknown routing layer $layer"
    }
    lappend found $layer
  }
  foreach token [regexp -all -inline {\S+} [regsub -all {\([^)]*\)} $body " "]] {
    if {[dict exists $via_layers $token]} {
      foreach layer [dict get $via_layers $token] {
        if {[dict exists $layer_rank $layer]} {
          lappend found $layer
        }
      }
    }
  }
  return $found
}
proc section {name} {
  global text
  set start [string first "\n$name " $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\nEND $name" $text $start]
  if {$end < 0} {
    error "layer check: section $name has no end"
  }
  set body [string range $text [expr {[string first "\n" $text [expr {$start + 1}]] + 1}] $end]
  return [split $body ";"]
}

# Sort every net's wiring into supply and signal layers
set supply [dict create]
set signal [dict create]
set supply_nets 0
foreach name {SPECIALNETS NETS} {
  foreach statement [section $name] {
    if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> net body]} {
      continue
    }
    set is_supply [regexp {\+\s*USE\s+(POWER|GROUND)} $body]
    incr supply_nets $is_supply
    foreach layer [wiring_layers $body] {
      if {$is_supply} {
        dict lappend supply $layer $net
      } else {
        dict lappend signal $layer $net
      }
    }
  }
}
if {$supply_nets == 0 || [dict size $supply] == 0} {
  error "layer check: no supply wiring in $def"
}

# Report the layers in order and judge the supply
proc layer_list {layers} {
  global layer_rank
  set parts {}
  foreach layer [lsort -command {apply {{a b} {global layer_rank; expr {[dict get $layer_rank $a] - [dict get $layer_rank $b]}}}} [dict keys $layers]] {
    lappend parts "$layer [llength [lsort -unique [dict get $layers $layer]]]"
  }
  return [join $parts ", "]
}
puts "layer check: supply nets by layer: [layer_list $supply]"
if {[dict size $signal] == 0} {
  puts "layer check: no signal or clock wiring in $def, which is not routed yet"
} else {
  puts "layer check: signal and clock nets by layer: [layer_list $signal]"
}
puts "layer check: signal and clock layers are judged by the sign-off routing check, whose top layer is M7"
set over {}
dict for {layer nets} $supply {
  if {[dict get $layer_rank $layer] > [dict get $layer_rank $supply_top]} {
    lappend over "$layer ([join [lsort -unique $nets] {, }])"
  }
}
if {[llength $over] > 0} {
  puts "FAIL layer check: supply wiring above $supply_top on [join $over {; }]"
  exit 1
}
puts "PASS layer check: supply wiring only on $supply_top and below"
