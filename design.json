{
  "top": "xdec",
  "files": [
    "rtl/xdec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/rq_queue_ram.sv",
    "rtl/wd_ram.sv",
    "rtl/rx_lane_capture.sv",
    "rtl/rx_cdc_fifo.sv",
    "rtl/rx_align.sv",
    "rtl/window_decode.sv",
    "rtl/bridge_decode.sv",
    "rtl/request_decode.sv",
    "rtl/dispatch.sv",
    "rtl/pending_lines.sv",
    "rtl/port_channel.sv",
    "rtl/snoop_ingress.sv",
    "rtl/ordering.sv",
    "rtl/credit_return.sv",
    "rtl/tx_lane_launch.sv",
    "rtl/metal_revision.sv",
    "rtl/cfg_port.sv",
    "rtl/xdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fwd_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fwd_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xdec_tb",
    "files": [
      "tb/xdec_ref.sv",
      "tb/xdec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=credits +seed=3",
      "+test=ordering +seed=4",
      "+test=decode +seed=5",
      "+test=errors +seed=6",
      "+test=control +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_link +seed=9",
      "+test=reset_all +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=models +seed=11",
      "+test=mix +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/xdec_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
