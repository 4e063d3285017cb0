{
  "top": "ccu_top",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_data_array.sv",
    "rtl/ccu_fence.sv",
    "rtl/ccu_fill_buf.sv",
    "rtl/ccu_l2_port.sv",
    "rtl/ccu_load_table.sv",
    "rtl/ccu_mbist.sv",
    "rtl/ccu_ort.sv",
    "rtl/ccu_part.sv",
    "rtl/ccu_req_link.sv",
    "rtl/ccu_req_pipe.sv",
    "rtl/ccu_req_spine.sv",
    "rtl/ccu_req_stage.sv",
    "rtl/ccu_reset_sync.sv",
    "rtl/ccu_rf_128x64.sv",
    "rtl/ccu_rf_64x64.sv",
    "rtl/ccu_ring_master.sv",
    "rtl/ccu_ring_node.sv",
    "rtl/ccu_rsp_hold.sv",
    "rtl/ccu_rsp_spine.sv",
    "rtl/ccu_sram_256x128.sv",
    "rtl/ccu_sync.sv",
    "rtl/ccu_tag_array.sv",
    "rtl/ccu_top.sv",
    "rtl/ccu_wcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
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
    }
  ],
  "bench": {
    "top": "ccu_tb",
    "files": [
      "tb/ccu_tb_pkg.sv",
      "tb/ccu_l2_slice.sv",
      "tb/ccu_cluster.sv",
      "tb/ccu_ring_host.sv",
      "tb/ccu_reset_check.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_active",
      "+test=idle",
      "+test=litmus",
      "+test=collide",
      "+test=rollover",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=models",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccu_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "ccu_part"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
