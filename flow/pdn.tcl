# Power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block pins on the M8 straps
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch

# Cross the macros' M4 supply pins with M5 straps
lassign $macro_m5_strap width pitch offset
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every supply net is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
