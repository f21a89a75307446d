{
  "top": "cpart",
  "files": [
    "build/fast/rtl/cpart_clock_gate.sv",
    "build/fast/rtl/cpart_sync.sv",
    "build/fast/rtl/cpart_sram_256x64.sv",
    "build/fast/rtl/cpart_tile_fifo.sv",
    "build/fast/rtl/cpart_unpack.sv",
    "build/fast/rtl/cpart_dict.sv",
    "build/fast/rtl/cpart_hash.sv",
    "build/fast/rtl/cpart_record.sv",
    "build/fast/rtl/cpart_pack.sv",
    "build/fast/rtl/cpart_pbuf.sv",
    "build/fast/rtl/cpart_tile_out.sv",
    "build/fast/rtl/cpart_tile.sv",
    "build/fast/rtl/cpart_reset.sv",
    "build/fast/rtl/cpart_col_in.sv",
    "build/fast/rtl/cpart_dispatch.sv",
    "build/fast/rtl/cpart_spine_stage.sv",
    "build/fast/rtl/cpart_merge_stage.sv",
    "build/fast/rtl/cpart_line_out.sv",
    "build/fast/rtl/cpart_regs.sv",
    "build/fast/rtl/cpart_reg_port.sv",
    "build/fast/rtl/cpart.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpart_tb",
    "files": [
      "build/fast/tb/cpart_model.sv",
      "build/fast/tb/cpart_scoreboard.sv",
      "build/fast/tb/cpart_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=dictionary",
      "+test=registers",
      "+test=core_reset",
      "+test=port_reset",
      "+test=resets",
      "+test=reset_edges",
      "+test=errors",
      "+test=long_pages",
      "+test=wide_records",
      "+test=flush_lines"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/tb/cpart_model.sv",
  "macros": [
    "fakeram_256x64",
    "cpart_tile"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
