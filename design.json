{
  "top": "tsmux",
  "files": [
    "rtl/tsmux_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_64x256.sv",
    "rtl/clock_gen.sv",
    "rtl/ingress.sv",
    "rtl/ring_buffer.sv",
    "rtl/bucket_leak.sv",
    "rtl/pick_node.sv",
    "rtl/pick_tree.sv",
    "rtl/job_queue.sv",
    "rtl/scheduler.sv",
    "rtl/metal_revision.sv",
    "rtl/config_ctrl.sv",
    "rtl/pes_header.sv",
    "rtl/packet_writer.sv",
    "rtl/packetizer.sv",
    "rtl/staging.sv",
    "rtl/pcr_stamper.sv",
    "rtl/stc_counter.sv",
    "rtl/egress.sv",
    "rtl/tsmux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_stc",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_eg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_stc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsmux_tb",
    "files": [
      "model/tsmux_model_pkg.sv",
      "tb/tsmux_tb_pkg.sv",
      "tb/ingress_sender.sv",
      "tb/egress_monitor.sv",
      "tb/tsmux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pcr +seed=2",
      "+test=schedule +seed=12",
      "+test=resets +seed=3",
      "+test=reset_sweep +seed=1 +sweeps=3",
      "+test=pkt_resets +seed=15",
      "+test=review_ring +seed=6",
      "+test=full_load +seed=10",
      "+test=review_au +seed=7",
      "+test=review_config +seed=8",
      "+test=protocol +seed=9",
      "+test=test_mode +seed=5"
    ],
    "seconds": 20
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/tsmux_model_pkg.sv"
  ],
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
