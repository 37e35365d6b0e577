{
  "top": "cbus",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/cbus_ref.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
