{
 "top": "sptrsv_engine",
 "files": [
  "rtl/sptrsv_pkg.sv",
  "rtl/bank_arbiter.sv",
  "rtl/bank_crossbar.sv",
  "rtl/bank_fifo.sv",
  "rtl/clock_gate.sv",
  "rtl/dispatcher.sv",
  "rtl/egress_streamer.sv",
  "rtl/fma_lane.sv",
  "rtl/fp32_add.sv",
  "rtl/fp32_fma.sv",
  "rtl/ingress_decoder.sv",
  "rtl/mbist_controller.sv",
  "rtl/panel_buffer.sv",
  "rtl/partition_wrapper.sv",
  "rtl/reset_pipeline.sv",
  "rtl/secded_decode.sv",
  "rtl/secded_encode.sv",
  "rtl/solve_partition.sv",
  "rtl/spine_skid.sv",
  "rtl/sptrsv_engine.sv",
  "rtl/sram_2048x39.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/supernode_sequencer.sv",
  "rtl/sync_cell.sv",
  "rtl/tap_controller.sv",
  "rtl/update_unit.sv",
  "rtl/xb_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "tck",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "spec": "doc/spec.rst",
 "model": "model/engine.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_2048x39",
  "solve_partition"
 ],
 "platform": "asap7",
 "goal": {
  "figure": "bench_fma_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "bench": {
  "top": "sptrsv_tb",
  "files": [
   "tb/sptrsv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2 +stall_cycles=300",
   "+test=narrow",
   "+test=wide +verilator+rand+reset+0",
   "+test=ecc",
   "+test=errors",
   "+test=ahead",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
   "+test=tap +tap_pause +fault_macro=panel_buffer.u_index_map.u_macro +fault_word=90 +fault_bit=31 +fault_value=0 +coupling_macro=g_panel[0].u_memory.u_macro +coupling_aggressor=17 +coupling_word=200 +coupling_bit=5",
   "+test=mbist_reset +mid_run_resets=2 +seed=3",
   "+test=special +seed=1"
  ],
  "timescale": "1ns/1ps"
 },
 "flow": {
  "config": "flow/sptrsv_engine/config.mk",
  "sdc": [
   "constraints/sptrsv_engine/func.sdc"
  ]
 }
}