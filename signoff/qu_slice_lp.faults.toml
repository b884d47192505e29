# The slice's fault cases of release 2.1, planted in release 2.2's patched copy
[[fault]]
name = "find_first_not_one_hot"
build = "patch -p1 --batch -d build/lp/src < tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
build = "patch -p1 --batch -d build/lp/src < tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"
