# The change's fault cases, planted in the patched copy. Each run joins several tests, and the
# comment names the test that catches the case.

# hold_reset
[[fault]]
patch = "tests/cases/eco2_hold_reset_clear.patch"
fails = "bench:run/test=hold_waiting+hold_reset+hold_ring_reset"

# hold_waiting
[[fault]]
patch = "tests/cases/eco2_waiting_while_held_only.patch"
fails = "bench:run/test=hold_waiting+hold_reset+hold_ring_reset"

# hold_ring_reset
[[fault]]
patch = "tests/cases/eco2_hold_set_by_ring_reset.patch"
fails = "bench:run/test=hold_waiting+hold_reset+hold_ring_reset"

# hold_answers
[[fault]]
patch = "tests/cases/eco2_answers_short_of_credit.patch"
fails = "bench:run/test=hold_answers+hold_edges"

# hold_edges
[[fault]]
patch = "tests/cases/eco2_hold_drops_chosen_event.patch"
fails = "bench:run/test=hold_answers+hold_edges"

# net_control_regs
[[fault]]
patch = "tests/cases/eco2_cluster_id_every_write.patch"
fails = "bench:run/test=net_control_regs+net_control_busy+net_control_quiet"

# net_control_busy
[[fault]]
patch = "tests/cases/eco2_net_control_not_busy.patch"
fails = "bench:run/test=net_control_regs+net_control_busy+net_control_quiet"

# net_control_quiet
[[fault]]
patch = "tests/cases/eco2_hold_loads_with_traffic.patch"
fails = "bench:run/test=net_control_regs+net_control_busy+net_control_quiet"
