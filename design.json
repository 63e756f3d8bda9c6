{
  "top": "amaryllis_arb",
  "files": [
    "rtl/arb_pkg.sv",
    "rtl/arb_store_pkg.sv",
    "rtl/amaryllis_arb.sv",
    "rtl/arb_buffer_writer.sv",
    "rtl/arb_clock_gate.sv",
    "rtl/arb_clock_mux.sv",
    "rtl/arb_free_list.sv",
    "rtl/arb_lane_fifo.sv",
    "rtl/arb_lane_reader.sv",
    "rtl/arb_lane_rx.sv",
    "rtl/arb_output_packer.sv",
    "rtl/arb_ram_bank.sv",
    "rtl/arb_ram_desc.sv",
    "rtl/arb_ram_link.sv",
    "rtl/arb_ram_window.sv",
    "rtl/arb_reg_port.sv",
    "rtl/arb_registers.sv",
    "rtl/arb_release_engine.sv",
    "rtl/arb_release_heap.sv",
    "rtl/arb_release_reader.sv",
    "rtl/arb_reset_sync.sv",
    "rtl/arb_slot_manager.sv",
    "rtl/arb_store.sv",
    "rtl/arb_sync.sv",
    "rtl/arb_toggle_sync.sv",
    "rtl/arb_tracker_first_set.sv",
    "rtl/arb_tracker_mask.sv",
    "rtl/arb_window_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arb_tb",
    "files": [
      "tb/arb_packet.sv",
      "tb/arb_ref_model.sv",
      "tb/arb_scoreboard.sv",
      "tb/arb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=single_channel +seed=11",
      "+test=reorder +seed=3",
      "+test=sustained +seed=4",
      "+test=errors +seed=5",
      "+test=stall +seed=6",
      "+test=aborts +seed=7",
      "+test=sync +seed=8",
      "+test=registers +seed=9",
      "+test=resets +seed=10",
      "+test=release +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/arb_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}