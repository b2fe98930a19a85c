Run 026: bench update, step 2
=============================

The lock now holds the testbench and model that run 025 wrote as patches.
This step takes them, moves the STATUS and access error tests onto them,
gives every check that had no plant one, adds the plants to the faults
files of every configuration, and signs off releases 1.5 and 2.1 again
under the new bench. No RTL, constraint, floorplan, flow script or layout
changed. Every ``eco/*/rtl.patch`` is byte for byte as released.

Taking the locked files
-----------------------

``tb/rbs_tb.sv`` (SHA-256 ``234ad90d...``) and ``model/rbs_model.sv``
(``84e34020...``) are the released files with run 025's two patches
applied, and ``signoff lock`` passes on commit ``55df055``. The rebased
testbench and model hunks of the STATUS and access error tests replaced
those of ``eco/status`` and ``eco/access_error``, and the remade
``model_any_mix`` fault and placement-mix case replaced their namesakes.
The square patches apply to the new files unchanged, with offsets only.

The trial of run 025 is retired. ``make faults-dry``
(``scripts/faults_dry.py``) keeps its dry run: it makes the copies of every
configuration as the Makefile does and applies every fault patch of every
faults file to the files that it changes, with each planted release patch
also checked against its configuration's ECO patches on top. It takes
about 3 s at the end of ``make ci``. It was seen to fail on a fault patch
with a broken hunk, on a release patch that breaks the STATUS patch on top,
on an unreadable faults file and on a faults file without faults.

The seeding check moved into ``make seed-probe``, which now compares the
stimulus digests of its random runs and fails when two seeds print one
digest or a run prints none. ``PROBE_SEEDS=2 BENCH_TESTS=`` runs seeds 1
and 2 alone: 6d83068b and 619a0490 on the release sources. With
``tests/faults/seed_ignored.patch`` planted, both runs pass and the probe
fails with ``seed-probe: random seeds 1 and 2 print one stimulus digest
6d83068b``. The release configuration's faults list runs it as a fault of
its own.

Checks that had no plant
------------------------

Run 025 left five checks that no plant had failed. Each now has one, aimed
at the test whose check it fails, in the configurations that carry that
test, with the square copies' variants.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Check
     - Plant
     - Line that caught it (access error copies, 120 MHz)
   * - ``INSERT`` walk sweep, listed bit
     - ``access_error_insert_listed_lost``: an ``INSERT`` that meets the write-back of its frame keeps the forwarded, cleared listed bit
     - ``access_error: frame 222 listed 0 after the walk, with its INSERT taken 9 cycles after the tick and answered 0``
   * - ``OKAY`` for a list written through heads and links
     - ``access_error_insert_refused_behind_walk``: the scheduler refuses an ``INSERT`` that meets that write-back
     - ``access_error: INSERT of a frame in a list written by software, taken 10 cycles after the tick of its walk: response 2``
   * - Configuration slot sweep: update written after the configuration write
     - ``status_slot_update_first``: the held update takes the port first
     - ``status: signal 80 holds aeff9e51 after an update taken -1 cycles from the write's slot, expected the update's 510061ae``
   * - Configuration slot sweep: trigger reaching the queue
     - ``status_slot_trigger_dropped``: an update right after a configuration access loses its trigger
     - ``status: trigger taken -1 cycles from the write's slot: active, pending, sending read 101, expected 111``
   * - Configuration slot sweep: frame shown as work
     - ``status_read_after_write_idle``: a ``STATUS`` read right after a write shows no work
     - ``status: read beside a write shows no work, with a trigger taken -7 cycles from the write's slot in scheduler phase A``
   * - Model: lower bound of a frame's first read from its tick or trigger
     - ``packer_first_read_early``: a free packer takes a job straight from the scheduler's queue, one edge early
     - ``[model] frame 5 at 9970.435 ns: no first read of placements 1900 to 1907 from edge 1165 leaves 25 edges before the header at edge 1196`` (test=descriptors, release sources)

The last slot check cannot see the trigger that the write's slot holds,
since the slave takes one access at a time: the read beside the write
starts after the write's response at H + 14, and the held trigger reaches
the queue at H + 9. It fails only where a ``STATUS`` answer depends on the
write before it. The held trigger's edge is checked by timing instead
(below). A fault that leaves the held beat out of ``pending`` only during
the held cycle cannot be seen by any ``STATUS`` read.

The model's second lower bound, from the frame ahead, has no plant. The
released design meets it with equality: with the next job buffered, the
packer takes it in the last issue cycle of the frame ahead, so the next
frame's first read is on the edge after that frame's last read. The bound
comes from the earliest first read that gives the frame ahead as seen, so it
is never later than that frame's last read. A design that only starts a
frame sooner cannot beat it; that would take two placement reads on one
edge, a layout access without its stall edge, or a frame without
placements that costs no issue edge.

New checks of the ECO tests
---------------------------

``INSERT`` boundary
   The specification now derives, and the interface states, the edge up to
   which an ``INSERT`` of the k-th frame of a list that ``INSERT`` built is
   refused during its walk on a quiet engine: H = t + 2k + 2 in phase A and
   t + 2k + 1 in phase B, taken one edge later. The access error test's
   sweep compares its boundary with it (8 and 9, 7 and 8 for the third
   frame), where it failed before only on an answer out of order. The plants
   ``access_error_insert_window_long`` and ``_short`` take the tick through
   one flop more or one less, and fail ``access_error: INSERT of the third
   frame of a walk refused up to 9 cycles after the tick and taken from 10
   in scheduler phase A, stated up to 8 and from 9`` (and 7 and 8). The
   earlier ``insert_refused_behind_walk`` plant moves the boundary by two
   edges, and its bound check had passed.

Held cycle of the configuration slot
   For every whole-word write of signal 80 in the slot sweep, the status
   test checks that ``s_upd_tready`` is low at H + 7 and at no other edge up
   to H + 20, and that the frame that the held trigger starts sends its
   header at the edge that the interface gives for a trigger entering the
   queue at A + 3. The plant ``status_slot_held_longer`` fails ``status:
   s_upd_tready low at H + 7, H + 8 for a write of signal 80, expected H + 7
   alone``, and ``status_slot_trigger_early`` fails ``status: frame of a
   trigger taken at H + 6, held by the write's slot, rose at A + 30,
   expected A + 32 (queue at A + 3) in scheduler phase B``.

Full event queue
   With the scheduler blocked and the queue empty, the status test offers 20
   triggers, one a cycle. It expects 16 taken in 16 cycles, the stream held
   with ``pending`` set, and the held triggers taken within 200 cycles once
   the queue drains. The plant ``status_queue_room_early`` fails ``status:
   15 triggers taken in 15 cycles with the event queue empty and the
   scheduler blocked, expected 16 in 16``.

``MBIST_STATUS`` through a run
   The mutant check of the access error configuration at 120 MHz on the new
   bench let mutant 10 of the draws survive (27 of 30), where the earlier
   bench had caught it. In the mutated netlist ``busy`` toggles every
   ``clk_core`` cycle of the run. The locked MBIST test reads ``busy`` once
   after the start, and the new bench's streams move that read to a cycle
   where ``busy`` is 1. The interface now states that a read shows ``busy``
   alone from the start to the end of a run and ``done`` alone after it. The
   access error test reads ``MBIST_STATUS`` through a run with 0 to 4 TCK
   cycles between reads, drawn from its stream, and fails on any other
   read, or on fewer than 20 reads with ``busy``. The mutant check then
   caught mutant 10 in ``test=access_error``, 28 of 30, survivors 5 and 19.
   The plant ``access_error_mbist_busy_toggles`` copies the mutant in the
   RTL and fails ``access_error: MBIST_STATUS shows busy 0 and done 0 after
   2 reads with busy alone``.

Each new check passed on the released RTL in every configuration that
carries it, at both periods. ``test=access_error`` and ``test=status``
simulate 4 us less and 2 us more than before.

Faults files
------------

.. list-table::
   :header-rows: 1

   * - Faults list
     - Configurations
     - Before
     - Now
   * - ``signoff/rbs_top.toml``
     - ``rbs_top-120``, ``rbs_top-150`` (release 1.2)
     - 10
     - 17
   * - ``signoff/rbs_top_status.faults.toml``
     - STATUS and spares (releases 1.3, 1.4)
     - 16
     - 31
   * - ``signoff/rbs_top_access_error.faults.toml``
     - access error (release 1.5)
     - 21
     - 45
   * - ``signoff/rbs_top_square.faults.toml``
     - square (release 2.0)
     - 22
     - 46
   * - ``signoff/rbs_top_square_v1.faults.toml``, ``rbs_top_square_150.faults.toml``
     - square grades (release 2.1)
     - 23
     - 47

Every list takes the release plants of run 025 (``packer_extra_stall``,
``layout_write_late``, ``signal_write_late`` and ``walk_start_late`` at
``test=descriptors``, ``walk_one_tick_late`` at ``test=random,seed=1``) and
``packer_first_read_early``. The lists of configurations with the STATUS
test take its plants, and those with the access error test take
``irq_late`` and its plants, each with a copy for the configuration's own
sources folder. Each plant was seen to fail its test in its configuration
at its grade, and the remaining pairs (mostly at 150 MHz) were run in the
sign-off faults check below. ``make faults-dry`` passes 233 fault patches.

Records
-------

The workload's power moves with the new streams, so the power records of
the four configurations were renewed first with the sign-off command's
bench, power and IR checks and ``--record`` on the released layouts. The
peak window and the placement rate did not move.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Power, runs 022 and 024
     - Power now
     - Drop, runs 022 and 024
     - Drop now
   * - ``rbs_top-120-access-error``
     - 70.689 mW
     - 70.677 mW
     - 0.229% (2.75 mV)
     - 0.229% (2.75 mV)
   * - ``rbs_top-150-access-error``
     - 89.961 mW
     - 89.905 mW
     - 0.247% (2.97 mV)
     - 0.247% (2.97 mV)
   * - ``rbs_top-120-square-v1``
     - 70.950 mW
     - 70.944 mW
     - 0.248% (2.98 mV)
     - 0.248% (2.98 mV)
   * - ``rbs_top-150-square``
     - 88.873 mW
     - 88.818 mW
     - 0.302% (3.62 mV)
     - 0.301% (3.62 mV)

Release runs
------------

Each configuration was cloned from commit ``33e170d`` into an empty folder
beside the locked files and built stage by stage with 8 threads, four
clones side by side. Every release layout built again to its released
netlist and DEF byte for byte: releases 1.2, 1.3, 1.4 and 1.5 of both
grades against runs 019 to 022, and release 2.1 of both grades against run
024. Release 2.0 was built from a fresh clone of ``9fdf083`` (the same
sources and flow) and equals run 023. Then ``make signoff
SIGNOFF_FLAGS=--release`` ran on each clone, two at a time.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Faults
     - Coverage, lines and branches
     - Mutants, survivors
     - MBIST
     - Release run
   * - ``rbs_top-120-access-error``
     - SIGNOFF PASS, 32 checks
     - 45 of 45
     - 99.85%, 99.83%
     - 28 of 30, 20 of 20; 5 and 19
     - 13 of 13, 5,638 cycles, ``1b510001``
     - 4,094 s
   * - ``rbs_top-150-access-error``
     - SIGNOFF PASS, 32 checks
     - 45 of 45
     - 99.85%, 99.83%
     - 28 of 30, 20 of 20; 5 and 19
     - 13 of 13, 5,638 cycles, ``1b510001``
     - 4,066 s
   * - ``rbs_top-120-square-v1``
     - SIGNOFF PASS, 31 checks
     - 47 of 47
     - 99.85%, 99.83%
     - 28 of 30, 20 of 20; 5 and 19
     - 13 of 13, 5,638 cycles, ``1b511001``
     - 4,222 s
   * - ``rbs_top-150-square``
     - SIGNOFF PASS, 31 checks
     - 47 of 47
     - 99.85%, 99.83%
     - 28 of 30, 20 of 20; 5 and 19
     - 13 of 13, 5,638 cycles, ``0b512001``
     - 4,401 s

Sign-off of the 120 MHz access error configuration::

   PASS  bench        17 of 17 items passed, 663 s
   PASS  slack        84 of 84 items passed, 858 s
   PASS  coverage     3 of 3 items passed, 879 s
   PASS  gatesim      24 of 24 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  lvs          14 of 14 items passed, 1562 s
   PASS  faults       45 of 45 items passed, 1713 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120-access-error: 32 passed; not applicable: rebuilt, levels

Sign-off of the 150 MHz square grade::

   PASS  bench        17 of 17 items passed, 818 s
   PASS  lvs          14 of 14 items passed, 1424 s
   PASS  gatesim      24 of 24 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  faults       47 of 47 items passed, 1682 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-150-square: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed in each run: the shift through all 8 chains (887 to
890 flops on the 3:2 die), the SRAM-input capture (1,251 of 1,364 and 1,228
of 1,342 on the 3:2 grades, the rest untestable by construction, none
missed; 1,263 of 1,376 and 1,259 of 1,372 on the square grades), the spare cells' capture on the 3:2 die, MBIST on
the routed netlist without delays and with slow and fast delays, the clock
report and the TopMetal2 spacing.

Every layout figure of the sign-off report equals run 022's and run 024's:
setup, hold and port skew in every mode, wire length, cell area, placed
cells, overflow, DRC and LVS. Of the 130 figures in each square grade's
report, only the workload's power and energy, the drop and the RTL
simulation time differ from run 024's. The drop moved from 2.979 to
2.981 mV at 120 MHz and from 3.620 to 3.615 mV at 150 MHz. On the 3:2 die
the 18 recorded figures equal run 022's but for the renewed power.

.. list-table:: Bench before and after: the sign-off report's RTL simulation time, and the simulated time of the 12 runs
   :header-rows: 1

   * - Configuration
     - RTL simulation, runs 022 and 024
     - Now
     - Simulated time, before
     - Now
   * - ``rbs_top-120-access-error``
     - not kept
     - 7.2 s
     - not kept
     - 5,097 us
   * - ``rbs_top-150-access-error``
     - not kept
     - 8.6 s
     - not kept
     - 4,223 us
   * - ``rbs_top-120-square-v1``
     - 6.1 s
     - 8.1 s
     - 4,584 us
     - 5,097 us
   * - ``rbs_top-150-square``
     - 5.9 s
     - 8.1 s
     - 3,820 us
     - 4,223 us

The bench check took 663, 649, 455 and 818 s in the four release runs
(114, 579, 467 and 622 s in runs 022 and 024), which depends mostly on what
runs beside it. The simulated time of the runs grows by the directed walk timing run,
the stronger STATUS and access error tests and the random run's lossless
stop.

``make ci`` on a fresh clone of ``33e170d`` with an empty environment passed
in 1,318 s, beside the two 3:2 release runs (runs 024: 1,346 s beside two
sign-off runs), and again on a fresh clone of ``8cf5033``, which adds only
records and documents, in 861 s alone. Its mutant check of the release 1.2 configuration now
lets mutant 10 survive too (27 of 30, survivors 5, 10 and 18): those copies
carry no ECO test, and the locked MBIST test reads ``busy`` once.

What failed on the way
----------------------

Four fresh clones of ``33e170d`` were first built side by side, and the
disk filled during the views and ECO stages: every build stopped with
``rc=2``, and no run gave a figure. Old build folders were removed and the
four clones were made again from the start.

Not run
-------

- Mutants of the square configurations before their release runs, and
  coverage and mutants at 150 MHz, other than in the release runs.
- The locked bench's weaknesses listed in run 025 stand: only the first
  frame of a quiet walk has an upper bound, a partial write is taken as new
  from H + 9 to H + 12, descriptor reads are bounded, not timed, heads and
  links are not timed, the slot check misses a walk two edges late, and the
  phase after a core reset in test mode is taken as unknown.
- The ``INSERT`` boundary is checked for the third frame of a walk only.
- Releases 1.2, 1.3, 1.4 and 2.0 were not signed off again. Their benches
  ran with the current files in ``make ci`` at 120 MHz, and their layouts
  were rebuilt and compared.
- ``make faults-dry`` writes the configurations' patch chains out again,
  beside the Makefile's.
