{
  "top": "hcm_partition",
  "files": [
    "rtl/hcm_pkg.sv",
    "rtl/common/hcm_clock_gate.sv",
    "rtl/common/hcm_reset_stage.sv",
    "rtl/common/hcm_reset_sync.sv",
    "rtl/partition/hcm_bank_ram.sv",
    "rtl/partition/hcm_config.sv",
    "rtl/partition/hcm_fifo.sv",
    "rtl/partition/hcm_hit_fields.sv",
    "rtl/partition/hcm_insert.sv",
    "rtl/partition/hcm_lane.sv",
    "rtl/partition/hcm_partition.sv",
    "rtl/partition/hcm_probe_scheduler.sv",
    "rtl/partition/hcm_resolver.sv",
    "rtl/partition/hcm_scrub.sv",
    "rtl/partition/hcm_setting.sv",
    "rtl/partition/hcm_table_ram.sv",
    "rtl/partition/hcm_table_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hcm_tb",
    "files": [
      "rtl/top/hcm_collection_router.sv",
      "rtl/top/hcm_config_decoder.sv",
      "rtl/top/hcm_induction_multicast.sv",
      "rtl/top/hcm_input_register.sv",
      "rtl/top/hcm_merge_fifo.sv",
      "rtl/top/hcm_north_station.sv",
      "rtl/top/hcm_output_merge.sv",
      "rtl/top/hcm_south_station.sv",
      "rtl/top/hcm_time_base.sv",
      "rtl/top/hcm_top.sv",
      "model/hcm_model.sv",
      "tb/hcm_tb_pkg.sv",
      "tb/hcm_tb_clock_reset.sv",
      "tb/hcm_port_checks.sv",
      "tb/hcm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=conflict",
      "+test=backpressure",
      "+test=config",
      "+test=edges",
      "+test=lead",
      "+test=malformed",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hash_banks +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hcm_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hcm_partition/config.mk",
    "sdc": [
      "constraints/hcm_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
