{
  "top": "alyssum_dli",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/bus_handshake.sv",
    "rtl/link_framer.sv",
    "rtl/lane_deskew.sv",
    "rtl/deskew_control.sv",
    "rtl/link_unpacker.sv",
    "rtl/link_packer.sv",
    "rtl/injection_select.sv",
    "rtl/capture_writer.sv",
    "rtl/replay_engine.sv",
    "rtl/axil_regs.sv",
    "rtl/pass_through.sv",
    "rtl/alyssum_dli.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "clk_pix",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alyssum_dli_tb",
    "files": [
      "tb/dli_bench_pkg.sv",
      "tb/openldi_phy.sv",
      "tb/write_link_partner.sv",
      "tb/read_link_partner.sv",
      "tb/axil_master.sv",
      "tb/dli_scoreboard.sv",
      "tb/alyssum_dli_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=capture +case=jeida_switch,lines_restart",
      "+test=replay +pix_ns=40 +waiting=1,2,4,8,16",
      "+test=replay +pix_ns=13.333 +waiting=1,2,4,8,16",
      "+test=select +case=offset_frame,two_due,third_vsync,slips_reset,three_due,frames_lowered,frames_race,refused_restart",
      "+test=registers",
      "+test=links",
      "+test=overflow",
      "+test=reset_alone",
      "+test=reset_sweep +pix_ns=40",
      "+test=reset_sweep +kinds=pixel,both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reference.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_capture_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
