{
  "top": "ingress_port",
  "files": [
    "rtl/ingress_pkg.sv",
    "rtl/vcrc_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/deskew_lane.sv",
    "rtl/lane_aligner.sv",
    "rtl/vcrc_check.sv",
    "rtl/packet_input.sv",
    "rtl/delay_fifo.sv",
    "rtl/packet_queue.sv",
    "rtl/packet_output.sv",
    "rtl/buffer_manager.sv",
    "rtl/credit_return.sv",
    "rtl/stat_events.sv",
    "rtl/ingress_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingress_cluster_tb",
    "files": [
      "rtl/ingress_pkg.sv",
      "rtl/vcrc_pkg.sv",
      "rtl/pin_input_buffer.sv",
      "rtl/pin_output_buffer.sv",
      "rtl/buffer_channel.sv",
      "rtl/buffer_sram.sv",
      "rtl/clock_divider.sv",
      "rtl/config_regs.sv",
      "rtl/event_counters.sv",
      "rtl/lid_table.sv",
      "rtl/lookup_engine.sv",
      "rtl/lookup_queue.sv",
      "rtl/route_hash.sv",
      "rtl/route_insert.sv",
      "rtl/route_sram.sv",
      "rtl/route_stash.sv",
      "rtl/settings_pipe.sv",
      "rtl/skid_buffer.sv",
      "rtl/ingress_cluster.sv",
      "tb/ingress_tb_pkg.sv",
      "tb/ingress_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ingress_port/config.mk",
    "sdc": [
      "constraints/ingress_port.sdc"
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
