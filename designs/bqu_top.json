{
  "top": "bqu_top",
  "files": [
    "rtl/bqu_axis_cell.sv",
    "rtl/bqu_binning.sv",
    "rtl/bqu_clock_gate.sv",
    "rtl/bqu_clock_mux.sv",
    "rtl/bqu_clock_reset.sv",
    "rtl/bqu_compactor.sv",
    "rtl/bqu_dispatch.sv",
    "rtl/bqu_distance_lane.sv",
    "rtl/bqu_frame_config.sv",
    "rtl/bqu_mbist_engine.sv",
    "rtl/bqu_mbist_seq.sv",
    "rtl/bqu_partition.sv",
    "rtl/bqu_point_store.sv",
    "rtl/bqu_port_stage.sv",
    "rtl/bqu_query_queue.sv",
    "rtl/bqu_range_walker.sv",
    "rtl/bqu_res_port.sv",
    "rtl/bqu_reset_sync.sv",
    "rtl/bqu_result_merge.sv",
    "rtl/bqu_result_queue.sv",
    "rtl/bqu_ring_node.sv",
    "rtl/bqu_rotator.sv",
    "rtl/bqu_sram_128x64_2p.sv",
    "rtl/bqu_sram_256x64.sv",
    "rtl/bqu_stream_slice.sv",
    "rtl/bqu_sync.sv",
    "rtl/bqu_tap.sv",
    "rtl/bqu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bqu_tb",
    "files": [
      "sim/fakeram_256x64.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/bqu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random_stalls +seed=1",
      "+test=dense_k32 +seed=2",
      "+test=edges",
      "+test=resets +seed=4",
      "+test=resets_together +seed=3",
      "+test=errors +seed=5",
      "+test=ring +seed=6",
      "+test=mbist_pass",
      "+test=mbist_fault +bqu_fault=u_part2:g_half[1]:g_table[1]:g_table[4]:g_table[6] +bqu_fault_swap_ns=7000",
      "+test=tap +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/bqu_model.py",
  "macros": [
    "bqu_partition",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bqu_top.tcl",
    "sdc": [
      "constraints/bqu_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
