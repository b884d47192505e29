# The bench's fault cases in the slice's own modules, each a patch on rtl/. Either level's bench
# catches them, since both run the whole unit.
[[fault]]
name = "find_first_not_one_hot"
patch = "tests/cases/find_first_not_one_hot.patch"
fails = "bench:run/test=park_wake"

[[fault]]
name = "waiter_table_slow_replay"
patch = "tests/cases/waiter_table_slow_replay.patch"
fails = "bench:run/test=retry_room"
