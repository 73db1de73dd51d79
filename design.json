{
 "top": "abacus_rtr",
 "files": [
  "rtl/abacus_pkg.sv",
  "rtl/abacus_rtr.sv",
  "rtl/clock_gate.sv",
  "rtl/crossbar.sv",
  "rtl/ejection.sv",
  "rtl/head_buffer.sv",
  "rtl/inject_fifo.sv",
  "rtl/inject_lookup.sv",
  "rtl/inject_ram.sv",
  "rtl/injection.sv",
  "rtl/lfsr.sv",
  "rtl/link_input.sv",
  "rtl/queue_ram.sv",
  "rtl/reg_block.sv",
  "rtl/reg_core.sv",
  "rtl/reg_port.sv",
  "rtl/reset_sync.sv",
  "rtl/route_compute.sv",
  "rtl/switch_alloc.sv",
  "rtl/sync2.sv",
  "rtl/vc_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_reg",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "abacus_rtr_tb",
  "files": [
   "tb/abacus_tb_pkg.sv",
   "tb/abacus_bench_pkg.sv",
   "tb/abacus_rtr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 5,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=slots",
   "+test=registers",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=eject",
   "+test=saturation",
   "+test=starve"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/abacus_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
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
