{
  "top": "rrs_chan",
  "files": [
    "rtl/rrs_reset_sync.sv",
    "rtl/rrs_sync.sv",
    "rtl/rrs_clock_gate.sv",
    "rtl/rrs_skid_buffer.sv",
    "rtl/rrs_sram_256x64.sv",
    "rtl/rrs_sram_256x128.sv",
    "rtl/rrs_valley.sv",
    "rtl/rrs_bank.sv",
    "rtl/rrs_xport.sv",
    "rtl/rrs_dsc_in.sv",
    "rtl/rrs_retry_table.sv",
    "rtl/rrs_retry_fsm.sv",
    "rtl/rrs_roq.sv",
    "rtl/rrs_cpl_cdc.sv",
    "rtl/rrs_cmd_out.sv",
    "rtl/rrs_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "chan_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "chan_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrs_top_tb",
    "files": [
      "rtl/rrs_spine_buffer.sv",
      "rtl/rrs_round_robin.sv",
      "rtl/rrs_xbar_network.sv",
      "rtl/rrs_xbar.sv",
      "rtl/rrs_cfg_decode.sv",
      "rtl/rrs_desc_dist.sv",
      "rtl/rrs_top.sv",
      "tb/rrs_tb_pkg.sv",
      "tb/rrs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/estimate_sequence.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=retry",
      "+test=order",
      "+test=estimates",
      "+test=core_reset",
      "+test=channel_reset",
      "+test=reset_sweep",
      "+test=command_reset",
      "+test=random_reset +seed=3",
      "+test=retry +test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rrs_chan/config.mk",
    "sdc": [
      "constraints/rrs_chan.func.sdc"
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