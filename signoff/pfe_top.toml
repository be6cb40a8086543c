# Bingley-PFE top (pfe_top)
include = "signoff/pfe_top.limits.toml"
design = "designs/pfe_top.json"

# The top is read flat with its six partitions, about 680,000 instances:
# every tool gets four times its usual time
patience = 4

[files]
synth = "build/pfe_top/synth/pfe_top.v"
def = "build/pfe_top/final/pfe_top.def"
gds = "build/pfe_top/final/pfe_top.gds"

# Functional mode first, since it is the main one
[[mode]]
name = "func"
sdc = ["constraints/pfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfe_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pfe_top_mbist.sdc"]

# Macros of the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The hardened partition, placed six times
[[macro]]
name = "pfe_cluster"
lef = "build/pfe_cluster/views/pfe_cluster.lef"
gds = "build/pfe_cluster/final/pfe_cluster.gds"
lib = { SS = "build/pfe_cluster/views/pfe_cluster_SS.lib", TT = "build/pfe_cluster/views/pfe_cluster_TT.lib", FF = "build/pfe_cluster/views/pfe_cluster_FF.lib" }

# Scan pins carry no data outside shift. They keep half the cycle there, as
# in shift, so that the chains stay timed in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]

# hresetn is the AHB fabric's reset, released on an hclk edge, and keeps
# the AHB budget
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 0.800]

# clk reset pin, released through its synchronizer. hresetn is a bus input
# of hclk, released on an hclk edge by the fabric, and needs no entry.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside pin, asserted asynchronously and released by pfe_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 has TRST clear the TAP's own registers at once; the controller then stays in Test-Logic-Reset until tck edges with tms low"

# Handshake flags between clk, hclk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_ahb_slave.request$*", "u_ctrl.u_cfg_regs.acknowledge$*", "u_ctrl.u_cfg_regs.link_up$*", "u_ctrl.u_tap.start_request$*", "u_ctrl.u_tap.status_request$*", "u_ctrl.u_bist_seq.u_tap_start_sync.stage[1]*", "u_ctrl.u_bist_seq.tap_status_acknowledge$*"]
reason = "four-phase request and acknowledge flags, each into a two-stage pfe_sync"

# Words held still while their flag crosses
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_ahb_slave.request_addr*", "u_ctrl.u_ahb_slave.request_wdata*", "u_ctrl.u_ahb_slave.request_write$*"]
reason = "AHB address, write data and direction, held from the request flag until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_cfg_regs.response_rdata*"]
reason = "register read data, held from the acknowledge flag until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_bist_seq.tap_status[*"]
reason = "BIST status snapshot for MBIST_STATUS, held from the acknowledge flag until the next status request"

# The layout flow swaps flops for scan flops and stitches the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement, so the RTL ties the top's scan_out low"

# Lockup latches that the scan stitch adds between clock domains and levels
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to hclk registers or from the top into a partition"
