{
 "top": "qu_slice",
 "files": [
  "build/eco2/src/rtl/qu_pkg.sv",
  "build/eco2/src/rtl/qu_find_first.sv",
  "build/eco2/src/rtl/qu_clock_gate.sv",
  "build/eco2/src/rtl/qu_sram_128x64.sv",
  "build/eco2/src/rtl/qu_slot_store.sv",
  "build/eco2/src/rtl/qu_waiter_table.sv",
  "build/eco2/src/rtl/qu_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "qu_tb",
  "files": [
   "build/eco2/src/rtl/bobolink_qu.sv",
   "build/eco2/src/rtl/qu_clock_mux.sv",
   "build/eco2/src/rtl/qu_core_port.sv",
   "build/eco2/src/rtl/qu_net_ingress.sv",
   "build/eco2/src/rtl/qu_notifier.sv",
   "build/eco2/src/rtl/qu_pop_crossbar.sv",
   "build/eco2/src/rtl/qu_push_crossbar.sv",
   "build/eco2/src/rtl/qu_request_buffer.sv",
   "build/eco2/src/rtl/qu_reset_sync.sv",
   "build/eco2/src/rtl/qu_ring_client.sv",
   "build/eco2/src/rtl/qu_round_robin.sv",
   "build/eco2/src/rtl/qu_sensor_if.sv",
   "build/eco2/src/rtl/qu_sequencer.sv",
   "build/eco2/src/rtl/qu_sync.sv",
   "build/eco2/src/rtl/qu_wake_engine.sv",
   "build/eco2/src/rtl/thermal_droop_sensor.sv",
   "build/eco2/src/tb/qu_bench_pkg.sv",
   "build/eco2/src/tb/qu_core_agent.sv",
   "build/eco2/src/tb/qu_net_partner.sv",
   "build/eco2/src/tb/qu_ref_model.sv",
   "build/eco2/src/tb/qu_ring_master.sv",
   "build/eco2/src/tb/qu_scoreboard.sv",
   "build/eco2/src/tb/qu_stimulus.sv",
   "build/eco2/src/tb/qu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic+full_empty+latency",
   "+test=park_wake",
   "+test=back_to_back",
   "+test=events+ordering+remote",
   "+test=retry_room",
   "+test=ring_sensor",
   "+test=resets",
   "+test=workload",
   "+test=sensor_peak",
   "+test=hold_waiting+hold_reset+hold_ring_reset",
   "+test=hold_answers+hold_edges",
   "+test=net_control_regs+net_control_busy+net_control_quiet"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0"
 },
 "spec": "build/eco2/src/doc/interface.rst",
 "model": "build/eco2/src/tb/qu_ref_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/grade.mk",
  "sdc": [
   "constraints/qu_slice_1000.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
