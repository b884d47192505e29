# Release 2.0's fault cases (those of signoff/bobolink_qu_eco1.faults.toml), planted in release
# 2.1's patched copy under build/eco2/src, where this configuration's bench reads the RTL. The
# cases of late change 1 patch build/eco1/src, so their leading folders are stripped here. Two of
# them touch lines that release 2.1 changes, and have copies made on release 2.1's RTL.

[[fault]]
name = "eco1_peak_update_lost"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_update_lost.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_update_twice"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_update_twice.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_busy_read_clears"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_busy_read_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_error_read_clears"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_error_read_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_write_clears"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_write_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_write_ok"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/eco2_released_peak_write_ok.patch"
fails = "bench:run/test=ring_sensor"

[[fault]]
name = "eco1_peak_read_error"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/eco2_released_peak_read_error.patch"
fails = "bench:run/test=ring_sensor"

[[fault]]
name = "eco1_peak_passing_clears"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_passing_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_core_reset_clears"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_core_reset_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_ring_reset_kept"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_ring_reset_kept.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "eco1_peak_cfg_write_clears"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_cfg_write_clears.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_count_wraps"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_count_wraps.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_frozen_at_saturation"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_frozen_at_saturation.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_signed"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_signed.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "eco1_peak_last_code"
build = "patch -p4 --batch -d build/eco2/src < tests/cases/eco1_peak_last_code.patch"
fails = "bench:run/test=sensor_peak"

[[fault]]
name = "find_first_not_one_hot"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"

[[fault]]
name = "push_crossbar_slice0_read"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/push_crossbar_slice0_read.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "ring_client_events_lost"
build = "patch -p1 --batch -d build/eco2/src < tests/cases/ring_client_events_lost.patch"
fails = "bench:run/test=resets"
