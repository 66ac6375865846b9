{
  "top": "tso_top",
  "files": [
    "rtl/tso_top.v",
    "rtl/tso_desc_in.v",
    "rtl/tso_pack.v",
    "rtl/tso_rot_copy.v",
    "rtl/tso_parser.v",
    "rtl/tso_csum.v",
    "rtl/tso_buffer.v",
    "rtl/tso_segmenter.v",
    "rtl/tso_hdr_context.v",
    "rtl/tso_unpack.v",
    "rtl/tso_egress.v",
    "rtl/tso_ring_node.v",
    "rtl/tso_regs.v",
    "rtl/tso_sram_256x64.v",
    "rtl/tso_sram_64x256.v",
    "rtl/tso_sram_64x28.v",
    "rtl/tso_clock_gate.v",
    "rtl/tso_sync.v",
    "rtl/tso_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tso_tb",
    "files": ["tb/tso_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=plain",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=turnaround",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=random_b +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tso_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/tso_func.sdc", "constraints/tso_shift.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
