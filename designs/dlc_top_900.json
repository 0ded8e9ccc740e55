{
  "top": "dlc_top",
  "files": [
    "build/metal/src/rtl/common/dlc_pkg.sv",
    "build/metal/src/rtl/common/dlc_sync.sv",
    "build/metal/src/rtl/common/dlc_tie_cell.sv",
    "build/metal/src/rtl/common/dlc_check_guard.sv",
    "build/metal/src/rtl/common/dlc_clock_gate.sv",
    "build/metal/src/rtl/common/dlc_ram_regfile.sv",
    "build/metal/src/rtl/common/dlc_ram_sp.sv",
    "build/metal/src/rtl/bank/dlc_bank.sv",
    "build/metal/src/rtl/bank/dlc_bank_in.sv",
    "build/metal/src/rtl/bank/dlc_combine_buf.sv",
    "build/metal/src/rtl/bank/dlc_drain.sv",
    "build/metal/src/rtl/bank/dlc_set_hash.sv",
    "build/metal/src/rtl/bank/dlc_set_table.sv",
    "build/metal/src/rtl/bank/dlc_sort4.sv",
    "build/metal/src/rtl/bank/dlc_table_pipe.sv",
    "build/metal/src/rtl/bank/dlc_unhash.sv",
    "build/metal/src/rtl/top/dlc_bitmap.sv",
    "build/metal/src/rtl/top/dlc_ingest.sv",
    "build/metal/src/rtl/top/dlc_list_out.sv",
    "build/metal/src/rtl/top/dlc_merge.sv",
    "build/metal/src/rtl/top/dlc_reg_port.sv",
    "build/metal/src/rtl/top/dlc_regs.sv",
    "build/metal/src/rtl/top/dlc_round_tag.sv",
    "build/metal/src/rtl/top/dlc_staging.sv",
    "build/metal/src/rtl/top/dlc_top.sv",
    "build/metal/src/rtl/top/dlc_watermark.sv",
    "build/metal/src/rtl/top/dlc_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/metal/src/tb/dlc_tb_pkg.sv",
      "build/metal/src/tb/dlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases/",
      "+test=basic +cases=build/metal/src/tests/cases/",
      "+test=spill +cases=build/metal/src/tests/cases/",
      "+test=rounds +cases=build/metal/src/tests/cases/",
      "+test=credits +cases=build/metal/src/tests/cases/",
      "+test=reset_core +cases=build/metal/src/tests/cases/",
      "+test=reset_reg +cases=build/metal/src/tests/cases/",
      "+test=reset_both +cases=build/metal/src/tests/cases/",
      "+test=drain +cases=build/metal/src/tests/cases/",
      "+test=walk +cases=build/metal/src/tests/cases/",
      "+test=flag6 +cases=build/metal/src/tests/cases/",
      "+test=random +seed=1 +cases=build/metal/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/dlc_model.py",
  "macros": [
    "dlc_bank",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dlc_top_900/setup.tcl",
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
