{
  "top": "pixel_periphery",
  "files": [
    "rtl/periphery_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/history_bank.sv",
    "rtl/group_input.sv",
    "rtl/pulse_events.sv",
    "rtl/pixel_state.sv",
    "rtl/pulse_splitter.sv",
    "rtl/timewalk_table.sv",
    "rtl/hit_correction.sv",
    "rtl/group_registers.sv",
    "rtl/column_group.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/partition_reset.sv",
    "rtl/time_base.sv",
    "rtl/merge_boundary.sv",
    "rtl/hit_merge.sv",
    "rtl/hit_queue.sv",
    "rtl/skid_buffer.sv",
    "rtl/arbiter_node.sv",
    "rtl/hit_arbiter.sv",
    "rtl/crc16.sv",
    "rtl/frame_formatter.sv",
    "rtl/output_buffer_ram.sv",
    "rtl/output_buffer.sv",
    "rtl/axi_slave.sv",
    "rtl/register_bridge.sv",
    "rtl/top_registers.sv",
    "rtl/pixel_periphery.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pixel_periphery_tb",
    "files": [
      "tb/frame_checker_pkg.sv",
      "tb/pixel_periphery_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=splitter",
      "+test=merge",
      "+test=latency",
      "+test=edges",
      "+test=stall3",
      "+test=stall5",
      "+test=timewalk",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/periphery_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "column_group"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/pixel_periphery/config.tcl",
    "sdc": [
      "constraints/pixel_periphery/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
