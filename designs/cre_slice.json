{
  "top": "cre_slice",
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
    "rtl/cre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cre_slice_tb",
    "files": [
      "tb/cre_tb_pkg.sv",
      "tb/cre_stage_probe_pkg.sv",
      "tb/slice/cre_slice_model_pkg.sv",
      "tb/slice/cre_slice_traffic_pkg.sv",
      "tb/cre_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_add_vectors.hex",
      "tests/cases/slice_reference.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=arith",
      "+test=window",
      "+test=framing",
      "+test=drain",
      "+test=stream",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reference"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_slice/config.mk",
    "sdc": [
      "constraints/cre_slice/func.sdc"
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
