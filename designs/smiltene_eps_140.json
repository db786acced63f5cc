{
  "top": "smiltene_eps",
  "files": [
    "rtl/eps_pkg.sv",
    "rtl/eps_clock_gate.sv",
    "rtl/eps_keep_buffer.sv",
    "rtl/eps_reset_sync.sv",
    "rtl/eps_line_ram.sv",
    "rtl/eps_line_buffer.sv",
    "rtl/eps_framer.sv",
    "rtl/eps_axi_regs.sv",
    "rtl/eps_status.sv",
    "rtl/eps_window.sv",
    "rtl/eps_direction_unit.sv",
    "rtl/eps_min_select.sv",
    "rtl/eps_delay_line.sv",
    "rtl/eps_tap_select.sv",
    "rtl/eps_output_stage.sv",
    "rtl/eps_datapath.sv",
    "rtl/smiltene_eps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "axi_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smiltene_eps_tb",
    "files": [
      "tb/smiltene_eps_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=geometry,bypass_frames,hold_settings",
      "+test=registers,control_strobes,hold_registers",
      "+test=input_errors,bypass_errors",
      "+test=status_clear",
      "+test=gain_timing,control_timing,control_burst,hold_timing",
      "+test=core_reset,core_reset_edges",
      "+test=axi_reset,axi_reset_edges",
      "+test=both_resets,bypass_resets,hold_resets,both_reset_edges,scan_resets",
      "+test=random",
      "+test=cases,line_period"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eps_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_140.mk",
    "sdc": [
      "constraints/flow_140.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
