rtl/xdec_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/rq_queue_ram.sv
rtl/wd_ram.sv
rtl/rx_lane_capture.sv
rtl/rx_cdc_fifo.sv
rtl/rx_align.sv
rtl/window_decode.sv
rtl/bridge_decode.sv
rtl/request_decode.sv
rtl/dispatch.sv
rtl/pending_lines.sv
rtl/port_channel.sv
rtl/snoop_ingress.sv
rtl/ordering.sv
rtl/credit_return.sv
rtl/tx_lane_launch.sv
rtl/metal_revision.sv
rtl/cfg_port.sv
rtl/xdec.sv
