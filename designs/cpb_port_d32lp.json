{
  "top": "cpb_port_d32lp",
  "files": [
    "build/d32lp/rtl/cpb_pkg.sv",
    "build/d32lp/rtl/cpb_clock_mux.sv",
    "build/d32lp/rtl/cpb_clock_gate.sv",
    "build/d32lp/rtl/cpb_port_clock_ctrl.sv",
    "build/d32lp/rtl/cpb_ingress.sv",
    "build/d32lp/rtl/cpb_write_gearbox.sv",
    "build/d32lp/rtl/cpb_allocator.sv",
    "build/d32lp/rtl/cpb_read_scheduler.sv",
    "build/d32lp/rtl/cpb_egress_gearbox.sv",
    "build/d32lp/rtl/cpb_credit_ledger.sv",
    "build/d32lp/rtl/cpb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_root",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpb_tb",
    "files": [
      "build/d32lp/rtl/cpb_sync.sv",
      "build/d32lp/rtl/cpb_reset_sync.sv",
      "build/d32lp/rtl/cpb_sram_1r1w_128x64.sv",
      "build/d32lp/rtl/cpb_flit_buffer.sv",
      "build/d32lp/rtl/cpb_regs.sv",
      "build/d32lp/rtl/cpb_cfg_cdc.sv",
      "build/d32lp/rtl/cpb_lt_pipe.sv",
      "build/d32lp/rtl/cpb_top_clock_ctrl.sv",
      "build/d32lp/rtl/cpb_top.sv",
      "build/d32lp/tb/cpb_tb_pkg.sv",
      "build/d32lp/tb/cpb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +rt=460",
      "+test=single_vc +rt=412",
      "+test=long_rt +rt=476",
      "+test=rt220 +rt=248",
      "+test=rt220_single_vc +rt=248",
      "+test=die_errors +seed=1 +rt=460",
      "+test=far_errors +seed=1",
      "+test=backpressure +seed=1",
      "+test=registers +seed=1 +rt=460 +timeout_us=60",
      "+test=resets +seed=1 +rt=460",
      "+test=model_cases +seed=1 +rt=460",
      "+test=random +seed=1"
    ],
    "data": [
      "tests/cases/crc_vectors.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpb_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpb_port_d32lp.func.sdc"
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
