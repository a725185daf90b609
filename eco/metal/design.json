{
  "top": "kangra_hds",
  "files": [
    "build/metal/rtl/kangra_pkg.sv",
    "build/metal/rtl/kangra_axi_writer.sv",
    "build/metal/rtl/kangra_clock_gate.sv",
    "build/metal/rtl/kangra_egress.sv",
    "build/metal/rtl/kangra_egress_output.sv",
    "build/metal/rtl/kangra_egress_queue.sv",
    "build/metal/rtl/kangra_find_first.sv",
    "build/metal/rtl/kangra_hds.sv",
    "build/metal/rtl/kangra_header_store.sv",
    "build/metal/rtl/kangra_host_link.sv",
    "build/metal/rtl/kangra_ingress.sv",
    "build/metal/rtl/kangra_page_pool.sv",
    "build/metal/rtl/kangra_page_pools.sv",
    "build/metal/rtl/kangra_parser.sv",
    "build/metal/rtl/kangra_reset_sync.sv",
    "build/metal/rtl/kangra_rotator.sv",
    "build/metal/rtl/kangra_sram_256x128.sv",
    "build/metal/rtl/kangra_sram_256x32.sv",
    "build/metal/rtl/kangra_sram_256x64.sv",
    "build/metal/rtl/kangra_staging.sv",
    "build/metal/rtl/kangra_sync.sv",
    "build/metal/rtl/kangra_tracker.sv",
    "build/metal/rtl/kangra_tracker_entry.sv",
    "build/metal/rtl/kangra_tracker_event.sv",
    "build/metal/rtl/kangra_tracker_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kangra_hds_tb",
    "files": [
      "build/metal/tb/kangra_tb_pkg.sv",
      "build/metal/tb/kangra_hds_model.sv",
      "build/metal/tb/kangra_mac_driver.sv",
      "build/metal/tb/kangra_axi_slave.sv",
      "build/metal/tb/kangra_ntf_consumer.sv",
      "build/metal/tb/kangra_host_model.sv",
      "build/metal/tb/kangra_hds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +ordering=revised",
      "+test=latency +seed=2 +ordering=revised",
      "+test=crc +seed=3 +ordering=revised",
      "+test=poison +seed=4 +ordering=revised",
      "+test=pool +seed=6 +ordering=revised",
      "+test=credits +seed=7 +ordering=revised",
      "+test=reset_core +seed=9 +ordering=revised",
      "+test=reset_host +seed=10 +ordering=revised",
      "+test=random +seed=12 +ordering=revised",
      "+test=revised_kill +seed=15 +ordering=revised",
      "+test=revised_order +seed=16 +ordering=revised",
      "+test=page_zero +seed=17 +ordering=revised"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/tb/kangra_hds_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/kangra_hds_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
