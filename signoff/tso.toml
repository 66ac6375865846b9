# Bequia-TSO sign-off

include = "signoff/tso.limits.toml"
design = "design.json"
# About 105,000 cells after routing: every tool's time-out is tripled
patience = 3

# Routed block to judge: eco3 (the threshold swaps on the second closing round, by default), eco2 or eco (the routed closing rounds) or base (the flow's routed block), by -D variant=NAME
[vars]
variant = "eco3"

[files]
synth = "build/flow/results/asap7/tso/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tso/$variant/6_final.odb"
gds = "build/flow/results/asap7/tso/$variant/6_final.gds"

# Bench runs beyond the twelve of design.json, on the same testbench
[[extra_bench]]
top = "tso_tb"
files = ["tb/tso_tb.sv"]
plusargs = ["+test=ipv4_fields", "+test=slot_reuse", "+test=late_record"]

# Committed hand-off views (views/README.rst) against the ones that make views has just built
[[rebuilt]]
committed = "views/a0/*.lef"
built = "build/views/a0/*.lef"

[[rebuilt]]
committed = "views/a0/*.lib"
built = "build/views/a0/*.lib"

[[rebuilt]]
committed = "views/a0/*.sdc"
built = "build/views/a0/*.sdc"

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

# Registers that synthesis removed or recoded
# Yosys removes a register that holds a constant, drives nothing or always equals another register (opt_dff, opt_clean, opt_merge), and it re-encoded the one-hot sum_sel. These RTL registers then have no register of their own in the netlist (85 are absent from it by name), so what they feed rests on the random runs. The list is the rtl check's own list of RTL registers without a partner, from the routed block of run 009.
[[retimed]]
registers = [
    "ev_parse_drop", "pk_rot_data[248]", "pk_rot_data[249]", "pk_rot_data[250]",
    "pk_rot_data[251]", "pk_rot_data[252]", "pk_rot_data[253]", "pk_rot_data[254]",
    "pk_rot_data[255]", "pr_need_end[0]", "sg_cmd_ip_hi", "sg_cmd_ip_hi_lane[2]",
    "sg_cmd_ip_hi_lane[3]", "sg_cmd_ip_hi_lane[4]", "sg_cmd_ip_lo_lane[0]", "sg_cmd_ip_lo_lane[4]",
    "u_parser.cls_a0[17]", "u_parser.cls_a0[19]", "u_parser.cls_a0[21]", "u_parser.cls_a0[23]",
    "u_parser.cls_a0[25]", "u_parser.cls_a0[27]", "u_parser.cls_a0[29]", "u_parser.cls_a0[31]",
    "u_parser.cls_a0[33]", "u_parser.cls_a0[35]", "u_parser.cls_a0[37]", "u_parser.cls_a0[39]",
    "u_parser.cls_a0[41]", "u_parser.cls_a0[43]", "u_parser.cls_a0[45]", "u_parser.cls_a0[47]",
    "u_parser.cls_a0[49]", "u_parser.cls_a0[51]", "u_parser.cls_a0[53]", "u_parser.cls_a0[55]",
    "u_parser.cls_a0[57]", "u_parser.cls_a0[59]", "u_parser.cls_a0[61]", "u_parser.cls_ip[0]",
    "u_parser.cls_ip[33]", "u_parser.cls_ip[35]", "u_parser.cls_ip[37]", "u_parser.cls_ip[39]",
    "u_parser.cls_ip[41]", "u_parser.cls_ip[43]", "u_parser.cls_ip[45]", "u_parser.cls_ip[47]",
    "u_parser.cls_ip[49]", "u_parser.cls_ip[51]", "u_parser.cls_ip[53]", "u_parser.cls_ip[55]",
    "u_parser.cls_ip[57]", "u_parser.cls_ip[59]", "u_parser.cls_ip[61]", "u_parser.cls_tcp[0]",
    "u_parser.fr_gso_size[0]", "u_parser.fr_len[0]", "u_parser.fr_size_14[0]", "u_parser.l3_done",
    "u_parser.lk_l3[1]", "u_parser.lk_l4[1]", "u_parser.lk_need[0]", "u_parser.lk_need[1]",
    "u_parser.lk_need[2]", "u_parser.sum_sel[0]", "u_parser.sum_sel[1]", "u_parser.sum_sel[2]",
    "u_parser.sum_sel[3]", "u_parser.tc_end[1]", "u_segmenter.frame_h[1]", "u_segmenter.issue_ip_lane[4]",
    "u_segmenter.next_first[2]", "u_segmenter.next_first[3]", "u_segmenter.next_first[4]", "u_segmenter.next_first[5]",
    "u_segmenter.next_first[6]", "u_segmenter.next_first[7]", "u_segmenter.next_first[8]", "u_segmenter.next_first[9]",
    "u_segmenter.next_first[10]", "u_segmenter.next_first[11]", "u_segmenter.next_kg_32[0]", "u_segmenter.next_kg_32[1]",
    "u_segmenter.next_kg_32[2]", "u_segmenter.next_kg_32[3]", "u_segmenter.next_kg_32[4]", "u_segmenter.next_start[5]",
    "u_segmenter.next_start[6]"
]
reason = "synthesis removed these registers as constant, unused or equal to another register, or re-encoded them (sum_sel); their names are absent from the netlist or carry another encoding"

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
# The targets hold at SS, where the supply is lowest and leakage highest, so power and IR drop are judged there.
corner = "SS"
# Feed points where the chip's M8 straps cross the block's M7 supply pins, one VDD and one VSS strap every 27 um
sources.VDD = [
    # chip M8 VDD strap at y = 3
    ["M7", 4.852, 3.0], ["M7", 10.252, 3.0], ["M7", 15.652, 3.0], ["M7", 21.052, 3.0], ["M7", 26.452, 3.0], ["M7", 31.852, 3.0],
    ["M7", 37.252, 3.0], ["M7", 42.652, 3.0], ["M7", 48.052, 3.0], ["M7", 53.452, 3.0], ["M7", 58.852, 3.0], ["M7", 64.252, 3.0],
    ["M7", 69.652, 3.0], ["M7", 75.052, 3.0], ["M7", 80.452, 3.0], ["M7", 85.852, 3.0], ["M7", 91.252, 3.0], ["M7", 96.652, 3.0],
    ["M7", 102.052, 3.0], ["M7", 107.452, 3.0], ["M7", 112.852, 3.0], ["M7", 118.252, 3.0], ["M7", 123.652, 3.0], ["M7", 129.052, 3.0],
    ["M7", 134.452, 3.0], ["M7", 139.852, 3.0], ["M7", 145.252, 3.0], ["M7", 150.652, 3.0], ["M7", 156.052, 3.0], ["M7", 161.452, 3.0],
    ["M7", 166.852, 3.0], ["M7", 172.252, 3.0], ["M7", 177.652, 3.0], ["M7", 183.052, 3.0], ["M7", 188.452, 3.0], ["M7", 193.852, 3.0],
    ["M7", 199.252, 3.0], ["M7", 204.652, 3.0], ["M7", 210.052, 3.0], ["M7", 215.452, 3.0], ["M7", 218.152, 3.0], ["M7", 220.852, 3.0],
    ["M7", 223.552, 3.0], ["M7", 226.252, 3.0], ["M7", 228.952, 3.0], ["M7", 231.652, 3.0], ["M7", 237.052, 3.0], ["M7", 242.452, 3.0],
    ["M7", 247.852, 3.0], ["M7", 253.252, 3.0], ["M7", 258.652, 3.0], ["M7", 264.052, 3.0], ["M7", 269.452, 3.0], ["M7", 274.852, 3.0],
    ["M7", 280.252, 3.0], ["M7", 285.652, 3.0], ["M7", 291.052, 3.0], ["M7", 296.452, 3.0], ["M7", 301.852, 3.0], ["M7", 307.252, 3.0],
    ["M7", 312.652, 3.0], ["M7", 318.052, 3.0], ["M7", 323.452, 3.0], ["M7", 328.852, 3.0],
    # chip M8 VDD strap at y = 30
    ["M7", 4.852, 30.0], ["M7", 10.252, 30.0], ["M7", 15.652, 30.0], ["M7", 21.052, 30.0], ["M7", 26.452, 30.0], ["M7", 31.852, 30.0],
    ["M7", 37.252, 30.0], ["M7", 42.652, 30.0], ["M7", 48.052, 30.0], ["M7", 53.452, 30.0], ["M7", 58.852, 30.0], ["M7", 64.252, 30.0],
    ["M7", 69.652, 30.0], ["M7", 75.052, 30.0], ["M7", 80.452, 30.0], ["M7", 85.852, 30.0], ["M7", 91.252, 30.0], ["M7", 96.652, 30.0],
    ["M7", 102.052, 30.0], ["M7", 107.452, 30.0], ["M7", 112.852, 30.0], ["M7", 118.252, 30.0], ["M7", 123.652, 30.0], ["M7", 129.052, 30.0],
    ["M7", 134.452, 30.0], ["M7", 139.852, 30.0], ["M7", 145.252, 30.0], ["M7", 150.652, 30.0], ["M7", 156.052, 30.0], ["M7", 161.452, 30.0],
    ["M7", 166.852, 30.0], ["M7", 172.252, 30.0], ["M7", 177.652, 30.0], ["M7", 183.052, 30.0], ["M7", 188.452, 30.0], ["M7", 193.852, 30.0],
    ["M7", 199.252, 30.0], ["M7", 204.652, 30.0], ["M7", 210.052, 30.0], ["M7", 215.452, 30.0], ["M7", 218.152, 30.0], ["M7", 220.852, 30.0],
    ["M7", 223.552, 30.0], ["M7", 226.252, 30.0], ["M7", 228.952, 30.0], ["M7", 231.652, 30.0], ["M7", 237.052, 30.0], ["M7", 242.452, 30.0],
    ["M7", 247.852, 30.0], ["M7", 253.252, 30.0], ["M7", 258.652, 30.0], ["M7", 264.052, 30.0], ["M7", 269.452, 30.0], ["M7", 274.852, 30.0],
    ["M7", 280.252, 30.0], ["M7", 285.652, 30.0], ["M7", 291.052, 30.0], ["M7", 296.452, 30.0], ["M7", 301.852, 30.0], ["M7", 307.252, 30.0],
    ["M7", 312.652, 30.0], ["M7", 318.052, 30.0], ["M7", 323.452, 30.0], ["M7", 328.852, 30.0],
    # chip M8 VDD strap at y = 57
    ["M7", 4.852, 57.0], ["M7", 10.252, 57.0], ["M7", 15.652, 57.0], ["M7", 21.052, 57.0], ["M7", 26.452, 57.0], ["M7", 31.852, 57.0],
    ["M7", 37.252, 57.0], ["M7", 42.652, 57.0], ["M7", 48.052, 57.0], ["M7", 53.452, 57.0], ["M7", 58.852, 57.0], ["M7", 64.252, 57.0],
    ["M7", 69.652, 57.0], ["M7", 75.052, 57.0], ["M7", 80.452, 57.0], ["M7", 85.852, 57.0], ["M7", 91.252, 57.0], ["M7", 96.652, 57.0],
    ["M7", 102.052, 57.0], ["M7", 107.452, 57.0], ["M7", 112.852, 57.0], ["M7", 118.252, 57.0], ["M7", 123.652, 57.0], ["M7", 129.052, 57.0],
    ["M7", 134.452, 57.0], ["M7", 139.852, 57.0], ["M7", 145.252, 57.0], ["M7", 150.652, 57.0], ["M7", 156.052, 57.0], ["M7", 161.452, 57.0],
    ["M7", 166.852, 57.0], ["M7", 172.252, 57.0], ["M7", 177.652, 57.0], ["M7", 183.052, 57.0], ["M7", 188.452, 57.0], ["M7", 193.852, 57.0],
    ["M7", 199.252, 57.0], ["M7", 204.652, 57.0], ["M7", 210.052, 57.0], ["M7", 215.452, 57.0], ["M7", 218.152, 57.0], ["M7", 220.852, 57.0],
    ["M7", 223.552, 57.0], ["M7", 226.252, 57.0], ["M7", 228.952, 57.0], ["M7", 231.652, 57.0], ["M7", 237.052, 57.0], ["M7", 242.452, 57.0],
    ["M7", 247.852, 57.0], ["M7", 253.252, 57.0], ["M7", 258.652, 57.0], ["M7", 264.052, 57.0], ["M7", 269.452, 57.0], ["M7", 274.852, 57.0],
    ["M7", 280.252, 57.0], ["M7", 285.652, 57.0], ["M7", 291.052, 57.0], ["M7", 296.452, 57.0], ["M7", 301.852, 57.0], ["M7", 307.252, 57.0],
    ["M7", 312.652, 57.0], ["M7", 318.052, 57.0], ["M7", 323.452, 57.0], ["M7", 328.852, 57.0],
    # chip M8 VDD strap at y = 84
    ["M7", 4.852, 84.0], ["M7", 10.252, 84.0], ["M7", 15.652, 84.0], ["M7", 21.052, 84.0], ["M7", 26.452, 84.0], ["M7", 31.852, 84.0],
    ["M7", 37.252, 84.0], ["M7", 42.652, 84.0], ["M7", 48.052, 84.0], ["M7", 53.452, 84.0], ["M7", 58.852, 84.0], ["M7", 64.252, 84.0],
    ["M7", 69.652, 84.0], ["M7", 75.052, 84.0], ["M7", 80.452, 84.0], ["M7", 85.852, 84.0], ["M7", 91.252, 84.0], ["M7", 96.652, 84.0],
    ["M7", 102.052, 84.0], ["M7", 107.452, 84.0], ["M7", 112.852, 84.0], ["M7", 118.252, 84.0], ["M7", 123.652, 84.0], ["M7", 129.052, 84.0],
    ["M7", 134.452, 84.0], ["M7", 139.852, 84.0], ["M7", 145.252, 84.0], ["M7", 150.652, 84.0], ["M7", 156.052, 84.0], ["M7", 161.452, 84.0],
    ["M7", 166.852, 84.0], ["M7", 172.252, 84.0], ["M7", 177.652, 84.0], ["M7", 183.052, 84.0], ["M7", 188.452, 84.0], ["M7", 193.852, 84.0],
    ["M7", 199.252, 84.0], ["M7", 204.652, 84.0], ["M7", 210.052, 84.0], ["M7", 215.452, 84.0], ["M7", 218.152, 84.0], ["M7", 220.852, 84.0],
    ["M7", 223.552, 84.0], ["M7", 226.252, 84.0], ["M7", 228.952, 84.0], ["M7", 231.652, 84.0], ["M7", 237.052, 84.0], ["M7", 242.452, 84.0],
    ["M7", 247.852, 84.0], ["M7", 253.252, 84.0], ["M7", 258.652, 84.0], ["M7", 264.052, 84.0], ["M7", 269.452, 84.0], ["M7", 274.852, 84.0],
    ["M7", 280.252, 84.0], ["M7", 285.652, 84.0], ["M7", 291.052, 84.0], ["M7", 296.452, 84.0], ["M7", 301.852, 84.0], ["M7", 307.252, 84.0],
    ["M7", 312.652, 84.0], ["M7", 318.052, 84.0], ["M7", 323.452, 84.0], ["M7", 328.852, 84.0],
    # chip M8 VDD strap at y = 111
    ["M7", 4.852, 111.0], ["M7", 10.252, 111.0], ["M7", 15.652, 111.0], ["M7", 21.052, 111.0], ["M7", 26.452, 111.0], ["M7", 31.852, 111.0],
    ["M7", 37.252, 111.0], ["M7", 42.652, 111.0], ["M7", 48.052, 111.0], ["M7", 53.452, 111.0], ["M7", 58.852, 111.0], ["M7", 64.252, 111.0],
    ["M7", 69.652, 111.0], ["M7", 75.052, 111.0], ["M7", 80.452, 111.0], ["M7", 85.852, 111.0], ["M7", 91.252, 111.0], ["M7", 96.652, 111.0],
    ["M7", 102.052, 111.0], ["M7", 107.452, 111.0], ["M7", 112.852, 111.0], ["M7", 118.252, 111.0], ["M7", 123.652, 111.0], ["M7", 129.052, 111.0],
    ["M7", 134.452, 111.0], ["M7", 139.852, 111.0], ["M7", 145.252, 111.0], ["M7", 150.652, 111.0], ["M7", 156.052, 111.0], ["M7", 161.452, 111.0],
    ["M7", 166.852, 111.0], ["M7", 172.252, 111.0], ["M7", 177.652, 111.0], ["M7", 183.052, 111.0], ["M7", 188.452, 111.0], ["M7", 193.852, 111.0],
    ["M7", 199.252, 111.0], ["M7", 204.652, 111.0], ["M7", 210.052, 111.0], ["M7", 215.452, 111.0], ["M7", 218.152, 111.0], ["M7", 220.852, 111.0],
    ["M7", 223.552, 111.0], ["M7", 226.252, 111.0], ["M7", 228.952, 111.0], ["M7", 231.652, 111.0], ["M7", 237.052, 111.0], ["M7", 242.452, 111.0],
    ["M7", 247.852, 111.0], ["M7", 253.252, 111.0], ["M7", 258.652, 111.0], ["M7", 264.052, 111.0], ["M7", 269.452, 111.0], ["M7", 274.852, 111.0],
    ["M7", 280.252, 111.0], ["M7", 285.652, 111.0], ["M7", 291.052, 111.0], ["M7", 296.452, 111.0], ["M7", 301.852, 111.0], ["M7", 307.252, 111.0],
    ["M7", 312.652, 111.0], ["M7", 318.052, 111.0], ["M7", 323.452, 111.0], ["M7", 328.852, 111.0],
    # chip M8 VDD strap at y = 138
    ["M7", 4.852, 138.0], ["M7", 10.252, 138.0], ["M7", 15.652, 138.0], ["M7", 21.052, 138.0], ["M7", 26.452, 138.0], ["M7", 31.852, 138.0],
    ["M7", 37.252, 138.0], ["M7", 42.652, 138.0], ["M7", 48.052, 138.0], ["M7", 53.452, 138.0], ["M7", 58.852, 138.0], ["M7", 64.252, 138.0],
    ["M7", 69.652, 138.0], ["M7", 75.052, 138.0], ["M7", 80.452, 138.0], ["M7", 85.852, 138.0], ["M7", 91.252, 138.0], ["M7", 96.652, 138.0],
    ["M7", 102.052, 138.0], ["M7", 107.452, 138.0], ["M7", 112.852, 138.0], ["M7", 118.252, 138.0], ["M7", 123.652, 138.0], ["M7", 129.052, 138.0],
    ["M7", 134.452, 138.0], ["M7", 139.852, 138.0], ["M7", 145.252, 138.0], ["M7", 150.652, 138.0], ["M7", 156.052, 138.0], ["M7", 161.452, 138.0],
    ["M7", 166.852, 138.0], ["M7", 172.252, 138.0], ["M7", 177.652, 138.0], ["M7", 183.052, 138.0], ["M7", 188.452, 138.0], ["M7", 193.852, 138.0],
    ["M7", 199.252, 138.0], ["M7", 204.652, 138.0], ["M7", 210.052, 138.0], ["M7", 215.452, 138.0], ["M7", 218.152, 138.0], ["M7", 220.852, 138.0],
    ["M7", 223.552, 138.0], ["M7", 226.252, 138.0], ["M7", 228.952, 138.0], ["M7", 231.652, 138.0], ["M7", 237.052, 138.0], ["M7", 242.452, 138.0],
    ["M7", 247.852, 138.0], ["M7", 253.252, 138.0], ["M7", 258.652, 138.0], ["M7", 264.052, 138.0], ["M7", 269.452, 138.0], ["M7", 274.852, 138.0],
    ["M7", 280.252, 138.0], ["M7", 285.652, 138.0], ["M7", 291.052, 138.0], ["M7", 296.452, 138.0], ["M7", 301.852, 138.0], ["M7", 307.252, 138.0],
    ["M7", 312.652, 138.0], ["M7", 318.052, 138.0], ["M7", 323.452, 138.0], ["M7", 328.852, 138.0],
    # chip M8 VDD strap at y = 165
    ["M7", 4.852, 165.0], ["M7", 10.252, 165.0], ["M7", 15.652, 165.0], ["M7", 21.052, 165.0], ["M7", 26.452, 165.0], ["M7", 31.852, 165.0],
    ["M7", 37.252, 165.0], ["M7", 42.652, 165.0], ["M7", 48.052, 165.0], ["M7", 53.452, 165.0], ["M7", 58.852, 165.0], ["M7", 64.252, 165.0],
    ["M7", 69.652, 165.0], ["M7", 75.052, 165.0], ["M7", 80.452, 165.0], ["M7", 85.852, 165.0], ["M7", 91.252, 165.0], ["M7", 96.652, 165.0],
    ["M7", 102.052, 165.0], ["M7", 107.452, 165.0], ["M7", 112.852, 165.0], ["M7", 118.252, 165.0], ["M7", 123.652, 165.0], ["M7", 129.052, 165.0],
    ["M7", 134.452, 165.0], ["M7", 139.852, 165.0], ["M7", 145.252, 165.0], ["M7", 150.652, 165.0], ["M7", 156.052, 165.0], ["M7", 161.452, 165.0],
    ["M7", 166.852, 165.0], ["M7", 172.252, 165.0], ["M7", 177.652, 165.0], ["M7", 183.052, 165.0], ["M7", 188.452, 165.0], ["M7", 193.852, 165.0],
    ["M7", 199.252, 165.0], ["M7", 204.652, 165.0], ["M7", 210.052, 165.0], ["M7", 215.452, 165.0], ["M7", 218.152, 165.0], ["M7", 220.852, 165.0],
    ["M7", 223.552, 165.0], ["M7", 226.252, 165.0], ["M7", 228.952, 165.0], ["M7", 231.652, 165.0], ["M7", 237.052, 165.0], ["M7", 242.452, 165.0],
    ["M7", 247.852, 165.0], ["M7", 253.252, 165.0], ["M7", 258.652, 165.0], ["M7", 264.052, 165.0], ["M7", 269.452, 165.0], ["M7", 274.852, 165.0],
    ["M7", 280.252, 165.0], ["M7", 285.652, 165.0], ["M7", 291.052, 165.0], ["M7", 296.452, 165.0], ["M7", 301.852, 165.0], ["M7", 307.252, 165.0],
    ["M7", 312.652, 165.0], ["M7", 318.052, 165.0], ["M7", 323.452, 165.0], ["M7", 328.852, 165.0]
]
sources.VSS = [
    # chip M8 VSS strap at y = 5
    ["M7", 4.052, 5.0], ["M7", 9.452, 5.0], ["M7", 14.852, 5.0], ["M7", 20.252, 5.0], ["M7", 25.652, 5.0], ["M7", 31.052, 5.0],
    ["M7", 36.452, 5.0], ["M7", 41.852, 5.0], ["M7", 47.252, 5.0], ["M7", 52.652, 5.0], ["M7", 58.052, 5.0], ["M7", 63.452, 5.0],
    ["M7", 68.852, 5.0], ["M7", 74.252, 5.0], ["M7", 79.652, 5.0], ["M7", 85.052, 5.0], ["M7", 90.452, 5.0], ["M7", 95.852, 5.0],
    ["M7", 101.252, 5.0], ["M7", 106.652, 5.0], ["M7", 112.052, 5.0], ["M7", 117.452, 5.0], ["M7", 122.852, 5.0], ["M7", 128.252, 5.0],
    ["M7", 133.652, 5.0], ["M7", 139.052, 5.0], ["M7", 144.452, 5.0], ["M7", 149.852, 5.0], ["M7", 155.252, 5.0], ["M7", 160.652, 5.0],
    ["M7", 166.052, 5.0], ["M7", 171.452, 5.0], ["M7", 176.852, 5.0], ["M7", 182.252, 5.0], ["M7", 187.652, 5.0], ["M7", 193.052, 5.0],
    ["M7", 198.452, 5.0], ["M7", 203.852, 5.0], ["M7", 209.252, 5.0], ["M7", 214.652, 5.0], ["M7", 217.352, 5.0], ["M7", 220.052, 5.0],
    ["M7", 222.752, 5.0], ["M7", 225.452, 5.0], ["M7", 228.152, 5.0], ["M7", 230.852, 5.0], ["M7", 236.252, 5.0], ["M7", 241.652, 5.0],
    ["M7", 247.052, 5.0], ["M7", 252.452, 5.0], ["M7", 257.852, 5.0], ["M7", 263.252, 5.0], ["M7", 268.652, 5.0], ["M7", 274.052, 5.0],
    ["M7", 279.452, 5.0], ["M7", 284.852, 5.0], ["M7", 290.252, 5.0], ["M7", 295.652, 5.0], ["M7", 301.052, 5.0], ["M7", 306.452, 5.0],
    ["M7", 311.852, 5.0], ["M7", 317.252, 5.0], ["M7", 322.652, 5.0], ["M7", 328.052, 5.0], ["M7", 333.452, 5.0],
    # chip M8 VSS strap at y = 32
    ["M7", 4.052, 32.0], ["M7", 9.452, 32.0], ["M7", 14.852, 32.0], ["M7", 20.252, 32.0], ["M7", 25.652, 32.0], ["M7", 31.052, 32.0],
    ["M7", 36.452, 32.0], ["M7", 41.852, 32.0], ["M7", 47.252, 32.0], ["M7", 52.652, 32.0], ["M7", 58.052, 32.0], ["M7", 63.452, 32.0],
    ["M7", 68.852, 32.0], ["M7", 74.252, 32.0], ["M7", 79.652, 32.0], ["M7", 85.052, 32.0], ["M7", 90.452, 32.0], ["M7", 95.852, 32.0],
    ["M7", 101.252, 32.0], ["M7", 106.652, 32.0], ["M7", 112.052, 32.0], ["M7", 117.452, 32.0], ["M7", 122.852, 32.0], ["M7", 128.252, 32.0],
    ["M7", 133.652, 32.0], ["M7", 139.052, 32.0], ["M7", 144.452, 32.0], ["M7", 149.852, 32.0], ["M7", 155.252, 32.0], ["M7", 160.652, 32.0],
    ["M7", 166.052, 32.0], ["M7", 171.452, 32.0], ["M7", 176.852, 32.0], ["M7", 182.252, 32.0], ["M7", 187.652, 32.0], ["M7", 193.052, 32.0],
    ["M7", 198.452, 32.0], ["M7", 203.852, 32.0], ["M7", 209.252, 32.0], ["M7", 214.652, 32.0], ["M7", 217.352, 32.0], ["M7", 220.052, 32.0],
    ["M7", 222.752, 32.0], ["M7", 225.452, 32.0], ["M7", 228.152, 32.0], ["M7", 230.852, 32.0], ["M7", 236.252, 32.0], ["M7", 241.652, 32.0],
    ["M7", 247.052, 32.0], ["M7", 252.452, 32.0], ["M7", 257.852, 32.0], ["M7", 263.252, 32.0], ["M7", 268.652, 32.0], ["M7", 274.052, 32.0],
    ["M7", 279.452, 32.0], ["M7", 284.852, 32.0], ["M7", 290.252, 32.0], ["M7", 295.652, 32.0], ["M7", 301.052, 32.0], ["M7", 306.452, 32.0],
    ["M7", 311.852, 32.0], ["M7", 317.252, 32.0], ["M7", 322.652, 32.0], ["M7", 328.052, 32.0], ["M7", 333.452, 32.0],
    # chip M8 VSS strap at y = 59
    ["M7", 4.052, 59.0], ["M7", 9.452, 59.0], ["M7", 14.852, 59.0], ["M7", 20.252, 59.0], ["M7", 25.652, 59.0], ["M7", 31.052, 59.0],
    ["M7", 36.452, 59.0], ["M7", 41.852, 59.0], ["M7", 47.252, 59.0], ["M7", 52.652, 59.0], ["M7", 58.052, 59.0], ["M7", 63.452, 59.0],
    ["M7", 68.852, 59.0], ["M7", 74.252, 59.0], ["M7", 79.652, 59.0], ["M7", 85.052, 59.0], ["M7", 90.452, 59.0], ["M7", 95.852, 59.0],
    ["M7", 101.252, 59.0], ["M7", 106.652, 59.0], ["M7", 112.052, 59.0], ["M7", 117.452, 59.0], ["M7", 122.852, 59.0], ["M7", 128.252, 59.0],
    ["M7", 133.652, 59.0], ["M7", 139.052, 59.0], ["M7", 144.452, 59.0], ["M7", 149.852, 59.0], ["M7", 155.252, 59.0], ["M7", 160.652, 59.0],
    ["M7", 166.052, 59.0], ["M7", 171.452, 59.0], ["M7", 176.852, 59.0], ["M7", 182.252, 59.0], ["M7", 187.652, 59.0], ["M7", 193.052, 59.0],
    ["M7", 198.452, 59.0], ["M7", 203.852, 59.0], ["M7", 209.252, 59.0], ["M7", 214.652, 59.0], ["M7", 217.352, 59.0], ["M7", 220.052, 59.0],
    ["M7", 222.752, 59.0], ["M7", 225.452, 59.0], ["M7", 228.152, 59.0], ["M7", 230.852, 59.0], ["M7", 236.252, 59.0], ["M7", 241.652, 59.0],
    ["M7", 247.052, 59.0], ["M7", 252.452, 59.0], ["M7", 257.852, 59.0], ["M7", 263.252, 59.0], ["M7", 268.652, 59.0], ["M7", 274.052, 59.0],
    ["M7", 279.452, 59.0], ["M7", 284.852, 59.0], ["M7", 290.252, 59.0], ["M7", 295.652, 59.0], ["M7", 301.052, 59.0], ["M7", 306.452, 59.0],
    ["M7", 311.852, 59.0], ["M7", 317.252, 59.0], ["M7", 322.652, 59.0], ["M7", 328.052, 59.0], ["M7", 333.452, 59.0],
    # chip M8 VSS strap at y = 86
    ["M7", 4.052, 86.0], ["M7", 9.452, 86.0], ["M7", 14.852, 86.0], ["M7", 20.252, 86.0], ["M7", 25.652, 86.0], ["M7", 31.052, 86.0],
    ["M7", 36.452, 86.0], ["M7", 41.852, 86.0], ["M7", 47.252, 86.0], ["M7", 52.652, 86.0], ["M7", 58.052, 86.0], ["M7", 63.452, 86.0],
    ["M7", 68.852, 86.0], ["M7", 74.252, 86.0], ["M7", 79.652, 86.0], ["M7", 85.052, 86.0], ["M7", 90.452, 86.0], ["M7", 95.852, 86.0],
    ["M7", 101.252, 86.0], ["M7", 106.652, 86.0], ["M7", 112.052, 86.0], ["M7", 117.452, 86.0], ["M7", 122.852, 86.0], ["M7", 128.252, 86.0],
    ["M7", 133.652, 86.0], ["M7", 139.052, 86.0], ["M7", 144.452, 86.0], ["M7", 149.852, 86.0], ["M7", 155.252, 86.0], ["M7", 160.652, 86.0],
    ["M7", 166.052, 86.0], ["M7", 171.452, 86.0], ["M7", 176.852, 86.0], ["M7", 182.252, 86.0], ["M7", 187.652, 86.0], ["M7", 193.052, 86.0],
    ["M7", 198.452, 86.0], ["M7", 203.852, 86.0], ["M7", 209.252, 86.0], ["M7", 214.652, 86.0], ["M7", 217.352, 86.0], ["M7", 220.052, 86.0],
    ["M7", 222.752, 86.0], ["M7", 225.452, 86.0], ["M7", 228.152, 86.0], ["M7", 230.852, 86.0], ["M7", 236.252, 86.0], ["M7", 241.652, 86.0],
    ["M7", 247.052, 86.0], ["M7", 252.452, 86.0], ["M7", 257.852, 86.0], ["M7", 263.252, 86.0], ["M7", 268.652, 86.0], ["M7", 274.052, 86.0],
    ["M7", 279.452, 86.0], ["M7", 284.852, 86.0], ["M7", 290.252, 86.0], ["M7", 295.652, 86.0], ["M7", 301.052, 86.0], ["M7", 306.452, 86.0],
    ["M7", 311.852, 86.0], ["M7", 317.252, 86.0], ["M7", 322.652, 86.0], ["M7", 328.052, 86.0], ["M7", 333.452, 86.0],
    # chip M8 VSS strap at y = 113
    ["M7", 4.052, 113.0], ["M7", 9.452, 113.0], ["M7", 14.852, 113.0], ["M7", 20.252, 113.0], ["M7", 25.652, 113.0], ["M7", 31.052, 113.0],
    ["M7", 36.452, 113.0], ["M7", 41.852, 113.0], ["M7", 47.252, 113.0], ["M7", 52.652, 113.0], ["M7", 58.052, 113.0], ["M7", 63.452, 113.0],
    ["M7", 68.852, 113.0], ["M7", 74.252, 113.0], ["M7", 79.652, 113.0], ["M7", 85.052, 113.0], ["M7", 90.452, 113.0], ["M7", 95.852, 113.0],
    ["M7", 101.252, 113.0], ["M7", 106.652, 113.0], ["M7", 112.052, 113.0], ["M7", 117.452, 113.0], ["M7", 122.852, 113.0], ["M7", 128.252, 113.0],
    ["M7", 133.652, 113.0], ["M7", 139.052, 113.0], ["M7", 144.452, 113.0], ["M7", 149.852, 113.0], ["M7", 155.252, 113.0], ["M7", 160.652, 113.0],
    ["M7", 166.052, 113.0], ["M7", 171.452, 113.0], ["M7", 176.852, 113.0], ["M7", 182.252, 113.0], ["M7", 187.652, 113.0], ["M7", 193.052, 113.0],
    ["M7", 198.452, 113.0], ["M7", 203.852, 113.0], ["M7", 209.252, 113.0], ["M7", 214.652, 113.0], ["M7", 217.352, 113.0], ["M7", 220.052, 113.0],
    ["M7", 222.752, 113.0], ["M7", 225.452, 113.0], ["M7", 228.152, 113.0], ["M7", 230.852, 113.0], ["M7", 236.252, 113.0], ["M7", 241.652, 113.0],
    ["M7", 247.052, 113.0], ["M7", 252.452, 113.0], ["M7", 257.852, 113.0], ["M7", 263.252, 113.0], ["M7", 268.652, 113.0], ["M7", 274.052, 113.0],
    ["M7", 279.452, 113.0], ["M7", 284.852, 113.0], ["M7", 290.252, 113.0], ["M7", 295.652, 113.0], ["M7", 301.052, 113.0], ["M7", 306.452, 113.0],
    ["M7", 311.852, 113.0], ["M7", 317.252, 113.0], ["M7", 322.652, 113.0], ["M7", 328.052, 113.0], ["M7", 333.452, 113.0],
    # chip M8 VSS strap at y = 140
    ["M7", 4.052, 140.0], ["M7", 9.452, 140.0], ["M7", 14.852, 140.0], ["M7", 20.252, 140.0], ["M7", 25.652, 140.0], ["M7", 31.052, 140.0],
    ["M7", 36.452, 140.0], ["M7", 41.852, 140.0], ["M7", 47.252, 140.0], ["M7", 52.652, 140.0], ["M7", 58.052, 140.0], ["M7", 63.452, 140.0],
    ["M7", 68.852, 140.0], ["M7", 74.252, 140.0], ["M7", 79.652, 140.0], ["M7", 85.052, 140.0], ["M7", 90.452, 140.0], ["M7", 95.852, 140.0],
    ["M7", 101.252, 140.0], ["M7", 106.652, 140.0], ["M7", 112.052, 140.0], ["M7", 117.452, 140.0], ["M7", 122.852, 140.0], ["M7", 128.252, 140.0],
    ["M7", 133.652, 140.0], ["M7", 139.052, 140.0], ["M7", 144.452, 140.0], ["M7", 149.852, 140.0], ["M7", 155.252, 140.0], ["M7", 160.652, 140.0],
    ["M7", 166.052, 140.0], ["M7", 171.452, 140.0], ["M7", 176.852, 140.0], ["M7", 182.252, 140.0], ["M7", 187.652, 140.0], ["M7", 193.052, 140.0],
    ["M7", 198.452, 140.0], ["M7", 203.852, 140.0], ["M7", 209.252, 140.0], ["M7", 214.652, 140.0], ["M7", 217.352, 140.0], ["M7", 220.052, 140.0],
    ["M7", 222.752, 140.0], ["M7", 225.452, 140.0], ["M7", 228.152, 140.0], ["M7", 230.852, 140.0], ["M7", 236.252, 140.0], ["M7", 241.652, 140.0],
    ["M7", 247.052, 140.0], ["M7", 252.452, 140.0], ["M7", 257.852, 140.0], ["M7", 263.252, 140.0], ["M7", 268.652, 140.0], ["M7", 274.052, 140.0],
    ["M7", 279.452, 140.0], ["M7", 284.852, 140.0], ["M7", 290.252, 140.0], ["M7", 295.652, 140.0], ["M7", 301.052, 140.0], ["M7", 306.452, 140.0],
    ["M7", 311.852, 140.0], ["M7", 317.252, 140.0], ["M7", 322.652, 140.0], ["M7", 328.052, 140.0], ["M7", 333.452, 140.0],
    # chip M8 VSS strap at y = 167
    ["M7", 4.052, 167.0], ["M7", 9.452, 167.0], ["M7", 14.852, 167.0], ["M7", 20.252, 167.0], ["M7", 25.652, 167.0], ["M7", 31.052, 167.0],
    ["M7", 36.452, 167.0], ["M7", 41.852, 167.0], ["M7", 47.252, 167.0], ["M7", 52.652, 167.0], ["M7", 58.052, 167.0], ["M7", 63.452, 167.0],
    ["M7", 68.852, 167.0], ["M7", 74.252, 167.0], ["M7", 79.652, 167.0], ["M7", 85.052, 167.0], ["M7", 90.452, 167.0], ["M7", 95.852, 167.0],
    ["M7", 101.252, 167.0], ["M7", 106.652, 167.0], ["M7", 112.052, 167.0], ["M7", 117.452, 167.0], ["M7", 122.852, 167.0], ["M7", 128.252, 167.0],
    ["M7", 133.652, 167.0], ["M7", 139.052, 167.0], ["M7", 144.452, 167.0], ["M7", 149.852, 167.0], ["M7", 155.252, 167.0], ["M7", 160.652, 167.0],
    ["M7", 166.052, 167.0], ["M7", 171.452, 167.0], ["M7", 176.852, 167.0], ["M7", 182.252, 167.0], ["M7", 187.652, 167.0], ["M7", 193.052, 167.0],
    ["M7", 198.452, 167.0], ["M7", 203.852, 167.0], ["M7", 209.252, 167.0], ["M7", 214.652, 167.0], ["M7", 217.352, 167.0], ["M7", 220.052, 167.0],
    ["M7", 222.752, 167.0], ["M7", 225.452, 167.0], ["M7", 228.152, 167.0], ["M7", 230.852, 167.0], ["M7", 236.252, 167.0], ["M7", 241.652, 167.0],
    ["M7", 247.052, 167.0], ["M7", 252.452, 167.0], ["M7", 257.852, 167.0], ["M7", 263.252, 167.0], ["M7", 268.652, 167.0], ["M7", 274.052, 167.0],
    ["M7", 279.452, 167.0], ["M7", 284.852, 167.0], ["M7", 290.252, 167.0], ["M7", 295.652, 167.0], ["M7", 301.052, 167.0], ["M7", 306.452, 167.0],
    ["M7", 311.852, 167.0], ["M7", 317.252, 167.0], ["M7", 322.652, 167.0], ["M7", 328.052, 167.0], ["M7", 333.452, 167.0]
]

# The block's share of the 3% static drop per rail, with 1% left to the chip's grid up to the M7 supply pins
[[goal]]
figure = "ir_drop_pct"
max = 2.0
