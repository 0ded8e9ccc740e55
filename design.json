{
  "top": "dlc_top",
  "files": [
    "rtl/common/dlc_pkg.sv",
    "rtl/common/dlc_sync.sv",
    "rtl/common/dlc_tie_cell.sv",
    "rtl/common/dlc_check_guard.sv",
    "rtl/common/dlc_clock_gate.sv",
    "rtl/common/dlc_ram_regfile.sv",
    "rtl/common/dlc_ram_sp.sv",
    "rtl/bank/dlc_bank.sv",
    "rtl/bank/dlc_bank_in.sv",
    "rtl/bank/dlc_combine_buf.sv",
    "rtl/bank/dlc_drain.sv",
    "rtl/bank/dlc_set_hash.sv",
    "rtl/bank/dlc_set_table.sv",
    "rtl/bank/dlc_sort4.sv",
    "rtl/bank/dlc_table_pipe.sv",
    "rtl/bank/dlc_unhash.sv",
    "rtl/top/dlc_bitmap.sv",
    "rtl/top/dlc_ingest.sv",
    "rtl/top/dlc_list_out.sv",
    "rtl/top/dlc_merge.sv",
    "rtl/top/dlc_reg_port.sv",
    "rtl/top/dlc_regs.sv",
    "rtl/top/dlc_round_tag.sv",
    "rtl/top/dlc_staging.sv",
    "rtl/top/dlc_top.sv",
    "rtl/top/dlc_watermark.sv",
    "rtl/top/dlc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlc_tb",
    "files": [
      "tb/dlc_tb_pkg.sv",
      "tb/dlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=spill",
      "+test=rounds",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=drain",
      "+test=walk",
      "+test=regs",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dlc_model.py",
  "macros": [
    "dlc_bank",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dlc_top/setup.tcl",
    "sdc": [
      "sdc/dlc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}