{
  "top": "birjand_eq",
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
    "rtl/eq_trk_builder_program.sv",
    "rtl/eq_trk_builder.sv",
    "rtl/eq_trk_correlator.sv",
    "rtl/eq_trk_engine.sv",
    "rtl/eq_trk_pilot_buffer.sv",
    "rtl/eq_trk_recip_share.sv",
    "rtl/eq_trk_sequencer.sv",
    "rtl/eq_trk_rotation_rom.sv",
    "rtl/eq_trk_solver_program.sv",
    "rtl/eq_trk_theta_table.sv",
    "rtl/eq_trk_solver.sv",
    "rtl/eq_tracker.sv",
    "rtl/birjand_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "reg_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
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
    "top": "birjand_eq_tb",
    "files": [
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
      "tests/cases/aligned_pilots.hex",
      "tests/cases/aligned_expect.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=stalls +seed=3",
      "+test=power_up +seed=8 +verilator+rand+reset+2",
      "+test=resets +seed=4",
      "+test=register_reset +seed=5",
      "+test=intake +seed=6",
      "+test=backpressure +seed=7",
      "+test=doppler +first=0 +slots=3 +seed=9 +aligned=1",
      "+test=random_register_first +seed=14 +verilator+rand+reset+2 +verilator+seed+14",
      "+test=random_core_first +seed=15 +verilator+rand+reset+2 +verilator+seed+15",
      "+test=crossing_resets +seed=16 +verilator+rand+reset+2 +verilator+seed+16"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/birjand_eq.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128",
    "eq_lane",
    "eq_tracker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/birjand_eq/config.mk",
    "sdc": [
      "flow/birjand_eq/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
