[[fault]]
patch = "tests/cases/eco1_peak_update_lost.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_update_twice.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_busy_read_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_error_read_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_write_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_write_ok.patch"
fails = "bench:run/test=ring_sensor"

[[fault]]
patch = "tests/cases/eco1_peak_read_error.patch"
fails = "bench:run/test=ring_sensor"

[[fault]]
patch = "tests/cases/eco1_peak_passing_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_core_reset_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_ring_reset_kept.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/eco1_peak_cfg_write_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_count_wraps.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_frozen_at_saturation.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_signed.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
patch = "tests/cases/eco1_peak_last_code.patch"
fails = "bench:run/test=sensor_peak"

# The bench's fault cases of release 1.0, planted in the patched copy
[[fault]]
name = "find_first_not_one_hot"
build = "patch -p1 --batch -d build/eco1/src < tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
build = "patch -p1 --batch -d build/eco1/src < tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"

[[fault]]
name = "push_crossbar_slice0_read"
build = "patch -p1 --batch -d build/eco1/src < tests/cases/push_crossbar_slice0_read.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "ring_client_events_lost"
build = "patch -p1 --batch -d build/eco1/src < tests/cases/ring_client_events_lost.patch"
fails = "bench:run/test=resets"
