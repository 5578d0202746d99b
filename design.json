{
  "top": "gpm_top",
  "files": [
    "rtl/gpm_pkg.sv",
    "rtl/gpm_bist_ctrl.sv",
    "rtl/gpm_clock_gate.sv",
    "rtl/gpm_config_sync.sv",
    "rtl/gpm_merge.sv",
    "rtl/gpm_pair_reader.sv",
    "rtl/gpm_part.sv",
    "rtl/gpm_part_accum.sv",
    "rtl/gpm_part_bist.sv",
    "rtl/gpm_part_edge.sv",
    "rtl/gpm_part_lanes.sv",
    "rtl/gpm_part_load.sv",
    "rtl/gpm_part_prefix.sv",
    "rtl/gpm_part_quad_prefix.sv",
    "rtl/gpm_part_ram.sv",
    "rtl/gpm_part_search.sv",
    "rtl/gpm_part_visit.sv",
    "rtl/gpm_part_window.sv",
    "rtl/gpm_reset_sync.sv",
    "rtl/gpm_ring_node.sv",
    "rtl/gpm_sequencer.sv",
    "rtl/gpm_spine.sv",
    "rtl/gpm_store.sv",
    "rtl/gpm_store_bank.sv",
    "rtl/gpm_store_bist.sv",
    "rtl/gpm_sync.sv",
    "rtl/gpm_tap.sv",
    "rtl/gpm_top.sv",
    "rtl/gpm_writer.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gpm_tb",
    "files": [
      "tb/gpm_tb.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeregfile_128x64.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.vec"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=directed",
      "+test=random +seed=1",
      "+test=resets",
      "+test=ring",
      "+test=bist",
      "+test=bist_fault +fault_inst=u_part2.u_ram5 +fault_addr=17 +fault_bit=100 +fault_value=1 +expect_fail=38",
      "+test=bist_mask +fault_inst=u_store.u_bank6 +fault_mask_bit=3 +expect_fail=7",
      "+test=bist_mask +fault_inst=u_store.u_bank6 +fault_mask_bit=55 +expect_fail=7",
      "+test=malformed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gpm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "gpm_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gpm_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
