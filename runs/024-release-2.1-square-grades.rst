Run 024: release 2.1, the square derivative in two grades
=========================================================

Release 2.1 lays out the square derivative from synthesis in both grades,
``rbs_top-120-square-v1`` (``make SQUARE=2 GRADE=120``) and
``rbs_top-150-square`` (``make SQUARE=2 GRADE=150``), with every island's
spare flip-flop a sink of its clock tree and the TAP's test-mode reset
planned at placement (Specification of rbs_top, Square derivative in two
grades). Release 2.0 keeps ``SQUARE=1``.

Synthesis
---------

Each grade's copy was synthesized by the released script at its period
with ``NUM_SLOTS`` at 5. The counts are the synthesis log's, which include
the 13 macros; sign-off's ``synth_cells`` is 13 lower.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Without buffers, ties and macros
   * - Release 2.0, 120 MHz (run 023)
     - 31,728
     - 29,255
   * - Release 2.1, 120 MHz
     - 31,117
     - 28,770
   * - Release 2.1, 150 MHz
     - 31,071
     - 28,936
   * - Release 1.5, 150 MHz, 3:2 release netlist (run 016)
     - 31,034
     - 28,816

The 120 MHz copy differs from release 2.0's only in ``IDCODE``, and
synthesis still gives 611 cells fewer: a changed constant reorders the
optimization of the whole netlist. The figures are recorded, not explained
further.

TAP reset at placement
----------------------

The test-mode reset of the TAP was judged on the placed database with
``make tap-paths TAP_STAGE=place`` (ideal clocks, placement wires, slow
corner), against the 150 MHz bound of 3.2 ns in both grades.

.. list-table:: ``trst_n`` to the TAP's flops, recovery in scan_shift
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Plan
     - Arrival, 120 MHz
     - Required, 120 MHz
     - Arrival, 150 MHz
     - Required, 150 MHz
   * - Release 2.0's flow (repair's buffers), on release 2.0's placement
     - 3.744
     - 3.648
     -
     -
   * - Trunk of 6 ``buf_8`` to the loads' median, repair's buffers below
     - 4.116
     - 3.637
     - 4.314
     - 2.842
   * - Trunk, then a tree halving the loads, 6 stages of ``buf_4`` and ``buf_8``
     -
     -
     - 2.881
     - 2.955
   * - Trunk, then a tree quartering the loads, 4 stages of ``buf_16`` and ``buf_8`` (kept)
     - 2.243
     - 3.727
     - 2.194
     - 2.945

The loads of the net are not where the plan expected. All 180 of them lie
more than 300 um from the test-mode selection, spread from about (315, 287)
to (1,475, 1,973) um, because the collars pull the data register's bits
towards the macros all round the core. A trunk to their median point still
left the repair to fan the net out, and it built a chain of ``buf_1`` and
``buf_2`` cells ten deep below the trunk's end (slews up to 0.40 ns), worse
than without the trunk. The stages are now all planned and kept: a tree
that halves the loads met the 150 MHz bound by 74 ps, and one that quarters
them, with ``buf_16`` stages, by 0.75 ns. The paths from the collars into
the TAP arrive at 2.10 ns (120 MHz) and 2.31 ns (150 MHz) at placement,
against bounds of 8.0 and 6.4 ns.

On the way the stage stopped three times: the instance names of the TAP's
register carry escaped brackets, so the first search found no reset net;
timing-driven placement had already buffered the net (``tap_reset:
net4451 is already buffered by rebuffer4451``), so the stage now takes
those buffers out first; and a kept cell or net takes no new connection
(``ODB-0373``, ``ODB-0369``), so the stage keeps them only once the tree is
wired. The first netlists gave each trunk and tree buffer the name of its
output net, which the simulator flagged on every pair (``tap_reset_tree_1
names an instance and a net``); the nets are now named ``..._output``.

Floorplan of each grade
-----------------------

Both grades were placed and globally routed on release 2.0's floorplan.
Figures are from the route stage: the first global route's wire length, the
overflow at the stage's gate after the repairs, and the Metal3 usage of the
channels from ``scripts/channel_usage.tcl`` on the stage's global routes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 2.0 (run 023)
     - 2.1, 120 MHz, release floorplan
     - 2.1, 120 MHz, mouths at 40% (kept)
     - 2.1, 150 MHz, release floorplan (kept)
   * - Wire length, first global route (um)
     - 4,052,597
     - 4,156,990
     - 4,122,077
     - 4,030,354
   * - Overflow at the gate
     - 0
     - 2 tracks on 2 edges beside ``u_value1``
     - 0
     - 0
   * - Setup at slow after the global-route repair (ns)
     - +0.107
     - +1.013
     - +1.185
     - -0.051
   * - Metal3 usage, all channels; ``u_value0`` to ``u_value1``
     - 36.2%; 46.8%
     - not measured
     - 36.4%; 48.5%
     - 36.6%; 47.1%

At 150 MHz the floorplan showed no cause for a change: no overflow, and
channel usage within half a point of release 2.0's. The worst paths after
the global-route repair were the read paths of ``u_layout2`` (-0.137 ns at
``u_layout2.rdata[27]``) and the recovery of the core reset at ``u_e2e``
(-0.046 ns), neither of them through a channel mouth, and both closed in
detailed routing (func at slow +0.075 ns after routing, +0.083 ns in the
final stage). The floorplan was kept.

The tree stage of the 150 MHz grade hung each SRAM's clock 0.69 to 0.86 ns
ahead of its read registers, and put 38 delay cells ahead of 12 read clock
gates where the read path was short of its margin of 0.15 ns (up to four
at each signal-value port; ``u_layout2`` from -0.222 to +0.152 ns with three),
as on the 3:2 die. The 120 MHz grade needed none. The port skew on the
square's own stitching is 0.151 ns at 150 MHz, where the 3:2 die first read
0.494 ns before stitching kept delayed read registers from the chain ends.

At 120 MHz the first global route was clean, but after the repairs the
gate stopped with two vertical gcell edges at x 712.8 to 720 um, y 698.4 to
712.8 um, each at 17 tracks against 16, at the east mouth of the channel
between ``u_value0`` and ``u_value1``, beside ``u_value1``'s south-east
corner. The congestion map's tightest area, 115% of what detailed routing
can fill, lay just east of it. The column is half covered by the macro, and
the repairs had filled the mouth with logic (rebuffers, read logic of
``u_packer``). The 3:2 die's channels were never closed at their east
mouths, and release 2.0 met the gate there with one track to spare in a
build without some islands (run 023). The fix holds the logic within 80 um
east of each signal-value channel, and 40 um above and below it, to 40%
density (``MOUTH_DENSITY``, ``flow/floorplan_square.tcl``). The gate then
passed with no overflow, and the tightest area moved to (806.4, 676.8) um,
still at 115% but with no edge over. The 150 MHz grade does not use the
screens, since its route showed no cause.

Planted failures of the spare cell map
--------------------------------------

Each plant ran the whole flow of the 120 MHz grade in a build folder of its
own at 4 threads, up to the spare cell map.

A spare flip-flop left on its tie net (``make
build/plant_tied/rbs_top_120_square_v1/views/rbs_top_spare_map.txt
BUILD=build/plant_tied SQUARE=2 GRADE=120 SPARE_CLOCK_PLANT=tied``). The
stage counts followed the recorded 49 through every stage, and the map
stopped::

   islands: island 00: flip-flop left on its tie net (planted)
   spares: 49 of 50 spare flip-flops on clock nets after the final stage, 49 recorded
   spare_map: FAIL island 00 offers no flip-flop on clk_core
   spare_map: FAIL spare_00_sdfrbp_0 is clocked from cell spare_00_tielo_2, not by an ungated leaf of a clock port

A named island's second flip-flop on ``clk_core`` (``BUILD=build/plant_cfg
SPARE_CLOCK_PLANT=cfg_core``)::

   islands: island 45: flip-flop on clk_core at (1409.28, 1825.74) um
   spares: 50 of 50 spare flip-flops on clock nets after the final stage, 50 recorded
   spare_map: FAIL island 45 offers no flip-flop on clk_cfg

The stages' count check was seen to fail on a database whose record says
3 clocked spare flip-flops against none (``spares: 0 spare flip-flops on
clock nets after test2, not 3``, on release 2.0's placed database).

Seed probe
----------

``make seed-probe SQUARE=2 GRADE=120`` and ``GRADE=150`` ran the ten bench
tests and seeds 1 to 40 of the random test on each grade's copies at its
period (8.333 and 6.666 ns): 50 of 50 passed in each grade, on commit
``44968ad``.

Record and release runs
-----------------------

Each grade was cloned from commit ``5c7003c`` into an empty folder beside
the locked files and built stage by stage with 8 threads, both grades side
by side. The record was then written in a run of its own on each clone's
build (``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS with 30 checks,
record not compared), and committed. Each clone then took the record commit
(``git pull``; the commits after ``5c7003c`` change records, documents and
the ``ci`` target, so no stage ran again) and ran ``make signoff
SIGNOFF_FLAGS=--release``.

.. list-table:: Wall time of each step, in seconds, beside the other grade's run
   :header-rows: 1

   * - Step
     - 120 MHz
     - 150 MHz
   * - square-sources, synth, floorplan, place
     - 0, 7, 3, 8
     - 0, 8, 3, 8
   * - cts, route, observe, eco, final
     - 136, 109, 5, 50, 56
     - 185, 151, 4, 31, 61
   * - gds, views
     - 24, 141
     - 20, 171
   * - record run (sign-off command and own checks side by side)
     - 4,510
     - 4,822
   * - release run
     - 3,863 (at ``d40e1cd``)
     - 3,866 (at ``7efdb6d``)

Sign-off of the 120 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 477 s
   PASS  slack        84 of 84 items passed, 670 s
   PASS  coverage     3 of 3 items passed, 691 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  lvs          14 of 14 items passed, 1414 s
   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       23 of 23 items passed, 1033 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-120-square-v1: 31 passed; not applicable: frozen, rebuilt, levels

Sign-off of the 150 MHz grade::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  bench        17 of 17 items passed, 622 s
   PASS  coverage     3 of 3 items passed, 646 s
   PASS  slack        84 of 84 items passed, 784 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  lvs          14 of 14 items passed, 1562 s
   PASS  mutants      2 of 2 items passed, 1648 s
   PASS  drc          3 of 3 items passed, 1674 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       23 of 23 items passed, 776 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rbs_top-150-square: 31 passed; not applicable: frozen, rebuilt, levels

Both configurations passed every check under the release bars, their
faults (23 of 23 each, the three ``IDCODE`` faults among them) and their
record.

.. list-table:: Against release 2.0 and release 1.5's 150 MHz grade
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 2.0, 120 MHz
     - Release 2.1, 120 MHz
     - Release 1.5, 150 MHz (3:2)
     - Release 2.1, 150 MHz
   * - Setup at slow, final stage: func and mbist; scan
     - +1.359; +0.856 ns
     - +1.461; +1.733 ns
     - +0.062; +0.411 ns
     - +0.083; +0.808 ns
   * - Hold at fast, final stage: every mode
     - +0.050 ns
     - +0.049 ns
     - +0.029 ns
     - +0.019 ns
   * - Sign-off, worst setup and hold
     - +0.901, +0.059 ns
     - +1.482, +0.059 ns
     - +0.109, +0.042 ns
     - +0.103, +0.038 ns
   * - ``trst_n`` recovery at the TAP, scan modes at slow (final stage)
     - +0.856 ns of 4.0 ns
     - +1.733 ns of 4.0 ns
     - +0.411 ns of 3.2 ns
     - +0.808 ns of 3.2 ns
   * - ``clk_core`` insertion at slow: mean, latest, spread (clock report)
     - 1.705, 2.072, 0.515 ns
     - 2.246, 2.364, 0.262 ns
     - 1.560, 2.066, 0.641 ns
     - 1.775, 2.276, 0.639 ns
   * - Port skew
     - 0.195 ns
     - 0.131 ns
     - 0.171 ns
     - 0.151 ns
   * - Routed wire length
     - 3,186,513 um
     - 3,261,555 um
     - 3,193,290 um
     - 3,198,962 um
   * - Metal3 usage, all channels; ``u_value0`` to ``u_value1``
     - 36.2%; 46.8%
     - 36.4%; 48.5%
     - 32.5%; 50.9%
     - 36.6%; 47.1%
   * - Power at the workload
     - 71.03 mW
     - 70.95 mW
     - 89.96 mW
     - 88.87 mW
   * - IR drop
     - 0.253% (3.03 mV)
     - 0.248% (2.98 mV)
     - 0.247% (2.97 mV)
     - 0.302% (3.62 mV)
   * - Placed cells, utilization
     - 41,232, 56.4%
     - 40,650, 56.3%
     - 40,901, 56.5%
     - 41,513, 56.5%
   * - Flow at 8 threads, synthesis to final database
     - 339 s
     - 374 s
     - 683 s (383 s and three ECOs of 300 s)
     - 451 s

The ``clk_core`` spread at slow meets its bound in both grades: 0.262 ns
against release 1.5's 0.365 ns at 120 MHz, and 0.639 ns against the 3:2
150 MHz grade's 0.641 ns, read by the same clock report. With no leaf split
after the tree the 120 MHz spread is half of release 2.0's. At 150 MHz most
of the spread is the read registers' delay cells, as on the 3:2 die.

The mean insertion at 120 MHz grew by 0.54 ns. The tree stage hung the
clock buffer of ``u_layout0`` on the port net ``clk_core`` itself, because
that net's arrival came nearest the SRAM's lead of 0.8 ns (release 2.0 and
the 150 MHz grade hung none there). The port net then runs to the south-west
corner with 0.42 pF, its slew at the root buffer is 0.61 ns, and the root
buffer and every level below start about 0.2 ns later. ``clk_cfg`` follows
with 34 delay cells at its root against 16 in release 2.0. Every target is
met, so this was not changed in release 2.1, and it is listed as open.

The scan modes' worst check is still the recovery of ``dr_shift`` from
``trst_n``, now with 1.733 ns (120 MHz) and 0.808 ns (150 MHz) to spare in
the final stage, against 0.856 ns at 120 MHz in release 2.0. Without the
plan the 150 MHz grade would have kept about 0.1 ns.

Own checks of the release runs (``own_checks.log``)::

   120 MHz
   own-checks: xprop passed in 1 s
   own-checks: scan passed in 3 s
   capture:   all         1263    96    17     0
   capture: 1263 of 1376 faults detected, 36 patterns, 63.2 minutes
   own-checks: scan-capture passed in 3791 s
   mbist: IDCODE 1b511001
   own-checks: mbist passed in 53 s
   clock: utilization 56.3% against 56% +- 3 points: pass
   own-checks: clock-report passed in 6 s
   own-checks: topmetal2 passed in 4 s

   150 MHz
   own-checks: xprop passed in 1 s
   own-checks: scan passed in 4 s
   capture:   all         1259    96    17     0
   capture: 1259 of 1372 faults detected, 36 patterns, 63.3 minutes
   own-checks: scan-capture passed in 3797 s
   mbist: IDCODE 0b512001
   own-checks: mbist passed in 51 s
   clock: utilization 56.5% against 56% +- 3 points: pass
   own-checks: clock-report passed in 5 s
   own-checks: topmetal2 passed in 3 s

Every check passed in both grades: the scan shift through 8 chains without
delays and with those of both corners, with 0 timing check violations; the
SRAM-input capture with 0 missed; MBIST of 13 macros in 5,638 cycles, also
with delays, reading ``IDCODE`` ``1b511001`` at 120 MHz and ``0b512001`` at
150 MHz before the March in all four runs of each grade; the x-propagation
check; the clock report with utilization; and TopMetal2 spacing. The capture
columns are detected, untestable as a tied value, untestable as an enable
held in test mode, and missed.

Rebuilds of the earlier releases
--------------------------------

Release 2.0 was built again from a fresh clone of ``5c7003c`` with
``SQUARE=1``, and its final netlist and DEF equal those of run 023 byte for
byte. Releases 1.2, 1.3, 1.4 and 1.5 of the 120 MHz grade (clone of
``5c7003c``) and of the 150 MHz grade (clone of ``7efdb6d``, which differs
from ``5c7003c`` only in documents and the ``ci`` target) were built again,
and their netlists and DEFs equal those of runs 019 to 022.

Not run, and open
-----------------

- ``make tap-paths`` estimates wires from placement or global routes. On
  the final databases it read less slack than the final stage's extraction
  (0.386 against 0.808 ns at 150 MHz), so only its placement figures are
  used, to compare plans.
- The planted map failures ran on the 120 MHz grade alone; the 150 MHz
  grade uses the same island stage and map.
- At most two sign-offs ran side by side. The folders of earlier plants and
  rebuilds were removed while the record runs ended, which left 59 GB free
  for the release runs.
- The 120 MHz grade's SRAM clock buffer on the port net, above.
- The island budget is spent: 9,631 of 9,685 um2.
- The channel mouth screens are used at 120 MHz alone.
- Mutants 5 and 19 survive, as in release 2.0, and the listed misses and
  weaknesses of runs/018, 020, 021 and 022 stand.
