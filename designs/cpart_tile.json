{
  "top": "cpart_tile",
  "files": [
    "rtl/cpart_clock_gate.sv",
    "rtl/cpart_sram_256x64.sv",
    "rtl/cpart_tile_fifo.sv",
    "rtl/cpart_unpack.sv",
    "rtl/cpart_dict.sv",
    "rtl/cpart_hash.sv",
    "rtl/cpart_record.sv",
    "rtl/cpart_pack.sv",
    "rtl/cpart_pbuf.sv",
    "rtl/cpart_tile_out.sv",
    "rtl/cpart_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpart_tb",
    "files": [
      "rtl/cpart_sync.sv",
      "rtl/cpart_reset.sv",
      "rtl/cpart_col_in.sv",
      "rtl/cpart_dispatch.sv",
      "rtl/cpart_spine_stage.sv",
      "rtl/cpart_merge_stage.sv",
      "rtl/cpart_line_out.sv",
      "rtl/cpart_regs.sv",
      "rtl/cpart_reg_port.sv",
      "rtl/cpart.sv",
      "tb/cpart_model.sv",
      "tb/cpart_scoreboard.sv",
      "tb/cpart_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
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
  "model": "tb/cpart_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
