{
  "top": "cuyahoga_ifc",
  "files": [
    "rtl/ifc_pkg.sv",
    "rtl/ifc_sync.sv",
    "rtl/ifc_clock_gate.sv",
    "rtl/ifc_clock_mux.sv",
    "rtl/ifc_sram_2p.sv",
    "rtl/ifc_sram_1p.sv",
    "rtl/ifc_reset_sync.sv",
    "rtl/ifc_clock_controller.sv",
    "rtl/ifc_ingress.sv",
    "rtl/ifc_write_counter.sv",
    "rtl/ifc_bulk_read.sv",
    "rtl/ifc_farrow.sv",
    "rtl/ifc_combiner.sv",
    "rtl/ifc_weight_loop.sv",
    "rtl/ifc_snapshot.sv",
    "rtl/ifc_correlator_lane.sv",
    "rtl/ifc_correlator_bank.sv",
    "rtl/ifc_peak_search.sv",
    "rtl/ifc_delay_loop.sv",
    "rtl/ifc_power_detect.sv",
    "rtl/ifc_supervisor.sv",
    "rtl/ifc_ring_node.sv",
    "rtl/ifc_registers.sv",
    "rtl/ifc_settings_sync.sv",
    "rtl/cuyahoga_ifc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_adc",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuyahoga_ifc_tb",
    "files": [
      "tb/cuyahoga_ifc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=datapath",
      "+test=ramp",
      "+test=edges_weight",
      "+test=acquire",
      "+test=track",
      "+test=cancel_sweep",
      "+test=resets",
      "+test=resets_sweep",
      "+test=resets_together +seed=7",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ifc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
