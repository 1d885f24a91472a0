# Dispatch allocates a port queue slot only while that queue has room. The property holds in every
# state, so the proof needs no reset. The task bad reads the dispatch unit with the room term
# taken out of the head's departure, which must fail.

[tasks]
prove
bad

[options]
multiclock on
mode prove
depth 1
prove: expect pass
bad: expect fail

[engines]
smtbmc yices

[script]
read_slang --top dispatch xdec_pkg.sv clock_gate.sv dispatch.sv blackboxes.sv dispatch_room.sv
read_verilog -formal -overwrite clock_gate_model.v
hierarchy -top dispatch
prep -top dispatch

[files]
../rtl/xdec_pkg.sv
../rtl/clock_gate.sv
prove: ../rtl/dispatch.sv
bad: ../build/formal/bad/dispatch.sv
blackboxes.sv
clock_gate_model.v
dispatch_room.sv
