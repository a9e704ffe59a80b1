{
  "top": "elevation_accumulator",
  "files": [
    "rtl/common/elevation_pkg.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/front_end/disparity_receiver.sv",
    "rtl/front_end/front_end.sv",
    "rtl/front_end/grid_mapper.sv",
    "rtl/front_end/point_fifo.sv",
    "rtl/front_end/bist_mux.sv",
    "rtl/front_end/point_fifo_ram.sv",
    "rtl/front_end/pose_transform.sv",
    "rtl/front_end/range_weight.sv",
    "rtl/front_end/reciprocal.sv",
    "rtl/front_end/seed_fill.sv",
    "rtl/front_end/seed_table_ram.sv",
    "rtl/front_end/slot_pipeline.sv",
    "rtl/front_end/triangulation.sv",
    "rtl/tile/grid_tile.sv",
    "rtl/tile/tile_accumulate.sv",
    "rtl/tile/tile_bank.sv",
    "rtl/tile/tile_decay.sv",
    "rtl/tile/tile_decode.sv",
    "rtl/tile/tile_queue.sv",
    "rtl/tile/tile_scheduler.sv",
    "rtl/tile/tile_weight.sv",
    "rtl/top/ahb_registers.sv",
    "rtl/top/core_control.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/elevation_accumulator.sv",
    "rtl/top/mbist_controller.sv",
    "rtl/top/profile_stream.sv",
    "rtl/top/readout.sv",
    "rtl/top/readout_divider.sv",
    "rtl/top/snapshot_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elevation_accumulator_tb",
    "files": [
      "model/elevation_model.sv",
      "tb/elevation_accumulator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist +macro_fault=u_point_fifo +macro_fault_bit=55",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5 +macro_fault=u_snapshot +macro_fault_bit=7",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=same_cell",
      "+test=scroll",
      "+test=edges",
      "+test=aging",
      "+test=stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/elevation_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "front_end",
    "grid_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/elevation_accumulator/config.mk",
    "sdc": [
      "constraints/elevation_accumulator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}