# Sign-off of rbs_top
include = ["signoff/rbs_top.limits.toml", "signoff/rbs_top.common.toml"]
name = "rbs_top-$grade"
design = "designs/rbs_top_$grade.json"

[files]
synth = "build/rbs_top_$grade/synth/rbs_top.v"
def = "build/rbs_top_$grade/final/rbs_top.def"
gds = "build/rbs_top_$grade/final/rbs_top.gds"

# Own checks, each planted with a fault that it must catch
[[fault]]
name = "ingress_ready_no_reset"
patch = "tests/faults/ingress_ready_no_reset.patch"
command = "make xprop FROZEN=1"
says = "control outputs unknown after reset"

[[fault]]
name = "e2e_queue_pointer"
patch = "tests/faults/e2e_queue_pointer.patch"
fails = "bench:run/test=e2e"

[[fault]]
name = "packer_alloc_slot"
patch = "tests/faults/packer_alloc_slot.patch"
fails = "bench:run/test=e2e"

[[fault]]
name = "assembly_read_slot"
patch = "tests/faults/assembly_read_slot.patch"
fails = "bench:run/test=e2e"

[[fault]]
name = "last_tick_not_walked"
patch = "tests/faults/last_tick_not_walked.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "egress_last_word_held"
patch = "tests/faults/egress_last_word_held.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "event_queue_kept_when_stopped"
patch = "tests/faults/event_queue_kept_when_stopped.patch"
fails = "bench:run/test=streams"

[[fault]]
name = "event_queue_served_when_stopped"
patch = "tests/faults/event_queue_served_when_stopped.patch"
fails = "bench:run/test=streams"

[[fault]]
name = "event_queue_full_ignored"
patch = "tests/faults/event_queue_full_ignored.patch"
fails = "bench:run/test=streams"

[[fault]]
name = "model_any_mix"
patch = "tests/faults/model_any_mix.patch"
command = "make model-cases FROZEN=1"
says = "model_placement_mix: FAIL"

# Write and walk timing
[[fault]]
name = "packer_extra_stall"
patch = "tests/faults/packer_extra_stall.patch"
fails = "bench:run/test=descriptors"

[[fault]]
name = "layout_write_late"
patch = "tests/faults/layout_write_late.patch"
fails = "bench:run/test=descriptors"

[[fault]]
name = "signal_write_late"
patch = "tests/faults/signal_write_late.patch"
fails = "bench:run/test=descriptors"

[[fault]]
name = "walk_one_tick_late"
patch = "tests/faults/walk_one_tick_late.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "walk_start_late"
patch = "tests/faults/walk_start_late.patch"
fails = "bench:run/test=descriptors"

# Seeding
[[fault]]
name = "seed_ignored"
patch = "tests/faults/seed_ignored.patch"
command = "make seed-probe FROZEN=1 PROBE_SEEDS=2 BENCH_TESTS="
says = "seed-probe: random seeds 1 and 2 print one stimulus digest"

# First placement read one edge early, against the model's lower bound

[[fault]]
name = "packer_first_read_early"
patch = "tests/faults/packer_first_read_early.patch"
fails = "bench:run/test=descriptors"
