# The slice's fault cases of release 2.1, planted in release 2.2's patched copy
[[fault]]
name = "find_first_not_one_hot"
build = "patch -p1 --batch -d build/lp/src < tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
build = "patch -p1 --batch -d build/lp/src < tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"

# Release 2.2's port clock gates, planted in release 2.2's patched copy. Each case takes away an
# edge that the macro needs. A gate that opens on more edges than needed, such as an inverted or
# stuck-high test_enable, changes power and nothing the ports show, so no case is listed for it.

[[fault]]
name = "lp_read_gate_on_write"
build = "patch -p1 --batch -d build/lp/src < tests/cases/lp_read_gate_on_write.patch"
fails = "bench:run/test=basic+full_empty+latency"

[[fault]]
name = "lp_write_gate_on_read"
build = "patch -p1 --batch -d build/lp/src < tests/cases/lp_write_gate_on_read.patch"
fails = "bench:run/test=basic+full_empty+latency"

[[fault]]
name = "lp_read_gate_late"
build = "patch -p1 --batch -d build/lp/src < tests/cases/lp_read_gate_late.patch"
fails = "bench:run/test=basic+full_empty+latency"

[[fault]]
name = "lp_write_gate_early"
build = "patch -p1 --batch -d build/lp/src < tests/cases/lp_write_gate_early.patch"
fails = "bench:run/test=basic+full_empty+latency"
