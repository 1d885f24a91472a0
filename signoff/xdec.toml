include = "signoff/xdec.limits.toml"
design = "design.json"
# The timing audit of mode func at SS (clocks, sdc, constrained, exceptions) had passed 96% of
# its port census when the 60-minute time-out of patience 3 stopped it in the whole run on the
# layout of commit 5d0c664, so every time-out is doubled.
patience = 6

[vars]
layout = "build/pnr/6_final"

[files]
synth = "build/syn/xdec.v"
def = "$layout.def"
gds = "$layout.gds"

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
reason = "resets asserted asynchronously from outside pins and released through a reset synchronizer in each domain; the asynchronous assertion reaches only registers that the reset puts into their reset state (the transmit lanes' state flops into a complementary pair), and logic whose registers a reset keeps reads a copy of it taken through a two-flop synchronizer (link_hold, and the control port's core_ready)"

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
