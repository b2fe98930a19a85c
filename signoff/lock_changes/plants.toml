# Plants of the lock changes' trial
# Each plant is applied to a copy of its configuration's sources, where the named bench run must fail with a log
# that contains the text of says. A patch of rtl/, tb/ or model/ goes into the base copy before the configuration's
# patches; a patch of build/NAME_sources/ goes into that configuration's copy after them. Configurations are release,
# status and access_error at grade 120 or 150, square and square_v1 at 120, and square_150 at 150. The seeding check
# has its own plant, plants/seed_ignored.patch, which must make seeds 1 and 2 print one stimulus digest.

# Faults that name the random run's seed 1
# The walk progress check through STATUS catches a last tick left unwalked, and the end of the run a frame's last
# beat held in the buffer.
[[plant]]
patch = "tests/faults/last_tick_not_walked.patch"
configuration = "release"
grade = 120
run = "+test=random +seed=1"
says = "BENCH FAIL [model] random: STATUS slot"

[[plant]]
patch = "tests/faults/last_tick_not_walked.patch"
configuration = "release"
grade = 150
run = "+test=random +seed=1"
says = "BENCH FAIL [model] random: STATUS slot"

[[plant]]
patch = "tests/faults/egress_last_word_held.patch"
configuration = "release"
grade = 120
run = "+test=random +seed=1"
says = "random: engine not finished"

[[plant]]
patch = "tests/faults/egress_last_word_held.patch"
configuration = "release"
grade = 150
run = "+test=random +seed=1"
says = "random: engine not finished"

# Plants one cycle off the stated figures
# A stall between two placement reads, a placement or signal value written one edge late and a walk one tick or one
# scheduler cycle late, each caught by the directed walk timing run at the start of test=descriptors, or by the model's
# header bound for the first frame of a quiet walk in the random run.

[[plant]]
patch = "tests/faults/packer_extra_stall.patch"
configuration = "release"
grade = 120
run = "+test=descriptors"
says = "walk timing: 8 placements, 64 bytes: header 50 edges after the tick, expected 49"

[[plant]]
patch = "tests/faults/layout_write_late.patch"
configuration = "release"
grade = 120
run = "+test=descriptors"
says = "walk timing: placement of entry 0 taken"

[[plant]]
patch = "tests/faults/signal_write_late.patch"
configuration = "release"
grade = 120
run = "+test=descriptors"
says = "walk timing: signal of entry 0 taken"

[[plant]]
patch = "tests/faults/walk_one_tick_late.patch"
configuration = "release"
grade = 120
run = "+test=random +seed=1"
says = "that a quiet engine gives for the tick"

[[plant]]
patch = "tests/faults/walk_start_late.patch"
configuration = "release"
grade = 120
run = "+test=descriptors"
says = "header 51 edges after the tick, expected 49"

[[plant]]
patch = "tests/faults/packer_extra_stall.patch"
configuration = "release"
grade = 150
run = "+test=descriptors"
says = "walk timing: 8 placements, 64 bytes: header 50 edges after the tick, expected 49"

[[plant]]
patch = "tests/faults/layout_write_late.patch"
configuration = "release"
grade = 150
run = "+test=descriptors"
says = "walk timing: placement of entry 0 taken"

[[plant]]
patch = "tests/faults/signal_write_late.patch"
configuration = "release"
grade = 150
run = "+test=descriptors"
says = "walk timing: signal of entry 0 taken"

[[plant]]
patch = "tests/faults/walk_one_tick_late.patch"
configuration = "release"
grade = 150
run = "+test=random +seed=1"
says = "that a quiet engine gives for the tick"

[[plant]]
patch = "tests/faults/walk_start_late.patch"
configuration = "release"
grade = 150
run = "+test=descriptors"
says = "header 51 edges after the tick, expected 49"

# Plants of the STATUS and access error tests
# STATUS read in both scheduler phases, bits 4 and 5 told apart at the random run's end, the core reset sweep over
# accesses that set EVENTS bit 2, irq at its stated latency, and bit 2 kept known to the model around every reset.

[[plant]]
patch = "tests/faults/status_work_one_phase.patch"
configuration = "status"
grade = 120
run = "+test=status"
says = "shows no work in scheduler phase B"

[[plant]]
patch = "tests/faults/access_error_status_work_one_phase.patch"
configuration = "access_error"
grade = 150
run = "+test=status"
says = "shows no work in scheduler phase B"

[[plant]]
patch = "tests/faults/status_sweeps_one_phase.patch"
configuration = "status"
grade = 120
run = "+test=status"
says = "the sweeps ran in one scheduler phase only"

[[plant]]
patch = "tests/faults/status_work_bits_swapped.patch"
configuration = "status"
grade = 120
run = "+test=random +seed=1"
says = "shows pending after run was cleared"

[[plant]]
patch = "tests/faults/access_error_status_work_bits_swapped.patch"
configuration = "access_error"
grade = 120
run = "+test=random +seed=1"
says = "shows pending after run was cleared"

[[plant]]
patch = "tests/faults/access_error_slverr_in_core_reset.patch"
configuration = "access_error"
grade = 120
run = "+test=access_error"
says = "answered SLVERR and leaves access_error 1, expected 0"

[[plant]]
patch = "tests/faults/access_error_slverr_in_core_reset.patch"
configuration = "access_error"
grade = 150
run = "+test=access_error"
says = "answered SLVERR and leaves access_error 1, expected 0"

[[plant]]
patch = "tests/faults/access_error_irq_late.patch"
configuration = "access_error"
grade = 120
run = "+test=access_error"
says = "clk_cfg cycles after the take"

[[plant]]
patch = "tests/faults/access_error_irq_late.patch"
configuration = "access_error"
grade = 150
run = "+test=access_error"
says = "clk_cfg cycles after the take"

[[plant]]
patch = "tests/faults/irq_late.patch"
configuration = "access_error"
grade = 120
run = "+test=access_error"
says = "clk_cfg cycles after the take"

[[plant]]
patch = "tests/faults/access_error_bit2_left_unknown.patch"
configuration = "access_error"
grade = 120
run = "+test=e2e"
says = "EVENTS access_error unknown to the model at the end of the test"
