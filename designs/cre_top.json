{
  "top": "cre_top",
  "files": [
    "rtl/cre_fp_add.sv",
    "rtl/cre_skid_buffer.sv",
    "rtl/cre_crc8.sv",
    "rtl/cre_ram_128x64.sv",
    "rtl/cre_staging.sv",
    "rtl/cre_report_queue.sv",
    "rtl/cre_slot_table.sv",
    "rtl/cre_ingress.sv",
    "rtl/cre_cd_path.sv",
    "rtl/cre_accumulate.sv",
    "rtl/cre_drain.sv",
    "rtl/cre_slice.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_pipe_stage.sv",
    "rtl/cre_rail_queue.sv",
    "rtl/cre_tracker_rail.sv",
    "rtl/cre_segmenter.sv",
    "rtl/cre_tracker.sv",
    "rtl/cre_reg_bank.sv",
    "rtl/cre_apb_port.sv",
    "rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_top_tb",
    "files": [
      "tb/cre_stage_probe_pkg.sv",
      "tb/cre_tb_pkg.sv",
      "tb/top/cre_top_bench_pkg.sv",
      "tb/cre_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collectives",
      "+test=identifier",
      "+test=dead_rail",
      "+test=registers",
      "+test=apb_core_reset",
      "+test=resets",
      "+test=slots",
      "+test=late_peer",
      "+test=random +seed=1",
      "+test=random +seed=2 +apb_period_ns=9.93"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_top/config.mk",
    "sdc": [
      "constraints/cre_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
