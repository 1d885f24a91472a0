# Layout loading for the timing checks
source flow/settings.tcl

# Pick the corner's libraries
# Each session loads one corner, because a generated clock's latency mixes the corners when
# several are loaded. The macros have a typical view only, which serves both corners.
set check_corner $::env(CHECK_CORNER)
set corner_files [dict create \
  SS {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} \
  FF {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz}]
if {![dict exists $corner_files $check_corner]} {
  error "check: unknown corner $check_corner"
}
set corner_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group [dict get $corner_files $check_corner] {
    lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $macro_masters {
  lappend corner_libs $platform_dir/lib/NLDM/$master.lib
}
foreach lib $corner_libs {
  if {![file exists $lib]} {
    error "check: missing library $lib"
  }
  read_liberty $lib
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set check_def $::env(CHECK_DEF)
read_def $check_def

# Read the constraints of the mode
# The port budgets against the mean clock arrival are left before the tree, as they
# change no figure that these checks measure.
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_file}]
read_sdc $check_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Read the extracted parasitics, extract them from the routing, or estimate them
# A routed layout without a parasitics file is extracted in this session with the kit's
# rules, as the final stage does. Without -for_timing the extraction is not handed to the
# timer, which then times the layout without the extracted wires: core_clk insertion read
# 232.5 ps at SS on the release layout, against 328.9 ps with the extraction annotated and
# 332.0 ps on the sign-off command's parasitics.
# A parasitics path may hold the word CORNER, which names the session's corner, so that
# one setting serves the sign-off command's file of each corner.
set check_spef [string map [list CORNER $check_corner] [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]]
if {$check_spef ne "" && ![file exists $check_spef]} {
  error "check: missing parasitics $check_spef"
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$check_spef ne ""} {
  read_spef $check_spef
  set check_parasitics "routed, extracted parasitics from $check_spef"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set check_parasitics "routed, parasitics extracted in this session"
} else {
  estimate_parasitics -placement
  set check_parasitics "placed, estimated parasitics"
}
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) && !$routed} {
  error "check: $check_def is not routed, and the check needs the final layout"
}
set check_state "[file tail $check_def] at $check_corner ($check_parasitics), [file tail $check_sdc]"
puts "check: $check_state"
