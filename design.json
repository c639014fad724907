{
 "top": "btb",
 "files": [
  "rtl/btb_pkg.sv",
  "rtl/btb.sv",
  "rtl/address_register.sv",
  "rtl/btb_fa.sv",
  "rtl/btb_l0.sv",
  "rtl/btb_l1.sv",
  "rtl/btb_l2.sv",
  "rtl/btb_pq.sv",
  "rtl/btb_regs.sv",
  "rtl/btb_upd.sv",
  "rtl/clock_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_cell.sv"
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
   "model/btb_model.sv",
   "tb/btb_tb_pkg.sv",
   "tb/btb_tb.sv"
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
 "model": "model/btb_model.sv",
 "macros": [
  "fakeram_256x64"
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
