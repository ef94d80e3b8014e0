{
  "top": "chilaw_mtu",
  "files": [
    "rtl/chilaw_mtu_pkg.sv",
    "rtl/chilaw_clock_gate.sv",
    "rtl/chilaw_config.sv",
    "rtl/chilaw_dn_assemble.sv",
    "rtl/chilaw_dn_capture.sv",
    "rtl/chilaw_dn_fragment.sv",
    "rtl/chilaw_dn_front.sv",
    "rtl/chilaw_dn_parse.sv",
    "rtl/chilaw_elastic_buffer.sv",
    "rtl/chilaw_ipv4_checksum.sv",
    "rtl/chilaw_mbist.sv",
    "rtl/chilaw_realign_shifter.sv",
    "rtl/chilaw_reset_sync.sv",
    "rtl/chilaw_sram_256x64.sv",
    "rtl/chilaw_sram_64x256.sv",
    "rtl/chilaw_tables.sv",
    "rtl/chilaw_tcp_checksum.sv",
    "rtl/chilaw_up_capture.sv",
    "rtl/chilaw_up_clamp.sv",
    "rtl/chilaw_up_classify.sv",
    "rtl/chilaw_up_delay_line.sv",
    "rtl/chilaw_up_extract.sv",
    "rtl/chilaw_up_late_tracker.sv",
    "rtl/chilaw_up_output.sv",
    "rtl/chilaw_up_realign.sv",
    "rtl/chilaw_up_scanner.sv",
    "rtl/chilaw_upstream.sv",
    "rtl/chilaw_mtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chilaw_mtu_tb",
    "files": [
      "tb/chilaw_mtu_model.sv",
      "tb/chilaw_mtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=downstream",
      "+test=fragment",
      "+test=upstream",
      "+test=clamp",
      "+test=config",
      "+test=bist_command",
      "+test=bist_pin",
      "+test=backpressure",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/chilaw_mtu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/chilaw_mtu_func.sdc",
      "constraints/chilaw_mtu.sdc"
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