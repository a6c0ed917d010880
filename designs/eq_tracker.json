{
  "top": "eq_tracker",
  "files": [
    "rtl/eq_clock_gate.sv",
    "rtl/eq_trk_builder_program.sv",
    "rtl/eq_trk_builder.sv",
    "rtl/eq_sram_256x128.sv",
    "rtl/eq_trk_correlator.sv",
    "rtl/eq_trk_engine.sv",
    "rtl/eq_trk_pilot_buffer.sv",
    "rtl/eq_reciprocal.sv",
    "rtl/eq_trk_recip_share.sv",
    "rtl/eq_trk_sequencer.sv",
    "rtl/eq_trk_rotation_rom.sv",
    "rtl/eq_trk_solver_program.sv",
    "rtl/eq_trk_theta_table.sv",
    "rtl/eq_trk_solver.sv",
    "rtl/eq_tracker.sv"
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
    "top": "birjand_eq_tb",
    "files": [
      "rtl/eq_coef_buffer.sv",
      "rtl/eq_sram_64x256.sv",
      "rtl/eq_cov_store.sv",
      "rtl/eq_data_buffer.sv",
      "rtl/eq_lane_control.sv",
      "rtl/eq_cmac.sv",
      "rtl/eq_final_stage.sv",
      "rtl/eq_ue_program.sv",
      "rtl/eq_ue_writeback.sv",
      "rtl/eq_update_engine.sv",
      "rtl/eq_wiener_interp.sv",
      "rtl/eq_lane_datapath.sv",
      "rtl/eq_sram_256x32.sv",
      "rtl/eq_pilot_store.sv",
      "rtl/eq_result_buffer.sv",
      "rtl/eq_lane.sv",
      "rtl/eq_top_broadcast.sv",
      "rtl/eq_sync.sv",
      "rtl/eq_top_config.sv",
      "rtl/eq_top_fetch.sv",
      "rtl/eq_top_intake.sv",
      "rtl/eq_top_merge.sv",
      "rtl/eq_top_reg_port.sv",
      "rtl/eq_reset_sync.sv",
      "rtl/eq_top_reset.sv",
      "rtl/eq_top_status.sv",
      "rtl/birjand_eq.sv",
      "tb/eq_tb_symbol_buffer.sv",
      "tb/eq_tb_register_host.sv",
      "tb/birjand_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pilots.hex",
      "tests/cases/data.hex",
      "tests/cases/expect_slot0.hex",
      "tests/cases/expect_slot1.hex",
      "tests/cases/expect_regularization.hex",
      "tests/cases/doppler_pilots.hex",
      "tests/cases/doppler_data.hex",
      "tests/cases/doppler_expect.hex",
      "tests/cases/doppler_settings.hex",
      "tests/cases/range_pilots.hex",
      "tests/cases/range_data.hex",
      "tests/cases/range_expect.hex"
    ],
    "instance": "dut.u_tracker",
    "plusargs": [
      "+test=workload",
      "+test=doppler +first=0 +slots=3 +seed=9",
      "+test=doppler +first=3 +slots=3 +seed=10",
      "+test=doppler +first=6 +slots=3 +seed=11",
      "+test=doppler +first=9 +slots=4 +seed=12",
      "+test=range +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_tracker/config.mk",
    "sdc": [
      "flow/eq_tracker/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
