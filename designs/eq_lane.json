{
  "top": "eq_lane",
  "files": [
    "rtl/eq_clock_gate.sv",
    "rtl/eq_coef_buffer.sv",
    "rtl/eq_sram_64x256.sv",
    "rtl/eq_cov_store.sv",
    "rtl/eq_data_buffer.sv",
    "rtl/eq_lane_control.sv",
    "rtl/eq_cmac.sv",
    "rtl/eq_final_stage.sv",
    "rtl/eq_reciprocal.sv",
    "rtl/eq_ue_program.sv",
    "rtl/eq_ue_writeback.sv",
    "rtl/eq_update_engine.sv",
    "rtl/eq_wiener_interp.sv",
    "rtl/eq_lane_datapath.sv",
    "rtl/eq_sram_256x128.sv",
    "rtl/eq_sram_256x32.sv",
    "rtl/eq_pilot_store.sv",
    "rtl/eq_result_buffer.sv",
    "rtl/eq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eq_lane_tb",
    "files": [
      "tb/eq_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pilots.hex",
      "tests/cases/data.hex",
      "tests/cases/range_pilots.hex",
      "tests/cases/range_data.hex",
      "tests/cases/lane_sets.hex",
      "tests/cases/lane_inverses.hex",
      "tests/cases/lane_expect_workload.hex",
      "tests/cases/lane_expect_range.hex",
      "tests/cases/lane_expect_loaded.hex",
      "tests/cases/lane_expect_stalls.hex",
      "tests/cases/lane_expect_reset.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=range +seed=13",
      "+test=loaded +seed=14",
      "+test=stalls +seed=3",
      "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_lane/config.mk",
    "sdc": [
      "flow/eq_lane/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
