{
  "top": "ddrc",
  "files": [
    "rtl/ddrc_pkg.sv",
    "rtl/ddrc_clock_gate.sv",
    "rtl/ddrc_sync.sv",
    "rtl/ddrc_reset_sync.sv",
    "rtl/ddrc_sram_256x32.sv",
    "rtl/ddrc_sram_512x32.sv",
    "rtl/ddrc_ring.sv",
    "rtl/ddrc_intake.sv",
    "rtl/ddrc_bank_tracker.sv",
    "rtl/ddrc_rank_timer.sv",
    "rtl/ddrc_sequencer.sv",
    "rtl/ddrc_write_buffer.sv",
    "rtl/ddrc_return_buffer.sv",
    "rtl/ddrc_retimer.sv",
    "rtl/ddrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctl_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddrc_tb",
    "files": [
      "tb/ddrc_tb_pkg.sv",
      "tb/ddrc_dfi_dram.sv",
      "tb/ddrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_line",
      "+test=stale_pair",
      "+test=queue_full",
      "+test=starve",
      "+test=bad_table,table_refused,late_bundle",
      "+test=reload_traffic",
      "+test=cl5_cwl6,align_judge",
      "+test=reset_ctl,reset_write,reset_table +verilator+rand+reset+2",
      "+test=reset_ring,ring_reload",
      "+test=zqcs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddrc_ref.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/ddrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": 20
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
