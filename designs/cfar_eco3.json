{
  "top": "cfar",
  "files": [
    "build/cfar_eco3/src/rtl/cfar_sync.v",
    "build/cfar_eco3/src/rtl/cfar_reset_sync.v",
    "build/cfar_eco3/src/rtl/cfar_clock_gate.v",
    "build/cfar_eco3/src/rtl/cfar_sram.v",
    "build/cfar_eco3/src/rtl/cfar_revision.v",
    "build/cfar_eco3/src/rtl/cfar_ahb_regs.v",
    "build/cfar_eco3/src/rtl/cfar_core_control.v",
    "build/cfar_eco3/src/rtl/cfar_stream_in.v",
    "build/cfar_eco3/src/rtl/cfar_table_builder.v",
    "build/cfar_eco3/src/rtl/cfar_bank_ring.v",
    "build/cfar_eco3/src/rtl/cfar_bank_read.v",
    "build/cfar_eco3/src/rtl/cfar_corner_unit.v",
    "build/cfar_eco3/src/rtl/cfar_window_unit.v",
    "build/cfar_eco3/src/rtl/cfar_stream_out.v",
    "build/cfar_eco3/src/rtl/cfar.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cfar_tb",
    "files": ["build/cfar_eco3/src/tb/cfar_tb.sv"],
    "inc": [],
    "data": ["tests/cases/cases_settings.hex", "tests/cases/cases_power.hex", "tests/cases/cases_mask.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=extremes_small", "+test=extremes_wide", "+test=bins_sweep",
                 "+test=row_gaps", "+test=framing", "+test=registers", "+test=core_reset", "+test=bus_reset",
                 "+test=reset_sweep", "+test=events", "+test=random +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "build/cfar_eco3/src/model/cfar_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cfar_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
