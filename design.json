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
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isiro_vse_tb",
    "files": [
      "tb/ring_host.sv",
      "tb/isiro_vse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload,throughput +position=2",
      "+test=search +case=basic,high_ids,id_ties +order=shuffle +position=5 +seed=2 +slow_ring_ns=100",
      "+test=search +case=basic,errors +order=interleave +position=0 +seed=3",
      "+test=search +case=collisions,ties,saturation +order=shuffle +stall=1 +position=7 +seed=4",
      "+test=search +case=errors,frames,small_beam +order=shuffle +stall=1 +position=3 +seed=5",
      "+test=search +case=table_writes +order=shuffle +stall=1 +position=1 +seed=6",
      "+test=core_reset +case=basic +stall=1 +position=4 +seed=7",
      "+test=ring_reset +case=basic +position=6 +seed=8",
      "+test=registers +case=basic +position=3 +seed=9",
      "+test=core_reset +case=errors +position=0 +seed=10",
      "+test=search +case=small_beam,frames,ties,id_ties +order=fifo +latency=2 +stall=1 +position=6 +seed=11",
      "+test=search +case=saturation,high_ids,collisions +order=interleave +position=4 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/isiro_vse_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/isiro_vse_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
