{
 "top": "bobolink_qu",
 "files": [
  "build/lp/src/rtl/qu_pkg.sv",
  "build/lp/src/rtl/bobolink_qu.sv",
  "build/lp/src/rtl/qu_clock_gate.sv",
  "build/lp/src/rtl/qu_clock_mux.sv",
  "build/lp/src/rtl/qu_core_port.sv",
  "build/lp/src/rtl/qu_find_first.sv",
  "build/lp/src/rtl/qu_net_ingress.sv",
  "build/lp/src/rtl/qu_notifier.sv",
  "build/lp/src/rtl/qu_pop_crossbar.sv",
  "build/lp/src/rtl/qu_push_crossbar.sv",
  "build/lp/src/rtl/qu_request_buffer.sv",
  "build/lp/src/rtl/qu_reset_sync.sv",
  "build/lp/src/rtl/qu_ring_client.sv",
  "build/lp/src/rtl/qu_round_robin.sv",
  "build/lp/src/rtl/qu_sensor_if.sv",
  "build/lp/src/rtl/qu_sequencer.sv",
  "build/lp/src/rtl/qu_slice.sv",
  "build/lp/src/rtl/qu_slot_store.sv",
  "build/lp/src/rtl/qu_sram_128x64.sv",
  "build/lp/src/rtl/qu_sync.sv",
  "build/lp/src/rtl/qu_waiter_table.sv",
  "build/lp/src/rtl/qu_wake_engine.sv",
  "build/lp/src/rtl/thermal_droop_sensor.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "qu_tb",
  "files": [
   "build/lp/src/tb/qu_bench_pkg.sv",
   "build/lp/src/tb/qu_core_agent.sv",
   "build/lp/src/tb/qu_net_partner.sv",
   "build/lp/src/tb/qu_ref_model.sv",
   "build/lp/src/tb/qu_ring_master.sv",
   "build/lp/src/tb/qu_scoreboard.sv",
   "build/lp/src/tb/qu_stimulus.sv",
   "build/lp/src/tb/qu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic+full_empty+latency",
   "+test=park_wake",
   "+test=back_to_back",
   "+test=events+ordering+remote+event_once",
   "+test=retry_room",
   "+test=ring_sensor",
   "+test=resets",
   "+test=workload",
   "+test=sensor_peak",
   "+test=hold_waiting+hold_reset+hold_ring_reset",
   "+test=hold_answers+hold_edges",
   "+test=net_control_regs+net_control_busy+net_control_quiet"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "build/lp/src/doc/interface.rst",
 "model": "build/lp/src/tb/qu_ref_model.sv",
 "macros": [
  "qu_slice",
  "thermal_droop_sensor",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lp.mk",
  "sdc": [
   "constraints/bobolink_qu_1000_eco3.sdc"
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
