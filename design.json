{
  "top": "rrb",
  "files": [
    "rtl/rrb_gf_pkg.sv",
    "rtl/rrb.sv",
    "rtl/rrb_clock_gate.sv",
    "rtl/rrb_clock_mux.sv",
    "rtl/rrb_cmd_queue.sv",
    "rtl/rrb_decoder_slice.sv",
    "rtl/rrb_error_tracker.sv",
    "rtl/rrb_framer.sv",
    "rtl/rrb_host_port.sv",
    "rtl/rrb_lane.sv",
    "rtl/rrb_line_decoder.sv",
    "rtl/rrb_phy_front.sv",
    "rtl/rrb_reset_sync.sv",
    "rtl/rrb_retry_tracker.sv",
    "rtl/rrb_ring_node.sv",
    "rtl/rrb_sched_port.sv",
    "rtl/rrb_sram_128x64.sv",
    "rtl/rrb_staging.sv",
    "rtl/rrb_sub_control.sv",
    "rtl/rrb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "rdclk_a",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rdclk_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rdclk_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rdclk_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrb_tb",
    "files": [
      "tb/rrb_tb_pkg.sv",
      "tb/rrb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_ready",
      "+test=errors",
      "+test=same_line",
      "+test=resets",
      "+test=reset_sweep",
      "+test=framing",
      "+test=core_stall",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rs.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rrb_func.sdc"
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
