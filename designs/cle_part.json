{
  "top": "cle_part",
  "files": [
    "rtl/cle_part.v",
    "rtl/cle_chunk_buffer.v",
    "rtl/cle_lane.v",
    "rtl/cle_phase_table.v",
    "rtl/cle_phase_rom.v",
    "rtl/cle_complex_multiply.v",
    "rtl/cle_carry_save_tree.v",
    "rtl/cle_idft.v",
    "rtl/cle_idft_butterfly.v",
    "rtl/cle_twiddle.v",
    "rtl/cle_window.v",
    "rtl/cle_tap_power.v",
    "rtl/cle_tap_profile.v",
    "rtl/cle_sram_256x128.v",
    "rtl/cle_clock_gate.v",
    "rtl/cle_reset_sync.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.70765,
      "target_ns": 0.70765
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cle_tb",
    "files": [
      "rtl/cle_clock_mux.v",
      "rtl/cle_clock_reset.v",
      "rtl/cle_cmac.v",
      "rtl/cle_core_regs.v",
      "rtl/cle_covariance.v",
      "rtl/cle_dispatch.v",
      "rtl/cle_drain.v",
      "rtl/cle_egress.v",
      "rtl/cle_engine.v",
      "rtl/cle_ingress.v",
      "rtl/cle_prb_average.v",
      "rtl/cle_ring_node.v",
      "rtl/cle_seq_store.v",
      "rtl/cle_sequencer.v",
      "rtl/cle_sram_256x256.v",
      "rtl/cle_sync.v",
      "rtl/cle_top.v",
      "rtl/cle_vector_queue.v",
      "tb/cle_pll_pkg.sv",
      "tb/cle_tb_pkg.sv",
      "tb/cle_ring_monitor.sv",
      "tb/cle_axis_checker.sv",
      "tb/cle_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=multi +seed=2",
      "+test=cases +cases=b2b,halflag,offset,fullscale +seed=3",
      "+test=cases +cases=workload +seed=11",
      "+test=ring +seed=4",
      "+test=malformed +seed=5",
      "+test=resets +seed=6",
      "+test=sweep_axis +seed=7",
      "+test=sweep_core +seed=8",
      "+test=lock +seed=9",
      "+test=cases +cases=multi +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=scan +seed=12"
    ],
    "instance": "dut.u_part0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cle_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cle_part/config.mk",
    "sdc": [
      "constraints/cle_part_func.sdc"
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
