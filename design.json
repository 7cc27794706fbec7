{
  "top": "pisolite_npu",
  "files": [
    "rtl/npu_pkg.sv",
    "rtl/npu_cam_pipe.sv",
    "rtl/npu_clock_gate.sv",
    "rtl/npu_depthwise.sv",
    "rtl/npu_expand.sv",
    "rtl/npu_ibuf.sv",
    "rtl/npu_obuf.sv",
    "rtl/npu_output.sv",
    "rtl/npu_project.sv",
    "rtl/npu_psum.sv",
    "rtl/npu_requant.sv",
    "rtl/npu_reset_sync.sv",
    "rtl/npu_ring.sv",
    "rtl/npu_sequencer.sv",
    "rtl/npu_sram_2p_128x64.sv",
    "rtl/npu_sram_sp_256x128.sv",
    "rtl/npu_sram_sp_256x64.sv",
    "rtl/npu_stream_in.sv",
    "rtl/npu_stream_out.sv",
    "rtl/npu_sync.sv",
    "rtl/npu_table_pair.sv",
    "rtl/pisolite_npu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pisolite_npu_tb",
    "files": [
      "tb/pisolite_npu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=no_residual",
      "+test=edges",
      "+test=partial",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=partial",
      "+test=stream_errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=status",
      "+test=commit_rules",
      "+test=switch_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/npu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_slice_width_4",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
