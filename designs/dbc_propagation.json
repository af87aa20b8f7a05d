{
  "top": "dbc_propagation",
  "files": [
    "rtl/common/dbc_bist_sequencer.sv",
    "rtl/common/dbc_clock_gate.sv",
    "rtl/common/dbc_reset_sync.sv",
    "rtl/common/dbc_sram_256x128.sv",
    "rtl/common/dbc_sram_256x64.sv",
    "rtl/common/dbc_sram_collar.sv",
    "rtl/common/dbc_sync.sv",
    "rtl/propagation/dbc_frontier_merge.sv",
    "rtl/propagation/dbc_label_store.sv",
    "rtl/propagation/dbc_lowest_index.sv",
    "rtl/propagation/dbc_outstanding_rows.sv",
    "rtl/propagation/dbc_propagation.sv",
    "rtl/propagation/dbc_seed_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbc_tb",
    "files": [
      "rtl/tile/dbc_tile.sv",
      "rtl/tile/dbc_tile_chain.sv",
      "rtl/tile/dbc_tile_frontier.sv",
      "rtl/tile/dbc_tile_lane.sv",
      "rtl/tile/dbc_tile_rows.sv",
      "rtl/tile/dbc_tile_slices.sv",
      "rtl/top/dbc_bist_controller.sv",
      "rtl/top/dbc_broadcast.sv",
      "rtl/top/dbc_core_reset_tree.sv",
      "rtl/top/dbc_detection_list.sv",
      "rtl/top/dbc_frame_control.sv",
      "rtl/top/dbc_label_output.sv",
      "rtl/top/dbc_matrix_sequencer.sv",
      "rtl/top/dbc_regs.sv",
      "rtl/top/dbc_regs_apply.sv",
      "rtl/top/dbc_regs_status.sv",
      "rtl/top/dbc_top.sv",
      "tb/dbc_tb_ahb_master.sv",
      "tb/dbc_tb_label_sink.sv",
      "tb/dbc_tb_port_monitor.sv",
      "tb/dbc_tb_stream_source.sv",
      "tb/dbc_tb_reference.sv",
      "tb/dbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_frames",
      "+test=frontier",
      "+test=overflow",
      "+test=apply +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=bist",
      "+test=random +seed=7",
      "+test=distance +seed=6"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_propagation"
  },
  "spec": "doc/specification.rst",
  "model": "model/dbc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbc_propagation/config.mk",
    "sdc": [
      "constraints/dbc_propagation.func.sdc"
    ]
  },
  "goal": {
    "figure": "matrix_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}