# Bingley-PFE partition (pfe_cluster)
include = "signoff/pfe_cluster.limits.toml"
design = "designs/pfe_cluster.json"

[files]
synth = "build/pfe_cluster/synth/pfe_cluster.v"
def = "build/pfe_cluster/final/pfe_cluster.def"
gds = "build/pfe_cluster/final/pfe_cluster.gds"

# Functional mode first, since it is the main one
[[mode]]
name = "func"
sdc = ["constraints/pfe_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfe_cluster_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pfe_cluster_mbist.sdc"]

# Local buffers and template memory
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Spine ports: registered on both sides, 400 ps outside the boundary
[[timing.port]]
name = ["rst_n", "test_mode", "scan_*", "dsp_*", "req_*", "ret_*", "rel_*", "cfg_*", "bist_*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Core ports, as at the top
[[timing.port]]
name = ["core_*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Every port: driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The layout flow swaps flops for scan flops and stitches the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement, so the RTL ties scan_out low"
