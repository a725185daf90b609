{
  "top": "kangra_hds",
  "files": [
    "rtl/kangra_pkg.sv",
    "rtl/kangra_axi_writer.sv",
    "rtl/kangra_clock_gate.sv",
    "rtl/kangra_egress.sv",
    "rtl/kangra_egress_output.sv",
    "rtl/kangra_egress_queue.sv",
    "rtl/kangra_find_first.sv",
    "rtl/kangra_hds.sv",
    "rtl/kangra_header_store.sv",
    "rtl/kangra_host_link.sv",
    "rtl/kangra_ingress.sv",
    "rtl/kangra_page_pool.sv",
    "rtl/kangra_page_pools.sv",
    "rtl/kangra_parser.sv",
    "rtl/kangra_reset_sync.sv",
    "rtl/kangra_rotator.sv",
    "rtl/kangra_sram_256x128.sv",
    "rtl/kangra_sram_256x32.sv",
    "rtl/kangra_sram_256x64.sv",
    "rtl/kangra_staging.sv",
    "rtl/kangra_sync.sv",
    "rtl/kangra_tracker.sv",
    "rtl/kangra_tracker_entry.sv",
    "rtl/kangra_tracker_event.sv",
    "rtl/kangra_tracker_search.sv"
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
      "tb/kangra_tb_pkg.sv",
      "tb/kangra_hds_model.sv",
      "tb/kangra_mac_driver.sv",
      "tb/kangra_axi_slave.sv",
      "tb/kangra_ntf_consumer.sv",
      "tb/kangra_host_model.sv",
      "tb/kangra_hds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=crc +seed=3",
      "+test=poison +seed=4",
      "+test=config +seed=5",
      "+test=pool +seed=6",
      "+test=credits +seed=7",
      "+test=headers +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_host +seed=10",
      "+test=reset_both +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kangra_hds_model.sv",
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
