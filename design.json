{
  "top": "cuatrix_iq",
  "files": [
    "rtl/iq_sync.sv",
    "rtl/iq_icg.sv",
    "rtl/iq_sram_2p.sv",
    "rtl/iq_sram_sp.sv",
    "rtl/iq_dispatch.sv",
    "rtl/iq_rtt.sv",
    "rtl/iq_lpred.sv",
    "rtl/iq_rowcalc.sv",
    "rtl/iq_alloc.sv",
    "rtl/iq_insert.sv",
    "rtl/iq_array.sv",
    "rtl/iq_head.sv",
    "rtl/iq_issue.sv",
    "rtl/iq_regs.sv",
    "rtl/cuatrix_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cuatrix_iq_tb",
    "files": [
      "model/iq_model.sv",
      "tb/cuatrix_iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +slots=6",
      "+test=latency +full_promise +slots=6",
      "+test=chains +full_promise +slots=6",
      "+test=loads +slots=6",
      "+test=flush +slots=6",
      "+test=full +slots=6",
      "+test=holds +slots=6",
      "+test=wrap +slots=6",
      "+test=apb +slots=6",
      "+test=resets +slots=6",
      "+test=random +seed=1 +slots=6",
      "+test=random +seed=2 +slots=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iq_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_cycle",
    "claimed": 6.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dal Pizzol, Previsão de Desvios em Arquiteturas Multitarefa Simultâneas (UFRGS, 2005), Sections 4.3 and 5.2"
    ]
  }
}
