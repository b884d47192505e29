# Release 2.2's port clock gates, planted in release 2.2's patched copy, where every slice of the
# top takes them. Each case takes away an edge that a macro needs. A gate that opens on more edges
# than needed changes power and nothing the ports show, so no case is listed for it.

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
