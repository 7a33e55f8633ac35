{
 "top": "prml_channel",
 "files": [
  "build/eco4/rtl/prml_acq_seq.sv",
  "build/eco4/rtl/prml_acs.sv",
  "build/eco4/rtl/prml_adc_in.sv",
  "build/eco4/rtl/prml_agc.sv",
  "build/eco4/rtl/prml_ahb_regs.sv",
  "build/eco4/rtl/prml_bmu.sv",
  "build/eco4/rtl/prml_channel.sv",
  "build/eco4/rtl/prml_clock_gate.sv",
  "build/eco4/rtl/prml_control.sv",
  "build/eco4/rtl/prml_core_control.sv",
  "build/eco4/rtl/prml_dc_remove.sv",
  "build/eco4/rtl/prml_eq.sv",
  "build/eco4/rtl/prml_eq_tap.sv",
  "build/eco4/rtl/prml_frame_sync.sv",
  "build/eco4/rtl/prml_freq_det.sv",
  "build/eco4/rtl/prml_interp.sv",
  "build/eco4/rtl/prml_lms_label.sv",
  "build/eco4/rtl/prml_loop_filter.sv",
  "build/eco4/rtl/prml_nco.sv",
  "build/eco4/rtl/prml_phase_det.sv",
  "build/eco4/rtl/prml_reset_sync.sv",
  "build/eco4/rtl/prml_slicer.sv",
  "build/eco4/rtl/prml_stream_out.sv",
  "build/eco4/rtl/prml_survivor.sv",
  "build/eco4/rtl/prml_sync_bit.sv",
  "build/eco4/rtl/prml_sync_bus.sv",
  "build/eco4/rtl/prml_sync_pulse.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "clk_fabric",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "prml_channel_tb",
  "files": [
   "build/eco4/tb/prml_channel_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +kit=asap7 +fabric_ns=2.5",
   "+test=lowrate +kit=asap7 +fabric_ns=2.5",
   "+test=fd_plus +kit=asap7 +fabric_ns=2.5",
   "+test=fd_minus +kit=asap7 +fabric_ns=2.5",
   "+test=core_reset +kit=asap7 +fabric_ns=2.5",
   "+test=fabric_reset +kit=asap7 +fabric_ns=2.5",
   "+test=config_writes +kit=asap7 +fabric_ns=2.5",
   "+test=backpressure +kit=asap7 +fabric_ns=2.5",
   "+test=sync_loss +kit=asap7 +fabric_ns=2.5",
   "+test=front_end_steps +kit=asap7 +fabric_ns=2.5",
   "+test=front_end_ramps +kit=asap7 +fabric_ns=2.5",
   "+test=square_wave +kit=asap7 +fabric_ns=2.5"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/prml_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/asap7.tcl",
  "sdc": [
   "constraints/asap7_1200_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_channel_bits_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
