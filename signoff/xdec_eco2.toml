include = "signoff/xdec.limits.toml"
design = "design.json"
# ECO 2 (release 2.1) on the routed database of release 2.0, run from the patched copy of the
# project that the build makes in build/eco2. Paths count from that copy's root, and the release
# layout lies one folder above it, in the build folder of the project. The whole run of release
# 2.0 needs every time-out doubled (patience 6), and this one times the same layout.
patience = 6

[vars]
layout = "build/pnr-eco/6_final"
release = "../pnr/6_final"

[files]
synth = "build/syn/xdec.v"
def = "$layout.def"
gds = "$layout.gds"

# A metal-only change: every cell of release 2.0 stays in its place with its master, fill
# included, and the ports, pins, outline and clock tree stay. The netlist and logic gain the new
# registers and gates, which are release 2.0's spares rewired, so they are left out.
[frozen]
start = "$release.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# Limits of the change, written before the first layout run
# The change rewires 10 spares of one cluster and one metal revision tie, which touches 21 nets
# (13 of release 2.0 and 8 new). The bound allows more than one neighbour that the router rips up
# for each of them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray", "*.read_gray"]
reason = "receive FIFO pointers, Gray coded, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "receive FIFO entries, read in the core domain only once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from = ["*.request_hold", "*.ack_core"]
reason = "control port request and acknowledge, each registered and then passed through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.write_hold", "*.address_hold", "*.wdata_hold", "*.rdata_core"]
reason = "control port write, address, write data and read data, held stable by the four-phase handshake and sampled when the synchronized request or acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_cfg_n"]
modes = ["func"]
reason = "resets asserted asynchronously from outside pins and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift mode scan_mode holds every reset synchronizer output inactive, so the resets reach no shifting register"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 32 chains are stitched by placement, and scan_out is gated by scan_mode"

[[allow]]
what = "unread_input"
names = ["rp0_snp[57]", "rp0_snp[58]", "rp0_snp[59]", "rp0_snp[60]", "rp0_snp[61]", "rp0_snp[62]", "rp0_snp[63]",
         "rp1_snp[57]", "rp1_snp[58]", "rp1_snp[59]", "rp1_snp[60]", "rp1_snp[61]", "rp1_snp[62]", "rp1_snp[63]",
         "rp2_snp[57]", "rp2_snp[58]", "rp2_snp[59]", "rp2_snp[60]", "rp2_snp[61]", "rp2_snp[62]", "rp2_snp[63]",
         "rp3_snp[57]", "rp3_snp[58]", "rp3_snp[59]", "rp3_snp[60]", "rp3_snp[61]", "rp3_snp[62]", "rp3_snp[63]"]
reason = "bits 63 to 57 of each snoop bus are reserved by the interface and ignored"

[[timing.offset]]
name = ["u_rx0.rise_*", "u_rx0.fall_*", "u_rx1.rise_*", "u_rx1.fall_*"]
reason = "receive capture flops of each cluster, on their own short branch from the forwarded-clock pin ahead of the FIFO tree, for pin-to-flop skew"

[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
