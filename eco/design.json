{
  "top": "isiro_vse",
  "files": [
    "build/eco/source/rtl/sync_cell.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sram_table.sv",
    "build/eco/source/rtl/sram_bitmap.sv",
    "build/eco/source/rtl/sram_vector.sv",
    "build/eco/source/rtl/pass_through.sv",
    "build/eco/source/rtl/ring_node.sv",
    "build/eco/source/rtl/query_loader.sv",
    "build/eco/source/rtl/vector_buffer.sv",
    "build/eco/source/rtl/hop_unit.sv",
    "build/eco/source/rtl/multiply_array.sv",
    "build/eco/source/rtl/beam_unit.sv",
    "build/eco/source/rtl/isiro_vse.sv"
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
      "build/eco/source/tb/ring_host.sv",
      "build/eco/source/tb/isiro_vse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload,throughput +position=2",
      "+test=search +case=basic,high_ids,id_ties +order=shuffle +position=5 +seed=2 +slow_ring_ns=100",
      "+test=search +case=basic,errors +order=interleave +position=0 +seed=3",
      "+test=search +case=collisions,ties,saturation +order=shuffle +stall=1 +position=7 +seed=4",
      "+test=search,rejected +case=errors,frames,small_beam +order=shuffle +stall=1 +position=3 +seed=5",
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
  "model": "build/eco/source/model/isiro_vse_model.py",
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
