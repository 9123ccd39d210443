# Ingress cluster sign-off

include = "signoff/ingress_cluster.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ingress_cluster/results/asap7/ingress_cluster/base/1_2_yosys.v"
def = "build/flow/ingress_cluster/results/asap7/ingress_cluster/base/6_final.def"
gds = "build/flow/ingress_cluster/results/asap7/ingress_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingress_cluster.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ingress_cluster.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "ingress_port"
lef = "build/flow/ingress_port/results/asap7/ingress_port/base/ingress_port.lef"
gds = "build/flow/ingress_port/results/asap7/ingress_port/base/6_final.gds"
lib = { slow = "build/flow/ingress_port/results/asap7/ingress_port/base/ingress_port_slow.lib", typical = "build/flow/ingress_port/results/asap7/ingress_port/base/ingress_port_typical.lib", fast = "build/flow/ingress_port/results/asap7/ingress_port/base/ingress_port_fast.lib" }

# Scan ports outside shift: bounded to four core cycles, no budget of their own
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.064]
output_ns = [0.0, 0.064]

# Lanes in shift: held still by the tester, moved half a shift period after the scan clock edge
[[timing.port]]
name = "rx*_lane_*"
modes = ["shift"]
input_ns = [2.5, 2.5]

# Every other port in shift: the tester's strobe
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Egress capture registers clocked ahead of the tree's mean
[[timing.offset]]
name = ["u_channel*.u_read_pin_skid.capture_*", "u_channel*.u_desc_pin_skid.ready_capture*"]
reason = "each egress input meets a plain capture flop at its pin; at the tree's mean the 5% derates on the reference and capture clock paths, which share no credited common path, leave no window between setup at SS and hold at FF, so these flops are clocked ahead of the mean at SS, by about 75 ps as the tree is built and about 60 ps once the timing ECO puts their branch buffers on RVT"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Lockup latches where a scan chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "each passes a chain's shifted bit on the falling edge of the launching flop's clock, so that the step onto another tree meets hold in shift; in func mode scan_en keeps the scan inputs unselected"

# The registers are 32-bit words
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset within the word selects nothing; byte lanes come from axi_wstrb"

# Resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_reset.chain", "u_core_reset.chain"]
reason = "rst_n clears the two-stage core_clk synchronizer and, with cfg_rst_n, the three-stage cfg_clk synchronizer at once, and each releases on its own clock"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.chain"]
reason = "cfg_rst_n clears the three-stage cfg_clk synchronizer of the AXI4-Lite slave at once, and it releases on cfg_clk"

# Lane resets pass straight to the partitions
[[crossing]]
scheme = "other"
from = ["rx*_rst_n"]
to = ["u_port*.rx_rst_n"]
reason = "each partition synchronizes its lane reset on core_clk and on its rx clock, and the partition's own sign-off judges those synchronizers"

# Scan inputs carry data only in shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "a scan chain carries data only in shift, where scan_clk clocks every flop; in func scan_en keeps every scan input unselected"
