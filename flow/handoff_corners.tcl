# Hand-off corners

# Collect each corner's libraries
# The slow and fast lists are the layout's own. The kit's typical libraries serve the
# typical view, and the macros have a typical view only, which serves every corner.
set typical_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $macro_masters {
  lappend typical_libs $platform_dir/lib/NLDM/$master.lib
}
set corner_libs [dict create ss $slow_libs tt $typical_libs ff $fast_libs]
foreach lib [concat {*}[dict values $corner_libs]] {
  if {![file exists $lib]} {
    error "handoff: missing library $lib"
  }
}
