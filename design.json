{
  "top": "vanth_mwl",
  "files": [
    "rtl/mwl_pkg.sv",
    "rtl/mwl_sram_256x64.sv",
    "rtl/mwl_sram_256x32.sv",
    "rtl/mwl_sram_64x28.sv",
    "rtl/mwl_clock_gate.sv",
    "rtl/mwl_sync.sv",
    "rtl/mwl_reset_sync.sv",
    "rtl/mwl_rr_arbiter.sv",
    "rtl/mwl_skid_buffer.sv",
    "rtl/mwl_task_intake.sv",
    "rtl/mwl_expander.sv",
    "rtl/mwl_allocator.sv",
    "rtl/mwl_dispatcher.sv",
    "rtl/mwl_write_port.sv",
    "rtl/mwl_write_xbar.sv",
    "rtl/mwl_vertex_bank.sv",
    "rtl/mwl_prim_bank.sv",
    "rtl/mwl_completion.sv",
    "rtl/mwl_desc_table.sv",
    "rtl/mwl_retire.sv",
    "rtl/mwl_raster_out.sv",
    "rtl/mwl_apb_regs.sv",
    "rtl/vanth_mwl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vanth_mwl_tb",
    "files": ["tb/vanth_mwl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=latency", "+test=capacity", "+test=burst",
      "+test=conflict", "+test=order", "+test=pair", "+test=rate",
      "+test=errors", "+test=core_reset", "+test=apb_reset", "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mwl_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_drain_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
