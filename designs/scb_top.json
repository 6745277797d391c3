{
  "top": "scb_top",
  "files": [
    "rtl/scb_channel_pkg.sv",
    "rtl/scb_clock_gate.sv",
    "rtl/scb_ram_128x64.sv",
    "rtl/scb_hash_table.sv",
    "rtl/scb_key_hash.sv",
    "rtl/scb_valid_array.sv",
    "rtl/scb_ingest.sv",
    "rtl/scb_bank.sv",
    "rtl/scb_match.sv",
    "rtl/scb_age_scan.sv",
    "rtl/scb_crc32.sv",
    "rtl/scb_check.sv",
    "rtl/scb_trace_log.sv",
    "rtl/scb_channel_regs.sv",
    "rtl/scb_channel.sv",
    "rtl/scb_sync.sv",
    "rtl/scb_reset_sync.sv",
    "rtl/scb_clock_mux.sv",
    "rtl/scb_obs_ports.sv",
    "rtl/scb_exp_ports.sv",
    "rtl/scb_trace_merge.sv",
    "rtl/scb_ring_node.sv",
    "rtl/scb_reg_master.sv",
    "rtl/scb_timestamp.sv",
    "rtl/scb_status.sv",
    "rtl/scb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    }
  ],
  "bench": {
    "top": "scb_top_tb",
    "files": [
      "tb/scb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=ordering",
      "+case=backpressure",
      "+case=rebuild",
      "+case=registers",
      "+case=framing",
      "+case=enable",
      "+case=trace_stall",
      "+case=one_beat",
      "+case=resets",
      "+case=timeout_cap",
      "+case=powerup +verilator+rand+reset+2 +verilator+seed+15"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "scb_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scb_top/setup.tcl",
    "sdc": [
      "constraints/scb_top_func.sdc",
      "constraints/scb_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Designing Programmable Parallel LFSR Using Parallel Prefix Trees",
      "Switching Generator LFSR Design in Verilog"
    ]
  }
}
