# Bingley-PFE top (pfe_top)
# The bump feed points are written from the routed top by make bump-sources
include = ["signoff/pfe_top.limits.toml", "signoff/pfe_top.bumps.toml"]
design = "designs/pfe_top.json"

# The top's database holds about 688,000 instances, 517,000 of them
# decap, filler and tap cells, and its timing keeps about 18 million path
# arrivals: every tool gets four times its usual time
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

# Each partition's power at the workload, from its own whole run (run
# r27). The command takes it from that run only while the partition's GDS
# is byte for byte the one that run read, and the GDS stream carries the
# time it was written.
[power]
macro_mw.pfe_cluster = 102.1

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
# The stitch feeds the partitions' scan inputs from the top's stepping
# flops and lockup latches, where the RTL wires them to the scan_in ports.
# Hold both at 0, since they only act with scan_en high.
[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0, "g_part*.u_cluster/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement, so the RTL ties the top's scan_out low and wires the partitions' scan inputs straight to the ports"

# Lockup latches that the scan stitch adds between clock domains and levels
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to hclk registers or from the top into a partition"

# Inputs that the specification defines and the design never reads. Each is
# a header bit outside every field of the parse, or HTRANS[0].
[[allow]]
what = "unread_input"
names = [
    "hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]",
    "hdr_data[6]", "hdr_data[7]", "hdr_data[8]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]",
    "hdr_data[12]", "hdr_data[13]", "hdr_data[14]", "hdr_data[15]", "hdr_data[16]", "hdr_data[17]",
    "hdr_data[18]", "hdr_data[19]", "hdr_data[20]", "hdr_data[21]", "hdr_data[22]", "hdr_data[23]",
    "hdr_data[24]", "hdr_data[25]", "hdr_data[26]", "hdr_data[27]", "hdr_data[28]", "hdr_data[29]",
    "hdr_data[30]", "hdr_data[31]", "hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]",
    "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]", "hdr_data[40]", "hdr_data[41]",
    "hdr_data[42]", "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]",
    "hdr_data[48]", "hdr_data[49]", "hdr_data[50]", "hdr_data[51]", "hdr_data[52]", "hdr_data[53]",
    "hdr_data[54]", "hdr_data[55]", "hdr_data[56]", "hdr_data[57]", "hdr_data[58]", "hdr_data[59]",
    "hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]", "hdr_data[64]", "hdr_data[65]",
    "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]",
    "hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]",
    "hdr_data[78]", "hdr_data[79]", "hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]",
    "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]",
    "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]"
]
reason = "the Ethernet destination and source addresses, bytes 0 to 11 of the window, which the parse rules never read"

[[allow]]
what = "unread_input"
names = [
    "hdr_data[120]", "hdr_data[121]", "hdr_data[152]", "hdr_data[153]"
]
reason = "the two ECN bits beside the IPv4 DSCP at byte l3 + 1 for l3 of 14 and 18, below the six DSCP bits that the key takes; at deeper l3 the same byte also holds protocol or port bits, which are read"

[[allow]]
what = "unread_input"
names = [
    "hdr_data[336]", "hdr_data[337]", "hdr_data[338]", "hdr_data[339]", "hdr_data[340]",
    "hdr_data[341]", "hdr_data[342]", "hdr_data[343]", "hdr_data[368]", "hdr_data[369]",
    "hdr_data[370]", "hdr_data[371]", "hdr_data[372]", "hdr_data[373]", "hdr_data[374]",
    "hdr_data[375]", "hdr_data[400]", "hdr_data[401]", "hdr_data[402]", "hdr_data[403]",
    "hdr_data[404]", "hdr_data[405]", "hdr_data[406]", "hdr_data[407]", "hdr_data[408]",
    "hdr_data[409]", "hdr_data[410]", "hdr_data[411]", "hdr_data[412]", "hdr_data[413]",
    "hdr_data[414]", "hdr_data[415]", "hdr_data[432]", "hdr_data[433]", "hdr_data[434]",
    "hdr_data[435]", "hdr_data[436]", "hdr_data[437]", "hdr_data[438]", "hdr_data[439]",
    "hdr_data[440]", "hdr_data[441]", "hdr_data[442]", "hdr_data[443]", "hdr_data[444]",
    "hdr_data[445]", "hdr_data[446]", "hdr_data[447]", "hdr_data[464]", "hdr_data[465]",
    "hdr_data[466]", "hdr_data[467]", "hdr_data[468]", "hdr_data[469]", "hdr_data[470]",
    "hdr_data[471]", "hdr_data[472]", "hdr_data[473]", "hdr_data[474]", "hdr_data[475]",
    "hdr_data[476]", "hdr_data[477]", "hdr_data[478]", "hdr_data[479]", "hdr_data[496]",
    "hdr_data[497]", "hdr_data[498]", "hdr_data[499]", "hdr_data[500]", "hdr_data[501]",
    "hdr_data[502]", "hdr_data[503]", "hdr_data[504]", "hdr_data[505]", "hdr_data[506]",
    "hdr_data[507]", "hdr_data[508]", "hdr_data[509]", "hdr_data[510]", "hdr_data[511]"
]
reason = "window bytes 42, 46, 50, 51, 54, 55, 58, 59, 62 and 63, which no parse position reaches: l3 is 2 modulo 4 and at most 38, so the IP fields end at byte 47, and the destination port bytes l4 + 2 and l4 + 3 fall on bytes 0 and 1 modulo 4"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells an active transfer from HTRANS[1] alone; bit 0 only separates NONSEQ from SEQ and IDLE from BUSY, which a slave of single word transfers answers alike"
