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

At 150 MHz the floorplan showed no cause for a change: no overflow, channel
usage within half a point of release 2.0's, and the worst paths before
detailed routing were the SRAM read paths that the tree stage's delay cells
serve, as on the 3:2 die. It was kept.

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
