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
