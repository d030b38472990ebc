{
  "top": "pisanite_cva",
  "files": [
    "rtl/cva_reset_sync.v",
    "rtl/cva_clock_gate.v",
    "rtl/cva_sram_256x256.v",
    "rtl/cva_sram_256x128.v",
    "rtl/cva_slab_writer.v",
    "rtl/cva_out_stage.v",
    "build/irq_pending/rtl/cva_axi_regs.v",
    "rtl/cva_sequencer.v",
    "rtl/cva_window_former.v",
    "rtl/cva_act_banks.v",
    "rtl/cva_weight_banks.v",
    "rtl/cva_mac_array.v",
    "rtl/cva_requant.v",
    "rtl/pisanite_cva.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "axi_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pisanite_cva_tb",
    "files": ["build/irq_pending/tb/pisanite_cva_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=register_reset",
      "+test=reload",
      "+test=registers",
      "+test=test_mode",
      "+test=reset_events",
      "+test=event_bursts",
      "+test=irq_pending"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cva_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
