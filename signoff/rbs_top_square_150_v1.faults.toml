# Planted faults of release 2.2 of the square derivative at 150 MHz

# The three fixes of release 2.2, each undone
[[fault]]
name = "square_150_v1_tap_reset_needs_tck"
patch = "tests/faults/square_150_v1_tap_reset_needs_tck.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "square_150_v1_egress_four_ahead"
patch = "tests/faults/square_150_v1_egress_four_ahead.patch"
fails = "bench:run/test=e2e"

[[fault]]
name = "square_150_v1_partial_write_unbounded"
patch = "tests/faults/square_150_v1_partial_write_unbounded.patch"
fails = "bench:run/test=collisions"

# Own checks and the bench
# A fault of the release RTL or model reaches these copies when they are made again from it.
[[fault]]
name = "ingress_ready_no_reset"
patch = "tests/faults/ingress_ready_no_reset.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
command = "make xprop SQUARE=2 FIXES=1 GRADE=150"
says = "control outputs unknown after reset"

[[fault]]
name = "e2e_queue_pointer"
patch = "tests/faults/e2e_queue_pointer.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=e2e"

[[fault]]
name = "packer_alloc_slot"
patch = "tests/faults/packer_alloc_slot.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=e2e"

[[fault]]
name = "assembly_read_slot"
patch = "tests/faults/assembly_read_slot.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=e2e"

[[fault]]
name = "last_tick_not_walked"
patch = "tests/faults/last_tick_not_walked.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "egress_last_word_held"
patch = "tests/faults/egress_last_word_held.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "event_queue_kept_when_stopped"
patch = "tests/faults/event_queue_kept_when_stopped.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=streams"

[[fault]]
name = "event_queue_served_when_stopped"
patch = "tests/faults/event_queue_served_when_stopped.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=streams"

[[fault]]
name = "event_queue_full_ignored"
patch = "tests/faults/event_queue_full_ignored.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=streams"

[[fault]]
name = "model_any_mix"
patch = "tests/faults/model_any_mix.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
command = "make model-cases SQUARE=2 FIXES=1 GRADE=150"
says = "model_placement_mix: FAIL"

# STATUS terms and select
# Like the three above, these and the faults below patch build/square_150_v1_sources itself, so
# make fixes-sources SQUARE=2 FIXES=1 GRADE=150 must have run first.
[[fault]]
name = "square_150_v1_status_ticks_dropped"
patch = "tests/faults/square_150_v1_status_ticks_dropped.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_queue_dropped"
patch = "tests/faults/square_150_v1_status_queue_dropped.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_ingress_pin_dropped"
patch = "tests/faults/square_150_v1_status_ingress_pin_dropped.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_ingress_port_dropped"
patch = "tests/faults/square_150_v1_status_ingress_port_dropped.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_sending_read_ahead"
patch = "tests/faults/square_150_v1_status_sending_read_ahead.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_word_select_memory_load"
patch = "tests/faults/square_150_v1_status_word_select_memory_load.patch"
fails = "bench:run/test=status"

# Access error event and interrupt
[[fault]]
name = "square_150_v1_access_error_decerr_ignored"
patch = "tests/faults/square_150_v1_access_error_decerr_ignored.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_insert_ignored"
patch = "tests/faults/square_150_v1_access_error_insert_ignored.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_okay_sets"
patch = "tests/faults/square_150_v1_access_error_okay_sets.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_irq_dropped"
patch = "tests/faults/square_150_v1_access_error_irq_dropped.patch"
fails = "bench:run/test=access_error"

# IDCODE of other dies
[[fault]]
name = "square_150_v1_release21_idcode"
patch = "tests/faults/square_150_v1_release21_idcode.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_release15_idcode"
patch = "tests/faults/square_150_v1_release15_idcode.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_other_grade_idcode"
patch = "tests/faults/square_150_v1_other_grade_idcode.patch"
fails = "bench:run/test=access_error"

# Write, walk and interrupt timing
# The two packer faults patch build/square_150_v1_sources itself, because a fault of rtl/rbs_packer.sv would keep
# the fixes from applying to the packer's issue terms.
[[fault]]
name = "square_150_v1_packer_extra_stall"
patch = "tests/faults/square_150_v1_packer_extra_stall.patch"
fails = "bench:run/test=descriptors"

[[fault]]
name = "square_150_v1_layout_write_late"
patch = "tests/faults/square_150_v1_layout_write_late.patch"
fails = "bench:run/test=descriptors"

[[fault]]
name = "signal_write_late"
patch = "tests/faults/signal_write_late.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=descriptors"

[[fault]]
name = "walk_one_tick_late"
patch = "tests/faults/walk_one_tick_late.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=random,seed=1"

[[fault]]
name = "walk_start_late"
patch = "tests/faults/walk_start_late.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=descriptors"

[[fault]]
name = "irq_late"
patch = "tests/faults/irq_late.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=access_error"

# STATUS work bits in both scheduler phases
[[fault]]
name = "square_150_v1_status_work_one_phase"
patch = "tests/faults/square_150_v1_status_work_one_phase.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_sweeps_one_phase"
patch = "tests/faults/square_150_v1_status_sweeps_one_phase.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_work_bits_swapped"
patch = "tests/faults/square_150_v1_status_work_bits_swapped.patch"
fails = "bench:run/test=random,seed=1"

# Access error in core reset, its latency and the model's bit 2
[[fault]]
name = "square_150_v1_access_error_slverr_in_core_reset"
patch = "tests/faults/square_150_v1_access_error_slverr_in_core_reset.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_irq_late"
patch = "tests/faults/square_150_v1_access_error_irq_late.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_bit2_left_unknown"
patch = "tests/faults/square_150_v1_access_error_bit2_left_unknown.patch"
fails = "bench:run/test=e2e"

# First placement read one edge early, against the model's lower bound

[[fault]]
name = "packer_first_read_early"
patch = "tests/faults/packer_first_read_early.patch"
build = "make fixes-sources SQUARE=2 FIXES=1 GRADE=150"
fails = "bench:run/test=descriptors"

# Write slot of the update stream and a full event queue

[[fault]]
name = "square_150_v1_status_slot_update_first"
patch = "tests/faults/square_150_v1_status_slot_update_first.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_slot_trigger_dropped"
patch = "tests/faults/square_150_v1_status_slot_trigger_dropped.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_read_after_write_idle"
patch = "tests/faults/square_150_v1_status_read_after_write_idle.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_slot_held_longer"
patch = "tests/faults/square_150_v1_status_slot_held_longer.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_slot_trigger_early"
patch = "tests/faults/square_150_v1_status_slot_trigger_early.patch"
fails = "bench:run/test=status"

[[fault]]
name = "square_150_v1_status_queue_room_early"
patch = "tests/faults/square_150_v1_status_queue_room_early.patch"
fails = "bench:run/test=status"

# INSERT over the walk of its frame

[[fault]]
name = "square_150_v1_access_error_insert_listed_lost"
patch = "tests/faults/square_150_v1_access_error_insert_listed_lost.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_insert_refused_behind_walk"
patch = "tests/faults/square_150_v1_access_error_insert_refused_behind_walk.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_insert_window_long"
patch = "tests/faults/square_150_v1_access_error_insert_window_long.patch"
fails = "bench:run/test=access_error"

[[fault]]
name = "square_150_v1_access_error_insert_window_short"
patch = "tests/faults/square_150_v1_access_error_insert_window_short.patch"
fails = "bench:run/test=access_error"

# MBIST_STATUS through a run
[[fault]]
name = "square_150_v1_access_error_mbist_busy_toggles"
patch = "tests/faults/square_150_v1_access_error_mbist_busy_toggles.patch"
fails = "bench:run/test=access_error"
