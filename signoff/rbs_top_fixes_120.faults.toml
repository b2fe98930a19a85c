# Planted faults of release 1.6 on the 3:2 die at 120 MHz

# The three fixes of release 1.6, each undone
[[fault]]
name = "fixes_120_tap_reset_needs_tck"
patch = "tests/faults/fixes_120_tap_reset_needs_tck.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "fixes_120_egress_four_ahead"
patch = "tests/faults/fixes_120_egress_four_ahead.patch"
fails = "bench:run/test=e2e"

[[fault]]
name = "fixes_120_partial_write_unbounded"
patch = "tests/faults/fixes_120_partial_write_unbounded.patch"
fails = "bench:run/test=collisions"
