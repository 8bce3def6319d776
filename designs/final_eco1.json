{
  "top": "limpet_sfb",
  "files": [
    "build/eco3/eco1/rtl/sfb_sync.v",
    "build/eco3/eco1/rtl/sfb_reset_sync.v",
    "build/eco3/eco1/rtl/sfb_clock_gate.v",
    "build/eco3/eco1/rtl/sfb_clock_invert.v",
    "build/eco3/eco1/rtl/sfb_bank_ram.v",
    "build/eco3/eco1/rtl/sfb_coef_ram.v",
    "build/eco3/eco1/rtl/sfb_ring_node.v",
    "build/eco3/eco1/rtl/sfb_regs.v",
    "build/eco3/eco1/rtl/sfb_reg_bridge.v",
    "build/eco3/eco1/rtl/sfb_input.v",
    "build/eco3/eco1/rtl/sfb_sequencer.v",
    "build/eco3/eco1/rtl/sfb_coef_store.v",
    "build/eco3/eco1/rtl/sfb_lane.v",
    "build/eco3/eco1/rtl/sfb_crossbar.v",
    "build/eco3/eco1/rtl/sfb_bank.v",
    "build/eco3/eco1/rtl/sfb_collect.v",
    "build/eco3/eco1/rtl/sfb_iq_correct.v",
    "build/eco3/eco1/rtl/limpet_sfb.v"
  ],
  "inc": [],
  "defines": [
    "SFB_FINAL"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.7,
      "target_ns": 12.7
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "limpet_sfb_tb",
    "files": [
      "build/eco3/eco1/tb/models/sfb_sram_rules_pkg.sv",
      "build/eco3/eco1/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/eco3/eco1/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/eco3/eco1/tb/sfb_model.sv",
      "build/eco3/eco1/tb/sfb_tb_pkg.sv",
      "build/eco3/eco1/tb/limpet_sfb_tb.sv"
    ],
    "inc": [
      "build/eco3/eco1/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "SFB_FINAL",
      "SFB_ECO1"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=impulse +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=framing +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=enable +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=stalls +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=saturation +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=ring +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=core_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ring_reset +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=iq +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=iq_swap +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/eco1/tb/sfb_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/final/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_in_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
