{
  "top": "varberga_oam",
  "files": [
    "rtl/oam_pkg.sv",
    "rtl/direction_pkg.sv",
    "rtl/bank_engine.sv",
    "rtl/cell_builder.sv",
    "rtl/cell_parser.sv",
    "rtl/cell_sequencer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/config_command_queue.sv",
    "rtl/config_handler.sv",
    "rtl/config_register_file.sv",
    "rtl/config_response_queue.sv",
    "rtl/egress_select.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/oam_core.sv",
    "rtl/oam_direction.sv",
    "rtl/port_egress.sv",
    "rtl/port_ingress.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_bit.sv",
    "rtl/table_access.sv",
    "rtl/table_clear.sv",
    "rtl/timer_scan.sv",
    "rtl/user_fifo.sv",
    "rtl/varberga_oam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "frx_clk",
      "period_ns": 25.72,
      "target_ns": 25.72
    },
    {
      "port": "atx_clk",
      "period_ns": 25.72,
      "target_ns": 25.72
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "varberga_oam_tb",
    "files": [
      "tb/oam_tb_cells.sv",
      "tb/varberga_oam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 90,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=runts_idle",
      "+test=idle +then=scan_every_tick",
      "+test=reset_mid +then=stamp_after_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+11 +then=released_write",
      "+test=reset_together +verilator+rand+reset+2 +verilator+seed+12 +then=egress_reset_phase",
      "+test=vp_vc +then=paused_cell",
      "+test=fpm_order +then=stamp_held,scan_short_tick",
      "+test=backpressure +then=stamp_wrap",
      "+test=commands +then=stamp_tick_edges",
      "+test=oam_flows +then=source_and_sink",
      "+test=fibre_cut +then=loopback_held",
      "+test=store_forward +then=stamp_both_directions,scan_held_port"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oam_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}