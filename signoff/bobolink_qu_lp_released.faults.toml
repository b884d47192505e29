# Release 2.1's fault cases, planted in release 2.2's patched copy under build/lp/src: release
# 2.0's (signoff/bobolink_qu_eco2_released.faults.toml), late change 2's
# (signoff/bobolink_qu_eco2.faults.toml) and late change 3's. Every case applies to release 2.2's copy as it stands,
# since lp/rtl.patch touches none of their lines. The cases of late change 2 name build/eco2/src
# in their paths, and taken as they are they would land in release 2.1's copy, which this bench
# never reads, so their leading folders are stripped here. The comment above each of them names
# the test that catches it.

[[fault]]
name = "eco1_peak_update_lost"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_update_lost.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_update_twice"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_update_twice.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_busy_read_clears"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_busy_read_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_error_read_clears"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_error_read_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_write_clears"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_write_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_write_ok"
build = "patch -p1 --batch -d build/lp/src < tests/cases/eco2_released_peak_write_ok.patch"
fails = "bench:run/test=ring_sensor"

[[fault]]
name = "eco1_peak_read_error"
build = "patch -p1 --batch -d build/lp/src < tests/cases/eco2_released_peak_read_error.patch"
fails = "bench:run/test=ring_sensor"

[[fault]]
name = "eco1_peak_passing_clears"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_passing_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_core_reset_clears"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_core_reset_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_ring_reset_kept"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_ring_reset_kept.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "eco1_peak_cfg_write_clears"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_cfg_write_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_count_wraps"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_count_wraps.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_frozen_at_saturation"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_frozen_at_saturation.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_signed"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_signed.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_last_code"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco1_peak_last_code.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "find_first_not_one_hot"
build = "patch -p1 --batch -d build/lp/src < tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
build = "patch -p1 --batch -d build/lp/src < tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"

[[fault]]
name = "push_crossbar_slice0_read"
build = "patch -p1 --batch -d build/lp/src < tests/cases/push_crossbar_slice0_read.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "ring_client_events_lost"
build = "patch -p1 --batch -d build/lp/src < tests/cases/ring_client_events_lost.patch"
fails = "bench:run/test=resets"

# hold_reset
[[fault]]
name = "eco2_hold_reset_clear"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_hold_reset_clear.patch"
fails = "bench:run/test=hold_waiting+hold_reset+hold_ring_reset"

# hold_waiting
[[fault]]
name = "eco2_waiting_while_held_only"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_waiting_while_held_only.patch"
fails = "bench:run/test=hold_waiting+hold_reset+hold_ring_reset"

# hold_ring_reset
[[fault]]
name = "eco2_hold_set_by_ring_reset"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_hold_set_by_ring_reset.patch"
fails = "bench:run/test=hold_waiting+hold_reset+hold_ring_reset"

# hold_answers
[[fault]]
name = "eco2_answers_short_of_credit"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_answers_short_of_credit.patch"
fails = "bench:run/test=hold_answers+hold_edges"

# hold_edges
[[fault]]
name = "eco2_hold_drops_chosen_event"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_hold_drops_chosen_event.patch"
fails = "bench:run/test=hold_answers+hold_edges"

# net_control_regs
[[fault]]
name = "eco2_cluster_id_every_write"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_cluster_id_every_write.patch"
fails = "bench:run/test=net_control_regs+net_control_busy+net_control_quiet"

# net_control_busy
[[fault]]
name = "eco2_net_control_not_busy"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_net_control_not_busy.patch"
fails = "bench:run/test=net_control_regs+net_control_busy+net_control_quiet"

# net_control_quiet
[[fault]]
name = "eco2_hold_loads_with_traffic"
build = "patch -p4 --batch -d build/lp/src < tests/cases/eco2_hold_loads_with_traffic.patch"
fails = "bench:run/test=net_control_regs+net_control_busy+net_control_quiet"

# Late change 3's case, planted in release 2.2's copy
# event_once
[[fault]]
name = "eco3_event_repeat"
build = "patch -p1 --batch -d build/lp/src < tests/cases/eco3_event_repeat.patch"
fails = "bench:run/test=events+ordering+remote+event_once"
