# The change's fault case, planted in the patched copy: the notifier as it was before the change,
# which sends a second event flit for a change that the first one already carries.

# event_once
[[fault]]
name = "eco3_event_repeat"
build = "patch -p1 --batch -d build/eco3/src < tests/cases/eco3_event_repeat.patch"
fails = "bench:run/test=events+ordering+remote+event_once"
