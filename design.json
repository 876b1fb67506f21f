{
  "top": "spey_dpc",
  "files": [
    "rtl/dpc_pkg.sv",
    "rtl/dpc_ahb_regs.sv",
    "rtl/dpc_clock_gate.sv",
    "rtl/dpc_correct.sv",
    "rtl/dpc_correct_feed.sv",
    "rtl/dpc_correct_seq.sv",
    "rtl/dpc_counter_mirror.sv",
    "rtl/dpc_decide.sv",
    "rtl/dpc_decision_queue.sv",
    "rtl/dpc_delay.sv",
    "rtl/dpc_egress_port.sv",
    "rtl/dpc_egress.sv",
    "rtl/dpc_gate_hold.sv",
    "rtl/dpc_register_slice.sv",
    "rtl/dpc_ingress.sv",
    "rtl/dpc_lane.sv",
    "rtl/dpc_lane_array.sv",
    "rtl/dpc_pair_product.sv",
    "rtl/dpc_pair_seq.sv",
    "rtl/dpc_phase_gen.sv",
    "rtl/dpc_prefix_add.sv",
    "rtl/dpc_reset_sync.sv",
    "rtl/dpc_reset_copy.sv",
    "rtl/dpc_rotation_table.sv",
    "rtl/dpc_run_ctrl.sv",
    "rtl/dpc_slab_ctrl.sv",
    "rtl/dpc_slab_slice.sv",
    "rtl/dpc_sram.sv",
    "rtl/dpc_sync.sv",
    "rtl/dpc_trig_quarter.sv",
    "rtl/dpc_trig_rom.sv",
    "rtl/spey_dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "spey_dpc_tb",
    "files": [
      "tb/spey_dpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=stalls",
      "+test=rst_dsp",
      "+test=rst_fab",
      "+test=disable",
      "+test=framing",
      "+test=ahb",
      "+test=folds",
      "+test=shifts",
      "+test=ties"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpc_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/spey_dpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel prefix adder with efficient critical delay path",
      "Arithmetic tree generation for adder and multiplier designs"
    ]
  }
}
