{
 "top": "btb",
 "files": [
  "build/eco32/src/rtl/btb_pkg.sv",
  "build/eco32/src/rtl/btb.sv",
  "build/eco32/src/rtl/address_register.sv",
  "build/eco32/src/rtl/btb_fa.sv",
  "build/eco32/src/rtl/btb_l0.sv",
  "build/eco32/src/rtl/btb_l1.sv",
  "build/eco32/src/rtl/btb_l2.sv",
  "build/eco32/src/rtl/btb_pq.sv",
  "build/eco32/src/rtl/btb_regs.sv",
  "build/eco32/src/rtl/btb_upd.sv",
  "build/eco32/src/rtl/clock_gate.sv",
  "build/eco32/src/rtl/reset_sync.sv",
  "build/eco32/src/rtl/sram_256x128.sv",
  "build/eco32/src/rtl/sram_256x64.sv",
  "build/eco32/src/rtl/sync_cell.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "reg_clk",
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
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "btb_tb",
  "files": [
   "build/eco32/src/model/btb_model.sv",
   "build/eco32/src/tb/btb_tb_pkg.sv",
   "build/eco32/src/tb/btb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=fetch",
   "+test=level1",
   "+test=level2",
   "+test=overrides",
   "+test=registers",
   "+test=resets",
   "+test=reset_sweep",
   "+test=corners +seed=5",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "build/eco32/src/model/btb_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/btb/config.tcl",
  "sdc": [
   "constraints/btb_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
