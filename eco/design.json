{
  "top": "congaree_trg",
  "files": [
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sync_2ff.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/lr_table_ram.sv",
    "build/eco/source/rtl/weight_ram.sv",
    "build/eco/source/rtl/frame_input.sv",
    "build/eco/source/rtl/segment_fsm.sv",
    "build/eco/source/rtl/segment_finder.sv",
    "build/eco/source/rtl/lr_lookup.sv",
    "build/eco/source/rtl/priority_encoder.sv",
    "build/eco/source/rtl/candidate_builder.sv",
    "build/eco/source/rtl/mac_lane.sv",
    "build/eco/source/rtl/output_stage.sv",
    "build/eco/source/rtl/fitter.sv",
    "build/eco/source/rtl/slice_control.sv",
    "build/eco/source/rtl/register_port.sv",
    "build/eco/source/rtl/register_file.sv",
    "build/eco/source/rtl/congaree_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.578,
      "target_ns": 12.578
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "congaree_trg_tb",
    "files": [
      "build/eco/source/tb/congaree_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers",
      "+test=segments",
      "+test=lookup",
      "+test=experts",
      "+test=fitter",
      "+test=workload",
      "+test=framing",
      "+test=control",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=scan",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/congaree_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
