{
 "top": "qu_slice",
 "files": [
  "rtl/qu_pkg.sv",
  "rtl/qu_find_first.sv",
  "rtl/qu_clock_gate.sv",
  "rtl/qu_sram_128x64.sv",
  "rtl/qu_slot_store.sv",
  "rtl/qu_waiter_table.sv",
  "rtl/qu_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0666,
   "target_ns": 1.0666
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
   "rtl/bobolink_qu.sv",
   "rtl/qu_clock_mux.sv",
   "rtl/qu_core_port.sv",
   "rtl/qu_net_ingress.sv",
   "rtl/qu_notifier.sv",
   "rtl/qu_pop_crossbar.sv",
   "rtl/qu_push_crossbar.sv",
   "rtl/qu_request_buffer.sv",
   "rtl/qu_reset_sync.sv",
   "rtl/qu_ring_client.sv",
   "rtl/qu_round_robin.sv",
   "rtl/qu_sensor_if.sv",
   "rtl/qu_sequencer.sv",
   "rtl/qu_sync.sv",
   "rtl/qu_wake_engine.sv",
   "rtl/thermal_droop_sensor.sv",
   "tb/qu_bench_pkg.sv",
   "tb/qu_core_agent.sv",
   "tb/qu_net_partner.sv",
   "tb/qu_ref_model.sv",
   "tb/qu_ring_master.sv",
   "tb/qu_scoreboard.sv",
   "tb/qu_stimulus.sv",
   "tb/qu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=full_empty",
   "+test=park_wake",
   "+test=back_to_back",
   "+test=ordering",
   "+test=retry_room",
   "+test=remote",
   "+test=events",
   "+test=ring_sensor",
   "+test=resets",
   "+test=workload",
   "+test=latency"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0"
 },
 "spec": "doc/interface.rst",
 "model": "tb/qu_ref_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/slice.mk",
  "sdc": [
   "constraints/qu_slice.sdc"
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
