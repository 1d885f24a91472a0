# Response staging choice of the ordering unit, as written and with mutant 8's choice. The tasks
# reach and reach_mutant show a port granted only at its fourth edge in each. The task mutant_idle
# asks mutant 8 to grant in every cycle in which a port asks, and the task starve reads a choice
# that never grants ports 1 and 3. Both must fail.

[tasks]
prove
mutant
reach
reach_mutant
mutant_idle
starve

[options]
multiclock on
prove: mode prove
mutant: mode prove
prove: depth 4
mutant: depth 4
prove: expect pass
mutant: expect pass
reach: mode cover
reach_mutant: mode cover
reach: depth 16
reach_mutant: depth 16
reach: expect pass
reach_mutant: expect pass
mutant_idle: mode bmc
starve: mode bmc
mutant_idle: depth 24
starve: depth 24
mutant_idle: expect fail
starve: expect fail

[engines]
smtbmc yices

[script]
prove: read_slang --top ordering xdec_pkg.sv clock_gate.sv ordering.sv blackboxes.sv stage_grant.sv
mutant: read_slang -D SKIP_EVERY_CYCLE --top ordering xdec_pkg.sv stage_choice.sv clock_gate.sv ordering.sv blackboxes.sv stage_grant.sv
reach: read_slang --top ordering xdec_pkg.sv clock_gate.sv ordering.sv blackboxes.sv stage_grant.sv
reach_mutant: read_slang -D SKIP_EVERY_CYCLE --top ordering xdec_pkg.sv stage_choice.sv clock_gate.sv ordering.sv blackboxes.sv stage_grant.sv
mutant_idle: read_slang --top ordering xdec_pkg.sv stage_choice.sv clock_gate.sv ordering.sv blackboxes.sv stage_grant.sv
starve: read_slang -D SKIP_EVERY_CYCLE -D BOUND_ONLY --top ordering xdec_pkg.sv clock_gate.sv ordering.sv blackboxes.sv stage_grant.sv
read_verilog -formal -overwrite clock_gate_model.v
hierarchy -top ordering
prep -top ordering

[files]
../rtl/xdec_pkg.sv
../rtl/clock_gate.sv
prove: ../rtl/ordering.sv
reach: ../rtl/ordering.sv
mutant: ordering.sv ${FORMAL_BUILD}/mutant8/ordering.sv
reach_mutant: ordering.sv ${FORMAL_BUILD}/mutant8/ordering.sv
mutant_idle: ordering.sv ${FORMAL_BUILD}/mutant8/ordering.sv
starve: ordering.sv ${FORMAL_BUILD}/bad/ordering.sv
stage_choice.sv
blackboxes.sv
clock_gate_model.v
stage_grant.sv
