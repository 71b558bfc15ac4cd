{
  "top": "tfb_top",
  "files": [
    "rtl/tfb_pkg.sv",
    "rtl/tfb_byte_selector.sv",
    "rtl/tfb_capture.sv",
    "rtl/tfb_clock_gate.sv",
    "rtl/tfb_crossbar.sv",
    "rtl/tfb_deskew_controller.sv",
    "rtl/tfb_deskew_line.sv",
    "rtl/tfb_framer.sv",
    "rtl/tfb_gearbox.sv",
    "rtl/tfb_lane.sv",
    "rtl/tfb_lane_partition.sv",
    "rtl/tfb_playback.sv",
    "rtl/tfb_register_file.sv",
    "rtl/tfb_register_port.sv",
    "rtl/tfb_reset_sync.sv",
    "rtl/tfb_slot_map.sv",
    "rtl/tfb_source_register.sv",
    "rtl/tfb_sram_512x32.sv",
    "rtl/tfb_sram_port.sv",
    "rtl/tfb_sync.sv",
    "rtl/tfb_top.sv",
    "rtl/tfb_word_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "sc_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfb_tb",
    "files": [
      "model/tfb_model.sv",
      "tb/tfb_register_checker.sv",
      "tb/tfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=deskew",
      "+test=realign",
      "+test=remap",
      "+test=capture",
      "+test=sram_rules",
      "+test=sc_reset",
      "+test=main_reset",
      "+test=both_reset",
      "+test=errors",
      "+test=command_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tfb_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "tfb_lane_partition"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/tfb_top/config.mk",
    "sdc": [
      "constraints/tfb_top.func.sdc"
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