{
  "top": "plaice_lwe",
  "files": [
    "rtl/lwe_sync.sv",
    "rtl/lwe_reset_sync.sv",
    "rtl/lwe_clock_gate.sv",
    "rtl/lwe_sram_256x64.sv",
    "rtl/lwe_ls_solver.sv",
    "rtl/lwe_sample_select.sv",
    "rtl/lwe_warp_lane.sv",
    "rtl/lwe_coef_store.sv",
    "rtl/lwe_ref_tile.sv",
    "rtl/lwe_src_buffer.sv",
    "rtl/lwe_cost.sv",
    "rtl/lwe_loop_ctrl.sv",
    "rtl/lwe_revision_bit.sv",
    "rtl/lwe_axi_regs.sv",
    "rtl/lwe_mbist.sv",
    "rtl/plaice_lwe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_axi",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plaice_lwe_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/ICGx1_ASAP7_75t_R.sv",
      "tb/plaice_lwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst +limit=values",
      "+test=bist +sram_fault=gen_bank[5]",
      "+test=bist +sram_fault=u_macro +reset=min +verilator+rand+reset+2 +verilator+seed+8",
      "+test=bist_pin +reads=late",
      "+test=reset_core +reset=min +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_axi +limit=reset",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=collide +limit=write +framing=late +reset=min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=edges +next=corner",
      "+test=degenerate +next=rounding +capture=test_mode",
      "+test=shear +next=taps +reset=min +verilator+rand+reset+2 +verilator+seed+9"
    ],
    "defines": {
      "LWE_FIRST_CANDIDATE_CYCLES": 22,
      "LWE_ENGINE_CYCLES": 267
    },
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lwe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
