{
  "top": "l1d_slice",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram.sv",
    "rtl/l1d_slice_entry.sv",
    "rtl/l1d_slice_load.sv",
    "rtl/l1d_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gairdner_l1d_tb",
    "files": [
      "rtl/l1d_find_first.sv",
      "rtl/l1d_line_choice.sv",
      "rtl/l1d_reset_pipe.sv",
      "rtl/l1d_reg_port.sv",
      "rtl/l1d_buffer_entry.sv",
      "rtl/l1d_buffer_table.sv",
      "rtl/l1d_mq_port.sv",
      "rtl/l1d_fill_check.sv",
      "rtl/l1d_load_request.sv",
      "rtl/l1d_store_route.sv",
      "rtl/l1d_array_sched.sv",
      "rtl/l1d_evict_port.sv",
      "rtl/l1d_aligner.sv",
      "rtl/gairdner_l1d.sv",
      "model/l1d_ref_pkg.sv",
      "tb/l1d_tb_pkg.sv",
      "tb/l1d_tb_checker.sv",
      "tb/gairdner_l1d_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=split",
      "+test=fillbuf",
      "+test=install",
      "+test=stream",
      "+test=reset",
      "+test=regs",
      "+test=allbusy",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l1d_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l1d_slice/config.mk",
    "sdc": [
      "constraints/l1d_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
