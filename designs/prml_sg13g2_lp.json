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
   "period_ns": 5.714,
   "target_ns": 5.714
  },
  {
   "port": "clk_fabric",
   "period_ns": 20.0,
   "target_ns": 20.0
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
   "+test=workload +kit=sg13g2 +fabric_ns=20",
   "+test=lowrate +kit=sg13g2 +fabric_ns=20",
   "+test=fd_plus +kit=sg13g2 +fabric_ns=20",
   "+test=fd_minus +kit=sg13g2 +fabric_ns=20",
   "+test=core_reset +kit=sg13g2 +fabric_ns=20",
   "+test=fabric_reset +kit=sg13g2 +fabric_ns=20",
   "+test=config_writes +kit=sg13g2 +fabric_ns=20",
   "+test=backpressure +kit=sg13g2 +fabric_ns=20",
   "+test=sync_loss +kit=sg13g2 +fabric_ns=20",
   "+test=front_end_steps +kit=sg13g2 +fabric_ns=20",
   "+test=front_end_ramps +kit=sg13g2 +fabric_ns=20",
   "+test=square_wave +kit=sg13g2 +fabric_ns=20"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/prml_model.py",
 "macros": [],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/sg13g2.tcl",
  "sdc": [
   "constraints/sg13g2_func.sdc"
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
