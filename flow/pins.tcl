# Pin placement

# Collect the ports of each edge by name
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_property $port name]
    }
  }
  return [lsort -unique $names]
}
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set span_west [expr {$centre_x - $transmit_pin_span / 2.0}]
set span_east [expr {$centre_x + $transmit_pin_span / 2.0}]
set receive_west [expr {max($core_llx, $span_west - $receive_pin_span)}]
set receive_east [expr {min($core_urx, $span_east + $receive_pin_span)}]
set edge_groups [list \
  top [list $receive_west $span_west] {rx0_*} \
  top [list $span_east $receive_east] {rx1_*} \
  top [list $span_west $span_east] {tx_*} \
  left [list [expr {$queue_top + 1.0}] $core_ury] {cfg_* rst_* scan_*}]
dict for {port edges} $column_edges {
  lappend edge_groups bottom $edges [list rp${port}_*]
}

# Place the core clock at the centre of the north edge, each forwarded clock amid its lanes
# The receive clusters lie next to the transmit pins, each within a span of its own, so that
# the capture flops' own clock branch stays short.
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $centre_x $die_height] -force_to_die_boundary
place_pin -pin_name rx_fwd_clk0 -layer $pin_ver_layer -location [list [expr {$span_west - $receive_pin_span / 2.0}] $die_height] -force_to_die_boundary
place_pin -pin_name rx_fwd_clk1 -layer $pin_ver_layer -location [list [expr {$span_east + $receive_pin_span / 2.0}] $die_height] -force_to_die_boundary
set placed {core_clk rx_fwd_clk0 rx_fwd_clk1}

# Constrain every other port to its stretch of edge
foreach {edge span patterns} $edge_groups {
  set names [port_names $patterns]
  if {$names eq {}} {
    error "pins: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge {*}$span]
  set placed [concat $placed $names]
  puts "pins: [llength $names] ports of $patterns on $edge [format %.1f-%.1f {*}$span]"
}
set loose {}
foreach port [get_ports *] {
  if {[get_property $port name] ni $placed} {
    lappend loose [get_property $port name]
  }
}
if {$loose ne {}} {
  error "pins: ports without an edge: $loose"
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
