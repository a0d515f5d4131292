{
  "top": "brockville_ecc",
  "files": [
    "rtl/partition/gf256_pkg.sv",
    "rtl/partition/completion_bank.sv",
    "rtl/partition/ecc_channel.sv",
    "rtl/partition/ecc_counts.sv",
    "rtl/partition/ecc_input_stage.sv",
    "rtl/partition/ecc_log_select.sv",
    "rtl/partition/ecc_mbist.sv",
    "rtl/partition/ecc_output_fifo.sv",
    "rtl/partition/ecc_release.sv",
    "rtl/partition/rs_chien_search.sv",
    "rtl/partition/rs_correct_merge.sv",
    "rtl/partition/rs_decoder.sv",
    "rtl/partition/rs_forney.sv",
    "rtl/partition/rs_key_equation.sv",
    "rtl/partition/rs_syndrome.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/pipeline_stage.sv",
    "rtl/common/reset_pipeline.sv",
    "rtl/common/reset_sync.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/brockville_ecc.sv",
    "rtl/top/channel_counters.sv",
    "rtl/top/egress_slice.sv",
    "rtl/top/error_log.sv",
    "rtl/top/ingress_register.sv",
    "rtl/top/log_mbist.sv",
    "rtl/top/log_memory.sv",
    "rtl/top/mbist_controller.sv",
    "rtl/top/register_file.sv",
    "macros/fakeregfile_128x64.v",
    "macros/fakeram_256x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brockville_ecc_tb",
    "files": [
      "tb/rs36_reference_pkg.sv",
      "tb/brockville_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decoder_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=errors",
      "+test=protocol",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=axi_regs",
      "+test=counters",
      "+test=log",
      "+test=bist",
      "+test=backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rs36.py",
  "macros": [
    "ecc_channel",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brockville_ecc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
