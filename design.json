{
  "top": "isiro_vse",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_table.sv",
    "rtl/sram_bitmap.sv",
    "rtl/sram_vector.sv",
    "rtl/pass_through.sv",
    "rtl/ring_node.sv",
    "rtl/query_loader.sv",
    "rtl/vector_buffer.sv",
    "rtl/hop_unit.sv",
    "rtl/multiply_array.sv",
    "rtl/beam_unit.sv",
    "rtl/isiro_vse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/isiro_vse_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/isiro_vse_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
