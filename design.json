{
  "top": "rtr_top",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_apb_regs.sv",
    "rtl/rtr_bank.sv",
    "rtl/rtr_buffer.sv",
    "rtl/rtr_clock_divider.sv",
    "rtl/rtr_clock_forward.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_clock_mux.sv",
    "rtl/rtr_counters.sv",
    "rtl/rtr_crc32.sv",
    "rtl/rtr_entry_switch.sv",
    "rtl/rtr_exit_switch.sv",
    "rtl/rtr_fabric_port.sv",
    "rtl/rtr_flit_assembler.sv",
    "rtl/rtr_handshake.sv",
    "rtl/rtr_link_ctrl.sv",
    "rtl/rtr_link_fifo.sv",
    "rtl/rtr_link_rx.sv",
    "rtl/rtr_link_tx.sv",
    "rtl/rtr_link_watchdog.sv",
    "rtl/rtr_local_port.sv",
    "rtl/rtr_output_allocator.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_round_robin.sv",
    "rtl/rtr_route_hint.sv",
    "rtl/rtr_route_unit.sv",
    "rtl/rtr_slot_table.sv",
    "rtl/rtr_sram_2p_256x32.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fab0_clk_in",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "fab1_clk_in",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "fab2_clk_in",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "fab3_clk_in",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "fab4_clk_in",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "fab5_clk_in",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtr_tb",
    "files": [
      "tb/rtr_bench_packet_pkg.sv",
      "tb/rtr_bench_scoreboard_pkg.sv",
      "tb/rtr_apb_master.sv",
      "tb/rtr_host_model.sv",
      "tb/rtr_link_model.sv",
      "tb/rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=priority",
      "+test=contention",
      "+test=neighbour_reset",
      "+test=crc_error",
      "+test=deadlock",
      "+test=port_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=link_fairness",
      "+test=routing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "R2: A Damped Adaptive Router Design"
    ]
  }
}
