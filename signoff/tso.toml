# Bequia-TSO sign-off

include = "signoff/tso.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/tso/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tso/base/6_final.odb"
gds = "build/flow/results/asap7/tso/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tso_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tso_shift.sdc"]

# SRAM macros, typical views only
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/macros/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched to the scan ports after global placement"

# Register access handshake, ring side to core side
[[crossing]]
scheme = "synchroniser"
from = ["*rn_req"]
reason = "the ring node's request enters the core domain through the two-flop synchronizer u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["*rn_addr", "*rn_write", "*rn_wdata"]
reason = "held by the ring node from before the request rises until the response starts, and used by the core only while the synchronized request is high"

# Register access handshake, core side to ring side
[[crossing]]
scheme = "synchroniser"
from = ["*rg_ack"]
reason = "the core's acknowledge enters the ring domain through the two-flop synchronizer u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["*rg_err", "*rg_rdata"]
reason = "held by the core side from before the acknowledge rises until the request falls, and sampled by the ring node only after the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each entering tso_reset_sync in the domains that it resets (ring_rst_n also into the core side of the handshake)"

# Test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester controls reset directly, and the tester holds both reset pins steady while it shifts"

# Descriptor fields that the block never uses
[[allow]]
what = "unread_input"
names = [
    "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]",
    "desc_data[15]",
    "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]",
    "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]",
    "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]",
    "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]",
    "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]",
    "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
]
reason = "the virtio-net header's flag bits other than NEEDS_CSUM, the ECN bit of gso_type, hdr_len and num_buffers carry nothing that the block acts on"

[power]
workload = "test=workload"
