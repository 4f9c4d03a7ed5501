{
  "top": "riesa_dni",
  "files": [
    "rtl/sram_256x256.sv", "rtl/sram_64x256.sv", "rtl/sram_256x128.sv", "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
    "rtl/input_tracker.sv", "rtl/align_lane.sv", "rtl/delay_align.sv", "rtl/service_selector.sv",
    "rtl/ring_out_assembly.sv", "rtl/tsi_lane.sv", "rtl/drop_tsi.sv", "rtl/config_table.sv",
    "rtl/register_port.sv", "rtl/register_bridge.sv", "rtl/init_control.sv", "rtl/riesa_dni.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9645, "target_ns": 0.9645},
    {"port": "rp_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rp_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "riesa_dni_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx2_ASAP7_75t_R.sv",
      "tb/riesa_dni_stream.sv", "tb/riesa_dni_model.sv", "tb/riesa_dni_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=latency", "+test=tsi", "+test=align", "+test=align_lead",
      "+test=selector", "+test=regport", "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7", "+test=input_errors",
      "+test=reset_random +reset_order=core_port +verilator+rand+reset+2 +verilator+seed+11",
      "+test=column_starts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/riesa_dni_model.sv",
  "macros": ["fakeram7_256x256", "fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/riesa_dni_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["The Temporal Logic Sugar"]}
}
