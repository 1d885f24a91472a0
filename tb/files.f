+incdir+tb
tb/xdec_ref.sv
tb/xdec_tb.sv
