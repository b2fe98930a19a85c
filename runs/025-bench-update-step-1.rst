Run 025: bench update, step 1
=============================

The testbench and model weaknesses listed in runs/018, 020 and 022 are
closed in two steps, because the sign-off command compares the testbench
and the model with the locked copies. This step writes the changes of
``tb/rbs_tb.sv`` and ``model/rbs_model.sv`` as patches in
``signoff/lock_changes/`` and proves them on every configuration with
``make lock-changes``. The STATUS and access error tests, which live in the
ECO patches, change directly. No RTL, constraint, layout or flow script
changed, and sign-off still runs the locked bench.

Figures the checks need
-----------------------

The specification derives (Specification of rbs_top, Write, interrupt and
walk timing) and the interface states once (Interface of rbs_top, Timing
seen at the ports) the edge after the configuration handshake at which
each memory write takes effect, the packer's only stall within a frame, the
``irq`` latency of each event, the quiet-engine latency from a tick or a
trigger to the first placement read and the header beat, the edge at which
the ``STATUS`` slot changes and the edge at which a ``STATUS`` read samples
its bits. A probe testbench of the project's own,
``tests/figures/rbs_figures_tb.sv``, measures each one inside the design
and compares it with the stated value (``make figures``).

.. list-table:: ``make figures`` on commit ``43a3daa``
   :header-rows: 1

   * - Sources
     - 8.333 ns
     - 6.666 ns
   * - Release RTL (``FROZEN=1``)
     - 55 of 55
     - 55 of 55
   * - STATUS copies (``SPARES=0``)
     - 57 of 57
     - 57 of 57
   * - Access error copies
     - 61 of 61
     - 61 of 61

Some of the probe's lines at 8.333 ns::

   FIGURE layout_write_edge_lead0: measured 7 to 7 over 56 runs, 0 off, stated H+7: PASS
   FIGURE signal_full_write_edge: measured 8 to 8 over 60 runs, 0 off, stated H+8: PASS
   FIGURE signal_partial_waits_while_read: measured 8 to 11 over 60 runs, 0 off, stated first edge from H+8 without a read of the word: PASS
   FIGURE descriptor_commit_edge: measured 7 to 8 over 56 runs, 0 off, stated H+7 or H+8 by scheduler phase: PASS
   FIGURE tick_to_first_read: measured 17 to 18 over 60 runs, 0 off, stated t+17 or t+18 by scheduler phase: PASS
   FIGURE tick_to_header_p8_l64: measured 31 to 31 over 4 runs, 0 off, stated R0 + max(P,1) + L + 15: PASS
   FIGURE onchange_first_read: measured 11 to 12 over 48 runs, 0 off, stated A+11 or A+12 by scheduler phase (D+7): PASS
   FIGURE status_sample_slot_24_16: measured H+5 over 282 reads, 6 with a change at H+4 to H+6, stated H+5: PASS
   FIGURE irq_insert_refused_from_handshake: measured 12 to 14 over 4 runs, 0 off, stated H+12 or H+14 by scheduler phase: PASS
   FIGURE packer_stalls_only_at_layout_access: measured 1530 frames, 88 stalls at layout accesses, 0 elsewhere, stated none elsewhere: PASS

The probe fails on a late write and on an extra stall::

   FIGURE layout_write_edge_lead0: measured 8 to 8 over 56 runs, 56 off, stated H+7: FAIL              (layout_write_late)
   FIGURE packer_stalls_only_at_layout_access: measured 1036 frames, 101 stalls at layout accesses, 996 elsewhere, stated none elsewhere: FAIL   (packer_extra_stall)

Statements corrected
~~~~~~~~~~~~~~~~~~~~

Three statements of the interface did not hold as written. In each case the
outcome at the ports is the one that the released RTL gives and that users
can work with, so the statement was made exact and the RTL stays as
released. They are listed here because a reader may judge them design
faults.

- A configuration write with a partial strobe that meets a packer read of
  its word was said to wait one cycle. It waits one cycle for each
  consecutive cycle in which the packer reads that word (the probe saw
  two and three), and each of those reads takes the old value. It also
  holds ``s_upd_tready`` low for two cycles, and one more for each cycle
  that it waits, where one cycle was stated.
- An ``INSERT`` of a frame that a walk is visiting was said to be refused.
  The scheduler refuses by the ``listed`` bit, and a frame of a list written
  through heads and links is not listed until a walk visits it, so an
  ``INSERT`` of it is taken with ``OKAY``, also while it is walked, and cuts
  that list. A sweep of an ``INSERT`` of the sixth of 16 disabled frames of
  a written list over the walk, one cycle a step from 0 to 40 cycles after
  the tick, was answered ``OKAY`` 41 times on the release 1.5 copies at
  8.333 ns. For a list that ``INSERT`` built, the refusal holds while the
  frame is walked. The interface now says both, and tells you not to
  insert a frame of a list that you wrote.
- ``STATUS`` bits 4 and 5 were said to be sampled in the cycle in which the
  read is answered. Every bit is sampled at H + 5, three edges before
  ``RVALID`` rises.

The quiet-engine latency to the first placement read is 17 or 18 cycles
after the tick, by scheduler phase. The specification's figure of about 15
cycles counts from the tick pin to the frame job.

Locked testbench and model, as patches
--------------------------------------

``signoff/lock_changes/testbench.patch`` and ``model.patch`` change the
locked files. Every figure that they use is a named parameter at the top of
the model's package, taken from the interface. The testbench records the
handshake edge of every configuration access and the edge of every core
reset release, and the model turns them into edges. The plants below were
applied to copies of the release RTL and run at 8.333 ns (the rows of
``signoff/lock_changes/plants.toml`` run them at both periods).

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - Weakness
     - Change
     - Plant
     - Line that caught it
   * - Every seed of the random run took the same course in the sign-off simulator
     - Each process (the tests, the update driver, the egress ready) draws from a generator of its own, seeded from ``+seed`` at time 0, with one draw a statement so that both simulators give one stream. The log prints ``stimulus digest``.
     - ``plants/seed_ignored``
     - ``seeds 1 and 2 give the same stimulus digest 6d83068b``
   * - A stall allowed between any two placement reads
     - The model reads a frame's placements one an edge, skipping only the H + 7 edge of a layout access, and the first frame of a quiet walk must take its header at the stated edge
     - ``packer_extra_stall``
     - ``walk timing: 8 placements, 64 bytes: header 50 edges after the tick, expected 49`` (test=descriptors); ``header at edge 13205, later than edge 13204 that a quiet engine gives`` (random, seed 1)
   * - A version lived for the whole configuration access
     - A write's version takes effect at its stated edge (placement H + 7, signal H + 8, partial write H + 9 with up to three edges of wait, descriptor W + 2 with the wait behind a service), an update's at A + 2 or A + 3
     - ``layout_write_late``, ``signal_write_late``
     - ``walk timing: placement of entry 0 taken 10 edges after the tick: entry 0 read old, expected new``; ``walk timing: signal of entry 0 taken 12 edges after the tick: entry 0 read old, expected new``
   * - The walk's timing was not checked
     - test=descriptors opens with a directed run on a quiet engine: frames of 8, 1, 0 and 8 placements and 64, 8, 24 and 16 bytes in both scheduler phases, with the first read and the header edge checked, and a placement and a signal rewritten across the reads of entries 0, 3 and 7 (96 rounds, 48 in each phase). The model bounds each frame's first read from below by its tick or trigger and by the frames ahead, and the random run reads ``STATUS`` after every tick and checks the slot against the walks
     - ``walk_one_tick_late``, ``walk_start_late``
     - ``frame 5 sent 0 times on one tick`` (test=descriptors); ``header 51 edges after the tick, expected 49``
   * - ``model_any_mix`` would no longer apply
     - ``signoff/lock_changes/faults/model_any_mix.patch`` lets a read take any version alive in the frame's window; ``signoff/lock_changes/cases/model_placement_mix.sv`` keeps frame 25 of seed 34 with its rewrites 20 edges apart
     - the remade fault
     - ``model_placement_mix: FAIL, 2 checks failed`` (planted mix and short frame accepted)
   * - Seed 1 takes a new course
     - No test strengthened, no seed changed
     - ``last_tick_not_walked``, ``egress_last_word_held``
     - ``random: STATUS slot 0 sampled after edge 13220 shows 0 walks, expected 1 to 1``; ``random: engine not finished 8000 cycles after the last step``

The walk progress check reads bits 24:16 of ``STATUS`` only, so it holds on
the release RTL, where bits 4 and 5 read 0. In seed 1, 32 of its 89 reads
pin the slot to one value. The throughput run is unchanged:
``placements_per_kcycle`` 1,000, peak from 578,381 to 594,380 ns at
8.333 ns.

Digests of the random run: seed 1 ``6d83068b``, seed 2 ``619a0490`` on the
release copies at both periods and in both simulators, ``7184a884`` and
``8ce52c92`` on the STATUS, access error and square copies.

Still weak in the new files:

- The slot check missed ``walk_start_late`` in seeds 1 and 2, since a slot
  change two edges late shows only to a read sampled inside those edges.
  The quiet walk's header check catches it.
- Only the first frame of a quiet walk has an upper bound. Later frames of
  a walk, on-change frames and every frame under load are bounded from below.
- A partial write is taken as new anywhere from H + 9 to H + 12, so a late
  partial write is not told apart, and four or more colliding reads in a row
  would fail a correct design.
- The scheduler's descriptor read is bounded, not timed, so a late commit
  shows only where that window is tight.
- A core reset released in test mode bypasses the synchronizer, so the
  scheduler phase is not the one that S gives. The bench then takes the
  phase as unknown.
- Heads and links are not timed, since they are written only while the
  engine is stopped.
- The lower bounds on each frame's first read have no plant: a late plant
  cannot fail them, and no plant reads a frame too early.

STATUS and access error tests
-----------------------------

The STATUS and access error tests live in the testbench and model hunks of
``eco/status`` and ``eco/access_error``, which changed directly. Their RTL
hunks are byte for byte as released, and every copy's ``rtl/`` kept its
SHA-256. The same hunks, rebased onto the lock changes with every random
draw taken from the new bench's stream, stand in
``signoff/lock_changes/eco/``. The square patches apply to both unchanged.

``test=status`` in both scheduler phases
   A ``STATUS`` read samples at H + 5, always on the same parity of
   ``clk_core`` against ``clk_cfg``, and the scheduler's phase is fixed when
   the core reset is released, so shifting the tick or the update cannot
   move a read into the other phase. The sweeps now run twice, after a core
   reset released on a ``clk_cfg`` edge and after one released a
   ``clk_core`` cycle later, with the stimulus stepped one ``clk_core``
   cycle a read: the commit sweep, a new tick sweep and a new sweep of a
   trigger over the configuration slot that holds the update stream. Each
   sweep checks that it read every offset in its phase, and the test that
   it ran in both.

The random run's end
   The run now ends with the interface's lossless stop behind work left on
   purpose (48 disabled frames listed in the next slot, a tick, 8 triggers
   and a second tick behind the walk). It reads ``STATUS`` until
   ``pending`` reads 0, clears ``run``, and checks ``pending`` and
   ``sending`` on lines of their own.

``test=access_error``
   A core reset of 4, 5 and 8 cycles is swept over a ``DECERR`` access, its
   start stepped one ``clk_core`` cycle from 12 before the access to 10
   after the reset, with bit 2 set before each reset. Afterwards bit 2 must
   read 1 exactly when the engine answered ``DECERR`` to an access taken
   after the fall, and each of the four outcomes must occur in each sweep.
   The slave answered ``SLVERR`` itself to accesses taken from 5 edges
   before the fall to 4 after it, at both periods. The model now knows bit
   2 around every reset, and the end of every test fails when it does not.
   ``irq`` is checked at its stated latency after every refusal with bit 2
   enabled, every clear, every write of ``IRQ_ENABLE`` that changes it and
   every refused ``INSERT``. An ``INSERT`` of the third of 6 disabled frames
   of a list that ``INSERT`` built is swept over the walk in both phases:
   refused up to 8 cycles after the tick and taken from 9 in phase A, up to
   7 and from 8 in phase B, at both periods. One ``INSERT`` of a frame of a
   written list during its walk must be taken with ``OKAY``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Plant
     - Run
     - Line that caught it
   * - ``status_work_one_phase`` (bits 4 and 5 read 0 in every second cycle from the core reset)
     - test=status
     - ``status: read 0 cycles after the trigger and 32 before the last beat left shows no work in scheduler phase B``
   * - ``status_sweeps_one_phase`` (testbench, both resets in one phase)
     - test=status
     - ``status: the sweeps ran in one scheduler phase only``
   * - ``status_work_bits_swapped``
     - test=random,seed=1
     - ``random: STATUS 00430010 shows pending after run was cleared``
   * - ``status_ticks_dropped`` (existing)
     - test=status
     - ``status: read 2 cycles after the tick and 37 before the last beat left shows no work in scheduler phase A``
   * - ``status_sending_read_ahead`` (existing)
     - test=random,seed=2
     - ``random end, run cleared: STATUS 001f0000 shows no sending while the egress stream held a frame through the read``
   * - ``access_error_slverr_in_core_reset``
     - test=access_error
     - ``access_error: a DECERR write taken 4 cycles after rst_core_n fell for 4 cycles answered SLVERR and leaves access_error 1, expected 0``
   * - ``access_error_irq_late``
     - test=access_error
     - ``access_error: irq rose 5.0 clk_cfg cycles after the take of a partial strobe on CTRL, expected 4``

The listed-bit check after an ``INSERT`` swept over a walk, the ``OKAY``
answer for a written list and the three outcome checks of the
configuration slot sweep (the held update written after the configuration
write, the trigger reaching the queue, the frame shown as work) have no
plant that fails them. A configuration slot's held
cycle cannot be sampled by ``STATUS``, since the slave takes one access at a
time, so its outcome is checked instead, and a full event queue is not
driven as an ingress delay of its own.

Mutants and ``status_word_select``
----------------------------------

The sign-off command's mutant check of the STATUS and access error
configurations at 120 MHz, with the stronger tests, passed with survivors
5 and 19 of the ECO draws, as before. Both stay unseen at every port and
MBIST result, so the argument stands in the record instead of a test:

- Mutant 5 holds ``u_mbist.op_final`` at 1 in the port A access of ``E1``.
  Port A of the egress buffer is written by the E2E unit and never read in
  function, and the collar compares port A's data only in the final element,
  which reads each address before comparing. The mutant adds port A reads
  to the other elements (an added write would break the March and fail
  MBIST), and a read loads only port A's output register, so no compare,
  port or result changes.
- Mutant 19 holds ``bist_ren`` at 1 in the descriptor wrapper's
  ``read_issued``. The read register then also loads after a BIST write,
  when the macro's output still holds the last read. The collar compares
  only after reads, the scheduler reads no descriptor while MBIST owns the
  engine, and test mode holds every enable at 0.

``status_word_select`` passes every run of the STATUS configuration on the
stronger bench, refused reads at word index 2 with ``pending`` and
``sending`` set included, also on the lock-changed copies. It stays a listed
miss, which the equivalence check covers.

``make lock-changes``
---------------------

The trial (``scripts/lock_changes.py``) works on copies in
``build/lock_changes/`` and leaves ``tb/``, ``model/``, ``rtl/`` and the
sources folders of the other targets alone. It applies the two patches to
copies of the locked files, makes each configuration's copies with the ECO
and derivative patches on top (the rebased ones of
``signoff/lock_changes/eco/`` where they stand), checks every copy's
``rtl/`` byte for byte against what the regular sources targets make, runs
the sign-off command's bench of the nine configurations at their periods,
dry-runs every fault patch of every faults file against the new files,
runs the plants of ``signoff/lock_changes/plants.toml`` and the seeding
check on every configuration, and runs the placement-mix case on each
model, clean and with the remade fault.

On a fresh clone of ``ad44756``, with an empty ``build/``, 6 threads and
``make ci`` running beside it, the trial passed 174 items in 16 min 28 s::

   PASS  base copies: signoff/lock_changes/testbench.patch and signoff/lock_changes/model.patch applied; new tb/rbs_tb.sv sha256 234ad90d...
   PASS  rtl check access_error: the copy's rtl/ equals build/access_error_sources/rtl from make access-error-sources (22 files, sha256)
   PASS  seeding release-120: seeds 1 and 2 give stimulus digests 6d83068b and 619a0490
   PASS  plant tests/faults/access_error_irq_late.patch access-error-150 test=access_error: caught: BENCH FAIL at 25574.109 ns: access_error: irq rose 5.0 clk_cfg cycles after the take of a partial strobe on CTRL, expected 4
   lock-changes: 174 passed, 0 failed, 0 not applicable in 16 min 28 s

.. list-table::
   :header-rows: 1

   * - Item
     - Passed
   * - Base copies with the two patches
     - 1 of 1
   * - Configuration copies, and their ``rtl/`` against the sources targets
     - 5 of 5, 6 of 6
   * - Bench of each configuration (release, STATUS and access error in both grades, square 2.0, square 2.1 in both grades)
     - 9 of 9
   * - Fault patches of every faults file, dry-run against the new files
     - 115 of 115
   * - Plants of ``plants.toml``, each caught by its run at its line
     - 26 of 26
   * - Seeding check (two digests) on every configuration, and its plant
     - 9 of 9, and the plant among the 26
   * - Placement-mix case on each model, clean and with the remade fault
     - 3 of 3


.. list-table:: Bench check of each configuration, seconds: the check's own time, most of it the build, and the sum of its runs
   :header-rows: 1

   * - Configuration
     - Runs
     - Locked files, ``5d73a00``
     - Lock changes, ``fec877b``
   * - Release, 120 MHz
     - 10
     - 41; 5.7
     - 41.4; 6.3
   * - Release, 150 MHz
     - 10
     - 42; 6.0
     - 41.1; 6.6
   * - STATUS (and spares), 120 MHz
     - 11
     - 48; 5.9
     - 42.7; 7.6
   * - STATUS (and spares), 150 MHz
     - 11
     - 48; 6.0
     - 42.4; 7.6
   * - Access error, 120 MHz
     - 12
     - 56; 6.0
     - 56.5; 7.9
   * - Access error, 150 MHz
     - 12
     - 53; 5.7
     - 54.6; 8.5
   * - Square 2.0, 120 MHz
     - 12
     - 53; 6.1
     - 55.2; 7.7
   * - Square 2.1, 120 MHz
     - 12
     - 56; 6.3
     - 53.3; 8.4
   * - Square 2.1, 150 MHz
     - 12
     - 51; 6.5
     - 58.0; 8.5

Both columns ran beside other work on the machine, so the checks' times
differ by a few seconds from load alone. Every run stays under 1.4 s. The
extra time is mostly ``test=streams`` (0.45 to 1.3 s), which tries the
first reads of frames held behind the stopped egress stream, and the
longer ``test=status`` and ``test=access_error`` sweeps.

The target takes 13 to 17 minutes at 6 to 8 threads, so ``make ci``, which
took 11 minutes before, 15 minutes on ``ad44756`` beside the trial and 14
minutes on ``2203306`` alone, runs only its dry part
(``make lock-changes-dry``, 9 s): the two patches, the rebased ECO patches,
every fault patch and the placement-mix case.

On the way
----------

- The trial's second full run, on ``fec877b``, failed one item: the plant
  ``access_error_bit2_left_open``, an early draft of the bit 2 plant aimed
  at ``test=resets``, was not caught (``test=resets passed``), because the
  bench that it was written for had changed. The plant was replaced by
  ``access_error_bit2_left_unknown``, which ``test=e2e`` catches.
- ``packer_extra_stall`` also makes the locked bench's ``test=resets`` hang
  at the watchdog: the slower packer leaves the tick for slot 12 pending
  when ``run`` is cleared, so it is discarded and 10 frames that the test
  expects never leave. That is the race that runs/018 mended for the
  random run, and ``test=resets`` keeps it. The new bench's failing line
  for that plant comes from the walk timing run, not from this.
- The first ``STATUS`` plant that hid the work bits in one phase failed the
  sample calibration of ``test=status`` before any sweep ran, so the
  calibration moved into scheduler phase A.

Not run
-------

- The sign-off command's gate simulations, coverage and mutants on the new
  files: the lock still holds the old ones, and the trial runs the bench
  only. The mutant check was run on the STATUS and access error
  configurations with the stronger ECO tests and the locked files.
- The faults check of the sign-off command on the new files. Every fault
  patch was dry-run against them, and the plants were run by the trial.
- No release was signed off again. That follows once the lock holds the
  files.

Files for the lock
------------------

.. list-table::
   :header-rows: 1

   * - File, with ``signoff/lock_changes/`` applied
     - SHA-256
   * - ``tb/rbs_tb.sv``
     - ``234ad90db2b784e168056bb5c28c901b7fd20c8fe62f11dbb82d4e5f4d473698``
   * - ``model/rbs_model.sv``
     - ``84e340206703a5e6040a7f15953d1225e8881787064dde46d034cc90b42a77f4``

When the lock holds them, ``signoff/lock_changes/eco/`` replaces the
testbench and model hunks of ``eco/status`` and ``eco/access_error``,
``signoff/lock_changes/faults/model_any_mix.patch`` and
``signoff/lock_changes/cases/model_placement_mix.sv`` replace their
namesakes, and the faults files take the plants of ``plants.toml``.
