{
  "top": "pixel_periphery",
  "files": [
    "build/eco/src/rtl/periphery_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/history_bank.sv",
    "build/eco/src/rtl/group_input.sv",
    "build/eco/src/rtl/pulse_events.sv",
    "build/eco/src/rtl/pixel_state.sv",
    "build/eco/src/rtl/pulse_splitter.sv",
    "build/eco/src/rtl/timewalk_table.sv",
    "build/eco/src/rtl/hit_correction.sv",
    "build/eco/src/rtl/group_registers.sv",
    "build/eco/src/rtl/column_group.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/partition_reset.sv",
    "build/eco/src/rtl/time_base.sv",
    "build/eco/src/rtl/merge_boundary.sv",
    "build/eco/src/rtl/hit_merge.sv",
    "build/eco/src/rtl/hit_queue.sv",
    "build/eco/src/rtl/skid_buffer.sv",
    "build/eco/src/rtl/arbiter_node.sv",
    "build/eco/src/rtl/hit_arbiter.sv",
    "build/eco/src/rtl/crc16.sv",
    "build/eco/src/rtl/frame_formatter.sv",
    "build/eco/src/rtl/output_buffer_ram.sv",
    "build/eco/src/rtl/output_buffer.sv",
    "build/eco/src/rtl/axi_slave.sv",
    "build/eco/src/rtl/register_bridge.sv",
    "build/eco/src/rtl/top_registers.sv",
    "build/eco/src/rtl/pixel_periphery.sv"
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
      "build/eco/src/tb/frame_checker_pkg.sv",
      "build/eco/src/tb/pixel_periphery_tb.sv"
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
      "+test=registers_mask",
      "+test=mask_traffic",
      "+test=mask_pairs",
      "+test=mask_resets"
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
