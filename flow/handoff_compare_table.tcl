# Timing model against the block, by port group

# Take the tolerance in ps, the table to write, the document to update or "-", then pairs of
# block and model figure files, one pair a corner
lassign $argv tolerance table_file document
set pairs [lrange $argv 3 end]
set group_names [dict create \
  rx0 "receive cluster 0 (``rx0_*``)" \
  rx1 "receive cluster 1 (``rx1_*``)" \
  tx "transmit lanes (``tx_valid``, ``tx_data``)" \
  tx_clock "forwarded clock (``tx_fwd_clk``)" \
  rp_in "root-port inputs" \
  rp_out "root-port outputs" \
  cfg_in "control inputs" \
  cfg_out "control outputs"]
set kind_names [dict create setup setup hold hold clock_to_output_max "late output" clock_to_output_min "early output" \
  forwarded_clock_early "early clock" forwarded_clock_late "late clock"]

# Read one figure file into a dictionary keyed by group, port, figure and edges
proc read_figures {path} {
  if {![file exists $path]} {
    error "compare: missing figure file $path"
  }
  set handle [open $path r]
  set state ""
  set figures [dict create]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} {
      set state [string trim [string range $line 1 end]]
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "compare: unparsed line in $path: $line"
    }
    lassign $fields group port kind clock_edge data_edge value
    if {$group eq "tx" && [string match forwarded_* $kind]} {
      set group tx_clock
      set port tx_fwd_clk
    }
    dict set figures [list $group $port $kind $clock_edge $data_edge] $value
  }
  close $handle
  if {[dict size $figures] == 0} {
    error "compare: no figures in $path"
  }
  return [list $state $figures]
}

# Pair the block's figures with the model's at each corner
# A figure that only one side has fails, because the model must hold every arc of the block.
set corners {}
set states {}
set results [dict create]
set worst [list 0.0 none]
set detail [open $table_file w]
puts $detail [join {corner group port figure clock_edge data_edge block_ps model_ps difference_ps} "\t"]
foreach {block_file model_file} $pairs {
  set corner [lindex [split [file rootname [file tail $block_file]] _] end]
  lappend corners $corner
  lassign [read_figures $block_file] block_state block
  lassign [read_figures $model_file] model_state model
  regsub {^\w+ at \w+: } $block_state {} block_state
  regsub {^\w+ at \w+: } $model_state {} model_state
  lappend states "[string toupper $corner]: the block from $block_state, against $model_state"
  foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
    if {![dict exists $block $key] || ![dict exists $model $key]} {
      error "compare: [join $key { }] at $corner is in [expr {[dict exists $block $key] ? "the block" : "the model"}] alone"
    }
    set block_value [dict get $block $key]
    set model_value [dict get $model $key]
    set difference [expr {$model_value - $block_value}]
    lassign $key group port kind
    puts $detail [join [list $corner {*}$key $block_value $model_value [format %.2f $difference]] "\t"]
    dict lappend results [list $group $corner] [list $port $kind $block_value $difference]
    if {abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$port, [dict get $kind_names $kind] at [string toupper $corner]"]
    }
  }
}
close $detail

# Summarize each group at each corner
# A row gives the group's ports, the range of each of the block's figures at the first corner
# and the largest difference of the model from the block at each corner.
set rows {}
set failed {}
dict for {group name} $group_names {
  set ports {}
  set ranges [dict create]
  set row [list $name]
  set largest {}
  foreach corner $corners {
    if {![dict exists $results [list $group $corner]]} {
      error "compare: no figures of $name at $corner"
    }
    set biggest 0.0
    foreach item [dict get $results [list $group $corner]] {
      lassign $item port kind value difference
      lappend ports $port
      if {$corner eq [lindex $corners 0]} {
        set kind_name [dict get $kind_names $kind]
        if {![dict exists $ranges $kind_name]} {
          dict set ranges $kind_name [list $value $value]
        }
        lassign [dict get $ranges $kind_name] low high
        dict set ranges $kind_name [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
      }
      if {abs($difference) > abs($biggest)} {
        set biggest $difference
      }
    }
    lappend largest [format %+.1f $biggest]
    if {abs($biggest) > $tolerance} {
      lappend failed "$name at [string toupper $corner] ([format %+.1f $biggest] ps)"
    }
  }
  set spans {}
  foreach kind_name [lsort [dict keys $ranges]] {
    lappend spans [format "%s %.1f to %.1f" $kind_name {*}[dict get $ranges $kind_name]]
  }
  lappend row [llength [lsort -unique $ports]] [join $spans ", "] {*}$largest
  lappend rows $row
}

# Print the table
set header [list "port group" ports "block's own figures at [string toupper [lindex $corners 0]] (ps)"]
foreach corner $corners {
  lappend header "model less block, [string toupper $corner] (ps)"
}
foreach row $rows {
  puts [format "compare: %-40s %5s  %-66s %s" [string map {`` {}} [lindex $row 0]] {*}[lrange $row 1 2] [join [lrange $row 3 end] "  "]]
}
puts "compare: largest difference [format %+.2f [lindex $worst 0]] ps, [lindex $worst 1]"

# Write the table into the document between its markers
if {$document ne "-"} {
  set begin ".. Generated by flow/handoff_compare_table.tcl from here on."
  set end ".. End of the generated table."
  set handle [open $document r]
  set text [read $handle]
  close $handle
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    error "compare: $document lacks the markers of the generated table"
  }
  set commit [string trim [exec git rev-parse --short HEAD]]
  set lines [list $begin "" "Run of [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC on commit ``$commit``, at each corner:" ""]
  foreach state $states {
    lappend lines "* $state"
  }
  lappend lines "" ".. list-table::" "   :header-rows: 1" ""
  foreach row [concat [list $header] $rows] {
    set prefix "   * - "
    foreach cell $row {
      lappend lines "$prefix$cell"
      set prefix "     - "
    }
  }
  lappend lines "" "The largest difference is [format %+.2f [lindex $worst 0]] ps ([lindex $worst 1])." "" ""
  set text "[string range $text 0 [expr {$first - 1}]][join $lines "\n"]$end[string range $text [expr {$last + [string length $end]}] end]"
  set handle [open $document w]
  puts -nonewline $handle $text
  close $handle
  puts "compare: wrote the table into $document"
}

if {$failed ne {}} {
  puts "FAIL handoff compare: the model differs from the block by more than $tolerance ps at [string map {`` {}} [join $failed {, }]]"
  exit 1
}
puts "PASS handoff compare: the model is within $tolerance ps of the block at every port group"
