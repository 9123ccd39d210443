# Port partition sign-off

include = "signoff/ingress_port.limits.toml"
design = "designs/ingress_port.json"
patience = 3

[files]
synth = "build/flow/ingress_port/results/asap7/ingress_port/base/1_2_yosys.v"
def = "build/flow/ingress_port/results/asap7/ingress_port/base/6_final.def"
gds = "build/flow/ingress_port/results/asap7/ingress_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ingress_port.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ingress_port.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets of the partition, in ns. Core ports are wire-only stages to
# or from top registers, counted from the mean clock arrival.
[[timing.port]]
name = "rx_lane_*"
modes = ["func"]
input_ns = [-0.340, 0.340]
against = "pin"

# The tester holds the lanes and the lane reset still in shift, and moves them
# half a shift period after the scan clock edge
[[timing.port]]
name = "rx_lane_*"
modes = ["shift"]
input_ns = [2.5, 2.5]

[[timing.port]]
name = "rx_rst_n"
modes = ["shift"]
input_ns = [2.5, 2.5]

[[timing.port]]
name = "credit_*"
output_ns = [0.0, 0.280]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "lookup_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "eg_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "buf_*"
output_ns = [0.0, 0.300]

[[timing.port]]
name = "stat_event*"
output_ns = [0.0, 0.300]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.320]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.320]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Memory models for the top-level bench that tests the partition in place
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# A packet's start is taken from lane 0
[[allow]]
what = "unread_input"
names = ["rx_lane_start[1]", "rx_lane_start[2]", "rx_lane_start[3]"]
reason = "every lane flags a packet's start in the same aligned word, and the aligner reads lane 0's flag alone"

# Lane words cross into core_clk as FIFO entries behind the Gray write pointer
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*"]
reason = "Gray-coded write pointer of each deskew FIFO, one bit changes a step"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "deskew FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset, released through its own synchronizers"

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
