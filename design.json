{
 "top": "tamarisk_hop",
 "files": [
  "rtl/hop_age_compare.sv",
  "rtl/hop_clock_gate.sv",
  "rtl/hop_csr.sv",
  "rtl/hop_rb_sram.sv",
  "rtl/hop_reset_sync.sv",
  "rtl/hop_retry_bank.sv",
  "rtl/hop_ring_stop.sv",
  "rtl/hop_rr_node.sv",
  "rtl/hop_secded_dec.sv",
  "rtl/hop_secded_enc.sv",
  "rtl/hop_slice_arb.sv",
  "rtl/hop_slice_data.sv",
  "rtl/hop_stamp.sv",
  "rtl/hop_sync.sv",
  "rtl/hop_tracker.sv",
  "rtl/tamarisk_hop.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "rr_clk",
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
   "port": "rr_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tamarisk_hop_tb",
  "files": [
   "tb/hop_tb_pkg.sv",
   "tb/hop_ring_model.sv",
   "tb/hop_slice_model.sv",
   "tb/hop_rr_master.sv",
   "tb/hop_scoreboard.sv",
   "tb/tamarisk_hop_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=conflict",
   "+test=starvation",
   "+test=replay",
   "+test=ecc",
   "+test=latency",
   "+test=regring",
   "+test=reset_main",
   "+test=reset_rr",
   "+test=reset_both",
   "+test=random +seed=1",
   "+test=full"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/hop_model.py",
 "macros": [
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/tamarisk_hop.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lookups_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
