# The bench's fault cases in modules of the top alone, each a patch on rtl/
[[fault]]
name = "push_crossbar_slice0_read"
patch = "tests/cases/push_crossbar_slice0_read.patch"
fails = "bench:run/test=back_to_back"

[[fault]]
name = "ring_client_events_lost"
patch = "tests/cases/ring_client_events_lost.patch"
fails = "bench:run/test=resets"
