# Abstract of the block
source flow/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

read_db $results_dir/6_final.odb
puts "handoff: abstract session on $results_dir/6_final.odb"

# Block every layer in use over the die, with the pins on their own layers
write_abstract_lef -bloat_occupied_layers $handoff_dir/xdec.lef
puts "handoff: wrote $handoff_dir/xdec.lef"
