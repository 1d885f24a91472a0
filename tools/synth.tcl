# xdec synthesis

set out_dir [lindex $argv 0]
set file_list [lindex $argv 1]
set sdc_file [lindex $argv 2]
set threads [lindex $argv 3]
set vt_list [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Read the slow libraries, first Vt first
# The first file sets the time unit (ps), so the macro views (ns) come last.
foreach vt $vt_list {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells that the back end cannot use
# Every flop without a scan twin is barred, so registers map to DFFHQN* and DFFLQN* and
# the scan swap after the floorplan finds an SDFH* or SDFL* of the same size. The one
# exception is DFFASRHQNx1, which the reset synchronizers need for their asynchronous
# assertion; they stay out of the scan chains, and the count below holds it to them.
set_dont_use {
    DFFHQx4_* DFFLQx4_*
    SDFH* SDFL*
    DHLx* DLLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Take flops from the first Vt alone
foreach vt [lrange $vt_list 1 end] {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    set_dont_use [list DFFHQN*_ASAP7_75t_$tag DFFLQN*_ASAP7_75t_$tag DFFASRHQN*_ASAP7_75t_$tag]
}

# Read the RTL from its file list
set sources {}
set include_dirs {}
set list_dir [file dirname $file_list]
set handle [open $file_list r]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        foreach dir [lrange [split $line +] 2 end] {
            if {$dir ne ""} { lappend include_dirs $dir }
        }
        continue
    }
    lappend sources $line
}
close $handle
puts "synth: [llength $sources] sources from $file_list"
set read_options [list -top xdec]
foreach dir $include_dirs { lappend read_options -include $dir }
read_rtl {*}$read_options {*}$sources

# Keep registers for equivalence
# Registers keep their source names, constant and equal ones stay, and none stores the
# complement, so the final netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# Leave the transmit launch stage untimed here
# Its muxes and flops are fixed cells, and its pins are timed against the forwarded clock
# through the select, which an ideal clock cannot show. A miss there would only relax
# the whole core clock, so layout and sign-off time these paths instead.
set_false_path -to [get_ports {tx_fwd_clk tx_valid tx_data*}]

# Synthesize
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages -removed $out_dir/xdec.removed.txt
report_results
report_results > $out_dir/xdec.results.txt
report_estimate > $out_dir/xdec.estimate.txt
report_cell_usage -flat > $out_dir/xdec.cells.txt
write_register_record -flat $out_dir/xdec.registers.tsv
write_netlist $out_dir/xdec.v

# Count cells by type, flops and Vt
set total 0
set area 0.0
set counts [dict create]
set vt_counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flops 0
set clock_gates 0
set macros 0
set macro_area 0.0
set async_flops {}
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    dict incr counts $type
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    switch -glob -- $type {
        *_ASAP7_75t_L { dict incr vt_counts LVT }
        *_ASAP7_75t_R { dict incr vt_counts RVT }
        *_ASAP7_75t_SL { dict incr vt_counts SLVT }
        default { dict incr vt_counts other }
    }
    if {[string match DFF* $type] || [string match SDF* $type]} { incr flops }
    if {[string match DFFASRHQN* $type]} { lappend async_flops [get_full_name $cell] }
    if {[string match ICG* $type]} { incr clock_gates }
}
set standard_cells [expr {$total - $macros}]
set report [open $out_dir/xdec.report.txt w]
puts $report "xdec synthesis report"
puts $report ""
puts $report [format "%-28s %10s" figure value]
puts $report [format "%-28s %10d" cells $total]
puts $report [format "%-28s %10d" standard_cells $standard_cells]
puts $report [format "%-28s %10d" macros $macros]
puts $report [format "%-28s %10d" flops $flops]
puts $report [format "%-28s %10d" clock_gates $clock_gates]
puts $report [format "%-28s %10d" reset_sync_flops [llength $async_flops]]
puts $report [format "%-28s %10.1f" area_um2 $area]
puts $report [format "%-28s %10.1f" standard_cell_area_um2 [expr {$area - $macro_area}]]
puts $report [format "%-28s %10.1f" macro_area_um2 $macro_area]
foreach vt {LVT RVT SLVT other} {
    set share [expr {$standard_cells ? 100.0 * [dict get $vt_counts $vt] / $standard_cells : 0.0}]
    puts $report [format "%-28s %10.1f" [string tolower $vt]_share_pct $share]
}
puts $report ""
puts $report [format "%-28s %10s" cell count]
foreach type [lsort [dict keys $counts]] {
    puts $report [format "%-28s %10d" $type [dict get $counts $type]]
}
close $report
puts "synth: $total cells, $flops flops, [format %.1f $area] um2, SLVT [dict get $vt_counts SLVT] of $standard_cells"

# Check the flops without a scan twin
# Only the two stages of a reset synchronizer (register stage) may use one.
set stray_flops [lsearch -all -inline -not $async_flops {*.stage\[[01]\]*}]
if {[llength $stray_flops]} {
    puts "synth: flops with asynchronous controls outside the reset synchronizers: [lrange $stray_flops 0 9]"
    exit 1
}

# Check the SLVT share
set slvt_share [expr {$standard_cells ? 100.0 * [dict get $vt_counts SLVT] / $standard_cells : 0.0}]
if {$slvt_share > 32.0} {
    puts "synth: SLVT share [format %.1f $slvt_share]% is over 32%"
    exit 1
}
