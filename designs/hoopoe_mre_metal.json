{
  "top": "hoopoe_mre",
  "files": [
    "build/metal/src/rtl/common/mre_clock_gate.sv",
    "build/metal/src/rtl/common/mre_ram_256x128.sv",
    "build/metal/src/rtl/common/mre_ram_256x64.sv",
    "build/metal/src/rtl/common/mre_regfile_32x46.sv",
    "build/metal/src/rtl/common/mre_regfile_64x64.sv",
    "build/metal/src/rtl/common/mre_rst_sync.sv",
    "build/metal/src/rtl/common/mre_sync2.sv",
    "build/metal/src/rtl/egress/mre_eg_bank.sv",
    "build/metal/src/rtl/egress/mre_eg_credit.sv",
    "build/metal/src/rtl/egress/mre_eg_desc.sv",
    "build/metal/src/rtl/egress/mre_eg_first.sv",
    "build/metal/src/rtl/egress/mre_eg_oldest.sv",
    "build/metal/src/rtl/egress/mre_eg_out.sv",
    "build/metal/src/rtl/egress/mre_eg_pick.sv",
    "build/metal/src/rtl/egress/mre_eg_queue.sv",
    "build/metal/src/rtl/egress/mre_eg_reader.sv",
    "build/metal/src/rtl/egress/mre_eg_write.sv",
    "build/metal/src/rtl/egress/mre_eg_xbar.sv",
    "build/metal/src/rtl/egress/mre_egress.sv",
    "build/metal/src/rtl/top/hoopoe_mre.sv",
    "build/metal/src/rtl/top/mre_admission.sv",
    "build/metal/src/rtl/top/mre_alias_table.sv",
    "build/metal/src/rtl/top/mre_frame_fifo.sv",
    "build/metal/src/rtl/top/mre_ingress.sv",
    "build/metal/src/rtl/top/mre_ingress_buffer.sv",
    "build/metal/src/rtl/top/mre_launch.sv",
    "build/metal/src/rtl/top/mre_lookup.sv",
    "build/metal/src/rtl/top/mre_reg_core.sv",
    "build/metal/src/rtl/top/mre_reg_mgmt.sv",
    "build/metal/src/rtl/top/mre_reset_ctrl.sv",
    "build/metal/src/rtl/top/mre_table_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoopoe_mre_tb",
    "files": [
      "build/metal/src/tb/mre_tb_pkg.sv",
      "build/metal/src/tb/hoopoe_mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=storm",
      "+test=random",
      "+test=credits",
      "+test=tables",
      "+test=framing",
      "+test=disable",
      "+test=resets",
      "+test=reset_sweep",
      "+test=long",
      "+test=registers",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/hoopoe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "mre_egress"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hoopoe_mre.func.sdc",
      "constraints/hoopoe_mre.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
