{
  "top": "ingress_cluster",
  "files": [
    "rtl/ingress_pkg.sv",
    "rtl/vcrc_pkg.sv",
    "rtl/pin_input_buffer.sv",
    "rtl/pin_output_buffer.sv",
    "rtl/buffer_channel.sv",
    "rtl/buffer_manager.sv",
    "rtl/buffer_sram.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_mux.sv",
    "rtl/config_regs.sv",
    "rtl/credit_return.sv",
    "rtl/delay_fifo.sv",
    "rtl/deskew_lane.sv",
    "rtl/event_counters.sv",
    "rtl/ingress_port.sv",
    "rtl/lane_aligner.sv",
    "rtl/lid_table.sv",
    "rtl/lookup_engine.sv",
    "rtl/lookup_queue.sv",
    "rtl/packet_input.sv",
    "rtl/packet_output.sv",
    "rtl/packet_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/route_hash.sv",
    "rtl/route_insert.sv",
    "rtl/route_sram.sv",
    "rtl/route_stash.sv",
    "rtl/settings_pipe.sv",
    "rtl/skid_buffer.sv",
    "rtl/stat_events.sv",
    "rtl/sync_bit.sv",
    "rtl/vcrc_check.sv",
    "rtl/ingress_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingress_cluster_tb",
    "files": [
      "tb/ingress_tb_pkg.sv",
      "tb/ingress_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_prefix",
      "+test=collide",
      "+test=skew",
      "+test=ppm +then=skew_ppm",
      "+test=keys",
      "+test=credit +then=lver",
      "+test=reset_core +then=lid_reset",
      "+test=reset_rx",
      "+test=reset_cfg",
      "+test=reset_all +seed=7 +verilator+rand+reset+2 +verilator+seed+23",
      "+test=small_packets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ingress_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "ingress_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ingress_cluster/config.mk",
    "sdc": [
      "constraints/ingress_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
