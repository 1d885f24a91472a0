# Reset clear check, synthesis steps

set step [lindex $argv 0]
set folder [lindex $argv 1]
set threads [lindex $argv 2]
set vt_list [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Read the slow libraries as synthesis does
foreach vt $vt_list {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

switch -- $step {
    design {
        # Build the design with each reset synchronizer kept whole
        # The synchronizer's rst port then names the asynchronously asserted net, which the flat
        # netlist of the flow does not keep. Registers keep their names as in the flow.
        set_dont_use {
            DFFHQx4_* DFFLQx4_*
            SDFH* SDFL*
            DHLx* DLLx*
            *x1p*_ASAP7* *xp*_ASAP7*
        }
        set sources {}
        set handle [open $::env(RESET_CHECK_LIST) r]
        foreach line [split [read $handle] \n] {
            set line [string trim [regsub {//.*$|#.*$} $line {}]]
            if {$line ne "" && ![string match +* $line]} { lappend sources $line }
        }
        close $handle
        puts "reset check: [llength $sources] sources from $::env(RESET_CHECK_LIST)"
        set_keep_hierarchy -ports reset_sync*
        read_rtl -top xdec {*}$sources
        set_register_policy keep
        set_keep_registers
        set_design_rules -same_polarity -keep_macros
        read_sdc -read_dir /opt/signoff $::env(RESET_CHECK_SDC)
        synthesize
        write_netlist $folder/design.v
        write_json $folder/design.json
        puts "reset check: design written to $folder/design.json"
    }
    reduce {
        # Rebuild the logic before the checked pins with the reset tied to 1
        # Every cell is dissolved and built anew, so an output that the tied reset decides
        # comes out as a constant. Without port buffers such an output is driven by the
        # constant or its tie cell alone.
        read_rtl -top reset_cone $folder/cone.v
        set_design_rules -rebuild cells
        set_port_buffer -none
        synthesize -goal area
        write_json $folder/reduced.json
        puts "reset check: reduced logic written to $folder/reduced.json"
    }
    default {
        puts "reset check: unknown step $step"
        exit 1
    }
}
