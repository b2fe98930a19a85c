Run 018: testbench fix, placement mixes and chain ends
======================================================

This run mends what kept the 150 MHz grade from sign-off in release 1.1:
the end of the testbench's random run, the model's placement mixes, the
150 MHz port skew, and the unchecked array reads that synthesis warns of.
Each grade was built from a fresh clone with an empty ``build/`` and 8
threads, stage by stage, and then ``make signoff`` ran the sign-off command
and the own checks side by side: the 120 MHz grade with the release bars,
the 150 MHz grade with ``--record``. The two grades ran at the same time,
first on commit ``61f78ea`` and then, after the routing fix below, on
``68f5e9f``.

The lock stays as it is
-----------------------

The fixes of the testbench and the model change two locked files. The
sign-off command compares every locked file with the project's copy, and it
refuses a pending row for the lock under either name, in the whole run and
in the early run alike::

   SIGNOFF ERROR: signoff/pending: rbs_top-120:lock:files: the lock can't be left open
   SIGNOFF ERROR: signoff/pending: early/rbs_top-120:lock:files: the lock can't be left open

Changed copies would therefore fail the lock check of ``make ci`` and of
every sign-off run, with no row that can carry them. The project's
testbench and model stay equal to the locked files, and the fixes stand as
two patches against them:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``signoff/lock_changes/testbench.patch``
     - The random run waits, within 8,000 core cycles, until the STATUS slot equals the model's, ``active`` is 0, every frame that the model expects has been received and none is half received, and only then clears ``run``. test=streams gains a fixed case that clears ``run`` with egress held, frame jobs waiting and triggers queued.
   * - ``signoff/lock_changes/model.patch``
     - A mix of old and new placement entries is accepted only where the packer could have read the entries in list order, each inside its version's lifetime.

``make lock-changes`` applies both to copies in the build folder and runs
them. Once the lock holds the patched files, the 150 MHz grade's five
pending rows go, and no lock row is needed.

End of the random run
---------------------

The random run draws its steps from one stream, and some of its waits are
in nanoseconds, so its course depends on the period. At 6.666 ns seed 2
cleared ``run`` 57 cycles after a tick that a walk slowed by egress
back-pressure had not yet taken, and seeds 16 and 38 cleared it with
triggers in the event queue. The engine discards both, as Interface of
rbs_top (Configuration map) states; the model had walked and queued them.

STATUS shows neither a pending tick nor a queued trigger, so the patched
run waits until the design has shown everything that the model expects.
The bound of 8,000 cycles covers the most work that the engine can owe at
that point: eight walks of the run's 48 frames, 16 queued on-change frames
and those in flight, about 420 frames of at most 16 placements each. The
largest wait seen over seeds 1 to 40 at both periods was 161 cycles. With
the trace on, seeds 1 and 2 at 8.333 ns give the same 1,565 and 2,372 lines
as before up to the wait, so the steps before the end are unchanged.

The fixed case in test=streams stops egress, triggers 64 on-change frames of
64 bytes, and waits until the update stream has been held for 200 cycles.
It then reads each frame's alive counter, which the scheduler advances when
it serves the frame, and clears ``run``. In both periods 51 triggers were
taken, 35 frames served and 29 committed. Exactly the 35 served frames left,
each once, and none followed when ``run`` was set again. The case showed
that the design lets more frames leave than the interface had said: besides
the 4-entry job queue, two jobs wait in the packer. Interface of rbs_top now
says that every served frame leaves, and that ``active`` covers only the
walk and the jobs that the packer has not taken.

Placement mixes
---------------

With seed 34 at 8.333 ns, frame 25 was due at 139,832 ns and its header left
at 141,574 ns, while the testbench rewrote entries 600 to 609 one by one,
167 ns apart. The engine read 600 to 603 new and 604 to 606 old. The model
tried 64 of the 128 mixes in an arbitrary order and missed that one, and it
would have accepted a stale entry read after its write.

The packer reads a frame's entries in list order, one a cycle, and a
configuration access to that layout memory stalls it for one cycle
(Specification of rbs_top, Packer pipeline and Memories). The patched model
searches the entries in list order, keeps the span of times at which each
read can have happened, and accepts a mix only if every read falls inside
the lifetime of the version chosen. For frame 25 that leaves the 8 mixes in
which the first k entries are new. The search is complete, and it fails the
frame when more than 1,024 mixes fit or it takes more than 1,000,000 steps.
The largest count seen was 8, for this frame.

``tests/cases/model_placement_mix.sv`` replays the frame's writes and times
into the model:

.. code-block:: text

   model_placement_mix: frame as sent accepted
   model_placement_mix: planted frame rejected
   model_placement_mix: PASS

The planted frame has entry 600 old and 601 to 606 new. The locked model
rejects the frame as sent and accepts the planted one.

Planted faults of the changed testbench
---------------------------------------

Each fault was applied to a copy of the RTL with ``make lock-changes
FAULT=tests/faults/NAME.patch PROBE_SEEDS=2`` at 8.333 ns.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failed
     - First failing line of the run that the fault is aimed at
   * - ``last_tick_not_walked``
     - 9 of 10
     - random, seed 1: ``random: engine not finished 8000 cycles after the last step: STATUS slot 65 (model 66), active 0, 3 wheel and 0 on-change frames expected, 0 beats of a frame received``
   * - ``egress_last_word_held``
     - 10 of 10
     - random, seed 1: ``random: engine not finished 8000 cycles after the last step: STATUS slot 66 (model 66), active 0, 0 wheel and 1 on-change frames expected, 4 beats of a frame received``
   * - ``event_queue_kept_when_stopped``
     - 1 of 10
     - streams: ``streams: update stream still held 100 cycles after run was cleared``
   * - ``event_queue_served_when_stopped``
     - 1 of 10
     - streams: ``streams: update stream still held 100 cycles after run was cleared``
   * - ``event_queue_full_ignored``
     - 2 of 10
     - streams: ``frame 37 at 161089.390 ns was not expected``, ahead of the fixed case

The first two also fail the other runs at their ends, as the locked
testbench does. In the sign-off command's bench (``--only bench`` on a
copy with both the patched testbench and the fault), the fixed case itself
reports the last three: ``17 frames left after the engine
went quiet``, ``45 frames left after run was cleared, expected the 35
served`` and ``no job and trigger left waiting: stream held 0 cycles, 64
triggers, 32 served, 29 committed``.

Seeds 1 to 40
-------------

``make lock-changes`` builds the testbench as the sign-off bench does and
runs every bench test and the random run with seeds 1 to 40 at the grade's
period. The testbench seeds only its main process with ``+seed``, and only
that build passes the seed on to the test's process; the simulator's own
build gives every seed the same course, so it cannot serve this probe.

.. list-table::
   :header-rows: 1

   * - Period
     - Locked testbench and model (runs/016)
     - With both patches (this run)
   * - 8.333 ns
     - 39 pass; seed 34 fails on the model's mixes
     - 40 pass, and every bench test
   * - 6.666 ns
     - 37 pass; seeds 2, 16 and 38 fail at the end of the run
     - 40 pass, and every bench test

No seed failed on the design, so no RTL changed for this.

Chain ends at 150 MHz
---------------------

At 150 MHz the tree stage puts delay cells ahead of the SRAM read clock
gates, and ``u_value3.b_rdata[16]``, behind three of them, was the last flop
of chain 0 and so set the port skew at ``scan_out[0]``. The delay cells go
in after stitching, so stitching now keeps every flop behind a read clock
gate off the chain ends in that grade (``SCAN_READ_FREE_ENDS``). It finds
the gates from the netlist, 19 gates with 608 flops behind them, and moves
the nearest whole unit clear of them into each such end::

   scan: chain 0 end moved past 8 units: u_collar_value3.fail_addr[5]$_DFFE_PP0P_
   scan: chain 0 start moved past 32 units: u_collar_value3.addr_q[6]$_DFF_PP0_
   scan: chain 6 end moved past 17 units: u_collar_desc.fail_addr[0]$_DFFE_PP0P_
   scan: chain 7 end moved past 30 units: u_collar_links.write_q$_DFF_PP0_
   scan: chain 7 start moved past 5 units: u_collar_desc.fail_addr[6]$_DFFE_PP0P_
   scan: 8 chains, lengths 888 888 888 888 887 888 888 888, spread 1, 4 lockup latches

The new layout of the 150 MHz grade stopped the observation stage at first:
a pin net with nine loads, four of them collar gates, got a relief buffer
that drove nothing, and the clean-up removed it while a later loop still
used it. The stage now moves the collar gates onto the buffer in that case
(``d11282b``); at 120 MHz it writes the same database as before.

At 120 MHz the rule is off, and the placed and routed netlists are byte for
byte those of runs/013 and runs/017.

Array bounds
------------

Synthesis warns that the packer's read of ``free_in`` under ``alloc_slot``
and the assembly's reads of ``lane`` and ``lane_valid`` under ``read_slot``
can pass the end of the five slots. The assertions ``alloc_slot_bounds`` and
``read_slot_bounds`` check both slots at every clock out of reset
(``e7a4016``). The synthesized netlists of both grades are byte for byte
unchanged. The planted faults ``packer_alloc_slot`` and
``assembly_read_slot`` let each slot wrap at 6 and fail nine of the ten
bench runs with the assertion named; both are faults of the sign-off
configuration, which its faults check runs.

Sign-off
--------

The first whole run of the 150 MHz grade, on ``61f78ea``, failed its routing
check on one marker::

   FAIL  routing      5 of 6 items passed, 594 s
           fail rules/Metal_Spacing/Metal2: 1 in build/signoff/rbs_top-150/routing/violations.txt: net3744 at 1594.800 1022.575 um

At the B1 pin of ``_47409_`` the router had closed the pin's Metal2 patch
with a second rectangle 5 nm tall, which leaves a notch. The sign-off
command's checker finds it in each of its three tilings of the die, while the
router's own check of the final database, and the same checker with the
default grid, pass it. Routed again alone, the net takes a single patch, and
the routing check passes 6 of 6. The ECO stage now takes a list of nets to
route again (``ECO_REROUTE_NETS``), net3744 in the 150 MHz grade and none in
the 120 MHz grade (``68f5e9f``). Both grades were then built again from a
fresh clone of ``68f5e9f``, and they give the verdicts below. Every other
check of the run on ``61f78ea`` gave the figures below, since only one net
changed.

120 MHz grade, with the release bars::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120: 31 passed; not applicable: frozen, rebuilt, levels
   capture: 1251 of 1364 faults detected, 36 patterns, 32.9 minutes
   own-checks: xprop, scan, scan-capture, mbist, clock-report, topmetal2 passed

150 MHz grade, with ``--record``::

   OPEN  bench        14 of 15 items passed, 282 s
   OPEN  coverage     1 of 2 items passed, 337 s
   OPEN  mutants      0 of 1 items passed, 339 s
   OPEN  gatesim      18 of 20 items passed, 587 s
   PASS  routing      6 of 6 items passed, 597 s
   PASS  clocks       44 of 44 items passed, 666 s
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  faults       4 of 4 items passed, 72 s
   SIGNOFF OPEN rbs_top-150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, record
   capture: 1228 of 1342 faults detected, 36 patterns, 31.6 minutes
   own-checks: xprop, scan, scan-capture, mbist, clock-report, topmetal2 passed

The open items are the five rows of ``signoff/pending``, all on the random
run with seed 2, which the patched testbench passes. The faults check now
runs three planted faults of the bench, ``e2e_queue_pointer``,
``packer_alloc_slot`` and ``assembly_read_slot``, besides the four-state
run's. The 120 MHz grade's routed netlist is byte for byte that of runs/013,
and its recorded figures did not move. The 150 MHz grade's figures were
recorded again in ``runs/signoff.csv``.

.. list-table:: 150 MHz grade, before (runs/016) and after (this run)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, func and mbist, slow / typical / fast (ns)
     - +0.052 / +1.417 / +1.706
     - +0.109 / +1.372 / +1.709
   * - Setup and recovery, scan modes, slow / typical / fast (ns)
     - +0.951 / +1.780 / +2.220
     - +0.467 / +1.502 / +2.072
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.155 / +0.086 / +0.038
     - +0.175 / +0.101 / +0.042
   * - Hold, scan modes, slow / typical / fast (ns)
     - +0.177 / +0.124 / +0.066
     - +0.176 / +0.113 / +0.042
   * - Port skew (limit 0.5 ns)
     - 0.494 ns, ``u_value3.b_rdata[16]`` (end of chain 0)
     - 0.171 ns, ``u_egress.out_ptr[7]`` in the scan modes; 0.167 ns in func
   * - Clock latency, skew (sign-off)
     - 1.583, 0.655 ns
     - 1.584, 0.649 ns
   * - ``clk_cfg`` at the pins later, earlier than ``clk_core`` by up to
     - 0.103, 0.148 ns
     - 0.108, 0.146 ns
   * - Power over the peak window, IR drop
     - 89.8 mW, 0.245% (2.94 mV)
     - 89.9 mW, 0.247% (2.97 mV)
   * - Cells placed, cell area, utilization
     - 40,268, 824,280 um2, 56.3%
     - 40,282, 823,625 um2, 56.3%
   * - Scan capture of the SRAM inputs
     - 1,208 of 1,322 detected, 114 untestable by construction, 0 missed
     - 1,228 of 1,342 detected, 114 untestable by construction, 0 missed
   * - Scan shift, MBIST on the routed netlist
     - pass, 13 of 13 in 5,638 cycles, also with SDF
     - pass, 13 of 13 in 5,638 cycles, also with SDF

The worst setup path is still a read of V0's port B (``u_value0.b_rdata[14]``).
The worst hold path at the fast corner, +0.042 ns, is now the scan data of
``u_value3.b_rdata[0]`` from ``u_collar_value3.addr_q[6]``, the unit that
moved to the start of chain 0, which sign-off times in every mode. The scan
modes' worst slack at the slow corner is the recovery of ``trst_n`` at the
TAP's data register, before and after, within its 20 ns budget. The scan
capture check counts 20 more faults, on 671 nets that drive SRAM inputs
against 661, because those nets follow the layout.

Weaknesses found
----------------

These were found on the way and are not mended:

- The testbench seeds only its main process, so in the simulator's own
  build every seed of the random run takes the same course.
- The model allows one cycle of stall between any two placement reads, even
  where no configuration access took place, and it bounds the first read
  only by the due time and the last by the header.
- A version's lifetime spans the whole configuration access, so a stale
  entry read within about one access time of its write cannot be told from
  a legal read.
- Some mixes that the packer cannot read give the same frame as one that
  it can, and pass for that reason.
- The model checks the order of frames but not when a walk happens; a fault
  that walks every slot one tick late passes the random run until its end.
- Interface of rbs_top had not said how soon after ``run`` is cleared the
  event queue is emptied. It now says that the queue drains at one trigger a
  cycle; the fixed case allows 100 cycles for the held update beat.
