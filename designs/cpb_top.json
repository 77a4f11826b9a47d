{
  "top": "cpb_top",
  "files": [
    "build/sources/rtl/cpb_pkg.sv",
    "build/sources/rtl/cpb_clock_mux.sv",
    "build/sources/rtl/cpb_clock_gate.sv",
    "build/sources/rtl/cpb_port_clock_ctrl.sv",
    "build/sources/rtl/cpb_ingress.sv",
    "build/sources/rtl/cpb_write_gearbox.sv",
    "build/sources/rtl/cpb_allocator.sv",
    "build/sources/rtl/cpb_read_scheduler.sv",
    "build/sources/rtl/cpb_egress_gearbox.sv",
    "build/sources/rtl/cpb_credit_ledger.sv",
    "build/sources/rtl/cpb_port.sv",
    "build/sources/rtl/cpb_sync.sv",
    "build/sources/rtl/cpb_reset_sync.sv",
    "build/sources/rtl/cpb_sram_1r1w_128x64.sv",
    "build/sources/rtl/cpb_flit_buffer.sv",
    "build/sources/rtl/cpb_regs.sv",
    "build/sources/rtl/cpb_cfg_cdc.sv",
    "build/sources/rtl/cpb_lt_pipe.sv",
    "build/sources/rtl/cpb_top_clock_ctrl.sv",
    "build/sources/rtl/cpb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_root",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpb_tb",
    "files": [
      "build/sources/tb/cpb_tb_pkg.sv",
      "build/sources/tb/cpb_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +rt=204",
      "+test=single_vc +rt=156",
      "+test=long_rt +rt=220",
      "+test=die_errors +seed=1 +rt=204",
      "+test=far_errors +seed=1",
      "+test=backpressure +seed=1",
      "+test=registers +seed=1 +rt=204",
      "+test=resets +seed=1 +rt=204",
      "+test=model_cases +seed=1 +rt=204",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets +seed=2 +rt=160"
    ],
    "data": [
      "tests/cases/crc_vectors.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpb_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "cpb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpb_top.func.sdc"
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
