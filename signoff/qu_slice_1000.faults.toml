# The slice's fault cases of release 1.1, planted in the patched copy that the grade's design reads
[[fault]]
name = "find_first_not_one_hot"
build = "patch -p1 --batch -d build/eco1/src < tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
build = "patch -p1 --batch -d build/eco1/src < tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"
