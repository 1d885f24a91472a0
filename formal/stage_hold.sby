# Response staging at one port channel. The task bad reads a port channel that marks its head
# response staged without a grant, which must fail.

[tasks]
prove
bad

[options]
multiclock on
prove: mode prove
prove: depth 4
prove: expect pass
bad: mode bmc
bad: depth 24
bad: expect fail

[engines]
smtbmc yices

[script]
read_slang --top port_channel xdec_pkg.sv clock_gate.sv rq_queue_ram.sv wd_ram.sv pending_lines.sv port_channel.sv blackboxes.sv stage_hold.sv
read_verilog -formal -overwrite clock_gate_model.v
hierarchy -top port_channel
prep -top port_channel
setundef -undriven -anyseq

[files]
../rtl/xdec_pkg.sv
../rtl/clock_gate.sv
../rtl/rq_queue_ram.sv
../rtl/wd_ram.sv
../rtl/pending_lines.sv
prove: ../rtl/port_channel.sv
bad: port_channel.sv ${FORMAL_BUILD}/bad/port_channel_stage.sv
blackboxes.sv
clock_gate_model.v
stage_hold.sv
