{
  "top": "cbus",
  "files": [
    "rtl/cbus_pkg.sv",
    "rtl/cbus_clkgate.sv",
    "rtl/cbus_clkmux.sv",
    "rtl/cbus_sync.sv",
    "rtl/cbus_rstsync.sv",
    "rtl/cbus_clkgen.sv",
    "rtl/cbus_sram_pull.sv",
    "rtl/cbus_sram_push.sv",
    "rtl/cbus_cmd_port.sv",
    "rtl/cbus_cmd_arb.sv",
    "rtl/cbus_cmd_bus.sv",
    "rtl/cbus_cmd_queue.sv",
    "rtl/cbus_pull_engine.sv",
    "rtl/cbus_tgt_write.sv",
    "rtl/cbus_tgt_read.sv",
    "rtl/cbus_tgt.sv",
    "rtl/cbus_push_arb.sv",
    "rtl/cbus_csr.sv",
    "rtl/cbus_ring_resp.sv",
    "rtl/cbus_ring_node.sv",
    "rtl/cbus.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cbus_tb",
    "files": ["tb/cbus_tb_pkg.sv", "tb/cbus_tb_engine.sv", "tb/cbus_tb_copro.sv", "tb/cbus_tb_ring.sv", "tb/cbus_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/collide.hex"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=collide",
      "+test=fairness",
      "+test=stream",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cbus_ref.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cbus_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
