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
