# Mutant 17 of the sign-off mutant run (one pending-tag gate's clock inverted) is unobservable:
# both match outputs equal those of the design at every instant. The task no_free_slot, which
# writes slot 102 again while it is valid, must fail.

[tasks]
prove
no_free_slot

[options]
multiclock on
prove: mode prove
prove: depth 4
prove: expect pass
no_free_slot: mode bmc
no_free_slot: depth 20
no_free_slot: expect fail

[engines]
prove: smtbmc yices
no_free_slot: smtbmc yices

[script]
prove: read_slang --top pending_mutant xdec_pkg.sv clock_gate.sv pending_lines.sv blackboxes.sv pending_mutant.sv
no_free_slot: read_slang -D DROP_FREE_SLOT_ASSUMPTION --top pending_mutant xdec_pkg.sv clock_gate.sv pending_lines.sv blackboxes.sv pending_mutant.sv
read_verilog -formal -overwrite clock_gate_model.v
select -assert-count 1 pending_mutant/u_mutant.u_bank?6?.u_entry?6?.u_gate.u_icg
chtype -set icg_inverted_clock pending_mutant/u_mutant.u_bank?6?.u_entry?6?.u_gate.u_icg
hierarchy -top pending_mutant
prep -top pending_mutant
# Both copies are one chip with and without the mutant, so they start in the same state: each
# pair of flops that have the same inputs becomes one. The mutated entry's tags have another clock
# and stay two, each with its own start value.
flatten
opt_merge -share_all
opt_clean

[files]
../rtl/xdec_pkg.sv
../rtl/clock_gate.sv
../rtl/pending_lines.sv
blackboxes.sv
clock_gate_model.v
pending_mutant.sv
